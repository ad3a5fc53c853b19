#!/usr/bin/env python3
"""Mark the spare clusters of a placed DEF on a picture of the same area."""

import argparse
import re
import subprocess
import sys
from pathlib import Path


def clusters(def_path):
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    body = text[start:text.index("END COMPONENTS", start)]
    found = {}
    for name, x, y in re.findall(r"^\s*- (spare\d+_\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body, re.M):
        index = re.match(r"spare(\d+)_", name).group(1)
        found.setdefault(index, []).append((int(x) / units, int(y) / units))
    return {index: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            for index, points in found.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--picture", required=True, help="the layout tool's picture of the area")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    centres = clusters(args.def_path)
    if not centres:
        sys.exit(f"spare image: no spare in {args.def_path}")
    size = subprocess.run(["identify", "-format", "%w %h", args.picture], check=True,
                          capture_output=True, text=True).stdout.split()
    width, height = int(size[0]), int(size[1])
    x0, y0, x1, y1 = args.area
    scale = width / (x1 - x0)

    # A red ring around each cluster.
    draw = ["-stroke", "red", "-strokewidth", "2", "-fill", "none"]
    for index, (x, y) in sorted(centres.items()):
        column = (x - x0) * scale
        row = height - (y - y0) * scale
        draw += ["-draw", f"circle {column:.1f},{row:.1f} {column + 7:.1f},{row:.1f}"]
    subprocess.run(["convert", args.picture, *draw, "-colors", "32", f"PNG8:{args.out}"], check=True)
    print(f"spare image: {len(centres)} clusters marked on {args.out}")


if __name__ == "__main__":
    main()
