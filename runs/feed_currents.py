#!/usr/bin/env python3
"""Current through each feed point of a sign-off drop run.

Reads the run's ir/NET.tcl for the feed boxes (power.sources) and
ir/NET.current.csv for the solved segment currents, and sums, for each box,
the TopMetal1 segments that cross its edge. Prints the busiest box and the
sum, which must equal the rail's whole current.
"""

import argparse
import collections
import csv
import re
import sys
from pathlib import Path

BOX = re.compile(r'\[list "TopMetal1" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]')
SLACK_UM = 0.01


def inside(x, y, box):
    return box[0] - SLACK_UM <= x <= box[2] + SLACK_UM and box[1] - SLACK_UM <= y <= box[3] + SLACK_UM


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir", type=Path, help="a sign-off run's ir folder")
    parser.add_argument("net", help="VDD or VSS")
    args = parser.parse_args()

    boxes = [tuple(int(v) / 1000 for v in box) for box in BOX.findall((args.ir / f"{args.net}.tcl").read_text())]
    if not boxes:
        sys.exit(f"FAIL feed_currents: no TopMetal1 source in {args.ir / (args.net + '.tcl')}")
    through = collections.Counter()
    with open(args.ir / f"{args.net}.current.csv") as file:
        rows = csv.reader(file)
        next(rows)
        for row in rows:
            if "TopMetal1" not in (row[0], row[3]):
                continue
            x0, y0, x1, y1, amps = (float(row[i]) for i in (1, 2, 4, 5, 6))
            for index, box in enumerate(boxes):
                if inside(x0, y0, box) != inside(x1, y1, box):
                    through[index] += abs(amps)
    if len(through) != len(boxes):
        sys.exit(f"FAIL feed_currents: {len(boxes) - len(through)} of {len(boxes)} feed points carry no segment")
    busiest = max(through.values())
    print(f"{args.net}: {len(boxes)} feed points, busiest {busiest * 1e3:.3f} mA, sum {sum(through.values()) * 1e3:.2f} mA")


if __name__ == "__main__":
    main()
