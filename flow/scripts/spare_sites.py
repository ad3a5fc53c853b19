#!/usr/bin/env python3
"""Choose the centres of a level's spare clusters from its placed registers."""

import argparse
import json
import math
import sys


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def nearest(point, centres):
    best = min(range(len(centres)), key=lambda index: distance(point, centres[index]))
    return best, distance(point, centres[best])


def weighted_centres(registers, count, rounds):
    """Lloyd's k-means with weights, started from evenly spaced registers."""
    ordered = sorted(registers, key=lambda reg: (reg["x"], reg["y"]))
    step = len(ordered) / count
    centres = [(ordered[int((i + 0.5) * step)]["x"], ordered[int((i + 0.5) * step)]["y"]) for i in range(count)]
    for _ in range(rounds):
        sums = [[0.0, 0.0, 0.0] for _ in centres]
        for reg in registers:
            index, _ = nearest((reg["x"], reg["y"]), centres)
            sums[index][0] += reg["weight"] * reg["x"]
            sums[index][1] += reg["weight"] * reg["y"]
            sums[index][2] += reg["weight"]
        moved = [(sx / w, sy / w) if w else centre for (sx, sy, w), centre in zip(sums, centres)]
        if moved == centres:
            break
        centres = moved
    return centres


def snap(point, sites, taken, spacing):
    """The free site nearest to a point, at least `spacing` from taken sites."""
    free = [site for site in sites if all(distance(site, other) >= spacing for other in taken)]
    if not free:
        sys.exit("spare sites: no free site left")
    return min(free, key=lambda site: distance(point, site))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input", help="JSON written by the placement hook")
    parser.add_argument("output", help="JSON of cluster centres")
    parser.add_argument("table", help="the same as lines of index, x, y, domain and 1 beside SRAM pins")
    args = parser.parse_args()

    data = json.load(open(args.input))
    sites = [tuple(site) for site in data["sites"]]
    reach = data["reach"]
    spacing = data["spacing"]
    if not sites:
        sys.exit("spare sites: the level has no allowed site")

    # Registers that stand where no cluster may go are not drawn towards.
    registers = [reg for reg in data["registers"] if not reg["kept_out"]]
    if len(registers) < data["count"]:
        sys.exit(f"spare sites: {len(registers)} registers for {data['count']} clusters")

    # BUDGET AND REACH
    # Clusters are drawn to the registers by weight. A register beyond the
    # reach of every cluster then gets a cluster at the free site nearest to
    # it, farthest register first. The largest draw whose clusters fit the
    # budget in all is kept, or else the draw with the fewest clusters.
    best = None
    for drawn in range(data["count"], max(1, data["count"] // 2) - 1, -1):
        taken = []
        for centre in weighted_centres(registers, drawn, 40):
            taken.append(snap(centre, sites, taken, spacing))
        added = 0
        stranded = []
        while True:
            far = [(nearest((reg["x"], reg["y"]), taken)[1], reg) for reg in registers]
            far = [(gap, reg) for gap, reg in far if gap > reach and reg["name"] not in stranded]
            if not far:
                break
            gap, reg = max(far, key=lambda item: (item[0], item[1]["name"]))
            site = snap((reg["x"], reg["y"]), sites, taken, spacing)
            if distance(site, (reg["x"], reg["y"])) > reach:
                stranded.append(reg["name"])
                continue
            taken.append(site)
            added += 1
        print(f"spare sites: {drawn} drawn and {added} added for the reach")
        if best is None or len(taken) < len(best[0]):
            best = (taken, added, stranded)
        if len(taken) <= data["count"]:
            best = (taken, added, stranded)
            break
    taken, added, stranded = best
    for name in stranded:
        print(f"spare sites: no allowed site lies within {reach} um of {name}")

    # DOMAINS AND DELAY GATES
    # A cluster takes the clock of the weighted majority of the registers
    # nearest to it. Clusters beside an SRAM pin row get extra delay gates.
    votes = [dict() for _ in taken]
    for reg in registers:
        index, _ = nearest((reg["x"], reg["y"]), taken)
        votes[index][reg["domain"]] = votes[index].get(reg["domain"], 0.0) + reg["weight"]
    clusters = []
    for index, (site, vote) in enumerate(zip(taken, votes)):
        domain = max(sorted(vote), key=vote.get) if vote else data["default_domain"]
        beside_pins = any(x0 - reach / 3 <= site[0] <= x1 + reach / 3 and abs(site[1] - y) <= data["pin_reach"]
                          for x0, x1, y in data["pin_rows"])
        clusters.append({"index": index, "x": site[0], "y": site[1], "domain": domain, "beside_pins": beside_pins})

    # Every domain with registers keeps at least one cluster; the cluster
    # nearest to the domain's control registers takes it.
    for domain in sorted({reg["domain"] for reg in registers}):
        if any(cluster["domain"] == domain for cluster in clusters):
            continue
        members = [reg for reg in registers if reg["domain"] == domain]
        centre = (sum(reg["x"] for reg in members) / len(members), sum(reg["y"] for reg in members) / len(members))
        index, _ = nearest(centre, taken)
        clusters[index]["domain"] = domain

    json.dump({"clusters": clusters, "added_for_reach": added}, open(args.output, "w"), indent=1)
    with open(args.table, "w") as table:
        for cluster in clusters:
            table.write(f"{cluster['index']} {cluster['x']:.2f} {cluster['y']:.2f} {cluster['domain']} "
                        f"{int(cluster['beside_pins'])}\n")
    print(f"spare sites: {len(clusters)} clusters, {added} of them added for the reach of {reach} um")


if __name__ == "__main__":
    main()
