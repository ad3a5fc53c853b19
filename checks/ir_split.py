#!/usr/bin/env python3
"""Add the static IR drop of the slice and the top on each rail, from their sign-off reports."""

import argparse
import json
import re
import sys
from pathlib import Path

DROP_ITEM = re.compile(r"^drop/(\S+)$")
DROP_TEXT = re.compile(r"^(\S+) % \(at most [^)]*\), (\S+) mV at ")


def drops(path):
    """{net: (percent, millivolts)} of one level, or an exit where the report cannot give them."""
    if not path.is_file():
        sys.exit(f"FAIL ir_split: missing input {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        sys.exit(f"FAIL ir_split: {path} is not JSON ({error})")
    check = report.get("checks", {}).get("ir")
    if check is None:
        sys.exit(f"FAIL ir_split: {path} has no ir check (was it left out of the run?)")
    found = {}
    for item in check.get("items", []):
        name = DROP_ITEM.match(item.get("name", ""))
        if not name:
            continue
        text = DROP_TEXT.match(item.get("text", ""))
        if item.get("status") == "error" or not text:
            sys.exit(f"FAIL ir_split: {path}: {item['name']} gives no drop ({item.get('text', '')})")
        try:
            found[name.group(1)] = (float(text.group(1)), float(text.group(2)))
        except ValueError:
            sys.exit(f"FAIL ir_split: {path}: unreadable drop in {item['name']} ({item['text']})")
    if not found:
        sys.exit(f"FAIL ir_split: {path}: the ir check gives no drop (status {check.get('status')})")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-report", required=True, type=Path)
    parser.add_argument("--top-report", required=True, type=Path)
    parser.add_argument("--limit-mv", type=float, default=36.0)
    arguments = parser.parse_args()

    block = drops(arguments.slice_report)
    top = drops(arguments.top_report)
    problems = []
    if set(block) != set(top):
        problems.append(f"the levels analyse different rails: slice {sorted(block)}, top {sorted(top)}")

    print(f"{'rail':6s} {'slice':>9s} {'top':>9s} {'sum':>9s} {'limit':>9s}")
    for net in sorted(set(block) & set(top)):
        total = block[net][1] + top[net][1]
        print(f"{net:6s} {block[net][1]:6.2f} mV {top[net][1]:6.2f} mV {total:6.2f} mV {arguments.limit_mv:6.2f} mV")
        if total > arguments.limit_mv:
            problems.append(f"{net}: {total:.2f} mV over the limit of {arguments.limit_mv:g} mV")

    for problem in problems:
        print(f"  {problem}")
    if problems:
        print("FAIL ir_split")
        sys.exit(1)
    print("PASS ir_split")


if __name__ == "__main__":
    main()
