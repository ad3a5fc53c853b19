#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))

LABEL = {"core": "core", "axi": "AXI", "joint": "joint", None: "none", "unknown": "unknown"}
CLOCKS_OF = {"core": {"core"}, "axi": {"axi"}, "joint": {"core", "axi"}}
ENVIRONMENTS = [(False, False), (False, True), (True, False), (True, True)]
ASSERTION = {
    (False, False, True, True): "core",
    (False, True, False, True): "axi",
    (False, False, False, True): "joint",
    (False, False, False, False): None,
}

CLOCK_GATES = {"sg13g2_slgcp_1": ("CLK", "GCLK")}
PARTITIONS = {"chn_slice": ("clk", "rst_n")}
SRAM_PREFIX = "RM_IHPSG13_"
TIED = ("test_mode", "scan_en")              # tied low by the Yosys script

GATES = {
    "$_BUF_": lambda p: p["A"],
    "$_NOT_": lambda p: 1 - p["A"],
    "$_AND_": lambda p: p["A"] & p["B"],
    "$_NAND_": lambda p: 1 - (p["A"] & p["B"]),
    "$_OR_": lambda p: p["A"] | p["B"],
    "$_NOR_": lambda p: 1 - (p["A"] | p["B"]),
    "$_XOR_": lambda p: p["A"] ^ p["B"],
    "$_XNOR_": lambda p: 1 - (p["A"] ^ p["B"]),
    "$_ANDNOT_": lambda p: p["A"] & (1 - p["B"]),
    "$_ORNOT_": lambda p: p["A"] | (1 - p["B"]),
    "$_MUX_": lambda p: p["B"] if p["S"] else p["A"],
    "$_NMUX_": lambda p: 1 - (p["B"] if p["S"] else p["A"]),
    "$_AOI3_": lambda p: 1 - ((p["A"] & p["B"]) | p["C"]),
    "$_OAI3_": lambda p: 1 - ((p["A"] | p["B"]) & p["C"]),
    "$_AOI4_": lambda p: 1 - ((p["A"] & p["B"]) | (p["C"] & p["D"])),
    "$_OAI4_": lambda p: 1 - ((p["A"] | p["B"]) & (p["C"] | p["D"])),
}


class Unknown(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", help="design file with top, files and macros")
    parser.add_argument("--top", default=None)
    parser.add_argument("--files", nargs="*", default=None)
    parser.add_argument("--macros", nargs="*", default=None)
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell-lib", required=True)
    parser.add_argument("--sram-lib-dir", required=True)
    parser.add_argument("--sram-corner", default="typ_1p20V_25C")
    parser.add_argument("--script", default=os.path.join(HERE, "reset_crossings.ys"))
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--clock", action="append", default=None, help="DOMAIN=PORT")
    parser.add_argument("--reset", action="append", default=None, help="DOMAIN=PORT, asserted low")
    parser.add_argument("--output", action="append", default=None, help="DOMAIN=PORT_PATTERN")
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()
    arguments.clock = arguments.clock or ["core=clk", "axi=axi_clk"]
    arguments.reset = arguments.reset or ["core=rst_n", "axi=axi_rst_n"]
    arguments.output = arguments.output or ["axi=s_axi_*", "axi=irq", "core=out_*", "core=scan_out"]
    return arguments


def pairs(items):
    result = []
    for item in items:
        domain, value = item.split("=", 1)
        if domain not in ("core", "axi"):
            sys.exit(f"reset_crossings: unknown domain {domain} in {item}")
        result.append((domain, value))
    return result


# NETLIST
def write_netlist(arguments, problems):
    top = arguments.top
    files = arguments.files
    macros = arguments.macros
    if arguments.design:
        if not os.path.isfile(arguments.design):
            problems.append(f"missing file {arguments.design}")
            return None
        with open(arguments.design) as handle:
            design = json.load(handle)
        top = top or design["top"]
        files = files if files is not None else design["files"]
        macros = macros if macros is not None else design.get("macros", [])
    if not top or not files:
        problems.append("no top or no design files given")
        return None
    missing = [path for path in files if not os.path.isfile(path)]
    libraries = [arguments.cell_lib]
    for macro in macros or []:
        if macro.startswith(SRAM_PREFIX):
            libraries.append(os.path.join(arguments.sram_lib_dir, f"{macro}_{arguments.sram_corner}.lib"))
    missing += [path for path in libraries + [arguments.script] if not os.path.isfile(path)]
    for path in missing:
        problems.append(f"missing file {path}")
    if missing:
        return None

    os.makedirs(arguments.out, exist_ok=True)
    read_script = os.path.join(arguments.out, "read.ys")
    netlist = os.path.join(arguments.out, "netlist.json")
    log = os.path.join(arguments.out, "yosys.log")
    with open(read_script, "w") as handle:
        for library in libraries:
            handle.write(f"read_liberty -lib {library}\n")
        handle.write(f"read_slang -j {arguments.threads} --keep-hierarchy --top {top} {' '.join(files)}\n")
    if os.path.exists(netlist):
        os.remove(netlist)
    commands = f"script {read_script}; script {arguments.script}; write_json {netlist}"
    try:
        run = subprocess.run([arguments.yosys, "-q", "-l", log, "-p", commands], capture_output=True, text=True)
    except OSError as error:
        problems.append(f"Yosys did not start: {error}")
        return None
    if run.returncode != 0 or not os.path.isfile(netlist):
        errors = []
        if os.path.isfile(log):
            with open(log, errors="replace") as handle:
                errors = [line.strip() for line in handle if "error" in line.lower()]
        errors = errors or (run.stderr or run.stdout).strip().splitlines()[-3:]
        problems.append(f"Yosys failed (exit {run.returncode}), see {log}")
        problems += errors[:6]
        return None
    with open(netlist) as handle:
        return json.load(handle), top


# CELLS
class Flop:
    def __init__(self, name, cell, kind):
        self.name = name
        self.cell = cell
        self.kind = kind
        connections = cell["connections"]
        self.clock = connections["C"][0]
        self.clock_edge = kind.clock_edge
        self.q = connections["Q"][0]
        self.d = connections["D"][0]
        self.data_pins = [("D", self.d)] + [(pin, connections[pin][0]) for pin in kind.sync_pins]
        self.async_pins = [(pin, connections[pin][0], active) for pin, active, _ in kind.async_pins]
        self.reset_value = kind.async_pins[0][2] if len(kind.async_pins) == 1 else None
        self.reset = None
        self.src_file = os.path.basename(cell["attributes"].get("src", "").split(":")[0])


class FlopKind:
    def __init__(self, clock_edge, async_pins, sync_pins):
        self.clock_edge = clock_edge
        self.async_pins = async_pins          # (pin, active level, value loaded)
        self.sync_pins = sync_pins


def flop_kind(cell_type):
    match = re.fullmatch(r"\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE)_([NP01]+)_", cell_type)
    if not match:
        return None
    family, flags = match.groups()
    level = {"P": 1, "N": 0}
    edge = "rising" if flags[0] == "P" else "falling"
    if family == "DFF" and len(flags) == 1:
        return FlopKind(edge, [], [])
    if family == "DFF" and len(flags) == 3:
        return FlopKind(edge, [("R", level[flags[1]], int(flags[2]))], [])
    if family == "DFFE" and len(flags) == 2:
        return FlopKind(edge, [], ["E"])
    if family == "DFFE" and len(flags) == 4:
        return FlopKind(edge, [("R", level[flags[1]], int(flags[2]))], ["E"])
    if family == "SDFF" and len(flags) == 3:
        return FlopKind(edge, [], ["R"])
    if family in ("SDFFE", "SDFFCE") and len(flags) == 4:
        return FlopKind(edge, [], ["R", "E"])
    if family in ("DFFSR", "DFFSRE"):
        sync_pins = ["E"] if family == "DFFSRE" else []
        return FlopKind(edge, [("S", level[flags[1]], 1), ("R", level[flags[2]], 0)], sync_pins)
    return None


class Netlist:
    def __init__(self, json_netlist, top, arguments, problems):
        self.problems = problems
        module = json_netlist["modules"][top]
        self.modules = json_netlist["modules"]
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.driver = {}
        self.comb = {}
        self.flops = {}
        self.boxes = {}
        self.clock_ports = {port: domain for domain, port in pairs(arguments.clock)}
        self.reset_ports = {port: domain for domain, port in pairs(arguments.reset)}
        self.outputs = pairs(arguments.output)

        for port, info in self.ports.items():
            for index, bit in enumerate(info["bits"]):
                if info["direction"] == "input" and isinstance(bit, int):
                    self.driver[bit] = ("port", port, index)
        for port in list(self.clock_ports) + list(self.reset_ports):
            if port not in self.ports:
                problems.append(f"no port {port} on {top}")
        for port in TIED:
            if port in self.ports:
                problems.append(f"{port} is still a port, so it was not tied")

        self.name_bits(module)
        self.read_cells()

    def name_bits(self, module):
        scope_file = {(): os.path.basename(module["attributes"].get("src", "").split(":")[0])}
        for name, cell in module["cells"].items():
            if cell["type"] == "$scopeinfo":
                path = tuple(cell["attributes"].get("hdlname", name).split(" "))
                scope_file[path] = os.path.basename(cell["attributes"].get("module_src", "").split(":")[0])
        self.names = defaultdict(list)
        for name, info in module["netnames"].items():
            if info.get("hide_name"):
                continue
            path = tuple(info["attributes"].get("hdlname", name).split(" "))
            scope = path[:-1]
            while scope not in scope_file:
                scope = scope[:-1]
            width = len(info["bits"])
            offset = info.get("offset", 0)
            for position, bit in enumerate(info["bits"]):
                if isinstance(bit, int):
                    index = offset + (width - 1 - position if info.get("upto") else position)
                    self.names[bit].append((name, index if width > 1 else None, scope_file[scope], len(path),
                                            "rdc_register" in info["attributes"]))
        self.first_stages = set()
        for name, info in module["netnames"].items():
            if "rdc_sync_first" in info["attributes"]:
                self.first_stages.update(bit for bit in info["bits"] if isinstance(bit, int))

    def bit_name(self, bit, home_file=None):
        # Prefer the variable that a register drives, then the driving module's own name.
        if isinstance(bit, str):
            return f"constant {bit}", None
        candidates = self.names.get(bit)
        if not candidates:
            return f"net {bit}", None
        best = max(candidates, key=lambda item: (item[4], item[2] == home_file, item[3], -len(item[0])))
        return best[0], best[1]

    def read_cells(self):
        self.unparsed = defaultdict(list)
        for name, cell in self.cells.items():
            cell_type = cell["type"]
            if cell_type == "$scopeinfo":
                continue
            connections = cell["connections"]
            if cell_type in GATES:
                self.comb[name] = cell
                self.driver[connections["Y"][0]] = ("cell", name, "Y")
                continue
            kind = flop_kind(cell_type)
            if kind is not None:
                flop = Flop(name, cell, kind)
                self.flops[name] = flop
                self.driver[flop.q] = ("cell", name, "Q")
                continue
            if box_kind(cell_type) is None:
                self.unparsed[cell_type].append(name)
                continue
            directions = cell.get("port_directions", {})
            if not directions:
                self.problems.append(f"no port directions for {name} of type {cell_type}")
            self.boxes[name] = cell
            for pin, bits in connections.items():
                if directions.get(pin) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", name, (pin, index))
            if box_kind(cell_type) == "partition":
                if not self.modules.get(cell_type, {}).get("attributes", {}).get("blackbox"):
                    self.problems.append(f"{name} of type {cell_type} is not a black box")
        for cell_type, names in sorted(self.unparsed.items()):
            self.problems.append(f"{len(names)} unparsed cells of type {cell_type}, such as {names[0]}")
        for partition in PARTITIONS:
            if not any(partition_of(cell["type"]) == partition for cell in self.boxes.values()):
                self.problems.append(f"no black box of {partition}")


def box_kind(cell_type):
    if cell_type in CLOCK_GATES:
        return "clock gate"
    if cell_type.startswith(SRAM_PREFIX):
        return "sram"
    if partition_of(cell_type):
        return "partition"
    return None


def partition_of(cell_type):
    for name in PARTITIONS:
        if cell_type == name or cell_type.startswith(name + "$"):
            return name
    return None


# RESETS
class ResetTracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.stages = {}                      # Q net: flop
        self.memory = {}

    def value(self, bit, environment):
        if bit in ("0", "1"):
            return int(bit)
        if isinstance(bit, str):
            raise Unknown(f"constant {bit}")
        key = (bit, environment)
        if key in self.memory:
            return self.memory[key]
        netlist = self.netlist
        driver = netlist.driver.get(bit)
        if driver is None:
            raise Unknown(f"undriven net {netlist.bit_name(bit)[0]}")
        kind, reference, pin = driver
        if kind == "port":
            domain = netlist.reset_ports.get(reference)
            if domain is None:
                raise Unknown(f"input {reference}")
            result = 0 if asserted(domain, environment) else 1
        elif reference in netlist.comb:
            cell = netlist.comb[reference]
            inputs = {name: self.value(bits[0], environment)
                      for name, bits in cell["connections"].items() if name != "Y"}
            result = GATES[cell["type"]](inputs)
        elif bit in self.stages:
            flop = self.stages[bit]
            result = flop.reset_value if asserted(flop.reset, environment) else 1 - flop.reset_value
        elif reference in netlist.flops:
            raise Unknown(f"register {describe_flop(netlist, netlist.flops[reference])}")
        else:
            raise Unknown(f"output of {reference}")
        self.memory[key] = result
        return result

    def classify(self, bit, active):
        table = tuple(self.value(bit, environment) == active for environment in ENVIRONMENTS)
        if table not in ASSERTION:
            states = {(False, False): "neither", (False, True): "AXI alone", (True, False): "core alone",
                      (True, True): "both"}
            raise Unknown("asserted while in reset: " + ", ".join(
                states[environment] for environment, on in zip(ENVIRONMENTS, table) if on))
        return ASSERTION[table]

    def flop_reset(self, flop):
        domains = [self.classify(bit, active) for _, bit, active in flop.async_pins]
        domains = [domain for domain in domains if domain is not None]
        if len(domains) > 1:
            raise Unknown("set and reset both asserted by resets")
        return domains[0] if domains else None

    def is_stage(self, flop):
        # A register that only delays the release of its own reset.
        if flop.reset not in CLOCKS_OF or flop.kind.sync_pins or flop.reset_value is None:
            return False
        released = 1 - flop.reset_value
        if flop.d == str(released):
            return True
        before = self.stages.get(flop.d)
        return before is not None and before.reset == flop.reset and before.reset_value == flop.reset_value


def asserted(domain, environment):
    core, axi = environment
    return {"core": core, "axi": axi, "joint": core and axi}[domain]


def classify_resets(netlist, tracer):
    pending = {name: flop for name, flop in netlist.flops.items() if flop.async_pins}
    done = set()
    changed = True
    while changed:
        changed = False
        for name, flop in pending.items():
            if name in done:
                continue
            try:
                flop.reset = tracer.flop_reset(flop)
            except Unknown:
                continue
            done.add(name)
            changed = True
        growing = True
        while growing:
            growing = False
            for name in done:
                flop = pending[name]
                if flop.q not in tracer.stages and tracer.is_stage(flop):
                    tracer.stages[flop.q] = flop
                    growing = changed = True
    failed = []
    for name, flop in pending.items():
        if name not in done:
            try:
                tracer.flop_reset(flop)
            except Unknown as reason:
                flop.reset = "unknown"
                failed.append(f"reset of {describe_flop(netlist, flop)}: {reason}")
    return failed


# CLOCKS
def trace_clock(netlist, bit):
    gated = []
    while True:
        if isinstance(bit, str):
            raise Unknown(f"constant clock {bit}")
        driver = netlist.driver.get(bit)
        if driver is None:
            raise Unknown(f"undriven clock net {netlist.bit_name(bit)[0]}")
        kind, reference, pin = driver
        if kind == "port":
            domain = netlist.clock_ports.get(reference)
            if domain is None:
                raise Unknown(f"clock from input {reference}")
            return domain, reference + (", gated" if gated else "")
        cell = netlist.cells[reference]
        if cell["type"] == "$_BUF_":
            bit = cell["connections"]["A"][0]
        elif cell["type"] in CLOCK_GATES and pin == (CLOCK_GATES[cell["type"]][1], 0):
            gated.append(reference)
            bit = cell["connections"][CLOCK_GATES[cell["type"]][0]][0]
        else:
            raise Unknown(f"clock through {cell['type']} {reference}")


def describe_flop(netlist, flop):
    name, index = netlist.bit_name(flop.q, flop.src_file)
    return name if index is None else f"{name}[{index}]"


# SOURCES AND SINKS
class Source:
    def __init__(self, register, label, reset, kind, bit):
        self.register = register
        self.label = label
        self.reset = reset
        self.kind = kind
        self.bit = bit


class Sink:
    def __init__(self, label, pin, domain, clock, reset, bit, first_stage=False):
        self.label = label
        self.pin = pin
        self.domain = domain
        self.clock = clock
        self.reset = reset
        self.bit = bit
        self.first_stage = first_stage


def collect(netlist, tracer, problems):
    sources = []
    sinks = []
    register_classes = defaultdict(int)

    for port, domain in netlist.reset_ports.items():
        for bit in netlist.ports.get(port, {}).get("bits", []):
            sources.append(Source(f"{port} (pin)", f"{port} (pin)", domain, "pin", bit))

    for flop in netlist.flops.values():
        name, index = netlist.bit_name(flop.q, flop.src_file)
        label = name if index is None else f"{name}[{index}]"
        flop.name_label = name
        try:
            domain, clock = trace_clock(netlist, flop.clock)
        except Unknown as reason:
            problems.append(f"clock of {label}: {reason}")
            continue
        if flop.clock_edge == "falling":
            clock += ", falling"
        register_classes[(clock, LABEL[flop.reset] if flop.async_pins else "none")] += 1
        if flop.reset in CLOCKS_OF:
            sources.append(Source(name, label, flop.reset, "register", flop.q))
        first_stage = flop.q in netlist.first_stages
        for pin, bit in flop.data_pins:
            if isinstance(bit, int):
                pin_name = {"D": "D", "E": "enable", "R": "sync reset"}[pin]
                sinks.append(Sink(name, pin_name, domain, clock, flop.reset, bit, first_stage))

    for name, cell in netlist.boxes.items():
        cell_type = cell["type"]
        kind = box_kind(cell_type)
        directions = cell.get("port_directions", {})
        connections = cell["connections"]
        reset = None
        if kind == "clock gate":
            clock_pin_of = {pin: CLOCK_GATES[cell_type][0] for pin in connections}
        elif kind == "sram":
            clock_pin_of = {pin: pin.split("_")[0] + "_CLK" for pin in connections}
        else:
            clock_pin, reset_pin = PARTITIONS[partition_of(cell_type)]
            clock_pin_of = {pin: clock_pin for pin in connections}
            try:
                reset = tracer.classify(connections[reset_pin][0], 0)
            except Unknown as reason:
                problems.append(f"reset of {name}: {reason}")
                reset = "unknown"
        for pin, bits in connections.items():
            if directions.get(pin) == "output":
                if kind == "partition" and reset in CLOCKS_OF:
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            label = f"{name}/{pin}" + (f"[{index}]" if len(bits) > 1 else "")
                            sources.append(Source(f"{name}/{pin}", label, reset, "black box", bit))
                continue
            if pin.endswith("CLK") or (kind == "partition" and pin in PARTITIONS[partition_of(cell_type)]):
                continue
            live = [bit for bit in bits if isinstance(bit, int)]
            if not live:
                continue
            clock_pin = clock_pin_of[pin]
            if clock_pin not in connections:
                problems.append(f"no clock pin {clock_pin} for {name}/{pin}")
                continue
            try:
                domain, clock = trace_clock(netlist, connections[clock_pin][0])
            except Unknown as reason:
                problems.append(f"clock of {name}/{pin} ({clock_pin}): {reason}")
                continue
            for bit in live:
                sinks.append(Sink(name, pin, domain, clock, reset, bit))

    for port, info in netlist.ports.items():
        if info["direction"] != "output":
            continue
        domains = [domain for domain, pattern in netlist.outputs if fnmatch.fnmatch(port, pattern)]
        if len(domains) != 1:
            problems.append(f"output {port} has {'no' if not domains else 'more than one'} interface clock")
            continue
        clock = [clock for clock, domain in netlist.clock_ports.items() if domain == domains[0]][0]
        for bit in info["bits"]:
            if isinstance(bit, int):
                sinks.append(Sink(port, "output", domains[0], clock, None, bit))
    return sources, sinks, register_classes


# PROPAGATION
def propagate(netlist, sources):
    masks = defaultdict(int)
    for index, source in enumerate(sources):
        masks[source.bit] |= 1 << index
    inputs = {}
    users = defaultdict(list)
    for name, cell in netlist.comb.items():
        bits = [bits[0] for pin, bits in cell["connections"].items() if pin != "Y"]
        inputs[name] = bits
        for bit in bits:
            users[bit].append(name)
    waiting = {}
    ready = []
    for name, bits in inputs.items():
        count = sum(1 for bit in bits if netlist.driver.get(bit, ("",))[0] == "cell"
                    and netlist.driver[bit][1] in netlist.comb)
        waiting[name] = count
        if count == 0:
            ready.append(name)
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        output = netlist.comb[name]["connections"]["Y"][0]
        for user in users.get(output, []):
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    for name in order:
        mask = 0
        for bit in inputs[name]:
            mask |= masks.get(bit, 0)
        if mask:
            masks[netlist.comb[name]["connections"]["Y"][0]] |= mask
    looped = [name for name in inputs if waiting[name] > 0]
    changed = bool(looped)
    while changed:
        changed = False
        for name in looped:
            mask = 0
            for bit in inputs[name]:
                mask |= masks.get(bit, 0)
            output = netlist.comb[name]["connections"]["Y"][0]
            if mask | masks[output] != masks[output]:
                masks[output] |= mask
                changed = True
    return masks, looped


def covered(source_reset, sink_reset):
    if sink_reset not in CLOCKS_OF:
        return False
    if source_reset == "joint":
        return True
    return sink_reset == source_reset


def judge(sources, sinks, masks):
    counts = defaultdict(int)
    faults = defaultdict(int)
    crossings = defaultdict(int)
    for sink in sinks:
        mask = masks.get(sink.bit, 0)
        while mask:
            low = mask & -mask
            mask ^= low
            source = sources[low.bit_length() - 1]
            key = (source.register, LABEL[source.reset], sink.label, sink.pin, sink.clock, LABEL[sink.reset])
            if source.kind != "pin" and sink.domain in CLOCKS_OF[source.reset]:
                counts["same domain"] += 1
            elif sink.first_stage:
                counts["synchroniser"] += 1
                crossings[key] += 1
            elif covered(source.reset, sink.reset):
                counts["covered"] += 1
            else:
                counts["fault"] += 1
                faults[key] += 1
    return counts, faults, crossings


# REPORT
def table(header, rows):
    rows = [header] + [[str(item) for item in row] for row in rows]
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    return ["  ".join(item.ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]


def main():
    started = time.time()
    arguments = parse_arguments()
    problems = []
    for old in ("report.txt", "faults.tsv"):
        if os.path.exists(os.path.join(arguments.out, old)):
            os.remove(os.path.join(arguments.out, old))
    lines = [f"Reset-domain crossings of {arguments.name}"]
    result = write_netlist(arguments, problems)
    faults = {}
    if result is not None:
        json_netlist, top = result
        netlist = Netlist(json_netlist, top, arguments, problems)
        tracer = ResetTracer(netlist)
        problems += classify_resets(netlist, tracer)
        sources, sinks, register_classes = collect(netlist, tracer, problems)
        masks, looped = propagate(netlist, sources)
        counts, faults, crossings = judge(sources, sinks, masks)

        lines += ["", "REGISTERS"]
        lines += table(["clock", "reset", "registers"],
                       [[clock, reset, count] for (clock, reset), count in sorted(register_classes.items())])
        source_counts = defaultdict(int)
        for source in sources:
            source_counts[(source.kind, LABEL[source.reset])] += 1
        lines += ["", "SOURCES"]
        lines += table(["kind", "reset", "bits"],
                       [[kind, reset, count] for (kind, reset), count in sorted(source_counts.items())])
        lines += [f"{len(netlist.first_stages)} synchroniser first stages, {len(sinks)} sink bits"]
        stages = defaultdict(int)
        for flop in tracer.stages.values():
            stages[(flop.name_label, LABEL[flop.reset])] += 1
        lines += ["", "RESET STAGES"]
        lines += table(["register", "reset", "bits"],
                       [[name, reset, count] for (name, reset), count in sorted(stages.items())])
        if looped:
            lines.append(f"{len(looped)} gates in combinational loops")

        header = ["source", "reset", "sink", "pin", "clock", "sink reset", "paths"]
        lines += ["", f"FAULTS ({len(faults)})"]
        lines += table(header, [list(key) + [count] for key, count in sorted(faults.items())])
        lines += ["", f"SYNCHRONISER CROSSINGS ACCEPTED ({len(crossings)})"]
        lines += table(header, [list(key) + [count] for key, count in sorted(crossings.items())])
        lines += ["", "PATHS (source bit to sink bit)"]
        lines += table(["class", "paths"], [
            ["fault", counts["fault"]],
            ["into a synchroniser's first stage", counts["synchroniser"]],
            ["sink cleared by the same reset", counts["covered"]],
            ["same domain, not judged", counts["same domain"]],
        ])
        lines.append("Paths within the reset's own domain are not judged, although a register there that the "
                     "reset does not clear can still take its assertion between edges.")

        os.makedirs(arguments.out, exist_ok=True)
        with open(os.path.join(arguments.out, "faults.tsv"), "w") as handle:
            for key, count in sorted(faults.items()):
                handle.write("\t".join(list(key) + [str(count)]) + "\n")

    if problems:
        lines += ["", f"UNCLASSIFIED ({len(problems)})"] + problems
    passed = not problems and not faults
    lines += ["", f"{'PASS' if passed else 'FAIL'} reset_crossings {arguments.name}: {len(faults)} faults, "
                  f"{len(problems)} unclassified, {time.time() - started:.1f} s"]
    report = "\n".join(lines) + "\n"
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "report.txt"), "w") as handle:
        handle.write(report)
    sys.stdout.write(report)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
