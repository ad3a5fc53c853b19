#!/usr/bin/env python3
"""Write a level's synthesized cells, flops and area by RTL instance as a table for the specification."""

import argparse
import collections
import re
import sys
from pathlib import Path

# Units in data-flow order, which also sorts the instances under one parent.
LABELS = {
    "chn_slice": "beam slice",
    "chn_input_stage": "input stage",
    "chn_branch_store": "branch store read registers",
    "chn_sram_2p_512x32": "branch-state SRAM wrapper",
    "chn_sram_2p_1024x32": "branch-state SRAM wrapper",
    "chn_filter": "polyphase filter, join and rounding",
    "chn_mac_lane": "MAC lane",
    "chn_sequencer": "checker and recompute sequencer",
    "chn_fft": "FFT control, load queue and unload",
    "chn_butterfly": "butterfly",
    "chn_twiddle_rom": "twiddle ROM",
    "chn_sram_2p_256x32": "FFT frame SRAM wrapper",
    "chn_slice_output": "output",
    "chn_top": "chn_top",
    "chn_reset_sync": "reset synchroniser",
    "chn_axi_regs": "AXI registers",
    "chn_core_regs": "core registers, status and counters",
    "chn_coef_store": "coefficient store and broadcast",
    "chn_sram_1p_256x32": "coefficient SRAM wrapper",
    "chn_merger": "output merger",
    "chn_sram_1p_256x16": "gain SRAM wrapper",
    "chn_clock_gate": "clock gate",
}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w\[\]\.$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


class Unreadable(Exception):
    pass


def module_name(variant):
    """Name of the RTL module behind a variant that synthesis wrote (m$1, m__hash)."""
    return re.sub(r"(\$\w+|__[0-9a-f]+)$", "", variant)


def read_instances(path):
    """Each module of a netlist with the (master, instance) pairs in it."""
    modules = collections.OrderedDict()
    current = None
    for line in Path(path).read_text().splitlines():
        header = re.match(r"^\s*module\s+(\\\S+|[\w$]+)", line)
        if header:
            current = header.group(1).lstrip("\\")
            modules[current] = []
            continue
        match = INSTANCE.match(line)
        if match and current is not None and match.group(1) not in KEYWORDS:
            modules[current].append((match.group(1), match.group(2).lstrip("\\")))
    if not modules:
        raise Unreadable(f"{path}: no module")
    return modules


def read_cell_list(path):
    rows = Path(path).read_text().splitlines()
    if not rows or rows[0].split("\t") != ["cell", "master", "area", "kind"]:
        raise Unreadable(f"{path}: no header line")
    cells = []
    for number, row in enumerate(rows[1:], start=2):
        fields = row.split("\t")
        if len(fields) != 4 or fields[3] not in ("logic", "flop", "latch", "macro"):
            raise Unreadable(f"{path}:{number}: unparsed line {row!r}")
        try:
            area = float(fields[2])
        except ValueError:
            raise Unreadable(f"{path}:{number}: area {fields[2]!r} is not a number") from None
        cells.append((fields[0], fields[1], area, fields[3]))
    return cells


def reported_cells(path):
    match = re.search(r"^cells (\d+)$", Path(path).read_text(), re.M)
    if not match:
        raise Unreadable(f"{path}: no cell count")
    return int(match.group(1))


def hierarchy(modules, top):
    """Kept instance paths below the top, each with its module, in depth-first order."""
    if top not in modules:
        raise Unreadable(f"the kept netlist has no module {top}")
    order = list(LABELS)
    paths = [("", top)]

    def walk(path, module):
        children = [(master, name) for master, name in modules[module] if master in modules]
        for master, name in children:
            if module_name(master) not in LABELS:
                raise Unreadable(f"module {master} has no label")
        children.sort(key=lambda child: (order.index(module_name(child[0])), child[1]))
        for master, name in children:
            child = f"{path}/{name}" if path else name
            paths.append((child, master))
            walk(child, master)

    walk("", top)
    return paths


def lef_masters(path, master):
    """Area and kind of one standard cell, from its LEF SIZE."""
    found = re.search(rf"^MACRO\s+{re.escape(master)}\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                      Path(path).read_text(), re.S | re.M)
    if not found:
        return {}
    kind = "flop" if re.match(r"sg13g2_s?dfr", master) else "logic"
    return {master: (float(found.group(1)) * float(found.group(2)), kind)}


def thousands(value):
    return f"{round(value):,}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row, align):
        cells = [str(cell).rjust(width) if align and column > 1 else str(cell).ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        return " ".join(cells).rstrip()

    return [rule, line(header, False), rule, *[line(row, True) for row in rows], rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="top module of the level")
    parser.add_argument("--kept", required=True, help="folder of the synthesis with the hierarchy kept")
    parser.add_argument("--flat", required=True, help="flat synthesized netlist of the level")
    parser.add_argument("--hardened", nargs="*", default=[], help="masters that are hardened partitions")
    parser.add_argument("--cell-lef", help="standard-cell LEF, for the size of a master that only the flat build uses")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    kept = Path(arguments.kept)
    inputs = [kept / "cell_list.tsv", kept / f"{arguments.level}.v", kept / "results.txt", Path(arguments.flat)]
    for path in inputs:
        if not path.is_file():
            sys.exit(f"FAIL unit_sizes: missing input {path}")
    try:
        cells = read_cell_list(inputs[0])
        paths = hierarchy(read_instances(inputs[1]), arguments.level)
        if len(cells) != reported_cells(inputs[2]):
            raise Unreadable(f"{inputs[0]} lists {len(cells)} cells, synthesis reported {reported_cells(inputs[2])}")
        flat_modules = read_instances(inputs[3])
        if list(flat_modules) != [arguments.level]:
            raise Unreadable(f"{inputs[3]} is not one flat module {arguments.level}")
    except Unreadable as error:
        sys.exit(f"FAIL unit_sizes: {error}")

    # KEPT BUILD BY INSTANCE
    known = {path for path, _ in paths}
    own = collections.defaultdict(lambda: {"cells": 0, "flops": 0, "area": 0.0})
    masters = {}
    hardened = []
    kept_flops = set()
    kept_masters = collections.Counter()
    for name, master, area, kind in cells:
        masters[master] = (area, kind)
        parent = name.rsplit("/", 1)[0] if "/" in name else ""
        if parent not in known:
            sys.exit(f"FAIL unit_sizes: cell {name} lies in no kept instance")
        if kind == "macro":
            if master in arguments.hardened:
                hardened.append((name, master))
            continue
        kept_masters[master] += 1
        own[parent]["cells"] += 1
        own[parent]["area"] += area
        if kind == "flop":
            own[parent]["flops"] += 1
            kept_flops.add(name.replace("/", "."))

    # FLAT BUILD
    flat_masters = collections.Counter()
    flat_flops = set()
    flat_area = 0.0
    for master, name in flat_modules[arguments.level]:
        if master not in masters and arguments.cell_lef:
            masters.update(lef_masters(arguments.cell_lef, master))
        if master not in masters:
            sys.exit(f"FAIL unit_sizes: master {master} of the flat netlist is not in the kept build")
        area, kind = masters[master]
        if kind == "macro":
            continue
        flat_masters[master] += 1
        flat_area += area
        if kind == "flop":
            flat_flops.add(name)
    if not flat_masters:
        sys.exit(f"FAIL unit_sizes: no cell in {arguments.flat}")

    # ROWS
    subtree = collections.Counter()
    for path, _ in paths:
        for other, _ in paths:
            if other == path or other.startswith(f"{path}/"):
                subtree[path] += own[other]["cells"]
    rows = []
    for path, master in paths:
        module = module_name(master)
        label = LABELS[module]
        index = re.search(r"\[(\d+)\]\.[^/]*$", path)
        if index:
            label += f" {index.group(1)}"
        if path == "":
            label = f"own logic of {arguments.level}"
        nested = any(other.startswith(f"{path}/") for other, _ in paths) if path else False
        rows.append([label, path or f"({arguments.level})", f"{own[path]['cells']:,}",
                     f"{own[path]['flops']:,}", thousands(own[path]["area"]), f"{subtree[path]:,}" if nested else ""])
    for name, master in sorted(hardened):
        rows.append([f"{LABELS.get(master, master)}, hardened", name, "0", "0", "0", ""])
    total = {key: sum(value[key] for value in own.values()) for key in ("cells", "flops", "area")}
    rows.append(["sum, hierarchy kept", "", f"{total['cells']:,}", f"{total['flops']:,}",
                 thousands(total["area"]), ""])
    rows.append(["flat synthesis", "", f"{sum(flat_masters.values()):,}", f"{len(flat_flops):,}",
                 thousands(flat_area), ""])

    # DIFFERENCE TO THE FLAT BUILD
    changes = []
    for master in sorted(set(kept_masters) | set(flat_masters)):
        step = kept_masters[master] - flat_masters[master]
        if step:
            changes.append(f"{master} {step:+,}")
    difference = total["cells"] - sum(flat_masters.values())
    if changes:
        summary = (f"The kept hierarchy has {difference:+,} cells against the flat synthesis "
                   f"({', '.join(changes)}). Every other cell type is equal.")
    else:
        summary = "The kept hierarchy and the flat synthesis have the same cells, type by type."
    if kept_flops == flat_flops:
        summary += " Every flop has the same name in both, so the flops of each unit hold for the flat netlist."
    else:
        moved = len(kept_flops ^ flat_flops)
        summary += f" {moved} flop names differ between the two builds."

    header = ["unit", "instance", "cells", "flops", "area (um2)", "with units inside"]
    lines = [f".. Generated by flow/scripts/unit_sizes.py from the synthesis of {arguments.level} "
             "with its hierarchy kept (make unit-sizes).", ""]
    lines += table(header, rows)
    lines += ["", summary, ""]
    Path(arguments.out).write_text("\n".join(lines))
    print(f"unit_sizes {arguments.level}: {len(paths)} instances, kept {total['cells']:,} cells, "
          f"flat {sum(flat_masters.values()):,} cells. {summary}")


if __name__ == "__main__":
    main()
