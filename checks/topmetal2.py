#!/usr/bin/env python3
"""Find any shape on TopMetal2, which belongs to the chip, in the block's GDS files."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def layer_number(layer_map, name):
    numbers = set()
    for line in Path(layer_map).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 4 and not line.startswith("#") and fields[0] == name and re.fullmatch(r"\d+", fields[2]):
            numbers.add(int(fields[2]))
    if len(numbers) != 1:
        sys.exit(f"FAIL topmetal2: {layer_map} gives {len(numbers)} layer numbers for {name}")
    return numbers.pop()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--layer", default="TopMetal2")
    parser.add_argument("--merged", nargs="*", default=[], metavar="CELL",
                        help="cells that must hold shapes, so that a GDS is known to be merged")
    arguments = parser.parse_args()

    for path in [arguments.layer_map, *arguments.gds]:
        if not Path(path).is_file():
            sys.exit(f"FAIL topmetal2: missing input {path}")
    number = layer_number(arguments.layer_map, arguments.layer)

    problems = []
    for path in arguments.gds:
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            sys.exit(f"FAIL topmetal2: cannot read {path} ({error})")
        tops = layout.top_cells()
        if not tops:
            sys.exit(f"FAIL topmetal2: {path} holds no cell")

        # MERGE
        # A cell that the merge left empty would hide its TopMetal2.
        for name in arguments.merged:
            cell = layout.cell(name)
            if cell is None or not any(not layout.cell(index).is_empty()
                                       for index in [cell.cell_index(), *cell.called_cells()]):
                problems.append(f"{path}: {name} is missing or empty, so the GDS is not merged")

        # SHAPES
        shapes = 0
        places = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer != number:
                continue
            for top in tops:
                found = top.begin_shapes_rec(index)
                while not found.at_end():
                    shapes += 1
                    if len(places) < 5:
                        box = found.shape().bbox().transformed(found.trans())
                        places.append(f"{info.layer}/{info.datatype} {box.to_dtype(layout.dbu)} in {layout.cell(found.cell_index()).name}")
                    found.next()
        print(f"{path}: {shapes} shapes on {arguments.layer} (layer {number}), "
              f"top cells {', '.join(top.name for top in tops)}")
        for place in places:
            print(f"  {place}")
        if shapes:
            problems.append(f"{path}: {shapes} shapes on {arguments.layer}")

    for problem in problems:
        print(f"  {problem}")
    if problems:
        print("FAIL topmetal2")
        sys.exit(1)
    print("PASS topmetal2")


if __name__ == "__main__":
    main()
