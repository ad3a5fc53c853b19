#!/usr/bin/env python3
"""Find instances of cells that the kit update bans in the final netlists."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--banned", required=True, help="file with one banned cell a line")
    parser.add_argument("--netlist", nargs="+", required=True)
    arguments = parser.parse_args()

    for path in [arguments.banned, *arguments.netlist]:
        if not Path(path).is_file():
            sys.exit(f"FAIL banned_cells: missing input {path}")
    banned = [line.strip() for line in Path(arguments.banned).read_text().splitlines() if line.strip()]
    if not banned:
        sys.exit(f"FAIL banned_cells: {arguments.banned} names no cell")

    # COUNT
    # An instance line starts with the cell name and then the instance name.
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\w[\w\[\]\.$]*)\s*\(")
    failed = False
    for path in arguments.netlist:
        counts = dict.fromkeys(banned, 0)
        cells = 0
        for line in Path(path).read_text().splitlines():
            match = pattern.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            cells += 1
            if match.group(1) in counts:
                counts[match.group(1)] += 1
        if cells == 0:
            sys.exit(f"FAIL banned_cells: no instance found in {path}")
        found = {cell: count for cell, count in counts.items() if count}
        listing = ", ".join(f"{cell} {count}" for cell, count in found.items()) or "none"
        print(f"{path}: {cells} instances, banned: {listing}")
        failed |= bool(found)

    if failed:
        sys.exit("FAIL banned_cells")
    print("PASS banned_cells")


if __name__ == "__main__":
    main()
