#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports turned into inner wires."""

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    text = Path(args.source).read_text()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"{args.source}: no module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    for name in args.ports:
        if name not in ports:
            raise SystemExit(f"{args.source}: no port {name}")
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(name)}\s*;", re.M)
        text, found = declaration.subn(rf"\1wire\2{name};", text, count=1)
        if not found:
            raise SystemExit(f"{args.source}: no output declaration of {name}")
        ports.remove(name)
    start, end = header.span(1)
    text = text[:start] + ", ".join(ports) + text[end:]
    Path(args.target).write_text(text)


if __name__ == "__main__":
    main()
