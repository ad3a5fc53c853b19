#!/usr/bin/env python3
"""Hold the placed chn_slice and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import re
import sys
from pathlib import Path

FFT_SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SCAN_FLOPS = re.compile(r"^sg13g2_sdfrbpq?_\d$")
PLAIN_FLOPS = re.compile(r"^sg13g2_dfrbpq?_\d$")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate|inv)\w*$")
LOCKUP = "sg13g2_dllrq_1"
SYNCHRONISER_FIRST = re.compile(r"\.stages\[0\]")

# TARGETS
UTILIZATION_START = (0.51, 0.53)      # cells at their scan size and SRAMs over the core
UTILIZATION_PLACED_MAX = 0.60         # after repair buffers at placement
READ_REGISTER_REACH_UM = 40.0         # SRAM output pin to the register that captures it
SCAN_CHAINS = 4
SIGNAL_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
PIN_LAYERS = {"Metal2", "Metal3"}

failures = []


# A missing file, section or figure fails like a miss.
def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name:24s} {detail}")
    if not ok:
        failures.append(name)


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"the DEF has no {name} section")
    return match.group(1)


def optional_section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    components = {}
    unplaced = []
    for name, master, body in re.findall(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
        if not place:
            unplaced.append(unescape(name))
            continue
        status, x, y, orient = place.groups()
        components[unescape(name)] = {
            "master": master, "status": status,
            "x": int(x) / units, "y": int(y) / units, "orient": orient}

    pins = {}
    for block in re.split(r"^\s*- ", section(text, "PINS"), flags=re.M)[1:]:
        name = unescape(block.split()[0])
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
        use = re.search(r"\+ USE (\S+)", block)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL"}

    blockages = []
    for partial, x1, y1, x2, y2 in re.findall(
            r"- PLACEMENT(?: \+ PARTIAL ([\d.]+))? RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)",
            section(text, "BLOCKAGES"), re.M):
        blockages.append({"density": float(partial) if partial else 0.0,
                          "box": [int(v) / units for v in (x1, y1, x2, y2)]})

    regions = {}
    for name, x1, y1, x2, y2, kind in re.findall(
            r"^\s*- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \) \+ TYPE (\S+)",
            optional_section(text, "REGIONS"), re.M):
        regions[unescape(name)] = {"box": [int(v) / units for v in (x1, y1, x2, y2)], "type": kind, "members": set()}
    for block in re.split(r"^\s*- ", optional_section(text, "GROUPS"), flags=re.M)[1:]:
        words = block.replace(";", " ").split()
        if "REGION" in words:
            region = unescape(words[words.index("REGION") + 1])
            if region in regions:
                regions[region]["members"] = {unescape(word) for word in words[1:words.index("+")]}

    nets = {}
    for block in re.split(r"^\s*- ", section(text, "NETS"), flags=re.M)[1:]:
        name = unescape(block.split()[0])
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block)]

    special = section(text, "SPECIALNETS")
    layers_used = set(re.findall(r"(?:ROUTED|NEW) (\S+)", special))
    layers_used |= set(re.findall(r"(?:ROUTED|NEW) (\S+)", section(text, "NETS")))
    layers_used |= {pin["layer"] for pin in pins.values() if pin["layer"]}
    return {"die": die, "components": components, "unplaced": unplaced, "pins": pins,
            "blockages": blockages, "regions": regions, "nets": nets, "layers": layers_used}


def overlap(box, x1, y1, x2, y2):
    width = min(box[2], x2) - max(box[0], x1)
    height = min(box[3], y2) - max(box[1], y1)
    return width * height if width > 0 and height > 0 else 0.0


def near(value, edge):
    # A pin's place is the centre of its shape, which sits just inside the die edge.
    return abs(value - edge) < 2.0


def pin_net_index(nets):
    index = {}
    for net, terminals in nets.items():
        for inst, pin in terminals:
            index[(inst, pin)] = net
    return index


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the outline generator")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and SRAM LEF")
    parser.add_argument("--reports", required=True, help="stage folder with summary.txt and check_setup.txt")
    args = parser.parse_args()

    plan = json.loads(Path(args.floorplan).read_text())
    layout = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    components = layout["components"]
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # OUTLINE AND UTILIZATION
    report("outline", layout["die"] == plan["die"],
           f"die {layout['die'][2]:.2f} x {layout['die'][3]:.2f} um, floorplan {plan['die'][2]:.2f} x {plan['die'][3]:.2f}")
    start = plan["utilization"]
    report("utilization_start", UTILIZATION_START[0] <= start <= UTILIZATION_START[1],
           f"{100 * start:.1f}% of the core, target {100 * plan['target_utilization']:.0f}%")
    missing = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
               for c in components.values() if c["master"] in sizes and "fill" not in c["master"])
    report("utilization_placed", not missing and area / core_area <= UTILIZATION_PLACED_MAX,
           f"{100 * area / core_area:.1f}% of the core, at most {100 * UTILIZATION_PLACED_MAX:.0f}%"
           + (f"; no LEF size for {' '.join(missing)}" if missing else ""))
    report("all_placed", not layout["unplaced"], f"{len(layout['unplaced'])} unplaced instances")

    # Spare cells come in the layout and not from synthesis, so the starting
    # figure above is the function's own, and spares are shown beside it.
    spares = [c for name, c in components.items() if name.startswith("spare")]
    if spares:
        spare_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in spares if c["master"] in sizes)
        cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values()
                        if c["master"].startswith("sg13g2_") and "fill" not in c["master"])
        print(f"INFO  {'utilization_with_spares':24s} {100 * (start + spare_area / core_area):.2f}% of the core "
              f"({len(spares)} spare cells, {spare_area:.0f} um2, {100 * spare_area / cell_area:.2f}% of the standard-cell area)")

    # MACROS
    # The branch-state SRAMs are the floorplan's other master: a 512x32 pair
    # or one 1024x32.
    branch_sram = next((master for master in plan["srams"] if master != FFT_SRAM), None)
    report("macros_branch_state", branch_sram is not None, f"branch-state master {branch_sram} in the floorplan")
    if branch_sram is None:
        return 1
    orientation = {"R0": "N", "MX": "FS"}
    for master, wanted in ((branch_sram, "R0"), (FFT_SRAM, "MX")):
        found = sorted((c["x"], c["y"], c["orient"]) for c in components.values() if c["master"] == master)
        expected = sorted((p["x"], p["y"], orientation[p["orient"]]) for p in plan["srams"][master])
        fixed = all(c["status"] in ("FIXED", "FIRM") for c in components.values() if c["master"] == master)
        report(f"macros_{master.split('_')[3]}", found == expected and fixed,
               f"{len(found)} placed at {found}, {wanted} ({orientation[wanted]}) expected at {expected}")
    width, height = sizes[branch_sram]
    north = all(abs(c["y"] + height - core[3]) < 4.0 for c in components.values() if c["master"] == branch_sram)
    south = all(abs(c["y"] - core[1]) < 0.01 for c in components.values() if c["master"] == FFT_SRAM)
    report("macro_edges", north and south, f"{branch_sram} on the north edge, 256x32 pair on the south edge")

    # KEEP-OUTS
    hard = [b for b in layout["blockages"] if b["density"] == 0]
    macros = (branch_sram, FFT_SRAM)
    for band in plan["keepout_bands"]:
        band_area = (band[2] - band[0]) * (band[3] - band[1])
        fences = [r for r in layout["regions"].values()
                  if r["type"] == "FENCE" and overlap(band, *r["box"]) > 0.9 * band_area]
        members = fences[0]["members"] if fences else set()
        inside = {name: overlap(band, c["x"], c["y"], c["x"] + sizes[c["master"]][0], c["y"] + sizes[c["master"]][1])
                  for name, c in components.items() if c["master"] in sizes and c["master"] not in macros}
        inside = {name: area for name, area in inside.items() if area > 0}
        strangers = sorted(set(inside) - members)
        fill = sum(inside.values()) / band_area
        limit = plan["keepout_density_pct"] / 100
        report("keepout_band", bool(fences) and not strangers and fill <= limit,
               f"{band}: fence {'present' if fences else 'missing'}, {len(inside)} cells, "
               f"{len(strangers)} not pin-side registers, filled {100 * fill:.1f}% of at most {100 * limit:.0f}%")
    for gap in plan["pair_gaps"]:
        found = any(all(abs(a - c) < 0.01 for a, c in zip(b["box"], gap)) for b in hard)
        inside = [n for n, c in components.items() if c["master"] in sizes and c["master"] not in (branch_sram, FFT_SRAM)
                  and overlap(gap, c["x"], c["y"], c["x"] + sizes[c["master"]][0], c["y"] + sizes[c["master"]][1])]
        report("keepout_gap", found and not inside,
               f"{gap}: blockage {'present' if found else 'missing'}, {len(inside)} cells inside")

    # PINS
    die = layout["die"]
    pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    branch_east = max(c["x"] + width for c in components.values() if c["master"] == branch_sram)
    rules = [
        ("pins_samples", r"smp_", lambda p: near(p["x"], die[0]) and plan["logic_band"][0] < p["y"] < plan["logic_band"][1],
         "west edge, in the logic band"),
        ("pins_coefficients", r"coef_", lambda p: near(p["y"], die[3]) and p["x"] > branch_east,
         "north edge, east of the branch-state SRAMs"),
        ("pins_east", r"(chan_|cfg_|sts_|scan_|test_mode)",
         lambda p: near(p["x"], die[2]) and p["y"] > (die[1] + die[3]) / 2, "east edge, north half"),
        ("pins_clock_reset", r"(clk|rst_n)$", lambda p: near(p["x"], die[2]), "east edge"),
    ]
    for name, pattern, rule, where in rules:
        group = {n: p for n, p in pins.items() if re.match(pattern, n)}
        wrong = sorted(n for n, p in group.items() if p["x"] is None or not rule(p))
        report(name, group and not wrong, f"{len(group)} pins on the {where}" + (f"; off: {wrong[:4]}" if wrong else ""))
    strays = sorted(n for n in pins if not any(re.match(r[1], n) for r in rules))
    report("pins_assigned", not strays, f"{len(pins)} signal pins, unassigned: {strays[:4]}")
    bad_layers = sorted(n for n, p in pins.items() if p["layer"] not in PIN_LAYERS)
    report("pin_layers", not bad_layers, f"pins on {sorted(PIN_LAYERS)}" + (f"; off: {bad_layers[:4]}" if bad_layers else ""))

    # SCAN
    index = pin_net_index(layout["nets"])
    plain = sorted(n for n, c in components.items() if PLAIN_FLOPS.match(c["master"]))
    flops = {n for n, c in components.items() if SCAN_FLOPS.match(c["master"])}
    report("scan_flops", not plain and flops, f"{len(flops)} scan flip-flops, {len(plain)} plain ones")

    def loads(net):
        return [(inst, pin) for inst, pin in layout["nets"].get(net, []) if inst != "PIN"]

    def follow(net):
        # Every sink that sees the net's value, through the buffers, delay cells
        # and inverter pairs that repair put in.
        sinks = []
        pending = [(net, False)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current is None or (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            for inst, pin in loads(current):
                master = components.get(inst, {}).get("master", "")
                if PASS_THROUGH.match(master):
                    pending.append((index.get((inst, "Y" if "_inv_" in master else "X")),
                                    inverted ^ ("_inv_" in master)))
                elif not inverted:
                    sinks.append((inst, pin))
        return sinks

    chained = set()
    for chain in range(SCAN_CHAINS):
        net = index.get(("PIN", f"scan_in[{chain}]"))
        members = []
        end = None
        while net is not None:
            sinks = [(i, p) for i, p in follow(net)
                     if p == "SCD" or (p == "D" and components.get(i, {}).get("master") == LOCKUP)]
            if len(sinks) != 1:
                break
            inst, pin = sinks[0]
            if components[inst]["master"] == LOCKUP:
                end = inst
                break
            if inst in chained or inst not in flops:
                break
            members.append(inst)
            chained.add(inst)
            net = index.get((inst, "Q"))
        problems = []
        if end is None:
            problems.append("no lockup latch at the end")
        else:
            out = [(i, p) for i, p in loads(index.get((end, "Q"))) or []]
            drives_port = index.get((end, "Q")) == f"scan_out[{chain}]" or any(
                index.get((i, "X")) == f"scan_out[{chain}]" for i, p in out if components[i]["master"].startswith("sg13g2_buf"))
            tie = index.get((end, "RESET_B"))
            tied = tie is not None and any(components.get(i, {}).get("master") == "sg13g2_tiehi"
                                           for i, p in layout["nets"].get(tie, []))
            if not drives_port:
                problems.append(f"{end} does not drive scan_out[{chain}]")
            if not tied:
                problems.append(f"{end} RESET_B not tied high")
        if members and SYNCHRONISER_FIRST.search(members[-1]):
            problems.append(f"ends on a synchroniser's first stage {members[-1]}")
        report(f"scan_chain_{chain}", members and not problems,
               f"{len(members)} flip-flops" + (f"; {'; '.join(problems)}" if problems else ""))
    report("scan_coverage", chained == flops, f"{len(chained)} of {len(flops)} scan flip-flops on a chain")

    # SRAM READ REGISTERS
    far = []
    checked = 0
    for name, comp in components.items():
        if comp["master"] not in (branch_sram, FFT_SRAM):
            continue
        for (inst, pin), net in index.items():
            if inst != name or not pin.startswith("A_DOUT"):
                continue
            for sink, sink_pin in follow(net):
                if sink in flops and sink_pin == "D":
                    checked += 1
                    distance = abs(components[sink]["y"] - (comp["y"] if comp["orient"] == "N" else comp["y"] + sizes[comp["master"]][1]))
                    if distance > READ_REGISTER_REACH_UM:
                        far.append(f"{sink} {distance:.0f} um")
    report("sram_read_registers", checked > 0 and not far,
           f"{checked - len(far)} of {checked} read registers within {READ_REGISTER_REACH_UM:.0f} um of their SRAM's pin edge"
           + (f"; far: {far[:3]}" if far else ""))

    # ROUTING LAYERS
    config = Path(args.config).read_text()
    root = Path(args.config).resolve().parents[2]
    settings = dict(re.findall(r"^export (\w+)\s*=\s*(.*?)\s*$", config, re.M))
    layers_ok = settings.get("MIN_ROUTING_LAYER") == "Metal2" and settings.get("MAX_ROUTING_LAYER") == "Metal5"
    report("routing_layers", layers_ok,
           f"flow routes {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, Metal2 to Metal5 wanted")
    scripts = {}
    for key in ("FASTROUTE_TCL", "PDN_TCL"):
        value = settings.get(key, "")
        path = root / value.replace("$(PROJECT_DIR)/", "")
        scripts[key] = path.read_text() if value and path.is_file() else None
    fastroute = scripts["FASTROUTE_TCL"] or ""
    report("global_route_layers", "set_routing_layers -signal Metal2-Metal5" in fastroute,
           "global routing held to Metal2-Metal5" if fastroute else "no FASTROUTE_TCL")
    pdn = scripts["PDN_TCL"]
    report("grid_layers", pdn is not None and "TopMetal2" not in re.sub(r"#.*", "", pdn)
           and re.search(r"-layer TopMetal1", pdn) and re.search(r"-layer Metal5", pdn),
           "grid on Metal1, Metal5 and TopMetal1, none on TopMetal2" if pdn else "no PDN_TCL")
    report("drawn_layers", "TopMetal2" not in layout["layers"],
           f"layers drawn in the DEF: {sorted(layout['layers'])}")

    # FLOW REPORTS
    summary_path = Path(args.reports) / "summary.txt"
    setup_path = Path(args.reports) / "check_setup.txt"
    summary = dict(line.split() for line in summary_path.read_text().splitlines()) if summary_path.is_file() else {}
    report("supplies", summary.get("unconnected_supply_pins") == "0",
           f"{summary.get('unconnected_supply_pins', 'no figure')} supply pins without a net")
    report("legal_placement", summary.get("placement_legal") == "1",
           f"check_placement {'clean' if summary.get('placement_legal') == '1' else 'not clean or not run'}")
    setup_text = setup_path.read_text() if setup_path.is_file() else None
    if setup_text is None:
        report("constrained", False, "check_setup: no report")
    else:
        # A spare flip-flop's gate is shut in function, so its pins and the
        # scan input that it drives are untimed there by design. Anything
        # else that check_setup lists fails.
        index = pin_net_index(layout["nets"])
        spare_outputs = {index.get((name, "Q")) for name in components if re.fullmatch(r"spare\d+_flop", name)}
        spare_outputs.discard(None)
        listed = [line.strip() for line in setup_text.splitlines() if line.startswith("  ")]
        headers = [line for line in setup_text.splitlines() if line.strip() and not line.startswith("  ")]

        def behind_spare(pin):
            inst, _, port = unescape(pin).rpartition("/")
            return re.fullmatch(r"spare\d+_flop", inst) or index.get((inst, port)) in spare_outputs

        others = [pin for pin in listed if not behind_spare(pin)]
        unlisted = [line for line in headers if not re.match(r"Warning: There are \d+ (unclocked|unconstrained)", line)]
        spare_pins = len(listed) - len(others)
        report("constrained", not others and not unlisted,
               "check_setup clean" + (f" but for {spare_pins} pins of spare flip-flops shut in function and the "
                                      f"scan inputs that they drive" if spare_pins else "")
               if not others and not unlisted
               else f"check_setup: {(unlisted or others)[0]} and {len(others) + len(unlisted) - 1} more")

    print(f"{len(failures)} failed" if failures else "all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
