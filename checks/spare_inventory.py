#!/usr/bin/env python3
"""Inventory of a level's spare cells: content, area, reach, keep-outs and tie connections."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

# SPARE NAMES AND MASTERS
ROLE_MASTERS = {
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "inv": "sg13g2_inv_2",
    "mux2": "sg13g2_mux2_1",
    "aoi": "sg13g2_a21oi_1",
    "buf": "sg13g2_buf_2",
    "delay": "sg13g2_dlygate4sd1_1",
    "gate": "sg13g2_slgcp_1",
    "flop": "sg13g2_sdfrbpq_2",
    "tielo": "sg13g2_tielo",
    "tiehi": "sg13g2_tiehi",
}
CLUSTER_CONTENT = {"nand2": 2, "nor2": 2, "inv": 2, "mux2": 1, "aoi": 1, "buf": 1, "delay": 2,
                   "gate": 1, "flop": 1, "tielo": 1, "tiehi": 1}
SPARE_NAME = re.compile(r"^spare(\d\d)_(?:(nand2|nor2|inv|mux2|aoi|buf|delay)_\d+|(gate|flop|tielo|tiehi))$")

# Inputs that are not tied: the scan, clock and reset pins of the flip-flop
# and its gate, whose enable is held by test_mode.
FANOUT_LIMIT = 8

UNTIED_PINS = {"flop": {"SCD", "SCE", "CLK", "RESET_B"}, "gate": {"CLK", "SCE", "GATE"}}
LOW_PINS = {"flop": {"D"}}

REGISTER = re.compile(r"^sg13g2_sdfrbp")
NOT_STANDARD = re.compile(r"^sg13g2_(fill_\w+|decap_\w+|tap\w*|antennanp)$")
SRAM = re.compile(r"^RM_IHPSG13")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
ROTATED = {"E", "W", "FE", "FW"}


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# LEF
def read_lef(path, macros, sites):
    if not Path(path).is_file():
        raise InputError(f"missing LEF {path}")
    macro = pin = site = None
    found = 0
    properties = False
    for line in Path(path).read_text(errors="replace").splitlines():
        tokens = line.split()
        if not tokens:
            continue
        word = tokens[0]
        if properties or word == "PROPERTYDEFINITIONS":
            properties = tokens != ["END", "PROPERTYDEFINITIONS"]
            continue
        if word == "MACRO" and len(tokens) > 1:
            if macro is not None:
                raise InputError(f"{path}: macro {macro} has no END")
            macro = tokens[1]
            macros[macro] = {"size": None, "pins": {}}
            found += 1
        elif word == "SITE" and macro is None and len(tokens) == 2:
            site = tokens[1]
        elif word == "SIZE" and len(tokens) >= 4:
            try:
                size = (float(tokens[1]), float(tokens[3]))
            except ValueError:
                raise InputError(f"{path}: unparsed {line.strip()}")
            if macro is not None:
                macros[macro]["size"] = size
            elif site is not None:
                sites[site] = size
        elif word == "PIN" and macro is not None and len(tokens) > 1:
            pin = tokens[1]
            macros[macro]["pins"][pin] = None
        elif word == "DIRECTION" and pin is not None:
            macros[macro]["pins"][pin] = tokens[1]
        elif word == "END" and len(tokens) > 1:
            if tokens[1] == pin:
                pin = None
            elif tokens[1] == macro:
                if macros[macro]["size"] is None:
                    raise InputError(f"{path}: macro {macro} has no SIZE")
                macro = None
            elif tokens[1] == site:
                site = None
    if macro is not None:
        raise InputError(f"{path}: macro {macro} has no END")
    if found == 0:
        raise InputError(f"{path}: no MACRO found")
    return found


# DEF
def parse_point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise ValueError("point")
    return tokens[index + 1], tokens[index + 2]


def read_def(path):
    if not Path(path).is_file():
        raise InputError(f"missing DEF {path}")
    layout = {"design": None, "units": None, "die": None, "rows": [], "components": {}, "pins": {},
              "nets": {}, "blockages": [], "counts": {}, "problems": []}
    problems = layout["problems"]
    sections = {"COMPONENTS", "PINS", "NETS", "BLOCKAGES"}
    section = skipping = None
    statement = []
    header_done = False
    parsed = {}

    def finish(text, number):
        tokens = text.split()
        try:
            if section == "COMPONENTS":
                component(tokens)
            elif section == "PINS":
                port(tokens)
            elif section == "BLOCKAGES":
                blockage(tokens)
        except (ValueError, IndexError):
            problems.append(f"unparsed {section} statement ending on line {number}: {text[:120]}")
            return
        parsed[section] = parsed.get(section, 0) + 1

    def component(tokens):
        if tokens[0] != "-":
            raise ValueError
        name, master = unescape(tokens[1]), tokens[2]
        status, x, y, orient = "UNPLACED", None, None, None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                status = token
                x, y = parse_point(tokens, index + 1)
                x, y = int(x), int(y)
                orient = tokens[index + 5]
                break
        layout["components"][name] = (master, status, x, y, orient)

    def port(tokens):
        if tokens[0] != "-":
            raise ValueError
        direction = None
        for index, token in enumerate(tokens):
            if token == "DIRECTION":
                direction = tokens[index + 1]
        layout["pins"][unescape(tokens[1])] = direction

    def blockage(tokens):
        if tokens[0] != "-":
            raise ValueError
        if tokens[1] == "LAYER":
            return
        if tokens[1] != "PLACEMENT" or "POLYGON" in tokens:
            raise ValueError
        kind = "hard"
        if "SOFT" in tokens:
            kind = "soft"
        elif "PARTIAL" in tokens:
            kind = f"partial {tokens[tokens.index('PARTIAL') + 1]}%"
        rects = [index for index, token in enumerate(tokens) if token == "RECT"]
        if not rects:
            raise ValueError
        for index in rects:
            x0, y0 = parse_point(tokens, index + 1)
            x1, y1 = parse_point(tokens, index + 5)
            layout["blockages"].append((kind, int(x0), int(y0), int(x1), int(y1)))

    def net_header(tokens):
        # Connections stand before the first '+'; the routing after it is not read.
        nonlocal header_done
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("+", ";"):
                header_done = True
                return
            if token == "(":
                if tokens[index + 3] != ")":
                    raise ValueError
                connection = (unescape(tokens[index + 1]), tokens[index + 2])
                layout["nets"][current_net].append(connection)
                index += 4
                continue
            raise ValueError

    current_net = None
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if skipping:
                if stripped == f"END {skipping}":
                    skipping = None
                continue
            if section is None:
                tokens = stripped.split()
                word = tokens[0]
                if word in sections:
                    section = word
                    layout["counts"][word] = int(tokens[1]) if len(tokens) > 2 and tokens[1].isdigit() else None
                    parsed.setdefault(word, 0)
                    statement = []
                elif word == "DESIGN" and len(tokens) > 1:
                    layout["design"] = tokens[1]
                elif word == "UNITS":
                    layout["units"] = int(tokens[3])
                elif word == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)
                    if len(points) < 2:
                        problems.append(f"unparsed DIEAREA on line {number}")
                    else:
                        xs = [int(x) for x, _ in points]
                        ys = [int(y) for _, y in points]
                        layout["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif word == "ROW":
                    match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)", stripped)
                    if not match:
                        problems.append(f"unparsed ROW on line {number}")
                    else:
                        site, x, y, columns, rows = match.groups()
                        layout["rows"].append((site, int(x), int(y), int(columns), int(rows)))
                elif word == "PROPERTYDEFINITIONS" or re.fullmatch(r"[A-Z]+ \d+ ;", stripped):
                    skipping = word
                continue

            if stripped == f"END {section}":
                if statement:
                    problems.append(f"unterminated {section} statement before line {number}")
                expected = layout["counts"][section]
                count = len(layout["nets"]) if section == "NETS" else parsed[section]
                if expected is None or expected != count:
                    problems.append(f"{section}: header gives {expected}, {count} statements parsed")
                section = None
                continue

            if section == "NETS":
                try:
                    if stripped.startswith("- ") and current_net is None:
                        tokens = stripped.split()
                        current_net = unescape(tokens[1])
                        layout["nets"][current_net] = []
                        header_done = False
                        net_header(tokens[2:])
                    elif not header_done:
                        net_header(stripped.split())
                except (ValueError, IndexError):
                    problems.append(f"unparsed NETS line {number}: {stripped[:120]}")
                    header_done = True
                if stripped.endswith(";"):
                    current_net = None
                continue

            statement.append(stripped)
            if stripped.endswith(";"):
                finish(" ".join(statement), number)
                statement = []

    if skipping or section:
        problems.append(f"section {skipping or section} has no END")
    if layout["units"] is None:
        problems.append("no UNITS in the DEF")
    if layout["die"] is None:
        problems.append("no DIEAREA in the DEF")
    for name in sorted(sections):
        if name not in layout["counts"]:
            problems.append(f"no {name} section in the DEF")
    return layout


# GEOMETRY
def cell_box(component, size, units):
    master, status, x, y, orient = component
    width, height = size
    if orient in ROTATED:
        width, height = height, width
    x0, y0 = x / units, y / units
    return (x0, y0, x0 + width, y0 + height)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def overlaps(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def inside(point, box):
    return box[0] < point[0] < box[2] and box[1] < point[1] < box[3]


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def percentile(values, share):
    # Nearest rank.
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def read_outline_channels(path):
    if not Path(path).is_file():
        raise InputError(f"missing outline {path}")
    text = Path(path).read_text()
    match = re.search(r"set\s+::chn_channels\s+\{(.*?)\n\}", text, re.S)
    if not match:
        raise InputError(f"{path}: no ::chn_channels list")
    channels = []
    for item in re.findall(r"\{([^{}]*)\}", match.group(1)):
        fields = item.split()
        if len(fields) != 6:
            raise InputError(f"{path}: unparsed channel {{{item}}}")
        name, _, x0, y0, x1, y1 = fields
        channels.append((f"channel {name}", float(x0), float(y0), float(x1), float(y1)))
    if not channels:
        raise InputError(f"{path}: ::chn_channels is empty")
    return channels


def read_floorplan(path):
    """Core box and pin-edge bands from the slice floorplan generator's Tcl values."""
    if not Path(path).is_file():
        raise InputError(f"missing floorplan values {path}")
    text = Path(path).read_text()
    core = re.search(r"^set floorplan_core \{([^{}]*)\}\s*$", text, re.M)
    bands = re.search(r"^set floorplan_keepout_bands \{(.*)\}\s*$", text, re.M)
    if not core or len(core.group(1).split()) != 4:
        raise InputError(f"{path}: no floorplan_core box")
    if not bands:
        raise InputError(f"{path}: no floorplan_keepout_bands list")
    boxes = []
    for number, item in enumerate(re.findall(r"\{([^{}]*)\}", bands.group(1)), 1):
        fields = item.split()
        if len(fields) != 4:
            raise InputError(f"{path}: unparsed band {{{item}}}")
        boxes.append((f"pin-edge band {number}", *map(float, fields)))
    if not boxes:
        raise InputError(f"{path}: floorplan_keepout_bands is empty")
    return [float(value) for value in core.group(1).split()], boxes


# CHECK
class Inventory:
    def __init__(self, arguments):
        self.arguments = arguments
        self.failures = []
        self.report = {"level": None, "def": arguments.def_file, "failures": self.failures}
        self.content = dict(CLUSTER_CONTENT)
        if arguments.content:
            self.content = {}
            for item in arguments.content.split(","):
                role, _, count = item.partition("=")
                if role not in CLUSTER_CONTENT or not count.isdigit():
                    raise SystemExit(f"spare inventory: unparsed cluster content {item!r}")
                self.content[role] = int(count)

    def fail(self, check, detail):
        self.failures.append(f"{check}: {detail}")

    def run(self):
        arguments = self.arguments
        self.macros, self.sites = {}, {}
        read_lef(arguments.lef, self.macros, self.sites)
        self.cells = set(self.macros)
        for path in arguments.macro_lef or []:
            read_lef(path, self.macros, self.sites)
        if not Path(arguments.banned).is_file():
            raise InputError(f"missing ban list {arguments.banned}")
        self.banned = set(Path(arguments.banned).read_text().split())
        if not self.banned:
            raise InputError(f"{arguments.banned} names no cell")
        try:
            self.keep_outs = [(name, *map(float, box)) for name, *box in arguments.keep_out or []]
            self.exceptions = [re.compile(pattern) for pattern in arguments.exception or []]
        except (ValueError, re.error) as error:
            raise InputError(f"option: {error}")
        if arguments.outline_tcl:
            self.keep_outs += read_outline_channels(arguments.outline_tcl)
        self.core = arguments.core
        if arguments.floorplan_tcl:
            core, bands = read_floorplan(arguments.floorplan_tcl)
            self.core = self.core or core
            self.keep_outs += bands

        for area in arguments.exception_in or []:
            if area not in [keep_out[0] for keep_out in self.keep_outs]:
                raise InputError(f"--exception-in {area}: no such keep-out")

        layout = self.layout = read_def(arguments.def_file)
        for problem in layout["problems"]:
            self.fail("DEF", problem)
        if layout["units"] is None or layout["die"] is None or not layout["components"]:
            raise InputError(f"{arguments.def_file}: no units, die area or components")
        self.units = layout["units"]
        self.report["level"] = layout["design"] or Path(arguments.def_file).stem

        self.sort_components()
        self.report["registers"] = {
            "count": len(self.registers), "exception_patterns": arguments.exception or [],
            "exceptions": sorted(name for name in self.registers
                                 if any(pattern.search(name) for pattern in self.exceptions)),
        }
        self.area_and_utilization()
        self.ban_list()
        if not self.spares:
            self.fail("spares", "no spares found")
            return
        self.clusters_and_reach()
        self.keep_out_check()
        self.connection_check()

    # COMPONENTS
    def sort_components(self):
        self.standard, self.excluded, self.spares, self.registers = {}, {}, {}, {}
        self.other = {}
        for name, component in self.layout["components"].items():
            master = component[0]
            if master not in self.cells:
                self.other[name] = component
            elif NOT_STANDARD.match(master):
                self.excluded[name] = component
            else:
                self.standard[name] = component
            if name.startswith("spare"):
                match = SPARE_NAME.match(name)
                if not match:
                    self.fail("spare name", f"{name} does not read as spare<NN>_<role>")
                    continue
                role = match.group(2) or match.group(3)
                self.spares[name] = (match.group(1), role, component)
                if master not in self.cells:
                    self.fail("spare master", f"{name} is {master}, which is not in the cell LEF")
                elif master != ROLE_MASTERS[role]:
                    self.fail("spare master", f"{name} is {master}, role {role} takes {ROLE_MASTERS[role]}")
                if component[1] not in ("PLACED", "FIXED"):
                    self.fail("spare placement", f"{name} is {component[1].lower()}")
            elif REGISTER.match(master):
                self.registers[name] = component
                if component[1] not in ("PLACED", "FIXED"):
                    self.fail("register placement", f"{name} is {component[1].lower()}")

    def area(self, master):
        width, height = self.macros[master]["size"]
        return width * height

    def box(self, name):
        component = self.layout["components"][name]
        return cell_box(component, self.macros[component[0]]["size"], self.units)

    # AREA AND UTILIZATION
    def area_and_utilization(self):
        standard_area = sum(self.area(component[0]) for component in self.standard.values())
        spare_area = sum(self.area(component[0]) for _, _, component in self.spares.values()
                         if component[0] in self.cells)
        excluded = {}
        for component in self.excluded.values():
            entry = excluded.setdefault(component[0], [0, 0.0])
            entry[0] += 1
            entry[1] += self.area(component[0])
        by_master, by_role = {}, {}
        for name, (index, role, component) in self.spares.items():
            size = self.area(component[0]) if component[0] in self.cells else 0.0
            for table, key in ((by_master, component[0]), (by_role, role)):
                entry = table.setdefault(key, [0, 0.0])
                entry[0] += 1
                entry[1] += size
        share = 100 * spare_area / standard_area if standard_area else 0.0
        low, high = self.arguments.share_range
        self.report["standard_cells"] = {
            "count": len(self.standard), "area_um2": round(standard_area, 2),
            "excluded": {master: {"count": count, "area_um2": round(area, 2)}
                         for master, (count, area) in sorted(excluded.items())},
            "excluded_rule": "sg13g2_fill_*, sg13g2_decap_*, sg13g2_tap*, sg13g2_antennanp",
        }
        self.report["spares"] = {
            "count": len(self.spares), "area_um2": round(spare_area, 2),
            "share_pct": round(share, 3), "share_range_pct": [low, high],
            "clusters": len({index for index, _, _ in self.spares.values()}),
            "by_master": {master: {"count": count, "area_um2": round(area, 2)}
                          for master, (count, area) in sorted(by_master.items())},
            "by_role": {role: {"master": ROLE_MASTERS[role], "count": count, "area_um2": round(area, 2)}
                        for role, (count, area) in sorted(by_role.items())},
        }
        if self.spares and not low <= share <= high:
            self.fail("spare share", f"{share:.2f}% of the standard-cell area, outside {low} to {high}%")

        # Rows give the placeable area, which leaves out macros and hard blockages.
        utilization = {}
        rows = self.layout["rows"]
        if rows:
            missing = sorted({site for site, *_ in rows if site not in self.sites})
            if missing:
                self.fail("rows", f"no LEF size for site {' '.join(missing)}")
            else:
                row_area = sum(columns * count * self.sites[site][0] * self.sites[site][1]
                               for site, _, _, columns, count in rows)
                utilization["rows"] = {
                    "area_um2": round(row_area, 2),
                    "with_spares_pct": round(100 * standard_area / row_area, 2),
                    "without_spares_pct": round(100 * (standard_area - spare_area) / row_area, 2),
                }
        elif not self.core:
            self.fail("rows", "no ROW in the DEF and no core box")

        # The core box counts SRAMs as the floorplan's starting utilization does.
        if self.core:
            x0, y0, x1, y1 = self.core
            core = (x0, y0, x1, y1)
            core_area = (x1 - x0) * (y1 - y0)
            macro_area = 0.0
            for name, component in self.other.items():
                if component[0] not in self.macros:
                    self.fail("core", f"no LEF size for {name} ({component[0]})")
                    continue
                if component[1] in ("PLACED", "FIXED") and inside(centre(self.box(name)), core):
                    macro_area += self.area(component[0])
            utilization["core"] = {
                "box_um": list(core), "area_um2": round(core_area, 2), "macro_area_um2": round(macro_area, 2),
                "with_spares_pct": round(100 * (standard_area + macro_area) / core_area, 2),
                "without_spares_pct": round(100 * (standard_area - spare_area + macro_area) / core_area, 2),
            }
        self.report["utilization"] = utilization

    # BAN LIST
    def ban_list(self):
        spares = {name: component[0] for name, (_, _, component) in self.spares.items()
                  if component[0] in self.banned}
        everywhere = {}
        for master, *_ in self.layout["components"].values():
            if master in self.banned:
                everywhere[master] = everywhere.get(master, 0) + 1
        self.report["banned"] = {"list": sorted(self.banned), "spares": spares, "all_cells": everywhere}
        for name, master in sorted(spares.items()):
            self.fail("banned spare", f"{name} is {master}")

    # CLUSTERS AND REACH
    def clusters_and_reach(self):
        members = {}
        for name, (index, role, component) in self.spares.items():
            if component[1] in ("PLACED", "FIXED") and component[0] in self.macros:
                members.setdefault(index, []).append(name)
        self.members = members
        clusters = {}
        for index, names in sorted(members.items()):
            points = [centre(self.box(name)) for name in names]
            middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            clusters[index] = {
                "name": f"spare{index}", "centre_um": [round(middle[0], 2), round(middle[1], 2)],
                "cells": len(names), "area_um2": round(sum(self.area(self.layout["components"][name][0])
                                                         for name in names), 2),
                "spread_um": round(max(distance(middle, point) for point in points), 2),
                "roles": {}, "missing_roles": [], "registers": 0, "farthest_register": None,
                "farthest_um": 0.0, "keep_outs": [],
            }
            for name in names:
                role = self.spares[name][1]
                clusters[index]["roles"][role] = clusters[index]["roles"].get(role, 0) + 1
            clusters[index]["missing_roles"] = [
                f"{role} {clusters[index]['roles'].get(role, 0)}/{count}"
                for role, count in self.content.items() if clusters[index]["roles"].get(role, 0) < count]
        self.clusters = clusters
        if not clusters:
            self.fail("spares", "no placed spare")
            return

        reach = self.arguments.reach
        figures, beyond, excepted = [], [], []
        for name, component in sorted(self.registers.items()):
            if component[1] not in ("PLACED", "FIXED") or component[0] not in self.macros:
                continue
            point = centre(self.box(name))
            nearest = min(clusters, key=lambda index: distance(point, clusters[index]["centre_um"]))
            gap = distance(point, clusters[nearest]["centre_um"])
            entry = {"register": name, "cluster": f"spare{nearest}", "distance_um": round(gap, 2),
                     "at_um": [round(point[0], 2), round(point[1], 2)]}
            inside = [area for area, x0, y0, x1, y1 in self.keep_outs
                      if area in (self.arguments.exception_in or []) and x0 <= point[0] <= x1 and y0 <= point[1] <= y1]
            if any(pattern.search(name) for pattern in self.exceptions) or inside:
                if inside:
                    entry["in"] = inside[0]
                excepted.append(entry)
                continue
            figures.append(gap)
            cluster = clusters[nearest]
            cluster["registers"] += 1
            if gap > cluster["farthest_um"]:
                cluster["farthest_um"] = round(gap, 2)
                cluster["farthest_register"] = name
            if gap > reach:
                beyond.append(entry)
        self.report["reach"] = {
            "limit_um": reach, "metric": "straight line between cell centres",
            "registers": len(figures), "max_um": round(max(figures), 2) if figures else None,
            "p95_um": round(percentile(figures, 0.95), 2) if figures else None,
            "beyond": beyond, "exception_patterns": self.arguments.exception or [], "exceptions": excepted,
        }
        if not self.registers:
            self.fail("registers", "no register (sg13g2_sdfrbp*) found")
        for entry in beyond:
            self.fail("reach", f"{entry['register']} is {entry['distance_um']:.1f} um from {entry['cluster']}, "
                               f"beyond {reach:g} um")
        self.report["clusters"] = list(clusters.values())

    # KEEP-OUTS
    def keep_out_check(self):
        units = self.units
        boxes = list(self.keep_outs)
        for name, component in sorted(self.other.items()):
            if not SRAM.match(component[0]):
                continue
            if component[0] not in self.macros:
                self.fail("keep-out", f"no LEF size for SRAM {name} ({component[0]})")
                continue
            box = self.box(name)
            halo = self.arguments.halo
            boxes.append((f"SRAM halo {name}", box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
        for number, (kind, x0, y0, x1, y1) in enumerate(self.layout["blockages"], 1):
            boxes.append((f"blockage {number} ({kind})", x0 / units, y0 / units, x1 / units, y1 / units))
        self.report["keep_outs"] = [{"name": name, "box_um": [round(v, 3) for v in box]}
                                    for name, *box in boxes]

        for name, (index, role, component) in sorted(self.spares.items()):
            if component[1] not in ("PLACED", "FIXED") or component[0] not in self.macros:
                continue
            cell = self.box(name)
            for keep_out, *box in boxes:
                if overlaps(cell, box):
                    self.fail("keep-out", f"{name} ({component[0]}) overlaps {keep_out}")
        for cluster in self.clusters.values():
            cluster["keep_outs"] = [keep_out for keep_out, *box in boxes if inside(cluster["centre_um"], box)]

    # CONNECTIONS
    def direction(self, instance, pin):
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.layout["pins"].get(pin), "INOUT")
        component = self.layout["components"].get(instance)
        if component is None or component[0] not in self.macros:
            return None
        return self.macros[component[0]]["pins"].get(pin)

    def drivers(self, net):
        # A pin of a block without a LEF of its own counts as a driver only
        # where no pin of known direction drives the net.
        found, unknown = [], []
        for instance, pin in self.layout["nets"].get(net, []):
            direction = self.direction(instance, pin)
            if direction is None:
                unknown.append((instance, pin))
            elif direction.startswith("OUTPUT") or direction == "INOUT":
                found.append((instance, pin))
        return found or unknown

    def traces_to(self, net, target):
        """Follow a net back through buffers and inverter pairs to a target net or port."""
        parity, seen = 0, set()
        while net not in seen:
            seen.add(net)
            if target(net):
                return parity == 0
            drivers = self.drivers(net)
            if len(drivers) != 1 or drivers[0][0] == "PIN":
                return False
            instance = drivers[0][0]
            master = self.layout["components"][instance][0]
            if INVERTER.match(master):
                parity ^= 1
            elif not BUFFER.match(master):
                return False
            net = self.pin_nets.get(instance, {}).get("A")
            if net is None:
                return False
        return False

    def leaf_check(self, name, net):
        """A spare gate's clock on a leaf of the built tree: a net that a tree
        buffer drives, within the fanout limit, reached from a clock port."""
        drivers = self.drivers(net)
        if len(drivers) != 1 or drivers[0][0] == "PIN":
            self.fail("spare clock", f"{name} CLK is on {net}, which no tree buffer drives")
            return
        loads = len(self.layout["nets"].get(net, [])) - 1
        if loads > FANOUT_LIMIT:
            self.fail("spare clock", f"{name} CLK is on {net}, with {loads} loads over the limit of {FANOUT_LIMIT}")
        ports = self.arguments.clock_port
        if not self.traces_to(net, lambda found: any(("PIN", port) in self.layout["nets"].get(found, [])
                                                      for port in ports)):
            self.fail("spare clock", f"{name} CLK is on {net}, which does not come from {' or '.join(ports)}")

    def connection_check(self):
        self.pin_nets = {}
        for net, connections in self.layout["nets"].items():
            for instance, pin in connections:
                self.pin_nets.setdefault(instance, {})[pin] = net
        scan_enable = self.arguments.scan_enable
        if scan_enable not in self.layout["pins"]:
            self.fail("connections", f"no port {scan_enable} in the DEF")

        def on_scan_enable(net):
            return ("PIN", scan_enable) in self.layout["nets"].get(net, [])

        test_mode = self.arguments.test_mode
        if test_mode not in self.layout["pins"]:
            self.fail("connections", f"no port {test_mode} in the DEF")

        def on_test_mode(net):
            return ("PIN", test_mode) in self.layout["nets"].get(net, [])

        for index in sorted(self.members):
            prefix = f"spare{index}"
            cluster = self.clusters[index]
            for role, net in (("tielo", f"{prefix}_low"), ("tiehi", f"{prefix}_high")):
                count = cluster["roles"].get(role, 0)
                if count != 1:
                    self.fail("ties", f"{prefix} has {count} {role} cells, one expected")
                    continue
                cell = f"{prefix}_{role}"
                outputs = [pin for pin, direction in self.macros[self.layout["components"][cell][0]]["pins"].items()
                           if direction and direction.startswith("OUTPUT")]
                driven = [self.pin_nets.get(cell, {}).get(pin) for pin in outputs]
                if driven != [net]:
                    self.fail("ties", f"{cell} drives {' '.join(map(str, driven))}, not {net}")
            tie_nets = {f"{prefix}_low", f"{prefix}_high"}
            gate_clock = self.pin_nets.get(f"{prefix}_gate", {}).get("GCLK")

            for name in sorted(self.members[index]):
                _, role, component = self.spares[name]
                if role in ("tielo", "tiehi"):
                    continue
                connected = self.pin_nets.get(name, {})
                for pin, direction in sorted(self.macros[component[0]]["pins"].items()):
                    if direction != "INPUT":
                        continue
                    net = connected.get(pin)
                    if net is None:
                        self.fail("floating input", f"{name} {pin} is on no net")
                        continue
                    if not self.drivers(net):
                        self.fail("floating input", f"{name} {pin} is on {net}, which nothing drives")
                        continue
                    if pin in LOW_PINS.get(role, ()) and net != f"{prefix}_low":
                        self.fail("ties", f"{name} {pin} is on {net}, not {prefix}_low")
                    elif pin not in UNTIED_PINS.get(role, ()) and net not in tie_nets:
                        self.fail("ties", f"{name} {pin} is on {net}, not its cluster's tie net")
                    elif pin == "SCE" and not self.traces_to(net, on_scan_enable):
                        self.fail("scan enable", f"{name} SCE is on {net}, which does not come from {scan_enable}")
                    elif role == "gate" and pin == "GATE" and not self.traces_to(net, on_test_mode):
                        self.fail("gate enable", f"{name} GATE is on {net}, which does not come from {test_mode}")
                    elif role == "gate" and pin == "CLK" and self.arguments.gate_clock == "leaf":
                        self.leaf_check(name, net)
                    elif role == "flop" and pin == "CLK" and (
                            gate_clock is None or not self.traces_to(net, lambda found: found == gate_clock)):
                        self.fail("spare clock", f"{name} CLK is on {net}, not behind {prefix}_gate GCLK")


# REPORT
def text_report(report):
    lines = [f"Spare inventory of {report['level']} ({report['def']})"]
    standard = report.get("standard_cells")
    if standard:
        excluded = ", ".join(f"{master} {entry['count']}" for master, entry in standard["excluded"].items()) or "none"
        lines += [f"Standard cells leave out fill, decap, tap and antenna-diode cells "
                  f"({standard['excluded_rule']}): {excluded}.", ""]
    spares = report.get("spares")
    if spares and spares["count"]:
        lines += ["SPARES BY MASTER", f"{'master':24s} {'count':>6s} {'area um2':>10s}"]
        lines += [f"{master:24s} {entry['count']:6d} {entry['area_um2']:10.1f}"
                  for master, entry in spares["by_master"].items()]
        lines += ["", "SPARES BY ROLE", f"{'role':8s} {'master':24s} {'count':>6s} {'area um2':>10s}"]
        lines += [f"{role:8s} {entry['master']:24s} {entry['count']:6d} {entry['area_um2']:10.1f}"
                  for role, entry in spares["by_role"].items()]
        lines.append("")
    if spares:
        low, high = spares["share_range_pct"]
        lines += ["AREA AND UTILIZATION",
                  f"{'standard cells':32s} {standard['count']:8d} {standard['area_um2']:12.1f} um2",
                  f"{'spares':32s} {spares['count']:8d} {spares['area_um2']:12.1f} um2",
                  f"{'spare clusters':32s} {spares['clusters']:8d}",
                  f"{'spare share':32s} {spares['share_pct']:8.2f} %  (range {low} to {high} %)"]
    for key, label in (("rows", "rows"), ("core", "core box")):
        entry = report.get("utilization", {}).get(key)
        if entry:
            extra = f", SRAMs {entry['macro_area_um2']:.1f} um2 counted" if key == "core" else ""
            lines.append(f"{'utilization of the ' + label:32s} {entry['with_spares_pct']:8.2f} % with spares, "
                         f"{entry['without_spares_pct']:.2f} % without ({entry['area_um2']:.1f} um2{extra})")

    clusters = report.get("clusters")
    if clusters:
        lines += ["", f"CLUSTERS ({len(clusters)})",
                  f"{'cluster':8s} {'cells':>5s} {'area um2':>9s} {'x um':>9s} {'y um':>9s} {'spread':>7s} "
                  f"{'regs':>5s} {'farthest':>9s}  missing roles / keep-out"]
        for cluster in clusters:
            notes = ", ".join(cluster["missing_roles"] + cluster["keep_outs"]) or "-"
            lines.append(f"{cluster['name']:8s} {cluster['cells']:5d} {cluster['area_um2']:9.1f} "
                         f"{cluster['centre_um'][0]:9.2f} {cluster['centre_um'][1]:9.2f} {cluster['spread_um']:7.1f} "
                         f"{cluster['registers']:5d} {cluster['farthest_um']:9.1f}  {notes}")
    registers = report.get("registers")
    if registers:
        lines += ["", f"REGISTERS {registers['count']} (sg13g2_sdfrbp* that are not spares), "
                      f"{len(registers['exceptions'])} of them the stated exception "
                      f"({' '.join(registers['exception_patterns']) or 'none given'})"]
    reach = report.get("reach")
    if reach:
        lines += [f"{reach['registers']} registers, distance to the nearest cluster ({reach['metric']}): "
                  f"max {reach['max_um']} um, 95th percentile {reach['p95_um']} um, "
                  f"{len(reach['beyond'])} beyond {reach['limit_um']:g} um"]
        lines += [f"  beyond: {entry['register']} {entry['distance_um']:.1f} um from {entry['cluster']}"
                  for entry in reach["beyond"]]
        if reach["exceptions"]:
            lines += [f"  exception: {entry['register']} at ({entry['at_um'][0]:.1f}, {entry['at_um'][1]:.1f}) "
                      f"{entry['distance_um']:.1f} um from {entry['cluster']}"
                      + (f", in {entry['in']}" if "in" in entry else "") for entry in reach["exceptions"]]
    banned = report.get("banned")
    if banned:
        spares_banned = ", ".join(f"{name} {master}" for name, master in banned["spares"].items()) or "none"
        everywhere = ", ".join(f"{master} {count}" for master, count in banned["all_cells"].items()) or "none"
        lines += ["", "BAN LIST", f"spares: {spares_banned}", f"all cells: {everywhere}"]
    if report.get("keep_outs"):
        lines += ["", "KEEP-OUTS"]
        lines += [f"{entry['name']:48s} " + " ".join(f"{value:9.2f}" for value in entry["box_um"])
                  for entry in report["keep_outs"]]
    lines.append("")
    lines += [f"FAIL {failure}" for failure in report["failures"]]
    lines.append(f"{report['result']} spare_inventory" +
                 (f" ({len(report['failures'])} failures)" if report["failures"] else ""))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF of the level")
    parser.add_argument("--lef", required=True, help="standard-cell LEF")
    parser.add_argument("--macro-lef", nargs="*", help="SRAM LEFs, for their halos and the core box")
    parser.add_argument("--banned", required=True, help="ban list, one cell a line")
    parser.add_argument("--reach", type=float, default=150.0, help="um from a register to its nearest cluster")
    parser.add_argument("--exception", action="append", help="regex of registers exempt from the reach")
    parser.add_argument("--exception-in", action="append",
                        help="keep-out (such as 'channel E') whose registers are exempt from the reach")
    parser.add_argument("--keep-out", nargs=5, action="append", metavar=("NAME", "X0", "Y0", "X1", "Y1"))
    parser.add_argument("--outline-tcl", help="outline.tcl whose ::chn_channels are keep-outs")
    parser.add_argument("--halo", type=float, default=2.0, help="um around each SRAM")
    parser.add_argument("--floorplan-tcl", help="slice floorplan values: core box and pin-edge bands")
    parser.add_argument("--core", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--share-range", nargs=2, type=float, default=[1.0, 2.5], metavar=("MIN", "MAX"))
    parser.add_argument("--scan-enable", default="scan_en", help="scan enable port")
    parser.add_argument("--test-mode", default="test_mode", help="test mode port, the spare gates' enable")
    parser.add_argument("--content", help="cluster content as ROLE=COUNT,..., in place of "
                        + ",".join(f"{role}={count}" for role, count in CLUSTER_CONTENT.items()))
    parser.add_argument("--gate-clock", choices=("any", "leaf"), default="any",
                        help="leaf: each spare gate's clock is a leaf net of the built tree")
    parser.add_argument("--clock-port", nargs="+", default=["clk", "axi_clk"], help="clock ports of the trees")
    parser.add_argument("--text", help="text report")
    parser.add_argument("--json", help="JSON report")
    arguments = parser.parse_args()

    inventory = Inventory(arguments)
    try:
        inventory.run()
    except InputError as error:
        inventory.fail("input", str(error))
    report = inventory.report
    report["result"] = "FAIL" if report["failures"] else "PASS"

    text = text_report(report)
    for path, content in ((arguments.text, text), (arguments.json, json.dumps(report, indent=1) + "\n")):
        if path:
            Path(path).parent.mkdir(parents=True, exist_ok=True)
            Path(path).write_text(content)
    sys.stdout.write(text)
    sys.exit(1 if report["failures"] else 0)


if __name__ == "__main__":
    main()
