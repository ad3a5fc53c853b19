#!/usr/bin/env python3
"""Openings of each clock gate of a slice netlist over one frame, against its register group's load duty."""

import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

GATE_CELL = "sg13g2_slgcp_1"
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


class InputError(Exception):
    pass


# NETLIST
def read_netlist(path):
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    text = path.read_text()
    gates = {}
    flip_flops = {}
    for cell, name, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        name = name.lstrip("\\")
        if cell == GATE_CELL:
            gates[name] = pins
        elif re.match(r"sg13g2_s?df", cell):
            flip_flops[re.sub(r"\$_\w+$", "", name)] = pins
    if not gates:
        raise InputError(f"{path}: no clock gate ({GATE_CELL})")
    return text, gates, flip_flops


def compile_pattern(pattern):
    return re.compile("".join(".*" if char == "*" else re.escape(char) for char in pattern) + r"\Z")


def read_groups(path, level):
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    try:
        content = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}") from None
    if level not in content:
        raise InputError(f"{path}: no groups for the level {level}")
    return [(name, compile_pattern(pattern)) for name, patterns in content[level].items() for pattern in patterns]


def read_duties(path, level):
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    lines = path.read_text().splitlines()
    comments = " ".join(line for line in lines if line.startswith("#"))
    window = re.search(r"window cycles (\d+) to (\d+)", comments)
    if not window:
        raise InputError(f"{path}: no window in cycles in its comment lines")
    rows = csv.DictReader((line for line in lines if not line.startswith("#")), delimiter="\t")
    duties = {row["group"]: float(row["load_duty"]) for row in rows if row["level"] == level}
    if not duties:
        raise InputError(f"{path}: no duties for the level {level}")
    return (int(window.group(1)), int(window.group(2))), duties


# Each gate takes the groups of the flip-flops on its GCLK net. A gate over
# several groups is held to the highest of their duties.
def map_gates(gates, flip_flops, groups, duties, tolerance):
    loads = {}
    for name, pins in flip_flops.items():
        loads.setdefault(pins.get("CLK"), []).append(name)
    mapping = {}
    errors = []
    for gate, pins in gates.items():
        registers = loads.get(pins.get("GCLK"), [])
        if not registers:
            errors.append(f"gate {gate} drives no flip-flop on its GCLK net {pins.get('GCLK')}")
            continue
        names = set()
        for register in registers:
            owners = {group for group, regex in groups if regex.match(register)}
            if len(owners) != 1:
                errors.append(f"flip-flop {register} behind gate {gate} is in {len(owners)} groups")
            names |= owners
        if not names:
            continue
        missing = sorted(name for name in names if name not in duties)
        if missing:
            errors.append(f"gate {gate}: no duty for the group {', '.join(missing)}")
            continue
        duty = max(duties[name] for name in names)
        mapping[gate] = (len(registers), " + ".join(sorted(names)), duty, duty + tolerance)
    if errors:
        raise InputError("\n".join(errors[:20]))
    return mapping


# HELD GATE
def hold(arguments):
    text, gates, flip_flops = read_netlist(arguments.netlist)
    _, duties = read_duties(arguments.duties, arguments.level)
    mapping = map_gates(gates, flip_flops, read_groups(arguments.groups, arguments.level), duties,
                        arguments.tolerance)
    gate = arguments.gate
    if gate not in gates:
        raise InputError(f"{arguments.netlist}: no gate {gate}")
    if mapping[gate][3] >= 1.0:
        raise InputError(f"gate {gate} ({mapping[gate][1]}) has a limit of {mapping[gate][3]:.3f}, "
                         f"which a gate held open does not exceed")
    block = re.compile(rf"^(\s*{GATE_CELL}\s+\\?{re.escape(gate)}\s*\()(.*?)(\);)", re.M | re.S)
    match = block.search(text)
    if not match:
        raise InputError(f"{arguments.netlist}: cannot find the instance of {gate}")
    body, count = re.subn(r"\.GATE\([^()]*\)", ".GATE(1'b1)", match.group(2))
    if count != 1:
        raise InputError(f"{arguments.netlist}: {gate} has {count} GATE pins")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text[:match.start(2)] + body + text[match.end(2):])
    print(f"{arguments.out}: GATE of {gate} tied to 1 ({mapping[gate][1]}, limit {mapping[gate][3]:.3f})")


# FRAME
def frame(arguments):
    window, _ = read_duties(arguments.duties, arguments.level)
    print(window[0], window[0] + arguments.frame)


# JUDGE
def rst_table(headers, rows, align):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) if side == "l" else str(cell).rjust(width)
                         for cell, width, side in zip(cells, widths, align)).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule])


def read_log(path, instance):
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    lines = path.read_text().splitlines()
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        raise InputError(f"{path}: the testbench did not end in BENCH PASS")
    steady = re.search(r"^steady state from cycle (\d+) to (\d+)", "\n".join(lines), re.M)
    if not steady:
        raise InputError(f"{path}: no steady-state line")
    openings = {}
    prefix = instance + "."
    for line in lines:
        match = re.fullmatch(r"OPENINGS (\S+)\.u_openings (\d+) of (\d+)", line.strip())
        if match and match.group(1).startswith(prefix):
            openings[match.group(1)[len(prefix):].replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return (int(steady.group(1)), int(steady.group(2))), openings


def judge(arguments):
    _, gates, flip_flops = read_netlist(arguments.netlist)
    window, duties = read_duties(arguments.duties, arguments.level)
    mapping = map_gates(gates, flip_flops, read_groups(arguments.groups, arguments.level), duties,
                        arguments.tolerance)
    steady, openings = read_log(arguments.log, arguments.instance)
    errors = []
    if steady != window:
        errors.append(f"{arguments.log}: steady state from cycle {steady[0]} to {steady[1]}, "
                      f"the duties were taken from {window[0]} to {window[1]}")
    for gate in gates:
        if gate not in openings:
            errors.append(f"{arguments.log}: no count for gate {gate}")
        elif openings[gate][1] != arguments.frame:
            errors.append(f"{arguments.log}: gate {gate} saw {openings[gate][1]} edges, not {arguments.frame}")
    if errors:
        raise InputError("\n".join(errors[:20]))

    rows = []
    over = []
    blind = []
    for gate in gates:
        count, edges = openings[gate]
        registers, group, duty, limit = mapping[gate]
        result = "pass"
        if count > limit * edges:
            result = "FAIL"
            over.append(gate)
        elif limit >= 1.0:
            result = "blind"
            blind.append(gate)
        rows.append((gate, registers, group, count, count / edges, duty, limit, result))

    if arguments.tsv:
        arguments.tsv.parent.mkdir(parents=True, exist_ok=True)
        with arguments.tsv.open("w") as handle:
            handle.write("gate\tflip_flops\tgroup\topenings\tper_edge\tgroup_duty\tlimit\tresult\n")
            for gate, registers, group, count, fraction, duty, limit, result in rows:
                handle.write(f"{gate}\t{registers}\t{group}\t{count}\t{fraction:.4f}\t{duty:.4f}\t{limit:.4f}\t{result}\n")

    print(f"Clock gates of {arguments.instance} over cycles {window[0]} to {window[0] + arguments.frame}, "
          f"the first frame of the duty window; limit = group load duty + {arguments.tolerance}.")
    print()
    summary = {}
    for gate, registers, group, count, fraction, duty, limit, result in rows:
        entry = summary.setdefault(group, [0, 0, None, None, duty, limit, set()])
        entry[0] += 1
        entry[1] += registers
        entry[2] = count if entry[2] is None else min(entry[2], count)
        entry[3] = count if entry[3] is None else max(entry[3], count)
        entry[6].add(result)
    table = []
    for group, (number, registers, low, high, duty, limit, results) in summary.items():
        span = f"{low}" if low == high else f"{low} to {high}"
        verdict = "FAIL" if "FAIL" in results else ("blind" if "blind" in results else "pass")
        table.append((group, number, registers, span, f"{duty * arguments.frame:.0f}", f"{duty:.3f}",
                      f"{min(limit, 1.0) * arguments.frame:.0f}", verdict))
    print(rst_table(("register group", "gates", "flip-flops", "openings", "duty x frame", "duty", "limit",
                     "result"), table, "lrrrrrrl"))
    print()
    for gate in blind:
        print(f"blind: {gate} ({mapping[gate][1]}), a gate held open stays within its limit")
    for gate, registers, group, count, fraction, duty, limit, result in rows:
        if result == "FAIL":
            print(f"FAIL: {gate} ({group}) opened {count} of {arguments.frame} edges, "
                  f"more than {limit:.3f} x {arguments.frame}")
    caught = len(gates) - len(blind) - len(over)
    print(f"{len(gates)} gates: {caught} within a limit that a gate held open would exceed, "
          f"{len(blind)} blind, {len(over)} over their limit")
    if over:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--groups", type=Path, required=True, help="register groups (TOML)")
    parser.add_argument("--duties", type=Path, required=True, help="load duties (TSV)")
    parser.add_argument("--level", default="chn_slice", help="level of the groups and duties")
    parser.add_argument("--tolerance", type=float, default=0.2, help="allowance over the duty, per edge")
    parser.add_argument("--frame", type=int, default=384, help="cycles counted")
    commands = parser.add_subparsers(dest="command", required=True)

    commands.add_parser("frame", help="print the cycles that the count covers")

    held = commands.add_parser("hold", help="copy the netlist with one gate's enable tied to 1")
    held.add_argument("--gate", required=True, help="instance of the gate to hold open")
    held.add_argument("--out", type=Path, required=True)

    count = commands.add_parser("judge", help="compare each gate's openings with its group's duty")
    count.add_argument("--log", type=Path, required=True, help="simulation log with the OPENINGS lines")
    count.add_argument("--instance", default="chn_top_tb.dut.u_slice0", help="the slice in the testbench")
    count.add_argument("--tsv", type=Path, help="table of every gate")

    arguments = parser.parse_args()
    try:
        {"frame": frame, "hold": hold, "judge": judge}[arguments.command](arguments)
    except InputError as error:
        print(f"gate_openings: {error}", file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()
