#!/usr/bin/env python3
"""Resize lists for the clock tree after the kit update, and the table of their clock spreads."""

import argparse
import collections
import re
import sys
from pathlib import Path

LARGER = {
    "sg13g2_buf_2": "sg13g2_buf_4", "sg13g2_buf_4": "sg13g2_buf_8", "sg13g2_buf_8": "sg13g2_buf_16",
    "sg13g2_inv_2": "sg13g2_inv_4", "sg13g2_inv_4": "sg13g2_inv_8", "sg13g2_inv_8": "sg13g2_inv_16",
}
RESULT = re.compile(r"^clock_skew: sinks (\d+) resized (\d+) greedy_moves (\d+) spread_start (\S+) spread (\S+) "
                    r"setup (\S+) hold_slow (\S+)$")


class Unreadable(Exception):
    pass


def read_tree(path):
    """Each tree cell's master, parent and depth below the clock root, and each sink's arrival."""
    masters, parents, depths, sinks = {}, {}, {}, {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) < 4:
            raise Unreadable(f"{path}:{number}: {line!r}")
        sinks[words[0]] = float(words[2])
        chain = [word.split(":") for word in words[4:]]
        if any(len(link) != 3 for link in chain):
            raise Unreadable(f"{path}:{number}: a tree link is not NAME:MASTER:ARRIVAL")
        for index, (cell, master, _) in enumerate(chain):
            masters[cell] = master
            parents[cell] = chain[index + 1][0] if index + 1 < len(chain) else None
            depths[cell] = len(chain) - 1 - index
    if not sinks:
        raise Unreadable(f"{path}: no sink")
    return masters, parents, depths, sinks


def policies(frozen_path, eco_path, out):
    frozen, _, _, _ = read_tree(frozen_path)
    masters, parents, depths, _ = read_tree(eco_path)
    swapped = {cell for cell, master in frozen.items()
               if cell in masters and master != masters[cell] and master.endswith("_1")}
    if not swapped:
        raise Unreadable("no tree cell was swapped between the two layouts")
    children = collections.defaultdict(list)
    for cell, parent in parents.items():
        children[parent].append(cell)

    # SIBLINGS
    # The other cells on each swapped cell's parent net go one size up.
    siblings = {cell for swap in swapped for cell in children[parents[swap]]
                if cell not in swapped and masters[cell] in LARGER}

    # SAME LEVEL
    # Every unswapped cell at the depth of a swapped one goes one size up.
    levels = {depths[cell] for cell in swapped}
    same_level = {cell for cell, master in masters.items()
                  if depths[cell] in levels and cell not in swapped and master in LARGER}

    out.mkdir(parents=True, exist_ok=True)
    for name, cells in (("siblings", siblings), ("same_level", same_level)):
        (out / f"{name}.resize").write_text("".join(f"{cell} {LARGER[masters[cell]]}\n" for cell in sorted(cells)))
        print(f"{name}: {len(swapped)} swapped tree cells, {len(cells)} resized")


def result(path):
    lines = [line for line in Path(path).read_text().splitlines() if line.startswith("clock_skew:")]
    if len(lines) != 1 or not (match := RESULT.match(lines[0])):
        raise Unreadable(f"{path}: no clock_skew result line")
    sinks, resized, moves, _, spread, setup, hold = match.groups()
    return int(sinks), int(resized), int(moves), float(spread), float(setup), float(hold)


def summary(logs):
    rows = []
    for level, cases in logs.items():
        frozen = result(cases["frozen"])[3]
        eco = result(cases["eco"])[3]
        for case, path in cases.items():
            sinks, resized, moves, spread, setup, hold = result(path)
            restored = (eco - spread) / (eco - frozen) * 100 if eco != frozen else 0.0
            rows.append((level, case, sinks, resized + moves, spread, restored, setup, hold))
    print(f"{'level':10} {'case':11} {'sinks':>5} {'resized':>7} {'spread ns':>9} {'restored':>8} "
          f"{'setup ns':>8} {'hold ns':>8}")
    for level, case, sinks, resized, spread, restored, setup, hold in rows:
        print(f"{level:10} {case:11} {sinks:5d} {resized:7d} {spread:9.4f} {restored:7.0f}% {setup:8.4f} {hold:8.4f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    lists = commands.add_parser("policies")
    lists.add_argument("--frozen", required=True)
    lists.add_argument("--eco", required=True)
    lists.add_argument("--out", required=True, type=Path)
    table = commands.add_parser("summary")
    table.add_argument("--work", required=True, type=Path)
    arguments = parser.parse_args()
    try:
        if arguments.command == "policies":
            policies(arguments.frozen, arguments.eco, arguments.out)
        else:
            logs = {}
            for level in ("chn_slice", "chn_top"):
                logs[level] = {case: arguments.work / level / f"{case}.log"
                               for case in ("frozen", "eco", "siblings", "same_level", "greedy")}
            summary(logs)
    except (Unreadable, OSError, ValueError) as error:
        print(f"FAIL clock_skew: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
