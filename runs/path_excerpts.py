#!/usr/bin/env python3
"""Print the worst setup, hold and shift-mode paths of a sign-off run as reStructuredText."""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

STEPS_SHOWN = 5
TOLERANCE_NS = 0.0001

PIN_LINE = re.compile(r"^\s*(?P<lead>(?:-?\d+(?:\.\d+)?\s+)*?)(?P<delay>-?\d+\.\d+)\s+(?P<time>-?\d+\.\d+)\s+(?P<edge>[\^v])\s+(?P<text>\S.*?)\s*$")
LABEL_LINE = re.compile(r"^\s*(?P<delay>-?\d+\.\d+)\s+(?P<time>-?\d+\.\d+)\s+(?P<text>[a-z_].*?)\s*$")
TOTAL_LINE = re.compile(r"^\s*(?P<time>-?\d+\.\d+)\s+(?P<text>data (?:arrival|required) time)\s*$")
SLACK_LINE = re.compile(r"^\s*(?P<slack>-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)\s*$")
EDGE_LABEL = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
PIN_TEXT = re.compile(r"^(?P<pin>\S+)(?: \((?P<master>[^)]+)\))?$")
REQUIREMENT = re.compile(r"^((library|clock gating|data check) (setup|hold|recovery|removal) time|output external delay|(max|min)_delay|time borrowed from endpoint)$")
ROLE = re.compile(r'"SIGNOFF_ROLE"\s+"(\w+)"')


class Unparsed(Exception):
    pass


# PATH REPORT
def split_paths(text):
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    return [block for block in blocks if block.startswith("Startpoint: ")]


def header_field(lines, key):
    for index, line in enumerate(lines):
        if line.startswith(key + ": "):
            value = line[len(key) + 2:].strip()
            following = lines[index + 1] if index + 1 < len(lines) else ""
            if following.startswith(" ") and following.strip().startswith("("):
                value += " " + following.strip()
            return value
    raise Unparsed(f"no {key} line")


def parse_path(block):
    lines = block.splitlines()
    path = {
        "start": header_field(lines, "Startpoint"),
        "end": header_field(lines, "Endpoint"),
        "group": header_field(lines, "Path Group"),
        "type": header_field(lines, "Path Type"),
    }
    path["start_name"] = path["start"].split(" ")[0]

    header = next((index for index, line in enumerate(lines) if line.split()[-1:] == ["Description"]), None)
    if header is None:
        raise Unparsed("no table header")

    rows = []
    slack = None
    for line in lines[header + 1:]:
        if not line.strip() or set(line.strip()) == {"-"}:
            continue
        match = SLACK_LINE.match(line)
        if match:
            slack = float(match["slack"])
            break
        match = TOTAL_LINE.match(line)
        if match:
            rows.append({"label": match["text"], "time": float(match["time"])})
            continue
        match = PIN_LINE.match(line)
        if match:
            entry = {"delay": float(match["delay"]), "time": float(match["time"])}
            pin = PIN_TEXT.match(match["text"])
            if match["text"] == "input external delay":
                entry["label"] = match["text"]
            elif pin:
                entry["pin"] = pin["pin"]
                entry["master"] = pin["master"] or ""
            else:
                raise Unparsed(f"pin line: {line.strip()}")
            rows.append(entry)
            continue
        match = LABEL_LINE.match(line)
        if match:
            rows.append({"label": match["text"], "delay": float(match["delay"]), "time": float(match["time"])})
            continue
        raise Unparsed(f"line: {line.strip()}")
    if slack is None:
        raise Unparsed("no slack line")

    arrival_end = next((index for index, row in enumerate(rows) if row.get("label") == "data arrival time"), None)
    if arrival_end is None:
        raise Unparsed("no data arrival time")
    launch_rows = rows[:arrival_end]
    required_end = next((index for index, row in enumerate(rows) if row.get("label") == "data required time"), None)
    if required_end is None or required_end < arrival_end:
        raise Unparsed("no data required time after the arrival")
    capture_rows = rows[arrival_end + 1:required_end]
    path["slack"] = slack
    path.update(launch_side(path, launch_rows))
    path.update(capture_side(capture_rows))
    return path


# A path under set_max_delay or set_min_delay alone has no clock edge on either side.
def clock_edge(rows, side):
    if not rows:
        raise Unparsed(f"empty {side} side")
    match = EDGE_LABEL.match(rows[0].get("label", ""))
    if not match:
        return "none", 0.0
    return " ".join(match.groups()), rows[0]["time"]


def launch_side(path, rows):
    clock, edge = clock_edge(rows, "launch")
    external = next((index for index, row in enumerate(rows) if row.get("label") == "input external delay"), None)
    if external is not None:
        clock_pin = max([0] + [index for index in range(external) if "pin" in rows[index]])
        data = rows[external:]
    else:
        prefix = path["start_name"] + "/"
        clock_pin = next((index for index, row in enumerate(rows) if row.get("pin", "").startswith(prefix)), None)
        if clock_pin is None:
            raise Unparsed(f"no clock pin of {path['start_name']} in the launch clock")
        data = rows[clock_pin + 1:]
    steps = [row for row in data if "pin" in row or row.get("label") == "input external delay"]
    if not steps or "pin" not in steps[-1]:
        raise Unparsed("empty data path")
    unknown = [row["label"] for row in data if "pin" not in row and row.get("label") != "input external delay"]
    if unknown:
        raise Unparsed(f"launch side line: {unknown[0]}")
    return {
        "launch_clock": clock,
        "launch_latency": rows[clock_pin]["time"] - edge,
        "launch_pin": rows[clock_pin].get("pin", "(no clock)"),
        "start_master": rows[clock_pin].get("master", "") if external is None else "port",
        "steps": steps,
        "end_pin": steps[-1]["pin"],
        "end_master": steps[-1]["master"],
        "data_delay": steps[-1]["time"] - rows[clock_pin]["time"],
    }


def capture_side(rows):
    clock, edge = clock_edge(rows, "capture")
    pins = [index for index, row in enumerate(rows) if "pin" in row]
    last_pin = pins[-1] if pins else 0
    extra = {}
    for row in rows[last_pin + 1:]:
        if "delay" not in row:
            raise Unparsed(f"capture side line: {row['label']}")
        extra[row["label"]] = row["delay"]
    requirement = [(label, delay) for label, delay in extra.items() if REQUIREMENT.match(label)]
    if not requirement:
        raise Unparsed("capture side has no setup, hold or external delay line")
    others = [label for label in extra if not REQUIREMENT.match(label) and label not in ("clock uncertainty", "clock reconvergence pessimism")]
    if others:
        raise Unparsed(f"capture side line: {others[0]}")
    return {
        "capture_clock": clock,
        "capture_latency": rows[last_pin]["time"] - edge,
        "capture_pin": rows[last_pin].get("pin", "(no clock)"),
        "requirement": requirement,
        "uncertainty": extra.get("clock uncertainty", 0.0),
        "pessimism": extra.get("clock reconvergence pessimism", 0.0),
    }


def read_paths(report):
    if not report.is_file():
        raise Unparsed(f"missing report {report}")
    blocks = split_paths(report.read_text())
    if not blocks:
        raise Unparsed(f"no path in {report}")
    paths = []
    for number, block in enumerate(blocks, 1):
        try:
            paths.append(parse_path(block))
        except Unparsed as error:
            raise Unparsed(f"{report}, path {number}: {error}") from None
    return paths


# SELECTION
# Recovery and removal stand in their own group and have their own sign-off items, so only setup and hold
# checks compete for the worst path here.
def worst(report):
    paths = [path for path in read_paths(report) if path["group"] != "asynchronous"]
    if not paths:
        raise Unparsed(f"no setup or hold path in {report}")
    return min(paths, key=lambda path: path["slack"])


def corners(folder, mode):
    found = {}
    for script in sorted((folder / "timing" / mode).glob("*/sta.tcl")):
        match = ROLE.search(script.read_text())
        if not match:
            raise Unparsed(f"no corner role in {script}")
        found.setdefault(match[1], script.parent.name)
    if "slow" not in found or "fast" not in found:
        raise Unparsed(f"mode {mode} lacks a slow or a fast corner in {folder / 'timing'}")
    return found


def held_to_figure(path, figures, key):
    if key not in figures:
        raise Unparsed(f"report.json has no figure {key}")
    if abs(path["slack"] - figures[key]) > TOLERANCE_NS:
        raise Unparsed(f"worst reported path has {path['slack']:.4f} ns, the figure {key} is {figures[key]:.4f} ns")


# EXCERPT
def delay_cell(step):
    return step["master"].startswith("sg13g2_dlygate") or re.fullmatch(r"hold\d+/\w+", step["pin"]) is not None


def excerpt(title, source, path, note=None):
    pins = [step for step in path["steps"] if "pin" in step]
    cells = [step for step in pins[:-1] if step.get("master")]
    skew = path["capture_latency"] - path["launch_latency"]
    lines = [
        f"{source}, group {path['group']}",
        f"start      {path['start_name']} ({path['start_master']})",
        f"end        {path['end_pin']} ({path['end_master'] or 'port'})",
        f"slack      {path['slack']:+.4f} ns",
        f"clock      launch {path['launch_clock']} {path['launch_latency']:.4f} ns at {path['launch_pin']}",
        f"           capture {path['capture_clock']} {path['capture_latency']:.4f} ns at {path['capture_pin']}, "
        f"skew {skew:+.4f} ns",
        f"data path  {path['data_delay']:.4f} ns, {len(cells)} cells",
        "check      " + ", ".join(f"{label} {delay:+.4f}" for label, delay in path["requirement"])
        + f", uncertainty {path['uncertainty']:+.4f}, pessimism {path['pessimism']:+.4f} ns",
    ]

    holders = [step for step in pins if delay_cell(step)]
    if path["type"] == "min":
        total = sum(step["delay"] for step in holders)
        names = ", ".join(f"{step['pin'].split('/')[0]} ({step['master']})" for step in holders) or "none"
        lines.append(f"hold cells {len(holders)}, {total:.4f} ns: {names}")

    lines.append("largest steps (wire and cell)")
    for step in sorted(path["steps"], key=lambda step: -step["delay"])[:STEPS_SHOWN]:
        where = step.get("label") or f"{step['pin']} ({step['master'] or 'port'})"
        lines.append(f"  {step['delay']:7.4f}  {where}")

    kinds = Counter(step["master"] for step in cells)
    lines.append("masters    " + ", ".join(f"{count} {master}" for master, count in kinds.most_common(4)))
    if note:
        lines.insert(1, note)
    return "\n".join([f"{title}::", "", *("    " + line for line in lines), ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="a sign-off output folder, such as build/signoff/chn_slice")
    arguments = parser.parse_args()
    folder = arguments.folder

    try:
        report = folder / "report.json"
        if not report.is_file():
            raise Unparsed(f"missing {report}")
        run = json.loads(report.read_text())
        figures = run.get("figures", {})

        func = corners(folder, "func")
        setup_source = Path("timing", "func", func["slow"], "setup.rpt")
        setup = worst(folder / setup_source)
        held_to_figure(setup, figures, f"setup_slack_func_{func['slow']}_ns")

        hold_source = Path("timing", "func", func["fast"], "hold.rpt")
        hold = worst(folder / hold_source)
        held_to_figure(hold, figures, f"hold_slack_func_{func['fast']}_ns")

        # Shift mode at every corner, setup and hold
        candidates = []
        for corner in sorted(set(corners(folder, "shift").values())):
            for side, word in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
                source = Path("timing", "shift", corner, word)
                path = worst(folder / source)
                held_to_figure(path, figures, f"{side}_slack_shift_{corner}_ns")
                candidates.append((path["slack"], side, corner, source, path))
        _, shift_side, shift_corner, shift_source, shift = min(candidates, key=lambda entry: entry[0])
    except (Unparsed, OSError, ValueError) as error:
        sys.exit(f"FAIL path_excerpts: {error}")

    name = run.get("name", folder.name)
    title = f"Worst paths of {name}"
    print(f"..\n   Generated by runs/path_excerpts.py from build/signoff/{folder.name}.\n")
    print(title)
    print("-" * len(title))
    print()
    print(f"Sign-off verdict {run.get('verdict', 'unknown')}. Steps are the wire delay to a cell and the cell's own delay.")
    print()
    print(excerpt(f"Functional setup, {func['slow']}", setup_source, setup))
    print(excerpt(f"Functional hold, {func['fast']}", hold_source, hold))
    same = shift_side == "hold" and (shift["start_name"], shift["end_pin"]) == (hold["start_name"], hold["end_pin"])
    note = "the same start and end as the functional hold path" if same else None
    print(excerpt(f"Shift mode, {shift_side} at {shift_corner} (the smaller of setup and hold)", shift_source, shift, note))


if __name__ == "__main__":
    main()
