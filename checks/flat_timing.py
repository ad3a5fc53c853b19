#!/usr/bin/env python3
"""Time the top with every slice flat, from each level's final netlist and parasitics."""

import argparse
import sys
from pathlib import Path

import kit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-parasitics", required=True, help="folder of the top's CORNER.spef")
    parser.add_argument("--slice-parasitics", required=True, help="folder of the slice's CORNER.spef")
    parser.add_argument("--top", default="chn_top")
    parser.add_argument("--slice", default="chn_slice")
    parser.add_argument("--slices", type=int, default=4)
    parser.add_argument("--sdc", nargs="+", required=True, metavar="MODE=FILE")
    parser.add_argument("--corners", nargs="+", default=["slow_1p08V_125C", "fast_1p32V_m40C"])
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sram-dir", required=True)
    parser.add_argument("--shell", required=True, help="command that runs a Tcl script with the layout tools")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    modes = dict(entry.split("=", 1) for entry in arguments.sdc)
    work = Path(arguments.work)
    script = Path(__file__).with_name("flat_timing.tcl")
    rows = []
    problems = []
    try:
        kit.require(arguments.top_netlist, arguments.slice_netlist, *modes.values())
        runs = []
        for corner in arguments.corners:
            libraries = kit.libraries(corner, arguments.platform, arguments.sram_dir)
            top_spef = Path(arguments.top_parasitics) / f"{corner}.spef"
            slice_spef = Path(arguments.slice_parasitics) / f"{corner}.spef"
            kit.require(top_spef, slice_spef)
            runs += [(mode, corner, libraries, top_spef, slice_spef) for mode in modes]
    except kit.MissingInput as missing:
        print(f"FAIL flat_timing: missing input {missing}")
        sys.exit(1)

    for mode, corner, libraries, top_spef, slice_spef in runs:
        name = f"{mode}_{corner}"
        variables = {
            "FLAT_LIBS": libraries,
            "FLAT_NETLISTS": [str(Path(arguments.slice_netlist).resolve()), str(Path(arguments.top_netlist).resolve())],
            "FLAT_TOP": arguments.top, "FLAT_BLOCK": arguments.slice,
            "FLAT_TOP_SPEF": top_spef.resolve(), "FLAT_BLOCK_SPEF": slice_spef.resolve(),
            "FLAT_SDC": Path(modes[mode]).resolve(), "FLAT_ROOT": Path.cwd(),
            "FLAT_PATHS": (work / f"{name}.paths").resolve(),
        }
        status, log = kit.run_tcl(arguments.shell, script, variables, work / f"{name}.log")
        found = kit.result_lines(log, "flat")
        if status or len(found) != 6:
            problems.append(f"{name}: the timer did not finish (exit {status}); see {work / name}.log")
            continue
        setup, hold = float(found["setup"]), float(found["hold"])
        rows.append((mode, corner, setup, hold, float(found["setup_tns"]), float(found["hold_tns"]), int(found["bare"])))
        if int(found["blocks"]) != arguments.slices:
            problems.append(f"{name}: {found['blocks']} instances of {arguments.slice}, not {arguments.slices}")
        if int(found["bare"]):
            problems.append(f"{name}: {found['bare']} loaded nets have no parasitics")
        if setup < 0:
            problems.append(f"{name}: setup slack {setup:.3f} ns")
        if hold < 0:
            problems.append(f"{name}: hold slack {hold:.3f} ns")

    print(f"{'mode':6s} {'corner':16s} {'setup':>8s} {'hold':>8s} {'setup TNS':>10s} {'hold TNS':>10s} {'no RC':>6s}")
    for mode, corner, setup, hold, setup_tns, hold_tns, bare in rows:
        print(f"{mode:6s} {corner:16s} {setup:8.3f} {hold:8.3f} {setup_tns:10.3f} {hold_tns:10.3f} {bare:6d}")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"FAIL flat_timing (paths in {work})")
        sys.exit(1)
    print("PASS flat_timing")


if __name__ == "__main__":
    main()
