#!/usr/bin/env python3
"""Worst setup slack of each path class, from an endpoint report of one stage."""

import argparse
import re
import sys

# CLASSES
# The first pattern that matches an endpoint names its class.
CLASSES = {
    "chn_slice": [
        ("clock gate enables", r"/GATE$"),
        ("butterfly residue check", r"u_butterfly\.(mismatch|residue|check)"),
        ("butterfly multiply", r"u_butterfly\.(product|twiddled)_"),
        ("butterfly sum and rounding", r"u_butterfly\.(sum_|upper_word|lower_word|saturated)"),
        ("MAC lane accumulate", r"u_lane\.(sum|shadow)_"),
        ("MAC lane products", r"u_lane\.(high|low|product|half)_"),
        ("branch-state SRAM capture", r"u_store\.(g_bank\[\d\]\.)?captured"),
        ("FFT SRAM capture", r"u_fft\..*captured"),
        ("SRAM inputs", r"u_macro/"),
        ("output ports", r"^(chan_|sts_|scan_out)"),
    ],
    "chn_top": [
        ("clock gate enables", r"/GATE$"),
        ("slice inputs", r"^u_slice\d/"),
        ("coefficient broadcast", r"u_coef"),
        ("merger", r"u_merger"),
        ("AXI registers", r"u_axi"),
        ("core registers", r"u_core_regs"),
        ("SRAM inputs", r"u_macro/"),
        ("output ports", r"^(out_|s_axi_|irq|scan_out)"),
    ],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report_checks -format end at the slow corner")
    parser.add_argument("--level", choices=sorted(CLASSES), required=True)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--gates", type=int, default=0, metavar="N",
                        help="also list the N worst clock gate enables, gate by gate")
    args = parser.parse_args()

    worst = {}
    gates = {}
    rows = 0
    group = None
    for line in open(args.report):
        header = re.match(r"^max_delay/setup group (\S+)", line)
        if header:
            group = header.group(1)
            continue
        row = re.match(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$", line.strip())
        if not row:
            continue
        endpoint, slack = row.group(1), float(row.group(4))
        rows += 1
        if endpoint.endswith("/GATE"):
            gates[endpoint[:-5]] = min(slack, gates.get(endpoint[:-5], slack))
        if group == "asynchronous":
            name = "reset recovery"
        else:
            name = next((label for label, pattern in CLASSES[args.level] if re.search(pattern, endpoint)), "other")
        if name not in worst or slack < worst[name][0]:
            worst[name] = (slack, endpoint)
    if rows == 0:
        sys.exit(f"{args.report}: no endpoint line was read")

    print(f"{'class':30} {'slack ns':>9} {'% of period':>11}  endpoint")
    for name, (slack, endpoint) in sorted(worst.items(), key=lambda item: item[1][0]):
        print(f"{name:30} {slack:9.3f} {100 * slack / args.period:10.1f}%  {endpoint}")

    # GATES
    # An enable with less than 5% of the period is to be fixed at its cause.
    if args.gates:
        short = sum(slack < 0.05 * args.period for slack in gates.values())
        print(f"\n{len(gates)} clock gates, {short} with an enable slack under 5% of the period")
        print(f"{'gate':40} {'slack ns':>9} {'% of period':>11}")
        for gate, slack in sorted(gates.items(), key=lambda item: item[1])[:args.gates]:
            print(f"{gate:40} {slack:9.3f} {100 * slack / args.period:10.1f}%")


if __name__ == "__main__":
    main()
