#!/usr/bin/env python3
"""Count the signal nets that cross each channel of chn_top against its tracks."""

import argparse
import re
import sys
from collections import defaultdict

SLICE_MASTER = "chn_slice"
SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
LAYERS = {"vertical": ("Metal2", "Metal4"), "horizontal": ("Metal3", "Metal5")}
TRACK_LIMIT = 0.60
CHANNEL_LIMIT_UM = 40.0
STRIP_REACH_UM = 300.0


class CheckError(Exception):
    pass


def tokens_of(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def section(text, name):
    found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not found:
        raise CheckError(f"DEF has no {name} section")
    return found.group(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error.strerror}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError("DEF has no UNITS DISTANCE MICRONS line")
    dbu = float(units.group(1))

    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.S | re.M)
    if not die:
        raise CheckError("DEF has no DIEAREA")
    points = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    if len(points) < 4:
        raise CheckError("DIEAREA has fewer than two points")

    tracks = defaultdict(list)
    for axis, start, count, step, layers in re.findall(
            r"^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([^;]+);", text, re.M):
        for layer in layers.split():
            tracks[(layer, axis)].append((int(start) / dbu, int(count), int(step) / dbu))
    if not tracks:
        raise CheckError("DEF has no TRACKS")

    slices = {}
    for statement in section(text, "COMPONENTS").split(";"):
        words = tokens_of(statement)
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        if master != SLICE_MASTER:
            continue
        for keyword in ("FIXED", "PLACED", "COVER"):
            if keyword in words:
                at = words.index(keyword)
                if words[at + 1] != "(" or words[at + 4] != ")":
                    raise CheckError(f"cannot read the placement of {name}")
                slices[name] = (int(words[at + 2]) / dbu, int(words[at + 3]) / dbu, words[at + 5])
                break
        else:
            raise CheckError(f"slice {name} is not placed")

    blocked = defaultdict(list)
    special = re.search(r"^\s*SPECIALNETS\s+\d+\s*;(.*?)^\s*END\s+SPECIALNETS", text, re.S | re.M)
    if special:
        for layer, width, body in re.findall(
                r"(?:ROUTED|FIXED|COVER|SHIELD|NEW)\s+(Metal\d)\s+(\d+)\s+(?:\+\s+SHAPE\s+\w+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)",
                special.group(1)):
            half = int(width) / dbu / 2
            previous = None
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", body):
                x = previous[0] if x == "*" else int(x) / dbu
                y = previous[1] if y == "*" else int(y) / dbu
                if previous:
                    blocked[layer].append((min(previous[0], x) - half, min(previous[1], y) - half,
                                           max(previous[0], x) + half, max(previous[1], y) + half))
                previous = (x, y)
    return {"dbu": dbu, "die": points, "tracks": tracks, "slices": slices, "blocked": blocked}


def read_slice_size(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read LEF {path}: {error.strerror}")
    macro = re.search(rf"^MACRO\s+{SLICE_MASTER}\b(.*?)^END\s+{SLICE_MASTER}\b", text, re.S | re.M)
    if not macro:
        raise CheckError(f"LEF {path} has no MACRO {SLICE_MASTER}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    if not size:
        raise CheckError(f"MACRO {SLICE_MASTER} has no SIZE")
    return float(size.group(1)), float(size.group(2))


def read_guides(path):
    guides = defaultdict(list)
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise CheckError(f"cannot read guides {path}: {error.strerror}")
    net = None
    inside = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words == ["("]:
            if net is None or inside:
                raise CheckError(f"{path}:{number}: unexpected '('")
            inside = True
        elif words == [")"]:
            if not inside:
                raise CheckError(f"{path}:{number}: unexpected ')'")
            inside = False
            net = None
        elif inside and len(words) == 5:
            try:
                box = tuple(int(value) for value in words[:4])
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read guide '{line.strip()}'")
            guides[words[4]].append((net, box))
        elif not inside and len(words) == 1:
            net = words[0]
        else:
            raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
    if inside:
        raise CheckError(f"{path}: guides end inside net {net}")
    if not guides:
        raise CheckError(f"{path}: no guides")
    return guides


def slice_box(placement, size):
    x, y, orient = placement
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def outline_east_of(die, x, y_low, y_high):
    """Nearest vertical outline edge east of x that spans all of y_low..y_high."""
    edges = []
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        if x0 == x1 and x0 > x and min(y0, y1) <= y_low and max(y0, y1) >= y_high:
            edges.append(x0)
    if not edges:
        raise CheckError(f"no outline edge east of x={x:g} for y {y_low:g} to {y_high:g}")
    return min(edges)


def find_channels(design, size):
    missing = [name for name in SLICES if name not in design["slices"]]
    if missing:
        raise CheckError(f"slices not in the DEF: {' '.join(missing)}")
    box = {name: slice_box(design["slices"][name], size) for name in SLICES}
    channels = {}

    # CHANNELS BETWEEN SLICES
    for name, upper, lower in (("A", "u_slice0", "u_slice1"), ("B", "u_slice1", "u_slice2")):
        top, bottom = box[upper], box[lower]
        x0, x1 = max(top[0], bottom[0]), min(top[2], bottom[2])
        if bottom[3] > top[1] or x1 <= x0:
            raise CheckError(f"{upper} does not stand above {lower}")
        channels[name] = ("horizontal", (x0, bottom[3], x1, top[1]), True)
    west, east = box["u_slice2"], box["u_slice3"]
    y0, y1 = max(west[1], east[1]), min(west[3], east[3])
    if west[2] > east[0] or y1 <= y0:
        raise CheckError("u_slice3 does not stand east of u_slice2")
    channels["C"] = ("vertical", (west[2], y0, east[0], y1), True)

    # STRIPS TO THE OUTLINE
    # E runs beside slices 0 and 1 where the notch comes within reach of them.
    die = design["die"]
    low = None
    high = max(box["u_slice0"][3], box["u_slice1"][3])
    east_edge = max(box["u_slice0"][2], box["u_slice1"][2])
    vertical_edges = sorted({point[1] for point in die})
    for y in vertical_edges:
        if box["u_slice1"][1] <= y < high:
            try:
                if outline_east_of(die, east_edge, y, high) - east_edge < STRIP_REACH_UM:
                    low = y if low is None else min(low, y)
            except CheckError:
                continue
    if low is None:
        raise CheckError("no notch beside slices 0 and 1")
    channels["E"] = ("vertical", (east_edge, low, outline_east_of(die, east_edge, low, high), high), False)
    s3 = box["u_slice3"]
    channels["E'"] = ("vertical", (s3[2], s3[1], outline_east_of(die, s3[2], s3[1], s3[3]), s3[3]), False)
    return channels


def count_tracks(design, layer, axis, low, high, cut, blocked_along):
    """Tracks of one layer strictly inside low..high, less those under supply wires at the cut."""
    entries = design["tracks"].get((layer, axis))
    if not entries:
        raise CheckError(f"DEF has no TRACKS {axis} on {layer}")
    free = 0
    for start, count, step in entries:
        for index in range(count):
            position = start + index * step
            if low < position < high and not any(
                    a <= position <= b and c < cut < d for a, b, c, d in blocked_along):
                free += 1
    return free


def measure(design, guides, name, kind, area):
    x0, y0, x1, y1 = area
    dbu = design["dbu"]
    layers = LAYERS[kind]
    if kind == "vertical":
        across, span, along = (x0, x1), (y0, y1), "X"
    else:
        across, span, along = (y0, y1), (x0, x1), "Y"

    # Guides are whole gcells, so cuts are taken on gcell edges. A guide that
    # only reaches a cut from one side does not cross it.
    crossing = []
    cuts = set()
    for layer in layers:
        for net, (gx0, gy0, gx1, gy1) in guides.get(layer, []):
            gx0, gy0, gx1, gy1 = gx0 / dbu, gy0 / dbu, gx1 / dbu, gy1 / dbu
            if kind == "vertical":
                width_low, width_high, length_low, length_high = gx0, gx1, gy0, gy1
            else:
                width_low, width_high, length_low, length_high = gy0, gy1, gx0, gx1
            if width_high <= across[0] or width_low >= across[1]:
                continue
            if length_high <= span[0] or length_low >= span[1]:
                continue
            crossing.append((net, length_low, length_high))
            for edge in (length_low, length_high):
                if span[0] < edge < span[1]:
                    cuts.add(edge)
    if not cuts:
        cuts = {(span[0] + span[1]) / 2}

    worst = (0, None)
    for cut in sorted(cuts):
        nets = {net for net, low, high in crossing if low < cut < high}
        if len(nets) > worst[0] or worst[1] is None:
            worst = (len(nets), cut)
    nets, cut = worst
    names = sorted({net for net, low, high in crossing if low < cut < high})

    tracks = 0
    for layer in layers:
        blocked_along = []
        for a, b, c, d in design["blocked"].get(layer, []):
            if kind == "vertical":
                blocked_along.append((a, b, c, d))
            else:
                blocked_along.append((b, d, a, c))
        tracks += count_tracks(design, layer, along, across[0], across[1], cut, blocked_along)
    if tracks == 0:
        raise CheckError(f"channel {name} has no free track")
    return {"name": name, "kind": kind, "width": across[1] - across[0], "tracks": tracks, "nets": nets,
            "cut": cut, "share": nets / tracks, "layers": "+".join(layers), "names": names}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="placed and globally routed chn_top")
    parser.add_argument("--guides", required=True, help="route guides written after global routing")
    parser.add_argument("--slice-lef", required=True, help="abstract of chn_slice used in the placement")
    parser.add_argument("--list", metavar="CHANNEL", action="append", default=[],
                        help="also print the nets at the worst cut of this channel")
    args = parser.parse_args()

    try:
        design = read_def(args.def_path)
        size = read_slice_size(args.slice_lef)
        guides = read_guides(args.guides)
        channels = find_channels(design, size)
        results = [measure(design, guides, name, kind, area) for name, (kind, area, between) in channels.items()]
    except CheckError as error:
        print(f"channel_tracks: FAIL: {error}")
        return 1

    failures = []
    print(f"{'channel':<8} {'runs':<11} {'layers':<14} {'width um':>9} {'tracks':>7} {'nets':>5} {'share':>6}  worst cut")
    for result in results:
        between = channels[result["name"]][2]
        print(f"{result['name']:<8} {result['kind']:<11} {result['layers']:<14} {result['width']:>9.2f} "
              f"{result['tracks']:>7} {result['nets']:>5} {result['share']:>6.1%}  at {result['cut']:.1f} um")
        if result["share"] > TRACK_LIMIT:
            failures.append(f"channel {result['name']} uses {result['share']:.1%} of its tracks, over {TRACK_LIMIT:.0%}")
        if between and result["width"] > CHANNEL_LIMIT_UM + 1e-3:
            failures.append(f"channel {result['name']} is {result['width']:.2f} um wide, over {CHANNEL_LIMIT_UM:g} um")
    for result in results:
        if result["name"] in args.list:
            print(f"nets across channel {result['name']} at {result['cut']:.1f} um:")
            for name in result["names"]:
                print(f"  {name}")
    for failure in failures:
        print(f"channel_tracks: FAIL: {failure}")
    if failures:
        return 1
    print("channel_tracks: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
