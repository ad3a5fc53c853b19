#!/usr/bin/env python3
"""Clock latency and spread of a level's own registers, with spares against without."""

import argparse
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "eco"))
import clock_arrivals  # noqa: E402


def read_arrivals(path):
    """Late rising arrival of each register clock pin, by clock."""
    by_clock = {}
    for pin, (clocks, values) in clock_arrivals.read_arrivals(path).items():
        # Spare flip-flops are shut in function and SRAM and slice pins
        # are not the level's own registers.
        if pin.startswith("spare") or not pin.endswith("/CLK") or "," in clocks:
            continue
        by_clock.setdefault(clocks, {})[pin] = values[0]
    if not by_clock:
        sys.exit(f"{path}: no register clock pin")
    return by_clock


def figures(arrivals):
    values = list(arrivals.values())
    return {"registers": len(values), "mean": statistics.fmean(values), "min": min(values), "max": max(values),
            "spread": max(values) - min(values)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--with-spares", required=True, help="arrivals of the build with spares")
    parser.add_argument("--without-spares", required=True, help="arrivals of the same commit built without them")
    args = parser.parse_args()

    spared = read_arrivals(args.with_spares)
    plain = read_arrivals(args.without_spares)
    if sorted(spared) != sorted(plain):
        sys.exit(f"clocks differ: {sorted(spared)} with spares, {sorted(plain)} without")
    print(f"{args.level}: late rising clock arrival of the level's own registers, slow corner, ns")
    print(f"{'clock':10s} {'build':16s} {'registers':>9s} {'mean':>7s} {'min':>7s} {'max':>7s} {'spread':>7s}")
    for clock in sorted(spared):
        for name, arrivals in (("without spares", plain[clock]), ("with spares", spared[clock])):
            row = figures(arrivals)
            print(f"{clock:10s} {name:16s} {row['registers']:9d} {row['mean']:7.3f} {row['min']:7.3f} "
                  f"{row['max']:7.3f} {row['spread']:7.3f}")
        change = figures(spared[clock])["mean"] - figures(plain[clock])["mean"]
        spread = figures(spared[clock])["spread"] - figures(plain[clock])["spread"]
        print(f"{clock:10s} {'change':16s} {'':9s} {change:+7.3f} {'':7s} {'':7s} {spread:+7.3f}")


if __name__ == "__main__":
    main()
