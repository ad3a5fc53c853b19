#!/usr/bin/env python3
"""Outline, SRAM places, keep-out bands and pin ranges of chn_slice, from its netlist."""

import argparse
import json
import math
import re
from pathlib import Path

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MANUFACTURING_GRID = 0.005

# FLOORPLAN TARGETS
UTILIZATION = 0.52
# Die edge to core, room for the pins' wires. The core corner must lie on the
# site and row grid, or the floorplan snaps it.
CORE_MARGIN_X = 21 * SITE_WIDTH
CORE_MARGIN_Y = 3 * ROW_HEIGHT
PAIR_GAP = 20.16               # between the two SRAMs of a pair
KEEPOUT_ROWS = 6               # rows kept open along each SRAM pin edge
KEEPOUT_DENSITY = 50           # percent of those rows that placement may fill
EAST_STRIP = 69.12             # north-east corner beside the 512x32 pair, for coef_ pins and registers

BRANCH_SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
FFT_SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Flops are counted at the size of the scan twins that replace them after the floorplan.
SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
SCAN_CHAINS = 4
LOCKUP_CELLS = ["sg13g2_dllrq_1", "sg13g2_tiehi"]


def snap(value, step):
    return round(math.floor(value / step + 1e-9) * step, 3)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def netlist_cells(path):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
    text = Path(path).read_text()
    for cell, _ in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        counts[cell] = counts.get(cell, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--out", required=True, help="folder for floorplan.mk, floorplan_values.tcl, floorplan.json")
    parser.add_argument("--core-height", type=float,
                        help="keep this core height, that of an outline already placed in the chip, "
                             "and report the utilization that it gives")
    parser.add_argument("--core-width", type=float,
                        help="keep this core width, that of an outline whose width the top fixes, "
                             "and derive only the height")
    parser.add_argument("--branch-sram", default=BRANCH_SRAM, help="master of the branch-state SRAMs")
    parser.add_argument("--branch-count", type=int, choices=(1, 2), default=2,
                        help="branch-state SRAMs: a pair along the north edge, or one at its west end")
    args = parser.parse_args()
    branch_sram = args.branch_sram

    sizes = lef_sizes(args.lef)
    counts = netlist_cells(args.netlist)
    unknown = sorted(cell for cell in counts if cell not in sizes)
    if unknown:
        raise SystemExit(f"no LEF size for: {' '.join(unknown)}")

    # AREA
    macro_names = (branch_sram, FFT_SRAM)
    cell_area = 0.0
    macro_area = 0.0
    for cell, count in counts.items():
        width, height = sizes[SCAN_TWIN.get(cell, cell)]
        if cell in macro_names:
            macro_area += count * width * height
        else:
            cell_area += count * width * height
    for cell in LOCKUP_CELLS:
        width, height = sizes[cell]
        cell_area += SCAN_CHAINS * width * height
    branch_count = args.branch_count
    if args.core_width is None and \
            2 * sizes[FFT_SRAM][0] + PAIR_GAP > 2 * sizes[branch_sram][0] + PAIR_GAP + EAST_STRIP:
        raise SystemExit("the 256x32 pair is wider than the 512x32 pair and its corner")
    if counts.get(branch_sram) != branch_count or counts.get(FFT_SRAM) != 2:
        raise SystemExit(f"expected {branch_count} {branch_sram} and two 256x32 SRAMs in the netlist")

    # OUTLINE
    # The width is set by the 512x32 pair and the corner beside it, or kept
    # where the top fixes it; the height comes from the area.
    branch_w, branch_h = sizes[branch_sram]
    fft_w, fft_h = sizes[FFT_SRAM]
    core_w = snap_up(max(2 * fft_w + PAIR_GAP, 2 * branch_w + PAIR_GAP + EAST_STRIP), SITE_WIDTH)
    if args.core_width is not None:
        core_w = snap_up(args.core_width, SITE_WIDTH)
        if abs(core_w - args.core_width) > MANUFACTURING_GRID:
            raise SystemExit(f"core width {args.core_width} is not a whole number of sites")
        if core_w < max(2 * fft_w + PAIR_GAP, branch_count * branch_w + (branch_count - 1) * PAIR_GAP + EAST_STRIP):
            raise SystemExit(f"core width {core_w} does not hold the SRAMs")
    core_h = snap_up((cell_area + macro_area) / UTILIZATION / core_w, ROW_HEIGHT)
    if args.core_height:
        core_h = snap_up(args.core_height, ROW_HEIGHT)
        if abs(core_h - args.core_height) > MANUFACTURING_GRID:
            raise SystemExit(f"core height {args.core_height} is not a whole number of rows")
    die_w = round(core_w + 2 * CORE_MARGIN_X, 3)
    die_h = round(core_h + 2 * CORE_MARGIN_Y, 3)
    x0 = round(CORE_MARGIN_X, 3)
    y0 = round(CORE_MARGIN_Y, 3)
    x1 = round(x0 + core_w, 3)
    y1 = round(y0 + core_h, 3)

    # SRAMS
    # Branch-state SRAMs hang from the north edge with their pin edge on a row
    # boundary; FFT SRAMs sit on the south edge, mirrored so that pins face north.
    branch_y = round(y0 + snap(core_h - branch_h, ROW_HEIGHT), 3)
    branch = [
        {"x": x0, "y": branch_y, "orient": "R0"},
        {"x": round(x0 + snap_up(branch_w + PAIR_GAP, SITE_WIDTH), 3), "y": branch_y, "orient": "R0"},
    ][:branch_count]
    # The 256x32 pair spans the whole width, so that no narrow strip of rows
    # is left beside it, out of reach of the supply stripes.
    fft = [
        {"x": x0, "y": y0, "orient": "MX"},
        {"x": round(x0 + snap(core_w - fft_w, SITE_WIDTH), 3), "y": y0, "orient": "MX"},
    ]
    fft_top = round(y0 + snap_up(fft_h, ROW_HEIGHT), 3)

    # KEEP-OUT BANDS
    band = KEEPOUT_ROWS * ROW_HEIGHT
    bands = []
    for place in branch:
        bands.append([place["x"], round(branch_y - band, 3), round(place["x"] + branch_w, 3), branch_y])
    for place in fft:
        bands.append([place["x"], fft_top, round(place["x"] + fft_w, 3), round(fft_top + band, 3)])
    gaps = [
        [round(branch[0]["x"] + branch_w, 3), branch_y, branch[1]["x"], y1],
    ] if branch_count == 2 else []
    gaps.append([round(fft[0]["x"] + fft_w, 3), y0, fft[1]["x"], fft_top])

    # PINS
    logic_top = round(branch_y - band, 3)
    logic_bottom = round(fft_top + band, 3)
    pins = {
        "west_samples_top": round(logic_top - 10.0, 3),
        # At the east corner: beside the 512x32 pair, or where release 1.0 has
        # them when one SRAM leaves the corner free.
        "north_coef_left": round(branch[-1]["x"] + branch_w + 8.0, 3) if branch_count == 2
                           else round(x1 - EAST_STRIP + 8.0, 3),
        # Beside one SRAM the east edge is logic up to the core's top, so the
        # group starts level with the SRAM's middle, in the edge's north half.
        "east_top": round(logic_top - 10.0, 3) if branch_count == 2 else round(branch_y + branch_h / 2, 3),
        "east_clock": round((logic_top + logic_bottom) / 2, 3),
    }

    summary = {
        "die": [0.0, 0.0, die_w, die_h],
        "core": [x0, y0, x1, y1],
        "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "utilization": round((cell_area + macro_area) / (core_w * core_h), 4),
        "target_utilization": UTILIZATION,
        "srams": {branch_sram: branch, FFT_SRAM: fft},
        "keepout_bands": bands,
        "keepout_density_pct": KEEPOUT_DENSITY,
        "pair_gaps": gaps,
        "logic_band": [logic_bottom, logic_top],
        "pins": pins,
        "scan_chains": SCAN_CHAINS,
    }

    # OUTPUTS
    # A make include for the flow, values for flow/chn_slice/floorplan.tcl and
    # a summary for the floorplan check, all in the build folder.
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.json").write_text(json.dumps(summary, indent=2) + "\n")
    (out / "floorplan.mk").write_text(
        "# Generated by flow/floorplan/slice_floorplan.py from the synthesized netlist.\n"
        f"export DIE_AREA = 0 0 {die_w} {die_h}\n"
        f"export CORE_AREA = {x0} {y0} {x1} {y1}\n")

    lines = ["# Generated by flow/floorplan/slice_floorplan.py from the synthesized netlist."]
    lines.append(f"set floorplan_core {{{x0} {y0} {x1} {y1}}}")
    for name, places in (("branch_srams", branch), ("fft_srams", fft)):
        entries = " ".join(f"{{{p['x']} {p['y']} {p['orient']}}}" for p in places)
        lines.append(f"set floorplan_{name} {{{entries}}}")
    lines.append("set floorplan_keepout_bands {" + " ".join("{" + " ".join(map(str, b)) + "}" for b in bands) + "}")
    lines.append(f"set floorplan_keepout_density {KEEPOUT_DENSITY}")
    lines.append(f"set floorplan_keepout_height {round(band, 3)}")
    lines.append("set floorplan_pair_gaps {" + " ".join("{" + " ".join(map(str, g)) + "}" for g in gaps) + "}")
    for key, value in pins.items():
        lines.append(f"set floorplan_{key} {value}")
    (out / "floorplan_values.tcl").write_text("\n".join(lines) + "\n")

    print(f"cells {cell_area:.0f} um2, SRAMs {macro_area:.0f} um2, die {die_w} x {die_h} um, "
          f"utilization {summary['utilization']:.3f}")


if __name__ == "__main__":
    main()
