"""Gate-level netlists and Liberty cells for the project's own structural checks."""

import collections
import re
from pathlib import Path

SCAN_PINS = {"SCD", "SCE"}


class Unreadable(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def _liberty_groups(text):
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if not token.startswith("/*") and token != "\\\n"]
    position = 0

    def statement_list():
        nonlocal position
        groups = []
        attributes = {}
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                # Some libraries end an attribute at the line, without a semicolon.
                attributes[name] = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                arguments = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children, own = statement_list()
                    if tokens[position] != "}":
                        raise Unreadable(f"unclosed Liberty group {name}")
                    position += 1
                    groups.append((name, arguments, own, children))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            else:
                raise Unreadable(f"unexpected Liberty text near {name!r}")
        return groups, attributes

    groups, _ = statement_list()
    return groups


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}           # pin or bus name: input, output, inout, internal
        self.width = {}               # bus name: (msb, lsb)
        self.kind = "logic"           # logic, flop, latch, clock_gate, macro
        self.clock_pins = set()
        self.state_pins = set()       # flop or latch pins that set the next state
        self.launch = {}              # macro output: clocks that launch it
        self.capture = {}             # macro input: clocks that capture it
        self.function = {}

    def pins(self, direction):
        return [pin for pin, way in self.direction.items() if way == direction]


def _words(expression):
    return set(re.findall(r"[A-Za-z_]\w*", expression or ""))


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for library in _liberty_groups(text):
            if library[0] != "library":
                continue
            types = {}
            for name, arguments, own, children in library[3]:
                if name == "type" and "bit_from" in own:
                    types[arguments[0]] = (int(own["bit_from"]), int(own["bit_to"]))
            for name, arguments, own, children in library[3]:
                if name == "cell":
                    cells[arguments[0]] = _cell(arguments[0], own, children, types)
    if not cells:
        raise Unreadable(f"no cell in {', '.join(map(str, paths))}")
    return cells


def _cell(name, own, children, types):
    cell = Cell(name)
    for group, arguments, attributes, grandchildren in children:
        if group in ("pin", "bus"):
            pin = arguments[0]
            if group == "pin" and "[" in pin:
                continue
            cell.direction[pin] = attributes.get("direction", "")
            if group == "bus":
                cell.width[pin] = types[attributes["bus_type"]]
            if attributes.get("clock") == "true":
                cell.clock_pins.add(pin)
            if "function" in attributes:
                cell.function[pin] = attributes["function"]
            timings = [entry for entry in grandchildren if entry[0] == "timing"]
            for member, _, _, members in grandchildren:
                if member == "pin":
                    timings += [entry for entry in members if entry[0] == "timing"]
            for _, _, values, _ in timings:
                kind = values.get("timing_type", "combinational")
                related = values.get("related_pin", "")
                if kind in ("rising_edge", "falling_edge"):
                    cell.launch.setdefault(pin, set()).add(related)
                elif kind.startswith("setup"):
                    cell.capture.setdefault(pin, set()).add(related)
        elif group in ("ff", "latch"):
            cell.kind = "flop" if group == "ff" else "latch"
            cell.state_pins |= _words(attributes.get("next_state") or attributes.get("data_in"))
            cell.clock_pins |= _words(attributes.get("clocked_on") or attributes.get("enable"))
    if "clock_gating_integrated_cell" in own:
        cell.kind = "clock_gate"
    elif cell.kind == "logic" and cell.clock_pins:
        cell.kind = "macro"
    return cell


# VERILOG
VERILOG_TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[A-Za-z_][\w$]*|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []               # (name, direction)
        self.width = {}               # bus name: (msb, lsb)
        self.direction = {}
        self.instances = []           # (master, name, {pin: [bits]})
        self.assigns = []             # (left bits, right bits)

    def bits(self, name):
        if name in self.width:
            msb, lsb = self.width[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def read_verilog(path):
    text = Path(path).read_text(errors="replace")
    tokens = [token for token in VERILOG_TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    modules = {}
    position = 0

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise Unreadable(f"{path}: expected {token!r}, found {tokens[position]!r}")
        position += 1

    def name_token():
        nonlocal position
        token = tokens[position]
        position += 1
        return token[1:] if token.startswith("\\") else token

    def number(token):
        if not token.isdigit():
            raise Unreadable(f"{path}: expected a number, found {token!r}")
        return int(token)

    def constant_bits(token):
        size, _, rest = token.partition("'")
        base = rest.lstrip("sS")[0].lower()
        digits = rest.lstrip("sS")[1:].replace("_", "")
        width = int(size) if size else 32
        bits_per = {"b": 1, "o": 3, "h": 4}.get(base)
        if bits_per is None:
            value = format(int(digits), "b")
        else:
            value = "".join(format(int(digit, 16), f"0{bits_per}b") if digit not in "xXzZ?" else digit * bits_per
                            for digit in digits)
        value = value.rjust(width, "0")[-width:]
        return [f"1'b{bit.lower()}" for bit in value]

    def expression(module):
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            if re.fullmatch(r"\d+", tokens[position]) and tokens[position + 1] == "{":
                count = number(tokens[position])
                position += 1
                inner = expression(module)
                expect("}")
                return inner * count
            bits = []
            while True:
                bits += expression(module)
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if "'" in token or re.fullmatch(r"\d+", token):
            position += 1
            return constant_bits(token if "'" in token else f"32'd{token}")
        name = name_token()
        if position < len(tokens) and tokens[position] == "[":
            position += 1
            high = number(tokens[position])
            position += 1
            if tokens[position] == ":":
                position += 1
                low = number(tokens[position])
                position += 1
                expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            expect("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def declaration(module, kind):
        nonlocal position
        width = None
        if tokens[position] == "[":
            high = number(tokens[position + 1])
            position += 2
            expect(":")
            low = number(tokens[position])
            position += 1
            expect("]")
            width = (high, low)
        while True:
            name = name_token()
            if width:
                module.width[name] = width
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if tokens[position] == ",":
                position += 1
                continue
            expect(";")
            return

    while position < len(tokens):
        if tokens[position] != "module":
            raise Unreadable(f"{path}: unexpected {tokens[position]!r} outside a module")
        position += 1
        module = Module(name_token())
        if tokens[position] == "(":
            position += 1
            while tokens[position] != ")":
                if tokens[position] in ("input", "output", "inout", "wire"):
                    raise Unreadable(f"{path}: ports declared in the header are not supported")
                module.ports.append(name_token())
                if tokens[position] == ",":
                    position += 1
            position += 1
        expect(";")
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                position += 1
                declaration(module, keyword)
            elif keyword == "assign":
                position += 1
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                if len(left) != len(right):
                    raise Unreadable(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.assigns.append((left, right))
            else:
                master = name_token()
                if tokens[position] == "#":
                    raise Unreadable(f"{path}: parameters on instance of {master}")
                instance = name_token()
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = name_token()
                    expect("(")
                    pins[pin] = expression(module) if tokens[position] != ")" else []
                    expect(")")
                    if tokens[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                module.instances.append((master, instance, pins))
        position += 1
        module.ports = [(name, module.direction.get(name, "")) for name in module.ports]
        modules[module.name] = module
    if not modules:
        raise Unreadable(f"{path}: no module")
    return modules


# CONNECTIVITY
class Design:
    """A flat view of one module: every net bit with its driver and loads."""

    def __init__(self, module, cells, blocks=None):
        self.module = module
        self.cells = cells
        self.blocks = blocks or {}
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                parent[bit] = parent.get(parent[bit], parent[bit])
                bit = parent[bit]
            return bit

        for left, right in module.assigns:
            for a, b in zip(left, right):
                a, b = find(a), find(b)
                if a != b:
                    # A constant or a port names the joined net.
                    if b.startswith("1'b") or self._is_port(b):
                        parent[a] = b
                    else:
                        parent[b] = a
        self.net = find

        self.instances = {}
        self.connections = {}         # instance: {pin bit: net}
        self.loads = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        for master, name, pins in module.instances:
            if name in self.instances:
                raise Unreadable(f"two instances named {name}")
            self.instances[name] = master
            own = self.connections[name] = {}
            for pin, bits in pins.items():
                if not bits:
                    continue
                direction, pin_bits = self.pin_bits(master, pin, len(bits))
                for pin_bit, bit in zip(pin_bits, bits):
                    net = find(bit)
                    own[pin_bit] = net
                    if direction == "input":
                        self.loads[net].append((name, pin_bit))
                    elif direction == "output":
                        self.drivers[net].append((name, pin_bit))
        for port, direction in module.ports:
            for bit in module.bits(port):
                if direction == "input":
                    self.drivers[find(bit)].append((None, bit))
                elif direction == "output":
                    self.loads[find(bit)].append((None, bit))

    def _is_port(self, bit):
        return bit.split("[")[0] in self.module.direction

    def pin_bits(self, master, pin, count):
        if master in self.cells:
            cell = self.cells[master]
            if pin not in cell.direction:
                raise Unreadable(f"{master} has no pin {pin}")
            direction = cell.direction[pin]
            width = cell.width.get(pin)
        elif master in self.blocks:
            block = self.blocks[master]
            if pin not in block.direction:
                raise Unreadable(f"{master} has no port {pin}")
            direction = block.direction[pin]
            width = block.width.get(pin)
        else:
            raise Unreadable(f"no Liberty cell or netlist for {master}")
        if width is None:
            if count != 1:
                raise Unreadable(f"{count} bits on the scalar pin {master}/{pin}")
            return direction, [pin]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        bits = [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]
        if len(bits) != count:
            raise Unreadable(f"{count} bits on the {len(bits)}-bit pin {master}/{pin}")
        return direction, bits

    def master(self, instance):
        return self.cells.get(self.instances[instance])

    def direction(self, instance, pin):
        master = self.instances[instance]
        own = self.cells.get(master) or self.blocks.get(master)
        return own.direction.get(base_pin(pin), "") if own else ""

    def instances_of(self, pattern):
        return sorted(name for name, master in self.instances.items() if re.fullmatch(pattern, master))


def base_pin(pin):
    return pin.split("[")[0]


# REGISTER STAGES
def captures(cell, pin):
    """Whether a register or macro takes the pin's value at a clock edge."""
    pin = base_pin(pin)
    if cell.kind in ("flop", "latch"):
        return pin in cell.state_pins and pin not in SCAN_PINS and pin not in cell.clock_pins
    if cell.kind == "macro":
        return bool(cell.capture.get(pin))
    return False


def stage_cost(cell, pin_in, pin_out):
    """Register stages from an input pin to an output pin of one cell, or None where nothing passes."""
    if cell.kind == "logic":
        return 0
    if cell.kind in ("flop", "latch"):
        return 1 if captures(cell, pin_in) else None
    if cell.kind == "macro" and cell.capture.get(base_pin(pin_in), set()) & cell.launch.get(base_pin(pin_out), set()):
        return 1
    return None


def walk(design, sources, forward=True, stop=None):
    """Least register stages from the source nets to every net reached (0-1 breadth-first search).

    stop(instance, pin) ends the walk at a pin: the pin is recorded and not passed.
    """
    distance = {net: 0 for net in sources}
    reached = {}
    queue = collections.deque((0, net) for net in sources)
    while queue:
        cost, net = queue.popleft()
        if cost > distance.get(net, cost):
            continue
        ends = design.loads[net] if forward else design.drivers[net]
        for instance, pin in ends:
            if instance is None:
                continue
            if stop and stop(instance, pin):
                if cost < reached.get((instance, pin), cost + 1):
                    reached[(instance, pin)] = cost
                continue
            cell = design.master(instance)
            if cell is None:
                continue
            for other, other_net in design.connections[instance].items():
                if other == pin or design.direction(instance, other) != ("output" if forward else "input"):
                    continue
                step = stage_cost(cell, pin, other) if forward else stage_cost(cell, other, pin)
                if step is None:
                    continue
                total = cost + step
                if total < distance.get(other_net, total + 1):
                    distance[other_net] = total
                    if step:
                        queue.append((total, other_net))
                    else:
                        queue.appendleft((total, other_net))
    return distance, reached
