#!/usr/bin/env python3
"""Print the time, peak memory and markers of each deck of a DRC run as a reStructuredText table."""

import argparse
import re
import sys
from pathlib import Path

RULES = {
    "extra0": "the extra rules not below",
    "extra1": "LU.a",
    "extra2": "LU.d",
    "extra3": "LU.d1",
    "extra4": "LU.c, LU.c1 (latch-up)",
    "extra5": "metal and via rules (M, V, TM)",
    "front": "main rules, front end",
    "back": "main rules, back end",
    "wells": "main rules, wells",
}
ORDER = ["extra4", "extra0", "extra1", "extra2", "extra3", "extra5", "front", "back", "wells"]
DONE = re.compile(r"completed in ([\d.]+) seconds")
MEMORY = re.compile(r"Memory Usage \((\d+)K\)")


def fail(message):
    print(f"FAIL deck_times: {message}")
    sys.exit(1)


def deck_row(folder, name):
    log = folder / f"{name}.log"
    report = folder / f"{name}.lyrdb"
    if not log.is_file() or not report.is_file():
        fail(f"{folder}: {name} has no log or no report")
    text = log.read_text(errors="replace")
    times = DONE.findall(text)
    if not times:
        fail(f"{log}: the deck did not complete")
    memory = max((int(value) for value in MEMORY.findall(text)), default=0)
    if not memory:
        fail(f"{log}: no memory line")
    markers = report.read_text(errors="replace").count("<item>")
    return name, RULES[name], float(times[-1]), memory / 1e6, markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the drc folder of a deck run, such as build/decks/chn_slice_130lp/drc")
    args = parser.parse_args()

    folder = Path(args.folder)
    names = [name for name in ORDER if (folder / f"{name}.log").exists()]
    if not names:
        fail(f"{folder}: no deck logs")
    rows = [deck_row(folder, name) for name in names]
    rule = "=========== ============================== ======== ======== ========"
    print(rule)
    print("deck        rules                          time, s  memory   markers")
    print(rule)
    for name, rules, seconds, gigabytes, markers in rows:
        print(f"{name:<11} {rules:<30} {seconds:8.0f} {gigabytes:5.2f} GB {markers:8d}")
    print(rule)


if __name__ == "__main__":
    main()
