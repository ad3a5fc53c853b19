#!/usr/bin/env python3
"""Print the assumed TopMetal2 feed points of chn_top as the [power] table of its sign-off configuration."""

import argparse
import re
import sys
from pathlib import Path

# ASSUMED TOPMETAL2 STRAPS (um)
# East to west over the whole block, one VDD and one VSS strap in every
# 151.2 um (two stripe pitches), each with a via array at every crossing of a
# TopMetal1 stripe of its net. Only the top's own stripes are counted, with
# the pieces that cover the slices' columns, because the drop analysis takes
# no feed on a slice's pins.
STRAP_PITCH = 151.2
STRAP_OFFSET = {"VDD": 37.8, "VSS": 113.4}
STRIPE_PITCH = 75.6
LAYER = "TopMetal1"


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA(.*?);", text, re.S)
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M)
    if not (units and die and special and components):
        sys.exit(f"feed_points: {path} lacks UNITS, DIEAREA, SPECIALNETS or COMPONENTS")
    dbu = int(units.group(1))
    height = max(int(y) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))) / dbu

    columns = {"VDD": [], "VSS": []}
    for block in re.split(r"^\s*- ", special.group(0), flags=re.M)[1:]:
        net = block.split()[0]
        if net not in columns:
            continue
        for x0, y0, x1, y1 in re.findall(
                rf"{LAYER} \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (-?\d+) \)", block):
            if x1 in ("*", x0):
                low, high = sorted((int(y0) / dbu, int(y1) / dbu))
                columns[net].append((int(x0) / dbu, low, high))

    placements = re.findall(r"- (\S+) chn_slice ", components.group(0))
    return height, columns, placements


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="final chn_top")
    parser.add_argument("--every", type=int, default=1,
                        help="keep every Nth strap of a net, and on it every Nth crossing")
    args = parser.parse_args()
    if args.every < 1:
        sys.exit("feed_points: --every must be 1 or more")

    height, columns, placements = read_def(args.def_path)
    if len(placements) != 4:
        sys.exit(f"feed_points: found {len(placements)} placed slices, not 4")

    option = f" --every {args.every}" if args.every > 1 else ""
    print(f"# Assumed TopMetal2 feed points, written by flow/chn_top/feed_points.py{option}")
    print("[power]")
    for net in ("VDD", "VSS"):
        points = set()
        y = STRAP_OFFSET[net]
        while y < height:
            for x, low, high in columns[net]:
                # A sparser chip grid keeps the crossings of every Nth stripe
                # pitch from the die's west edge. A column off the pitch goes
                # with the nearest pitch.
                if low <= y <= high and round(x / STRIPE_PITCH) % args.every == 0:
                    points.add((round(x, 3), round(y, 3)))
            y += STRAP_PITCH * args.every
        if not points:
            sys.exit(f"feed_points: no {net} stripe meets a strap")
        entries = ", ".join(f'["{LAYER}", {x:g}, {y:g}]' for x, y in sorted(points))
        print(f"sources.{net} = [{entries}]")
        print(f"# {net}: {len(points)} crossings", file=sys.stderr)


if __name__ == "__main__":
    main()
