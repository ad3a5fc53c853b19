#!/usr/bin/env python3
import argparse
import sys


class DefFile:
    def __init__(self, path):
        self.path = path
        self.sections = {}
        self.order = []
        self.nets = {}
        self.net_order = []
        self.lines = []
        with open(path) as file:
            self.lines = file.read().split("\n")
        self._parse()

    def _parse(self):
        # Top-level sections by name, with comment lines left out. The NETS
        # section is also split into one text a net.
        section = None
        body = []
        for number, line in enumerate(self.lines):
            if line.startswith("#"):
                continue
            words = line.split()
            if section is None:
                if words and words[0] in SECTIONS:
                    section = words[0]
                    body = [line]
                    if section == "NETS":
                        self.nets_start = number
                else:
                    self.order.append(("line", line))
                continue
            body.append(line)
            if words[:2] == ["END", section]:
                if section in self.sections:
                    raise SystemExit(f"{self.path}: section {section} appears twice")
                self.sections[section] = body
                self.order.append(("section", section))
                if section == "NETS":
                    self.nets_end = number
                    self._split_nets(body)
                section = None
        if section is not None:
            raise SystemExit(f"{self.path}: section {section} has no END")
        if "NETS" not in self.sections:
            raise SystemExit(f"{self.path}: no NETS section")

    def _split_nets(self, body):
        entry = None
        for line in body[1:-1]:
            stripped = line.strip()
            if entry is None:
                if not stripped:
                    continue
                if not stripped.startswith("- "):
                    raise SystemExit(f"{self.path}: unexpected line in NETS: {line[:80]}")
                entry = [line]
            else:
                entry.append(line)
            if stripped.endswith(";"):
                name = entry[0].split()[1]
                if name in self.nets:
                    raise SystemExit(f"{self.path}: net {name} appears twice")
                self.nets[name] = "\n".join(entry)
                self.net_order.append(name)
                entry = None
        if entry is not None:
            raise SystemExit(f"{self.path}: the last net in NETS has no end")
        declared = int(body[0].split()[1])
        if declared != len(self.net_order):
            raise SystemExit(f"{self.path}: NETS declares {declared} nets, {len(self.net_order)} found")


SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS",
            "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}


def read_changed(path):
    with open(path) as file:
        names = [line.strip() for line in file if line.strip()]
    if not names:
        raise SystemExit(f"{path}: no changed net")
    return set(names)


def compare(base, result, changed):
    """Failures of result against base: every section but NETS the same,
    every net outside the changed list the same text."""
    failures = []
    base_other = [item for item in base.order if item != ("section", "NETS")]
    result_other = [item for item in result.order if item != ("section", "NETS")]
    if base_other != result_other:
        failures.append("the DEF's header lines or section order differ")
    for name in sorted(set(base.sections) | set(result.sections)):
        if name == "NETS":
            continue
        if base.sections.get(name) != result.sections.get(name):
            failures.append(f"section {name} differs")

    for name in base.net_order:
        if name in changed:
            continue
        if name not in result.nets:
            failures.append(f"net {name} is missing")
        elif result.nets[name] != base.nets[name]:
            failures.append(f"net {name} differs from the base")
    for name in result.net_order:
        if name not in base.nets and name not in changed:
            failures.append(f"net {name} is new and not in the changed list")
    for name in changed:
        if name not in result.nets:
            failures.append(f"changed net {name} is missing")

    differing = sorted(name for name in changed if result.nets.get(name) != base.nets.get(name))
    return failures, differing


def report(label, failures, differing, changed, held):
    print(f"{label}: {held} nets held byte for byte, {len(differing)} of {len(changed)} changed nets differ")
    for name in differing:
        print(f"  changed: {name}")
    for failure in failures[:50]:
        print(f"  FAIL {failure}")
    if len(failures) > 50:
        print(f"  FAIL ... {len(failures) - 50} more")
    return 1 if failures else 0


def splice(args):
    changed = read_changed(args.changed)
    base = DefFile(args.base)
    patched = DefFile(args.patched)
    scratch = DefFile(args.scratch)

    # The scratch session must have added no via and routed every changed net.
    if scratch.sections.get("VIAS") != patched.sections.get("VIAS"):
        raise SystemExit("the scratch DEF's VIAS differ from the patched DEF's")
    if scratch.sections.get("COMPONENTS") != patched.sections.get("COMPONENTS"):
        raise SystemExit("the scratch DEF's COMPONENTS differ from the patched DEF's")
    for name in changed:
        if name not in scratch.nets:
            raise SystemExit(f"changed net {name} is not in the scratch DEF")
        if name not in patched.nets:
            raise SystemExit(f"changed net {name} is not in the patched DEF")
        if scratch.nets[name].split("+", 1)[0] != patched.nets[name].split("+", 1)[0]:
            raise SystemExit(f"changed net {name} has other connections in the scratch DEF")

    lines = patched.lines[:patched.nets_start + 1]
    for name in patched.net_order:
        lines.append(scratch.nets[name] if name in changed else patched.nets[name])
    lines.extend(patched.lines[patched.nets_end:])
    with open(args.out, "w") as file:
        file.write("\n".join(lines))

    result = DefFile(args.out)
    failures, differing = compare(base, result, changed)
    held = len(result.net_order) - len(changed)
    return report(f"splice {args.out}", failures, differing, changed, held)


def check(args):
    changed = read_changed(args.changed)
    base = DefFile(args.base)
    result = DefFile(args.eco)
    failures, differing = compare(base, result, changed)
    held = len(result.net_order) - len(changed)
    return report(f"check {args.eco}", failures, differing, changed, held)


def main():
    parser = argparse.ArgumentParser(description="Splice the rerouted nets of a metal-only ECO into its patched DEF.")
    commands = parser.add_subparsers(dest="command", required=True)
    splicing = commands.add_parser("splice", help="write the patched DEF with the scratch routing of the changed nets")
    splicing.add_argument("--base", required=True, help="the base top's final DEF")
    splicing.add_argument("--patched", required=True, help="the patched DEF of the edit")
    splicing.add_argument("--scratch", required=True, help="the DEF of the scratch route")
    splicing.add_argument("--changed", required=True, help="list of changed nets, one a line")
    splicing.add_argument("--out", required=True)
    checking = commands.add_parser("check", help="hold a DEF of the ECO to the base DEF")
    checking.add_argument("--base", required=True)
    checking.add_argument("--eco", required=True)
    checking.add_argument("--changed", required=True)
    args = parser.parse_args()
    return splice(args) if args.command == "splice" else check(args)


if __name__ == "__main__":
    sys.exit(main())
