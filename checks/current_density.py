#!/usr/bin/env python3
"""Hold every supply segment and via of a level to the kit's DC current limits."""

import argparse
import collections
import csv
import math
import os
import re
import subprocess
import sys
from pathlib import Path

BUCKET_UM = 20.0
TOLERANCE_UM = 0.002
# The solver puts the two nodes of a via near, not always inside, its cuts.
VIA_REACH_UM = 3.0


def fail(message):
    print(f"FAIL current_density: {message}")
    sys.exit(1)


def read_limits(tech_lef):
    """{layer: (type, mA per um of width or per cut)} and the layers in order."""
    limits = {}
    order = []
    text = Path(tech_lef).read_text()
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        order.append(name)
        density = re.findall(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([^;#\n]*?)\s*;", body, re.M)
        if len(density) > 1 or (density and not re.fullmatch(r"[\d.]+", density[0])):
            fail(f"{tech_lef}: the DCCURRENTDENSITY of {name} is not a single value")
        if density:
            limits[name] = (kind.group(1), float(density[0]))
    return limits, order


class Shapes:
    def __init__(self):
        self.buckets = collections.defaultdict(list)

    def add(self, key, box):
        for column in range(int(box[0] // BUCKET_UM), int(box[2] // BUCKET_UM) + 1):
            for row in range(int(box[1] // BUCKET_UM), int(box[3] // BUCKET_UM) + 1):
                self.buckets[(key, column, row)].append(box)

    def along(self, key, x0, y0, x1, y1):
        columns = range(int(min(x0, x1) // BUCKET_UM), int(max(x0, x1) // BUCKET_UM) + 1)
        rows = range(int(min(y0, y1) // BUCKET_UM), int(max(y0, y1) // BUCKET_UM) + 1)
        return {box for column in columns for row in rows for box in self.buckets.get((key, column, row), [])}

    def around(self, key, x, y):
        column, row = int(x // BUCKET_UM), int(y // BUCKET_UM)
        return {box for step in range(9) for box in self.buckets.get((key, column + step % 3 - 1, row + step // 3 - 1), [])}


def gap(box, x, y):
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


def conducting_width(wires, key, x0, y0, x1, y1):
    """The narrowest metal along a segment, where the shapes of its layer cover it whole.

    Nodes inside a wide shape, or in pins on both sides of a rail, can be
    joined on a slant, so the width is taken across the larger of the two
    steps.
    """
    horizontal = abs(x1 - x0) >= abs(y1 - y0)
    pieces = []
    for box in wires.along(key, x0, y0, x1, y1):
        low, high = 0.0, 1.0
        for start, step, lower, upper in ((x0, x1 - x0, box[0], box[2]), (y0, y1 - y0, box[1], box[3])):
            if abs(step) < 1e-9:
                if not lower - TOLERANCE_UM <= start <= upper + TOLERANCE_UM:
                    low, high = 1.0, 0.0
                continue
            ends = sorted(((lower - TOLERANCE_UM - start) / step, (upper + TOLERANCE_UM - start) / step))
            low, high = max(low, ends[0]), min(high, ends[1])
        if low <= high:
            pieces.append((low, high, (box[3] - box[1]) if horizontal else (box[2] - box[0])))
    if not pieces:
        return None
    cuts = sorted({0.0, 1.0, *(value for piece in pieces for value in piece[:2] if 0.0 < value < 1.0)})
    narrowest = math.inf
    for low, high in zip(cuts, cuts[1:] or [1.0]):
        middle = (low + high) / 2
        covering = [width for start, end, width in pieces if start <= middle <= end]
        if not covering:
            return None
        narrowest = min(narrowest, max(covering))
    return narrowest


def read_shapes(path):
    """Grid wires (with block pins and macro pins), cell pins, vias and the supply nets."""
    wires, pins, vias, nets = Shapes(), Shapes(), Shapes(), []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[0] == "net":
            nets.append(fields[1])
        elif fields[0] in ("wire", "pin"):
            box = tuple(map(float, fields[3:7]))
            pins.add((fields[1], fields[2]), box)
            if fields[0] == "wire":
                wires.add((fields[1], fields[2]), box)
        elif fields[0] == "via":
            box = tuple(map(float, fields[3:7]))
            vias.add((fields[1], fields[2]), (*box, int(fields[7])))
        else:
            fail(f"{path}: unreadable line {line!r}")
    return wires, pins, vias, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--currents", required=True, help="folder of NET.current.csv")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--shell", required=True, help="command that runs a Tcl script with the layout tools")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    for path in [arguments.layout, arguments.tech_lef, *arguments.lef]:
        if not Path(path).is_file():
            fail(f"missing input {path}")
    limits, order = read_limits(arguments.tech_lef)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # GRID SHAPES
    shapes_file = work / "shapes.txt"
    shapes_file.unlink(missing_ok=True)
    environment = {"GRID_LEFS": " ".join(str(Path(path).resolve()) for path in [arguments.tech_lef, *arguments.lef]),
                   "GRID_DEF": str(Path(arguments.layout).resolve()), "GRID_OUT": str(shapes_file.resolve())}
    script = Path(__file__).with_name("grid_shapes.tcl").resolve()
    with open(work / "shapes.log", "w") as log:
        status = subprocess.run(f"{arguments.shell} {script}", shell=True, stdout=log, stderr=subprocess.STDOUT,
                                env={**os.environ, **environment}).returncode
    if status or not shapes_file.is_file():
        fail(f"the grid shapes could not be read from {arguments.layout}; see {work / 'shapes.log'}")
    wires, pins, vias, nets = read_shapes(shapes_file)
    if not nets:
        fail(f"{arguments.layout} has no supply net")

    # SEGMENTS
    worst = {}
    over = []
    unmatched = []
    rows = 0
    for net in nets:
        path = Path(arguments.currents) / f"{net}.current.csv"
        if not path.is_file():
            fail(f"missing input {path}")
        with open(path) as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if not header or len(header) != 7 or "Current" not in header[6]:
                fail(f"{path}: unexpected header {header}")
            for row in reader:
                rows += 1
                try:
                    layer0, x0, y0, layer1, x1, y1, amperes = row[0], *map(float, row[1:3]), row[3], \
                        *map(float, row[4:7])
                except ValueError:
                    fail(f"{path}: unreadable row {row}")
                milliamps = abs(amperes) * 1e3
                if layer0 == layer1:
                    # Nodes inside one wide shape can be joined on a slant. The
                    # width is taken across the larger of the two steps.
                    # A segment that the grid alone does not cover runs through
                    # cell pins, and is judged at their width.
                    width = conducting_width(wires, (net, layer0), x0, y0, x1, y1)
                    layer = layer0
                    if width is None:
                        width = conducting_width(pins, (net, layer0), x0, y0, x1, y1)
                        layer = f"{layer0} pins"
                    if width is None:
                        unmatched.append(f"{net} {layer0} ({x0}, {y0}) to ({x1}, {y1})")
                        continue
                    load, unit = milliamps / width, "mA/um"
                else:
                    upper, lower = sorted((layer0, layer1), key=order.index, reverse=True)
                    between = order[order.index(lower) + 1:order.index(upper)]
                    if len(between) != 1:
                        fail(f"{path}: no single cut layer between {lower} and {upper}")
                    layer = between[0]
                    middle = ((x0 + x1) / 2, (y0 + y1) / 2)
                    candidates = vias.around((net, layer), *middle)
                    nearest = min(candidates, key=lambda box: gap(box, *middle), default=None)
                    if nearest is None or gap(nearest, *middle) > VIA_REACH_UM:
                        unmatched.append(f"{net} {layer} ({x0}, {y0}) to ({x1}, {y1})")
                        continue
                    load, unit = milliamps / nearest[4], "mA/cut"
                limit = limits.get(layer.split()[0])
                if limit is None:
                    fail(f"{arguments.tech_lef} gives no DCCURRENTDENSITY for {layer}")
                ratio = load / limit[1]
                if ratio >= worst.get(layer, (-1,))[0]:
                    worst[layer] = (ratio, load, unit, f"{net} ({x0}, {y0}) to ({x1}, {y1})")
                if ratio > 1:
                    over.append((ratio, f"{net} {layer} {load:.3g} {unit} (limit {limit[1]:g}) "
                                        f"at ({x0}, {y0}) to ({x1}, {y1})"))

    print(f"{arguments.level}: {rows} segments and vias of {', '.join(nets)}")
    print(f"{'layer':14s} {'worst':>15s} {'limit':>13s} {'share':>7s}  where")
    for layer in [name for layer in order for name in (layer, f"{layer} pins")]:
        if layer in worst:
            ratio, load, unit, where = worst[layer]
            limit = limits[layer.split()[0]][1]
            print(f"{layer:14s} {load:8.4f} {unit:>6s} {limit:6g} {unit:>6s} {100 * ratio:6.1f}%  {where}")
    problems = []
    if not rows:
        problems.append("the current files hold no segment")
    if unmatched:
        problems.append(f"{len(unmatched)} segments or vias match no shape of the layout, such as {unmatched[0]}")
    if over:
        problems.append(f"{len(over)} segments or vias over the limit, the worst: "
                        + "; ".join(text for _, text in sorted(over, reverse=True)[:3]))
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"FAIL current_density {arguments.level}")
        sys.exit(1)
    print(f"PASS current_density {arguments.level}")


if __name__ == "__main__":
    main()
