#!/usr/bin/env python3
import argparse
import math
import sys

EDGES = ["late rise", "early rise", "late fall", "early fall"]


def read_arrivals(path):
    arrivals = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 6:
                raise SystemExit(f"{path}:{number}: unparsed line: {line.strip()}")
            pin, clocks = words[0], words[1]
            try:
                values = [float(word) for word in words[2:]]
            except ValueError:
                raise SystemExit(f"{path}:{number}: unparsed arrival: {line.strip()}")
            arrivals[pin] = (clocks, values)
    if not arrivals:
        raise SystemExit(f"{path}: no arrival")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description="Compare clock arrivals of an ECO with its base, sink by sink.")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--base", required=True, help="arrivals of the base layout")
    parser.add_argument("--eco", required=True, help="arrivals of the ECO layout")
    parser.add_argument("--limit", type=float, required=True, help="largest difference that passes, in ns")
    parser.add_argument("--show", type=int, default=10, help="sinks listed with the largest differences")
    parser.add_argument("--used-spare", action="append", default=[],
                        help="clock pin of a spare flip-flop that the ECO puts to use, unclocked in the base")
    args = parser.parse_args()

    base = read_arrivals(args.base)
    eco = read_arrivals(args.eco)
    failures = []
    for pin in sorted(set(base) - set(eco)):
        failures.append(f"{pin} has no arrival in the ECO")
    for pin in sorted(set(eco) - set(base)):
        if pin in args.used_spare:
            clocks, values = eco[pin]
            print(f"clock_arrivals {args.corner}: {pin} is a spare put to use, on {clocks}, late rise {values[0]:.3f} ns")
        else:
            failures.append(f"{pin} has no arrival in the base")
    for pin in args.used_spare:
        if pin not in eco or pin in base:
            failures.append(f"{pin} is named as a spare put to use, but is not a new sink of the ECO")

    differences = []
    for pin in sorted(set(base) & set(eco)):
        base_clocks, base_values = base[pin]
        eco_clocks, eco_values = eco[pin]
        if base_clocks != eco_clocks:
            failures.append(f"{pin} is clocked by {eco_clocks}, in the base by {base_clocks}")
            continue
        largest = (0.0, EDGES[0])
        for edge, before, after in zip(EDGES, base_values, eco_values):
            if math.isinf(before) or math.isinf(after):
                if before != after:
                    failures.append(f"{pin} {edge}: {before} in the base, {after} in the ECO")
                continue
            difference = after - before
            if abs(difference) > abs(largest[0]):
                largest = (difference, edge)
        differences.append((abs(largest[0]), largest[0], largest[1], pin, base_clocks))

    differences.sort(reverse=True)
    worst = differences[0][0] if differences else 0.0
    print(f"clock_arrivals {args.corner}: {len(differences)} sinks compared, largest difference {worst * 1000:.3f} ps "
          f"(limit {args.limit * 1000:.3f} ps)")
    for size, difference, edge, pin, clocks in differences[:args.show]:
        print(f"  {difference * 1000:+9.3f} ps  {edge:10}  {clocks:8}  {pin}")
    if worst > args.limit:
        failures.append(f"largest difference {worst * 1000:.3f} ps is over the limit")
    for failure in failures[:50]:
        print(f"  FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
