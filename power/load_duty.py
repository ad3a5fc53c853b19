#!/usr/bin/env python3
"""Load duty of each register group over a window of the workload's activity."""

import argparse
import re
import shlex
import sys
import tomllib
from pathlib import Path

BOUND = ("The load duty counts the edges after which a register of the group holds a new value. "
         "An enable that reloads the same value is not seen, so the duty is a lower bound of the enable duty.")


class InputError(Exception):
    pass


# REGISTER NAMES
# Synthesis keeps every register under its RTL name with a suffix ($_DFF_PN0_).
# A packed vector is flattened to one bit index and an unpacked array keeps
# its element index ahead of it, so the last index is the bit.
CELL = re.compile(r"^\s*(sg13g2_s?df\w*)\s+(\S+)\s*\(", re.M)


def netlist_registers(path):
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    names = [re.sub(r"\$_\w+$", "", instance.lstrip("\\")) for _, instance in CELL.findall(path.read_text())]
    if not names:
        raise InputError(f"{path}: no flip-flops")
    return names


def register_variable(name):
    match = re.fullmatch(r"(.*?)((?:\[\d+\])*)", name)
    base, indices = match.group(1), re.findall(r"\[\d+\]", match.group(2))
    return base + "".join(indices[:-1])


def write_probe(arguments):
    names = netlist_registers(arguments.netlist)
    variables = sorted({register_variable(name) for name in names})
    references = [arguments.clock] + [f"{arguments.scope}.{variable}" for variable in variables]
    cycle = arguments.cycle_counter
    clock = arguments.clock
    lines = [
        f"// Dump of {len(names)} flip-flops under {arguments.scope} over a window of cycles of the bench.",
        f"module {arguments.module};",
        "",
        "  longint first_cycle;",
        "  longint last_cycle;",
        "",
        "  initial begin",
        '    if (!$value$plusargs("duty_from=%d", first_cycle) || !$value$plusargs("duty_to=%d", last_cycle)) begin',
        f'      $display("{arguments.module}: +duty_from and +duty_to give the window in cycles");',
        "      $fatal(1);",
        "    end",
        "",
        "    // DUMP FROM THE FALLING EDGE BEFORE THE WINDOW",
        f"    wait ({cycle} == first_cycle - 1);",
        f"    @(negedge {clock});",
        f'    $dumpfile("{arguments.vcd}");',
        "    $dumpvars(1,",
    ]
    lines += [f"      {reference}{',' if number < len(references) - 1 else ');'}"
              for number, reference in enumerate(references)]
    lines += [
        "",
        "    // STOP AFTER THE EDGE THAT ENDS THE WINDOW",
        f"    wait ({cycle} == last_cycle);",
        f"    @(negedge {clock});",
        "    $dumpoff;",
        "    $dumpflush;",
        "  end",
        "",
        "endmodule",
        "",
        f"bind {arguments.bench} {arguments.module} u_{arguments.module} ();",
    ]
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"{arguments.out}: {len(names)} flip-flops in {len(variables)} variables")


# GROUPS
# Patterns name registers as the groups file does: * stands for any run of
# characters and brackets are literal.
def compile_pattern(pattern):
    return re.compile("".join(".*" if char == "*" else re.escape(char) for char in pattern) + r"\Z")


def read_groups(path, level, absent):
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    try:
        content = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}") from None
    if level not in content:
        raise InputError(f"{path}: no groups for the level {level}")
    groups = []
    left_out = []
    for name, patterns in content[level].items():
        if not isinstance(patterns, dict) or not patterns:
            raise InputError(f"{path}: group {name!r} of {level} has no patterns")
        kept = []
        for pattern, count in patterns.items():
            if not isinstance(count, int):
                raise InputError(f"{path}: pattern {pattern!r} of {name!r} needs its register count")
            if any(compile_pattern(skip).match(pattern) for skip in absent):
                left_out.append((name, pattern, count))
            else:
                kept.append((pattern, compile_pattern(pattern), count))
        if kept:
            groups.append((name, kept))
    return groups, left_out


# VCD
class Signal:
    def __init__(self, name, width, low, indexed):
        self.name = name
        self.width = width
        self.low = low
        self.indexed = indexed

    def bits(self):
        if not self.indexed:
            return [self.name]
        return [f"{self.name}[{self.low + offset}]" for offset in range(self.width)]


def read_header(handle, path):
    timescale = None
    scopes = []
    signals = {}
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:-1]) if words[-1] == "$end" else next(handle).strip()
            match = re.fullmatch(r"(1|10|100)\s*(s|ms|us|ns|ps|fs)", text)
            if not match:
                raise InputError(f"{path}: timescale {text!r} is not understood")
            unit = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
            timescale = int(match.group(1)) * unit
        elif words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            if len(words) < 6 or words[-1] != "$end":
                raise InputError(f"{path}: cannot read {line.strip()!r}")
            width, code, reference = int(words[2]), words[3], words[4]
            low = 0
            indexed = width > 1
            if len(words) == 7:
                match = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", words[5])
                if not match:
                    raise InputError(f"{path}: cannot read the range of {line.strip()!r}")
                high, low = int(match.group(1)), int(match.group(2) or match.group(1))
                if high - low + 1 != width:
                    raise InputError(f"{path}: the range of {line.strip()!r} does not give its width")
                indexed = True
            signals.setdefault(code, []).append(Signal(".".join(scopes + [reference]), width, low, indexed))
        elif words[0] == "$enddefinitions":
            if timescale is None:
                raise InputError(f"{path}: no timescale")
            return signals, timescale
    raise InputError(f"{path}: no $enddefinitions")


def as_bits(value, width):
    value = value.lower()
    if len(value) < width:
        value = (value[0] if value[0] in "xz" else "0") * (width - len(value)) + value
    return value[-width:]


def change_mask(old, new):
    if "x" not in old and "z" not in old and "x" not in new and "z" not in new:
        return int(old, 2) ^ int(new, 2)
    mask = 0
    for bit, (before, after) in enumerate(zip(reversed(old), reversed(new))):
        if before != after:
            mask |= 1 << bit
    return mask


def assign_registers(path, signals, scope, groups):
    prefix = scope + "."
    matched = {(name, pattern): 0 for name, patterns in groups for pattern, _, _ in patterns}
    owner = {}
    lanes = {}
    widths = {}
    flip_flops = [0] * len(groups)
    errors = []
    ungrouped = []
    for code, entries in signals.items():
        for entry in entries:
            if not entry.name.startswith(prefix):
                continue
            widths[code] = entry.width
            for bit, register in enumerate(entry.bits()):
                register = register[len(prefix):]
                found = set()
                for number, (name, patterns) in enumerate(groups):
                    for pattern, regex, _ in patterns:
                        if regex.match(register):
                            matched[(name, pattern)] += 1
                            found.add(number)
                if not found:
                    ungrouped.append(register)
                    continue
                if len(found) > 1:
                    names = " and ".join(repr(groups[number][0]) for number in sorted(found))
                    errors.append(f"flip-flop {register} is in the groups {names}")
                    continue
                group = found.pop()
                if register in owner:
                    continue
                owner[register] = group
                flip_flops[group] += 1
                lanes.setdefault(code, {}).setdefault(group, 0)
                lanes[code][group] |= 1 << bit

    for name, patterns in groups:
        if not any(matched[(name, pattern)] for pattern, _, _ in patterns):
            errors.append(f"group {name!r} matches no signal in the dump under {scope}")
            continue
        for pattern, _, count in patterns:
            if matched[(name, pattern)] == 0:
                errors.append(f"pattern {pattern!r} of group {name!r} matches no signal in the dump")
            elif matched[(name, pattern)] != count:
                errors.append(f"pattern {pattern!r} of group {name!r} matches {matched[(name, pattern)]} "
                              f"flip-flops, the groups file gives {count}")
    if ungrouped:
        errors.append(f"{len(ungrouped)} flip-flops are in no group, for example {', '.join(ungrouped[:5])}")
    if not owner and not errors:
        errors.append(f"no flip-flop under {scope}")
    if errors:
        raise InputError("\n".join(f"{path}: {error}" for error in errors[:20]))
    return lanes, widths, flip_flops


def measure_dump(path, clock_name, scope, groups, window):
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    with path.open() as handle:
        signals, timescale = read_header(handle, path)
        clock_codes = [code for code, entries in signals.items() if any(entry.name == clock_name for entry in entries)]
        if not clock_codes:
            raise InputError(f"{path}: no clock {clock_name} in the dump")
        clock_code = clock_codes[0]
        lanes, widths, flip_flops = assign_registers(path, signals, scope, groups)

        first = round(window[0] / timescale)
        last = round(window[1] / timescale)
        values = {}
        before = {}
        load_edges = [0] * len(groups)
        bits_changed = [0] * len(groups)
        state = {"clock": None, "toggles": 0, "edges": 0, "open": False}

        def close_edge():
            touched = {}
            for code, old in before.items():
                new = values[code]
                if new == old:
                    continue
                mask = change_mask(old, new)
                for group, lane in lanes[code].items():
                    count = bin(mask & lane).count("1")
                    if count:
                        touched[group] = touched.get(group, 0) + count
            for group, count in touched.items():
                load_edges[group] += 1
                bits_changed[group] += count
            before.clear()

        # Changes at the time of a rising edge belong to that edge, and an
        # edge's changes run up to the next rising edge or the dump's end.
        def settle(time, batch):
            rising = False
            for code, value in batch:
                if code == clock_code:
                    if state["clock"] is not None and value != state["clock"]:
                        state["toggles"] += 1
                        rising = rising or (state["clock"] == "0" and value == "1")
                    state["clock"] = value
            if rising:
                if state["open"]:
                    close_edge()
                state["open"] = first <= time < last
                if state["open"]:
                    state["edges"] += 1
            for code, value in batch:
                if code in lanes:
                    value = as_bits(value, widths[code])
                    if state["open"] and code not in before:
                        before[code] = values.get(code, value)
                    values[code] = value

        start = None
        end = None
        time = None
        batch = []
        tokens = (word for line in handle for word in line.split())
        for word in tokens:
            head = word[0]
            if head == "#":
                if time is not None:
                    settle(time, batch)
                batch = []
                time = int(word[1:])
                if start is None:
                    start = time
                continue
            if head == "$":
                if word == "$dumpoff":
                    end = time
                    break
                if word == "$comment":
                    for word in tokens:
                        if word == "$end":
                            break
                continue
            if head in "bBrR":
                code = next(tokens, None)
                if code is None:
                    raise InputError(f"{path}: value {word} without a signal at the end")
                batch.append((code, word[1:]))
            elif head in "01xXzZ":
                batch.append((word[1:], head))
            else:
                raise InputError(f"{path}: cannot read {word!r} at time {time}")
        if time is not None:
            settle(time, batch)
        if end is None:
            end = time
        if state["open"]:
            close_edge()

    if start is None:
        raise InputError(f"{path}: no values in the dump")
    if state["toggles"] == 0:
        raise InputError(f"{path}: the clock {clock_name} never toggles in the dump")
    if not start < first or not last <= end:
        raise InputError(f"{path}: the window {window[0]:.3f} to {window[1]:.3f} ns lies outside the dump, "
                         f"which runs from {start * timescale:.3f} to {end * timescale:.3f} ns")
    if state["edges"] == 0:
        raise InputError(f"{path}: no rising edge of {clock_name} in the window")
    return state["edges"], flip_flops, load_edges, bits_changed


# REPORT
def rst_table(headers, rows, align):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) if side == "l" else str(cell).rjust(width)
                         for cell, width, side in zip(cells, widths, align)).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule])


def measure(arguments):
    if arguments.unit == "cycle":
        if arguments.period is None:
            raise InputError("a window in cycles needs --period")
        # Cycle n of the bench begins at its rising edge, (n - 0.5) periods from the start.
        window = ((arguments.start - 0.5) * arguments.period, (arguments.stop - 0.5) * arguments.period)
    else:
        window = (arguments.start, arguments.stop)
    if not window[0] < window[1]:
        raise InputError(f"the window {arguments.start} to {arguments.stop} is empty")

    rows = []
    left_out = []
    edges_seen = set()
    for level, vcd, scope in arguments.dump:
        groups, absent = read_groups(arguments.groups, level, arguments.absent)
        left_out += [(level, *entry) for entry in absent]
        edges, flip_flops, load_edges, bits_changed = measure_dump(Path(vcd), arguments.clock, scope, groups, window)
        if arguments.unit == "cycle" and edges != arguments.stop - arguments.start:
            raise InputError(f"{vcd}: {edges} rising edges in a window of {arguments.stop - arguments.start} "
                             f"cycles, so the period or the window does not fit the dump")
        edges_seen.add(edges)
        for number, (name, _) in enumerate(groups):
            rows.append((level, name, flip_flops[number], edges, load_edges[number],
                         load_edges[number] / edges, bits_changed[number] / (edges * flip_flops[number])))
    if len(edges_seen) > 1:
        raise InputError(f"the dumps hold different numbers of edges in the window: {sorted(edges_seen)}")

    if arguments.unit == "cycle":
        span = f"cycles {arguments.start:g} to {arguments.stop:g} ({window[0]:.3f} to {window[1]:.3f} ns)"
    else:
        span = f"{window[0]:.3f} to {window[1]:.3f} ns"
    clock = arguments.clock.rsplit(".", 1)[-1]
    command = shlex.join([sys.argv[0]] + sys.argv[1:])
    lines = [
        f"# generated by {sys.argv[0]}: {command}",
        f"# window {span}, {edges} rising edges of {clock}; the load duty is a lower bound of the enable duty",
        "\t".join(("level", "group", "flip_flops", "edges", "load_edges", "load_duty", "bits_changed_per_edge")),
    ]
    lines += ["\t".join((level, name, str(count), str(edges), str(loads), f"{duty:.4f}", f"{bits:.4f}"))
              for level, name, count, edges, loads, duty, bits in rows]
    if arguments.tsv:
        arguments.tsv.parent.mkdir(parents=True, exist_ok=True)
        partial = arguments.tsv.with_suffix(".tsv.new")
        partial.write_text("\n".join(lines) + "\n")
        partial.replace(arguments.tsv)

    print(f"Load duty over {span}, {edges} rising edges of {clock}.")
    print(BOUND)
    print()
    print(rst_table(("level", "register group", "flip-flops", "loads", "load duty", "bits changed per edge"),
                    [(level, name, count, loads, f"{duty:.3f}", f"{bits:.4f}")
                     for level, name, count, _, loads, duty, bits in rows], "llrrrr"))
    for level, name, pattern, count in left_out:
        print(f"left out: {count} registers of {level} {name!r} ({pattern}), which the RTL does not hold")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    probe = commands.add_parser("probe", help="write a module that dumps a level's flip-flops over the window")
    probe.add_argument("--netlist", type=Path, required=True, help="synthesized netlist of the level")
    probe.add_argument("--bench", default="chn_top_tb", help="bench module that the probe is bound into")
    probe.add_argument("--scope", required=True, help="the level's instance in the bench")
    probe.add_argument("--clock", required=True, help="clock to dump beside the flip-flops")
    probe.add_argument("--cycle-counter", default="chn_top_tb.cycle", help="the bench's count of rising edges")
    probe.add_argument("--module", required=True, help="name of the probe module")
    probe.add_argument("--vcd", required=True, help="dump file")
    probe.add_argument("--out", type=Path, required=True)

    window = commands.add_parser("measure", help="load duty of each register group over the window")
    window.add_argument("--dump", nargs=3, action="append", required=True, metavar=("LEVEL", "VCD", "SCOPE"),
                        help="a level of the groups file, its dump and its instance in the dump")
    window.add_argument("--clock", required=True, help="hierarchical name of the clock in the dumps")
    window.add_argument("--from", dest="start", type=float, required=True, help="start of the window")
    window.add_argument("--to", dest="stop", type=float, required=True, help="end of the window, left out")
    window.add_argument("--unit", choices=("ns", "cycle"), default="ns")
    window.add_argument("--period", type=float, help="clock period in ns, for a window in cycles")
    window.add_argument("--groups", type=Path, required=True, help="register groups (TOML)")
    window.add_argument("--absent", action="append", default=[],
                        help="pattern of registers that the layout adds and the dump cannot hold")
    window.add_argument("--tsv", type=Path, help="table to write")

    arguments = parser.parse_args()
    try:
        if arguments.command == "probe":
            write_probe(arguments)
        else:
            measure(arguments)
    except InputError as error:
        print(f"load_duty: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
