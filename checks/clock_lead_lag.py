#!/usr/bin/env python3
"""Skew of axi_clk against clk at the pins that a top tolerates, per corner."""
import argparse
import sys


def read(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4 or fields[3] == "none":
                raise SystemExit(f"{path}: no path or unparsed line: {line.strip()}")
            launch, capture, check = fields[:3]
            slacks[(launch, capture, check)] = (float(fields[3]), fields[4], fields[5])
    expected = {(a, b, c) for a, b in (("axi_clk", "clk"), ("clk", "axi_clk")) for c in ("setup", "hold")}
    if set(slacks) != expected:
        raise SystemExit(f"{path}: missing checks {sorted(expected - set(slacks))}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("corners", nargs="+", help="CORNER=FILE")
    args = parser.parse_args()
    print(f"{args.level}: slack between the clocks and the skew of axi_clk against clk that it leaves, ns")
    print("corner            axi->clk setup  axi->clk hold  clk->axi setup  clk->axi hold  axi_clk lag  axi_clk lead")
    for item in args.corners:
        corner, path = item.split("=", 1)
        slack = read(path)
        forward_setup = slack[("axi_clk", "clk", "setup")][0]
        forward_hold = slack[("axi_clk", "clk", "hold")][0]
        back_setup = slack[("clk", "axi_clk", "setup")][0]
        back_hold = slack[("clk", "axi_clk", "hold")][0]
        # A late axi_clk launches late into clk and captures late from clk.
        lag = min(forward_setup, back_hold)
        lead = min(forward_hold, back_setup)
        print(f"{corner:17s} {forward_setup:14.3f} {forward_hold:14.3f} {back_setup:15.3f} {back_hold:14.3f}"
              f" {lag:12.3f} {lead:12.3f}")
        for key in sorted(slack):
            value, start, end = slack[key]
            print(f"  {key[0]} -> {key[1]} {key[2]}: {value:.3f} from {start} to {end}")
        if lag < 0 or lead < 0:
            print(f"{corner}: a crossing fails with aligned clocks")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
