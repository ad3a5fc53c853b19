#!/usr/bin/env python3
"""Measure the slew at every clock-tree pin where an SDC limits clock-path slew."""

import argparse
import re
import sys
from pathlib import Path

import kit

CLOCK_PATH_LIMIT = re.compile(r"^\s*set_max_transition\b[^#\n]*-clock_path", re.M)


def limiting_files(folder):
    files = sorted(Path(folder).glob("*.sdc"))
    if not files:
        print(f"FAIL clock_slew: no SDC in {folder}")
        sys.exit(1)
    return [path for path in files if CLOCK_PATH_LIMIT.search(path.read_text().replace("\\\n", " "))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--constraints", required=True, help="folder of the project's SDC files")
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--parasitics", required=True, help="folder of CORNER.spef")
    parser.add_argument("--sdc", nargs="+", required=True, metavar="MODE=FILE")
    parser.add_argument("--views", nargs="*", default=[], help="Liberty of hardened blocks, {role} for the corner")
    parser.add_argument("--corners", nargs="+", default=list(kit.CORNERS))
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sram-dir", required=True)
    parser.add_argument("--shell", required=True, help="command that runs a Tcl script with the layout tools")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    # LIMITS
    # Without a clock-path limit in any SDC there is nothing to hold the tree to.
    limiting = limiting_files(arguments.constraints)
    if not limiting:
        print(f"clock_slew {arguments.level}: no SDC in {arguments.constraints} sets set_max_transition -clock_path, "
              "so no clock-path slew is measured")
        print(f"NOT APPLICABLE clock_slew {arguments.level}")
        return
    print(f"clock-path slew limits in: {', '.join(map(str, limiting))}")

    modes = dict(entry.split("=", 1) for entry in arguments.sdc)
    work = Path(arguments.work)
    script = Path(__file__).with_name("clock_slew.tcl")
    try:
        kit.require(arguments.netlist, *modes.values())
        runs = []
        for corner in arguments.corners:
            libraries = kit.libraries(corner, arguments.platform, arguments.sram_dir, arguments.views)
            spef = Path(arguments.parasitics) / f"{corner}.spef"
            kit.require(spef)
            runs += [(mode, corner, libraries, spef) for mode in modes]
    except kit.MissingInput as missing:
        print(f"FAIL clock_slew {arguments.level}: missing input {missing}")
        sys.exit(1)

    rows = []
    problems = []
    for mode, corner, libraries, spef in runs:
        name = f"{mode}_{corner}"
        variables = {"SLEW_LIBS": libraries, "SLEW_NETLIST": Path(arguments.netlist).resolve(),
                     "SLEW_TOP": arguments.top, "SLEW_SPEF": spef.resolve(),
                     "SLEW_SDC": Path(modes[mode]).resolve(), "SLEW_ROOT": Path.cwd()}
        status, log = kit.run_tcl(arguments.shell, script, variables, work / f"{name}.log")
        found = kit.result_lines(log, "slew")
        if status or len(found) != 6:
            problems.append(f"{name}: the timer did not finish (exit {status}); see {work / name}.log")
            continue
        rows.append((mode, corner, int(found["limits"]), int(found["pins"]), int(found["over"]),
                     found["worst"], found["limit"], found["where"]))
        if int(found["limits"]) and not int(found["pins"]):
            problems.append(f"{name}: the limit binds no clock pin")
        if int(found["over"]):
            problems.append(f"{name}: {found['over']} clock pins over their limit; see {work / name}.log")

    print(f"{'mode':6s} {'corner':16s} {'limits':>6s} {'pins':>7s} {'over':>5s} {'worst ns':>9s} {'limit':>6s}  pin")
    for mode, corner, limits, pins, over, worst, limit, where in rows:
        print(f"{mode:6s} {corner:16s} {limits:6d} {pins:7d} {over:5d} {worst:>9s} {limit:>6s}  {where}")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"FAIL clock_slew {arguments.level}")
        sys.exit(1)
    print(f"PASS clock_slew {arguments.level}")


if __name__ == "__main__":
    main()
