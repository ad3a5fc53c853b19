#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
CLASSES = ("register", "clock network", "SRAM", "hardened block", "combinational", "fill and antenna")
PHYSICAL = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antennanp")
REPORT_FIGURES = ("sequential_power_mw", "clock_power_mw", "macro_power_mw", "combinational_power_mw",
                  "leakage_power_mw")
TOLERANCE = 0.005
# The top's macro figure holds each block's power as the top's run took it,
# so a block run that differs from it shows here first.
MACRO_TOLERANCE = 0.0005


class InputError(Exception):
    pass


def read_instances(path):
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    rows = []
    with path.open(newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise InputError(f"{path}: empty file")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise InputError(f"{path}: missing column {', '.join(missing)} (header: {' '.join(header)})")
        index = {name: header.index(name) for name in COLUMNS}
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            try:
                watts = [float(fields[index[name]]) for name in COLUMNS[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: a power field is not a number") from None
            rows.append((fields[index["instance"]], fields[index["cell"]], *(value * 1e3 for value in watts)))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


# The power check lists the timer's registers and every instance that drives
# a clock in clocks.log, beside instances.tsv.
def read_marks(path):
    if not path.is_file():
        raise InputError(f"{path}: no such file, so clock and register cells cannot be told apart")
    marks = {"sequential": set(), "clock": set()}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP" and fields[1] in marks:
            marks[fields[1]].add(fields[2])
    if not marks["sequential"] or not marks["clock"]:
        raise InputError(f"{path}: no GROUP sequential or GROUP clock lines")
    return marks


def read_report(path):
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}") from None
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        raise InputError(f"{path}: no power_mw figure")
    status = report.get("checks", {}).get("power", {}).get("status")
    if status != "pass":
        raise InputError(f"{path}: the power check is {status or 'missing'}, not pass")
    return report


def figure(report, name):
    value = report["figures"].get(name)
    return value["value"] if isinstance(value, dict) else value


def classify(instance, cell, marks, blocks):
    if cell.startswith("RM_IHPSG13_"):
        return "SRAM"
    if cell in blocks:
        return "hardened block"
    if instance in marks["clock"]:
        return "clock network"
    if instance in marks["sequential"]:
        return "register"
    if cell.startswith(PHYSICAL):
        return "fill and antenna"
    return "combinational"


# A hardened block is a unit of its own.
def unit_of(instance, level, classes):
    if "." in instance:
        return instance.split(".", 1)[0]
    return instance if classes.get(instance) == "hardened block" else f"{level} (own cells)"


# Patterns name registers without the synthesis suffix ($_DFF_PN0_), with *
# for any run of characters and brackets taken literally.
def register_name(instance):
    return re.sub(r"\$_\w+$", "", instance)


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
    groups = []
    for name, patterns in content[level].items():
        if not isinstance(patterns, dict) or not patterns:
            raise InputError(f"{path}: group {name!r} of {level} has no patterns")
        for pattern, count in patterns.items():
            if not isinstance(count, int):
                raise InputError(f"{path}: pattern {pattern!r} of {name!r} needs its register count")
        groups.append((name, [(pattern, compile_pattern(pattern), count) for pattern, count in patterns.items()]))
    return groups


def assign_groups(registers, groups, path):
    owner = {}
    errors = []
    overlaps = collections.defaultdict(list)
    for name, patterns in groups:
        for pattern, regex, count in patterns:
            matched = [instance for instance in registers if regex.match(register_name(instance))]
            if not matched:
                errors.append(f"{path}: pattern {pattern!r} of group {name!r} matches no register")
            elif len(matched) != count:
                errors.append(f"{path}: pattern {pattern!r} of group {name!r} matches {len(matched)} registers, "
                              f"the file gives {count}")
            for instance in matched:
                if instance in owner and owner[instance] != name:
                    overlaps[(owner[instance], name)].append(instance)
                owner[instance] = name
    for (first, second), instances in overlaps.items():
        errors.append(f"{path}: {len(instances)} registers are in group {first!r} and in {second!r}, "
                      f"for example {instances[0]}")
    left = sorted(set(registers) - set(owner))
    if left:
        errors.append(f"{path}: {len(left)} registers are in no group, for example {', '.join(left[:5])}")
    if errors:
        raise InputError("\n".join(errors))
    return owner


# Outputs of the kit's logic and clock cells. Registers, SRAMs and hardened
# blocks end a path, so their outputs are not needed.
OUTPUT_PINS = ("X", "Y", "GCLK", "L_HI", "L_LO")
CLOCK_PINS = ("CLK", "GATE", "GATE_N")


def read_netlist(netlist, classes):
    if not netlist.is_file():
        raise InputError(f"{netlist}: no such file")
    drivers = {}
    loads = collections.defaultdict(list)
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    found = set()
    for match in statement.finditer(netlist.read_text()):
        instance = match.group(2).lstrip("\\")
        if instance not in classes:
            continue
        found.add(instance)
        passes = classes[instance] in ("clock network", "combinational")
        for pin, net in connection.findall(match.group(3)):
            if not net:
                continue
            if passes and pin in OUTPUT_PINS:
                drivers.setdefault(instance, []).append(net)
            else:
                loads[net].append((instance, pin))
    missing = sorted(instance for instance, kind in classes.items()
                     if kind not in ("combinational", "fill and antenna") and instance not in found)
    if missing:
        raise InputError(f"{netlist}: {len(missing)} registers, clock cells or macros of the power run are not in it, "
                         f"for example {', '.join(missing[:5])}")
    return drivers, loads


# A last clock driver's power is shared evenly among the pins of its net, so
# a register group carries the part of the tree that stops with it.
def clock_shares(drivers, loads, power, classes):
    share = collections.defaultdict(float)
    for source, nets in drivers.items():
        if classes[source] != "clock network":
            continue
        for net in nets:
            sinks = loads.get(net, [])
            for instance, pin in sinks:
                if classes[instance] == "register" and pin in CLOCK_PINS:
                    share[instance] += power[source] / len(sinks)
    if not share:
        raise InputError("no register clock pin is loaded by a clock driver of the netlist")
    return share


# The flattened netlist gives logic and clock buffers no hierarchy. Each such
# cell is charged to units through its loads, each load an equal part: a
# register, SRAM or block to its own unit, a logic or clock cell as that
# cell is charged.
def unit_split(drivers, loads, classes, level):
    split = {}
    for start in drivers:
        stack = [(start, False)]
        while stack:
            instance, expanded = stack.pop()
            if instance in split:
                continue
            following = [load for net in drivers.get(instance, []) for load, _ in loads.get(net, [])]
            if not expanded:
                stack.append((instance, True))
                stack.extend((load, False) for load in following if load in drivers and load not in split)
                continue
            parts = collections.Counter()
            for load in following:
                if load in drivers:
                    parts.update({unit: part / len(following) for unit, part in split.get(load, {}).items()})
                else:
                    parts[unit_of(load, level, classes)] += 1 / len(following)
            split[instance] = parts
    return split


def milliwatts(value, digits=3):
    return f"{0.0 if abs(value) < 0.5 * 10 ** -digits else value:.{digits}f}"


def table(headers, rows, aligns):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.ljust(width) if align == "l" else value.rjust(width)
                         for value, width, align in zip(row, widths, aligns)).rstrip()

    return "\n".join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule])


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by cell class, unit and register group.")
    parser.add_argument("run", type=Path, help="a sign-off output folder with report.json and power/")
    parser.add_argument("--groups", type=Path, required=True, help="register groups (TOML)")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=RUN",
                        help="a hardened block's cell and the sign-off folder whose power_mw each instance takes, "
                             "or zero where the run counted the block at zero")
    parser.add_argument("--netlist", type=Path, help="netlist of the power run, for the leaf clock share and the units of flat cells")
    parser.add_argument("--title", help="heading of the printed tables")
    arguments = parser.parse_args()

    try:
        report = read_report(arguments.run / "report.json")
        level = report.get("top")
        if not level:
            raise InputError(f"{arguments.run / 'report.json'}: no top")
        rows = read_instances(arguments.run / "power" / "instances.tsv")
        marks = read_marks(arguments.run / "power" / "clocks.log")

        blocks = {}
        for entry in arguments.block:
            cell, separator, folder = entry.partition("=")
            if not separator:
                raise InputError(f"--block {entry}: give CELL=RUN")
            # A study that ran the block's power check alone counts the block at zero.
            blocks[cell] = 0.0 if folder == "zero" else figure(read_report(Path(folder) / "report.json"), "power_mw")
        cells = {cell for _, cell, *_ in rows}
        unpriced = sorted(cell for cell in cells if not cell.startswith(("sg13g2_", "RM_IHPSG13_")) and cell not in blocks)
        if unpriced:
            raise InputError(f"no --block for the hardened cell {', '.join(unpriced)}, which instances.tsv "
                             "leaves at zero")
        absent = sorted(set(blocks) - cells)
        if absent:
            raise InputError(f"--block {', '.join(absent)}: no instance of that cell")

        # CLASSES AND UNITS
        by_class = {name: [0.0, 0.0, 0.0, 0.0, 0] for name in CLASSES}
        classes = {}
        power = {}
        for instance, cell, internal, switching, leakage, total in rows:
            kind = classify(instance, cell, marks, blocks)
            if kind == "hardened block":
                total = blocks[cell]
            classes[instance] = kind
            power[instance] = total
            entry = by_class[kind]
            entry[0] += internal
            entry[1] += switching
            entry[2] += leakage
            entry[3] += total
            entry[4] += 1

        if blocks:
            macros = by_class["SRAM"][3] + by_class["hardened block"][3]
            reported_macros = figure(report, "macro_power_mw")
            if abs(macros - reported_macros) > MACRO_TOLERANCE * reported_macros:
                raise InputError(f"SRAMs and blocks add up to {macros:.4f} mW, the report gives macro_power_mw "
                                 f"{reported_macros:.4f} mW, so the run counted {', '.join(blocks)} with another "
                                 "figure than the block run's")

        total = sum(entry[3] for entry in by_class.values())
        reported = figure(report, "power_mw")
        if abs(total - reported) > TOLERANCE * reported:
            raise InputError(f"the instances add up to {total:.3f} mW, the report gives power_mw {reported:.3f} mW "
                             f"(more than {TOLERANCE:.1%} apart)")

        # REGISTER GROUPS
        registers = [instance for instance, kind in classes.items() if kind == "register"]
        groups = read_groups(arguments.groups, level)
        owner = assign_groups(registers, groups, arguments.groups)
        share = {}
        split = {}
        if arguments.netlist:
            drivers, loads = read_netlist(arguments.netlist, classes)
            share = clock_shares(drivers, loads, power, classes)
            split = unit_split(drivers, loads, classes, level)
    except InputError as error:
        print(f"power_split: error: {error}", file=sys.stderr)
        return 1

    # OUTPUT
    title = arguments.title or f"{level}, {arguments.run}"
    print(title)
    print("-" * len(title))
    print()
    print(f"The report gives power_mw {reported:.3f} over workload_ns {figure(report, 'workload_ns')}, "
          f"and the instances add up to {total:.3f} mW.")
    print()

    class_rows = []
    for name in CLASSES:
        internal, switching, leakage, power_mw, count = by_class[name]
        if count == 0:
            continue
        if name == "hardened block":
            internal = switching = leakage = "-"
        else:
            internal, switching, leakage = milliwatts(internal), milliwatts(switching), milliwatts(leakage, 4)
        class_rows.append([name, count, internal, switching, leakage, milliwatts(power_mw), f"{100 * power_mw / total:.1f}"])
    class_rows.append(["total", len(rows), "", "", "", f"{total:.3f}", "100.0"])
    print(table(["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "%"], class_rows, "lrrrrrr"))
    print()
    print("The report gives " + ", ".join(f"{name} {figure(report, name):.3f}" for name in REPORT_FIGURES) + " mW.")
    print()

    own = unit_of("", level, classes)
    by_unit = collections.defaultdict(collections.Counter)
    charged = 0.0
    for instance, kind in classes.items():
        unit = unit_of(instance, level, classes)
        parts = split.get(instance) if unit == own else None
        if parts:
            for part_unit, part in parts.items():
                by_unit[part_unit][kind] += power[instance] * part
            charged += power[instance]
        else:
            by_unit[unit][kind] += power[instance]
    kinds = [name for name in CLASSES if abs(by_class[name][3]) >= 0.0005]
    unit_rows = []
    for unit, counter in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        unit_total = sum(counter.values())
        unit_rows.append([unit] + [milliwatts(counter[name]) for name in kinds]
                         + [f"{unit_total:.3f}", f"{100 * unit_total / total:.1f}"])
    print(table(["unit"] + [f"{name} mW" for name in kinds] + ["total mW", "%"], unit_rows, "l" + "r" * (len(kinds) + 2)))
    print()
    if split:
        print(f"Logic and clock cells without hierarchy ({charged:.3f} mW) are charged to units through their loads, "
              "as an estimate. The level's own row keeps its own registers and the cells that load nothing.")
        print()

    register_total = by_class["register"][3]
    group_rows = []
    summed = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for instance in registers:
        entry = summed[owner[instance]]
        entry[0] += 1
        entry[1] += power[instance]
        entry[2] += share.get(instance, 0.0)
    for name, _ in sorted(groups, key=lambda group: -summed[group[0]][1]):
        count, power_mw, clock_mw = summed[name]
        row = [name, count, f"{power_mw:.3f}", f"{1000 * power_mw / count:.2f}", f"{100 * power_mw / register_total:.1f}"]
        if share:
            row += [f"{clock_mw:.3f}", f"{power_mw + clock_mw:.3f}"]
        group_rows.append(row)
    headers = ["register group", "registers", "register mW", "uW each", "% of registers"]
    if share:
        headers += ["leaf clock mW", "with clock mW"]
    print(table(headers, group_rows, "lrrrrrr"))
    if share:
        print()
        print(f"The leaf clock share spreads {sum(share.values()):.3f} mW of the "
              f"{by_class['clock network'][3]:.3f} mW clock network over the registers that its last drivers load.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
