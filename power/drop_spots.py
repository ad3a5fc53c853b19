#!/usr/bin/env python3
"""Find where a level's supply drops most, and what draws through that spot."""

import argparse
import csv
import re
import sys
from pathlib import Path

# Pins within this distance of a rail's centre line sit on the rail.
RAIL_REACH_UM = 0.5
NEAR_UM = 25.0


def fail(message):
    print(f"FAIL drop_spots: {message}")
    sys.exit(1)


def read_watts(script):
    """Instance power in W, as the solver's script gives it."""
    text = Path(script).read_text()
    match = re.search(r"^set ::so::watts \[list (.*)\]\s*$", text, re.M)
    if not match:
        fail(f"{script}: no power list")
    fields = re.findall(r'"((?:[^"\\]|\\.)*)"', match.group(1))
    if len(fields) % 2:
        fail(f"{script}: the power list has an odd number of fields")
    volts = re.search(r'^set ::so::volts "([\d.]+)"', text, re.M)
    if not volts:
        fail(f"{script}: no supply voltage")
    return {fields[i]: float(fields[i + 1]) for i in range(0, len(fields), 2)}, float(volts.group(1))


def read_pins(table):
    pins = []
    with open(table) as handle:
        for row in csv.DictReader(handle):
            pins.append((row["Instance"], row["Layer"], float(row["X location"]), float(row["Y location"]),
                         float(row["Voltage"])))
    if not pins:
        fail(f"{table}: no pins")
    return pins


def read_shapes(table, net):
    """Metal1 rails and Via1 cuts of one net, from the current-density check's shape list."""
    rails, vias = [], []
    with open(table) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 7 or fields[1] != net:
                continue
            box = tuple(float(value) for value in fields[3:7])
            if fields[0] == "wire" and fields[2] == "Metal1":
                rails.append(box)
            elif fields[0] == "via" and fields[2] == "Via1":
                vias.append(box)
    if not rails or not vias:
        fail(f"{table}: no Metal1 rail or Via1 cut on {net}")
    return rails, vias


def read_segments(table):
    segments = []
    with open(table) as handle:
        for row in csv.DictReader(handle):
            segments.append((row["Node0 Layer"], float(row["Node0 X location"]), float(row["Node0 Y location"]),
                             row["Node1 Layer"], float(row["Node1 X location"]), float(row["Node1 Y location"]),
                             abs(float(row["Current"]))))
    if not segments:
        fail(f"{table}: no segments")
    return segments


def rail_at(rails, x, y):
    """The longest horizontal Metal1 rail through a point."""
    found = [box for box in rails
             if box[0] - RAIL_REACH_UM <= x <= box[2] + RAIL_REACH_UM and box[1] - RAIL_REACH_UM <= y <= box[3] + RAIL_REACH_UM]
    if not found:
        fail(f"no Metal1 rail at ({x}, {y})")
    return max(found, key=lambda box: box[2] - box[0])


def describe(label, net, x, y, pins, watts, volts, rails, vias, segments):
    rail = rail_at(rails, x, y)
    centre = (rail[1] + rail[3]) / 2
    stacks = sorted({round((box[0] + box[2]) / 2, 3) for box in vias
                     if box[0] <= rail[2] and box[2] >= rail[0] and box[1] <= rail[3] and box[3] >= rail[1]})
    print(f"{label}: {net} at ({x:.3f}, {y:.3f})")
    print(f"  Metal1 rail ({rail[0]:.2f}, {rail[1]:.2f}) to ({rail[2]:.2f}, {rail[3]:.2f}), "
          f"{rail[2] - rail[0]:.2f} um long")
    if not stacks:
        print("  no Via1 on the rail")
    else:
        nearest = min(stacks, key=lambda stack: abs(stack - x))
        print(f"  Via1 on the rail at x = {', '.join(f'{stack:.2f}' for stack in stacks)}; "
              f"nearest {abs(nearest - x):.2f} um away")
    left = max((stack for stack in stacks if stack <= x), default=rail[0])
    right = min((stack for stack in stacks if stack >= x), default=rail[2])
    on_rail = {}
    for instance, layer, px, py, voltage in pins:
        if layer == "Metal1" and left <= px <= right and abs(py - centre) <= RAIL_REACH_UM:
            on_rail[instance] = (px, voltage)
    drawing = sorted(((watts.get(instance, 0.0), instance, px, voltage) for instance, (px, voltage) in on_rail.items()),
                     reverse=True)
    total = sum(power for power, *_ in drawing)
    print(f"  between x = {left:.2f} and {right:.2f}, {len(on_rail)} pins on the rail draw "
          f"{total * 1e3:.4f} mW ({total / volts * 1e3:.4f} mA)")
    for power, instance, px, voltage in drawing[:6]:
        if power <= 0.0:
            break
        print(f"    {instance:<40} x {px:9.3f}  {power * 1e6:8.2f} uW  {abs(voltage - (volts if net == 'VDD' else 0.0)) * 1e3:.3f} mV")
    along = [segment for segment in segments
             if segment[0] == segment[3] == "Metal1" and abs(segment[2] - centre) <= RAIL_REACH_UM
             and abs(segment[5] - centre) <= RAIL_REACH_UM and left - RAIL_REACH_UM <= min(segment[1], segment[4])
             and max(segment[1], segment[4]) <= right + RAIL_REACH_UM]
    if along:
        worst = max(along, key=lambda segment: segment[6])
        print(f"  largest rail current there {worst[6] * 1e3:.4f} mA, ({worst[1]:.3f}, {worst[2]:.3f}) to "
              f"({worst[4]:.3f}, {worst[5]:.3f})")
    near = {}
    for instance, layer, px, py, voltage in pins:
        if abs(px - x) <= NEAR_UM and abs(py - y) <= NEAR_UM:
            near.setdefault(instance, watts.get(instance, 0.0))
    clock = sum(power for instance, power in near.items() if instance.startswith("clkbuf"))
    print(f"  within {NEAR_UM:.0f} um: {len(near)} cells draw {sum(near.values()) * 1e3:.4f} mW, "
          f"clock buffers {clock * 1e3:.4f} mW")


def total_box(net, box, pins, watts, volts):
    inside = {}
    for instance, layer, px, py, voltage in pins:
        if box[0] <= px <= box[2] and box[1] <= py <= box[3]:
            inside.setdefault(instance, watts.get(instance, 0.0))
    total = sum(inside.values())
    print(f"box: {net} ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}), {len(inside)} cells draw "
          f"{total * 1e3:.4f} mW ({total / volts * 1e3:.4f} mA)")
    for label, prefix in (("clock buffers", "clkbuf"), ("repair buffers", "rebuffer")):
        kind = [power for instance, power in inside.items() if instance.startswith(prefix) and power > 0.0]
        print(f"  {len(kind)} {label} draw {sum(kind) * 1e3:.4f} mW")
    for power, instance in sorted(((power, instance) for instance, power in inside.items()), reverse=True)[:8]:
        print(f"    {instance:<40} {power * 1e6:8.2f} uW")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--shapes", required=True, help="the current-density check's shape list of the level")
    parser.add_argument("--point", nargs=3, action="append", default=[], metavar=("NET", "X", "Y"),
                        help="a further spot to describe, such as the worst current density")
    parser.add_argument("--box", nargs=5, action="append", default=[], metavar=("NET", "X0", "Y0", "X1", "Y1"),
                        help="an area whose cells' draw to total, such as a pocket of the grid")
    args = parser.parse_args()

    for net in ("VDD", "VSS"):
        watts, volts = read_watts(Path(args.ir) / f"{net}.tcl")
        pins = read_pins(Path(args.ir) / f"{net}.voltage.csv")
        segments = read_segments(Path(args.ir) / f"{net}.current.csv")
        rails, vias = read_shapes(args.shapes, net)
        supply = volts if net == "VDD" else 0.0
        worst = max(pins, key=lambda pin: abs(pin[4] - supply))
        average = sum(abs(pin[4] - supply) for pin in pins) / len(pins)
        print(f"{net}: worst drop {abs(worst[4] - supply) * 1e3:.3f} mV at {worst[0]}, "
              f"average {average * 1e3:.3f} mV over {len(pins)} pins; total {sum(watts.values()) * 1e3:.3f} mW")
        describe("worst drop", net, worst[2], worst[3], pins, watts, volts, rails, vias, segments)
        for point_net, x, y in args.point:
            if point_net == net:
                describe("spot", net, float(x), float(y), pins, watts, volts, rails, vias, segments)
        for box_net, *corners in args.box:
            if box_net == net:
                total_box(net, [float(value) for value in corners], pins, watts, volts)


if __name__ == "__main__":
    main()
