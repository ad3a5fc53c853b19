#!/usr/bin/env python3
"""Derive the outline of chn_top from the slice abstract and write it for the flow."""

import argparse
import math
import re
import sys
from pathlib import Path

# ROUTING PITCHES (um)
VERTICAL_PITCH = 0.48    # Metal2, Metal4
HORIZONTAL_PITCH = 0.42  # Metal3, Metal5

# OUTLINE RULES (um)
CHANNEL_MAX = 40.0       # between slices, from the specification
CHANNEL_MIN = 30.0
TRACK_SHARE_LIMIT = 0.60
STRIP_FILL = 0.50        # strips are sized to this share, to leave room under the limit
WEST_MARGIN = 20.0       # sample buffers beside slices 0 to 2
NORTH_SOUTH_MARGIN = 30.0
CORE_INSET = 2.0
SRAM_GAP = 30.0
SRAM_HUB_WEST = 120.0    # room for slice 1 and 2 traffic at the west end of the hub
SRAM_SOUTH_GAP = 40.0    # channel B carried on east, over slice 3
PIN_PITCH = 0.96


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 3)


def read_macro(lef_path, name=None):
    """Size, signal pin centres and TopMetal1 supply stripes of one LEF macro."""
    text = Path(lef_path).read_text()
    macros = re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macros:
        sys.exit(f"floorplan: no MACRO in {lef_path}")
    for macro_name, body in macros:
        if name is None or macro_name == name:
            break
    else:
        sys.exit(f"floorplan: no MACRO {name} in {lef_path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        sys.exit(f"floorplan: {macro_name} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    stripes = {}
    for pin_name, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"USE\s+(\w+)", pin_body)
        use = use.group(1) if use else "SIGNAL"
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found:
                shapes.append((layer, *map(float, found.groups())))
        if not shapes:
            sys.exit(f"floorplan: pin {pin_name} of {macro_name} has no RECT")
        if use in ("POWER", "GROUND"):
            stripes[pin_name] = sorted({round((x0 + x1) / 2, 3) for layer, x0, y0, x1, y1 in shapes
                                        if layer == "TopMetal1" and y1 - y0 > x1 - x0})
        else:
            layer, x0, y0, x1, y1 = shapes[0]
            pins[pin_name] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return {"name": macro_name, "width": width, "height": height, "pins": pins, "stripes": stripes}


def side_of(point, width, height):
    x, y = point
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def read_ports(netlist_path, top):
    """Port names of the top module, bit-blasted, from a Verilog netlist."""
    text = Path(netlist_path).read_text()
    module = re.search(rf"^module\s+{top}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"floorplan: no module {top} in {netlist_path}")
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", module.group(1), re.M):
        for name in names.replace(" ", "").split(","):
            if msb:
                ports += [f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + 1)]
            else:
                ports.append(name)
    if not ports:
        sys.exit(f"floorplan: module {top} has no ports in {netlist_path}")
    return ports


def tracks(width, pitch):
    return 2 * int(width / pitch)


def derive(slice_macro, srams, ports):
    slice_width, slice_height = slice_macro["width"], slice_macro["height"]

    # SLICE PIN GROUPS
    sides = {}
    for pin, point in slice_macro["pins"].items():
        sides.setdefault(side_of(point, slice_width, slice_height), []).append(pin)
    for side in ("west", "north", "east"):
        if side not in sides:
            sys.exit(f"floorplan: the slice has no signal pin on its {side} edge")
    if any(not pin.startswith("smp_") for pin in sides["west"]):
        sys.exit("floorplan: only smp_ pins may face the west edge")
    interface = len(sides["north"]) + len(sides["east"]) + len(sides.get("south", []))
    east_group = len(sides["east"])

    # CHANNEL BETWEEN COLUMNS
    # Slice 3 sits a whole number of supply pitches east of slices 0 to 2, so
    # that the TopMetal1 stripes of the top continue those of every slice, and
    # on the 0.48 um grid, so that its pins sit on the top's tracks.
    period = min(slice_macro["stripes"].values(), key=len)
    if len(period) < 2:
        sys.exit("floorplan: the slice has fewer than two TopMetal1 stripes of one net")
    supply_pitch = round(period[1] - period[0], 3)
    candidates = []
    for steps in range(math.floor((slice_width + CHANNEL_MAX) / supply_pitch + 1e-9), 0, -1):
        width = round(steps * supply_pitch - slice_width, 3)
        if width < CHANNEL_MIN:
            break
        offset = round((slice_width + width) / VERTICAL_PITCH, 6) % 1
        candidates.append((min(offset, 1 - offset) < 1e-6, width))
    if not candidates:
        sys.exit(f"floorplan: no channel C of {CHANNEL_MIN:g} to {CHANNEL_MAX:g} um fits a supply pitch of {supply_pitch} um")
    on_grid = [width for aligned, width in candidates if aligned]
    channel_c = on_grid[0] if on_grid else candidates[0][1]
    if not on_grid:
        print(f"floorplan: note: slice 3 is off the {VERTICAL_PITCH} um track grid", file=sys.stderr)

    # CHANNELS A AND B
    # Mirrored slices keep their pins on the 0.42 um grid when slice height
    # and channel together are a multiple of it.
    channel_ab = round(math.floor((slice_height + CHANNEL_MAX) / HORIZONTAL_PITCH + 1e-9) * HORIZONTAL_PITCH
                       - slice_height, 3)

    # STRIP E' (east of slice 3)
    samples = [port for port in ports if port.startswith("smp")]
    output = [port for port in ports if port.startswith("out_")]
    south = [port for port in ports if port not in samples and port not in output]
    strip_e2_signals = len(south) + east_group
    strip_e2 = snap_up(strip_e2_signals / (STRIP_FILL * 2 / VERTICAL_PITCH), 10.0)

    # BOUNDING BOX
    width = snap(WEST_MARGIN + 2 * slice_width + channel_c + strip_e2, VERTICAL_PITCH)
    height = snap(2 * NORTH_SOUTH_MARGIN + 3 * slice_height + 2 * channel_ab, HORIZONTAL_PITCH)
    notch_x = snap(width / 2, VERTICAL_PITCH)
    notch_y = snap(height / 2, HORIZONTAL_PITCH)

    # STRIP E (east of slices 0 and 1)
    west_column = snap(WEST_MARGIN, VERTICAL_PITCH)
    strip_e = round(notch_x - west_column - slice_width, 3)
    strip_e_signals = interface
    strip_e_need = strip_e_signals / (TRACK_SHARE_LIMIT * 2 / VERTICAL_PITCH)
    if strip_e < strip_e_need:
        sys.exit(f"floorplan: strip E is {strip_e} um, its {strip_e_signals} signals need {strip_e_need:.0f}")

    # SLICES
    # Slices 0 and 1 are mirrored top to bottom so that their coef_ and east-edge
    # pins face the hub. Slices 2 and 3 keep their pins at the north end.
    south_row = snap(NORTH_SOUTH_MARGIN, HORIZONTAL_PITCH)
    rows = [south_row + index * (slice_height + channel_ab) for index in range(3)]
    slices = [
        ("u_slice0", west_column, rows[2], "MX"),
        ("u_slice1", west_column, rows[1], "MX"),
        ("u_slice2", west_column, rows[0], "R0"),
        ("u_slice3", round(west_column + slice_width + channel_c, 3), rows[0], "R0"),
    ]
    slice3_east = slices[3][1] + slice_width
    hub_south = rows[0] + slice_height

    # SRAMS
    # MX turns the pin edge to the north, towards the hub logic. The gain memory
    # sits at the west end next to the merger, the coefficient sets east of it.
    sram_y = snap(hub_south + SRAM_SOUTH_GAP, HORIZONTAL_PITCH)
    sram_x = snap(west_column + slice_width + SRAM_HUB_WEST, VERTICAL_PITCH)
    sram_slots = []
    for role, macro in srams:
        sram_slots.append((role, macro["name"], sram_x, sram_y, "MX"))
        sram_x = snap(sram_x + macro["width"] + SRAM_GAP, VERTICAL_PITCH)
    sram_top = sram_y + max(macro["height"] for role, macro in srams)
    if sram_x > slice3_east - 100 or sram_top > notch_y - 200:
        sys.exit("floorplan: the SRAM row does not fit under the hub")

    # PIN WINDOWS
    out_window = (snap(notch_x + 6, VERTICAL_PITCH), snap(notch_x + 6 + len(output) * PIN_PITCH, VERTICAL_PITCH))
    south_window = (snap(slice3_east + 10, VERTICAL_PITCH), snap(width - 10, VERTICAL_PITCH))
    if (south_window[1] - south_window[0]) * 2 / PIN_PITCH < len(south):
        sys.exit("floorplan: the south pins do not fit under strip E'")
    # Slice 3's samples enter below slice 2 and come up channel C from the
    # south, so that above slice 3's sample pins the channel carries only
    # slice 2's interface.
    smp3_window = (CORE_INSET, south_row)

    die = [(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)]
    core = [(CORE_INSET, CORE_INSET), (width - CORE_INSET, CORE_INSET), (width - CORE_INSET, notch_y - CORE_INSET),
            (notch_x - CORE_INSET, notch_y - CORE_INSET), (notch_x - CORE_INSET, height - CORE_INSET),
            (CORE_INSET, height - CORE_INSET)]

    channels = {
        "A": ("horizontal", west_column, rows[2] - channel_ab, west_column + slice_width, rows[2]),
        "B": ("horizontal", west_column, rows[1] - channel_ab, west_column + slice_width, rows[1]),
        "C": ("vertical", west_column + slice_width, rows[0], slices[3][1], rows[0] + slice_height),
        "E": ("vertical", west_column + slice_width, notch_y, notch_x, rows[2] + slice_height),
        "E'": ("vertical", slice3_east, rows[0], width, rows[0] + slice_height),
    }
    return {
        "slice": slice_macro, "sides": sides, "supply_pitch": supply_pitch,
        "width": width, "height": height, "notch": (notch_x, notch_y),
        "bbox_area": width * height, "l_area": width * height - (width - notch_x) * (height - notch_y),
        "channel_ab": channel_ab, "channel_c": channel_c, "strip_e": strip_e, "strip_e2": strip_e2,
        "strip_e_signals": strip_e_signals, "strip_e2_signals": strip_e2_signals,
        "slices": slices, "srams": sram_slots, "die": die, "core": core, "channels": channels,
        "out_window": out_window, "south_window": south_window, "smp3_window": smp3_window,
        "ports": {"samples": len(samples), "output": len(output), "south": len(south)},
    }


def polygon(points):
    return " ".join(f"{x:g} {y:g}" for x, y in points)


def write_outputs(plan, out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    (out_dir / "outline.mk").write_text(
        "# Generated by flow/chn_top/floorplan.py\n"
        f"export DIE_AREA = {polygon(plan['die'])}\n"
        f"export CORE_AREA = {polygon(plan['core'])}\n")
    lines = ["# Generated by flow/chn_top/floorplan.py",
             f"set ::chn_outline_width {plan['width']:g}",
             f"set ::chn_outline_height {plan['height']:g}",
             f"set ::chn_notch {{{plan['notch'][0]:g} {plan['notch'][1]:g}}}",
             f"set ::chn_supply_pitch {plan['supply_pitch']:g}",
             "set ::chn_slices {"]
    lines += [f"  {{{name} {x:g} {y:g} {orient}}}" for name, x, y, orient in plan["slices"]]
    lines += ["}", "set ::chn_srams {"]
    lines += [f"  {{{role} {master} {x:g} {y:g} {orient}}}" for role, master, x, y, orient in plan["srams"]]
    lines += ["}",
              f"set ::chn_out_window {{{plan['out_window'][0]:g} {plan['out_window'][1]:g}}}",
              f"set ::chn_south_window {{{plan['south_window'][0]:g} {plan['south_window'][1]:g}}}",
              f"set ::chn_smp3_window {{{plan['smp3_window'][0]:g} {plan['smp3_window'][1]:g}}}",
              "set ::chn_channels {"]
    lines += [f"  {{{name} {kind} {x0:g} {y0:g} {x1:g} {y1:g}}}"
              for name, (kind, x0, y0, x1, y1) in plan["channels"].items()]
    lines += ["}"]
    (out_dir / "outline.tcl").write_text("\n".join(lines) + "\n")


def report(plan):
    slice_macro = plan["slice"]
    rows = [
        ("slice abstract", f"{slice_macro['width']:g} x {slice_macro['height']:g} um"),
        ("slice TopMetal1 supply pitch", f"{plan['supply_pitch']:g} um"),
        ("channels A, B", f"{plan['channel_ab']:g} um, {tracks(plan['channel_ab'], HORIZONTAL_PITCH)} tracks"),
        ("channel C", f"{plan['channel_c']:g} um, {tracks(plan['channel_c'], VERTICAL_PITCH)} tracks"),
        ("strip E", f"{plan['strip_e']:g} um, {tracks(plan['strip_e'], VERTICAL_PITCH)} tracks, "
                    f"{plan['strip_e_signals']} signals"),
        ("strip E'", f"{plan['strip_e2']:g} um, {tracks(plan['strip_e2'], VERTICAL_PITCH)} tracks, "
                     f"{plan['strip_e2_signals']} signals"),
        ("bounding box", f"{plan['width']:g} x {plan['height']:g} um, {plan['bbox_area'] / 1e6:.3f} mm2"),
        ("notch corner", f"({plan['notch'][0]:g}, {plan['notch'][1]:g})"),
        ("L area (die)", f"{plan['l_area'] / 1e6:.3f} mm2"),
    ]
    for name, x, y, orient in plan["slices"]:
        rows.append((name, f"({x:g}, {y:g}) {orient}"))
    for role, master, x, y, orient in plan["srams"]:
        rows.append((f"{role} SRAM", f"{master} ({x:g}, {y:g}) {orient}"))
    rows.append(("pins", ", ".join(f"{count} {kind}" for kind, count in plan["ports"].items())))
    width = max(len(name) for name, value in rows)
    for name, value in rows:
        print(f"{name:<{width}}  {value}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--gain-lef", required=True)
    parser.add_argument("--coef-lef", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized chn_top, for its ports")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    slice_macro = read_macro(args.slice_lef, "chn_slice")
    gain = read_macro(args.gain_lef)
    coef = read_macro(args.coef_lef)
    ports = read_ports(args.netlist, "chn_top")
    plan = derive(slice_macro, [("gain", gain), ("coef0", coef), ("coef1", coef)], ports)
    write_outputs(plan, args.out)
    report(plan)


if __name__ == "__main__":
    main()
