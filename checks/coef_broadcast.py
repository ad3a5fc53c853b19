#!/usr/bin/env python3
"""Count the clock edges from the coefficient address register to each slice's coefficient register."""

import argparse
import re
import sys
from pathlib import Path

import netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top", default="chn_top")
    parser.add_argument("--slice", default="chn_slice")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--address", default=r"u_coef_store\.word\[\d+\].*",
                        help="pattern of the address register's instance names")
    parser.add_argument("--sram", default="RM_IHPSG13_1P_256x32_c2_bm_bist")
    parser.add_argument("--prefix", default="coef_")
    parser.add_argument("--slices", type=int, default=4)
    parser.add_argument("--limit", type=int, default=5)
    arguments = parser.parse_args()

    for path in [arguments.top_netlist, arguments.slice_netlist, *arguments.liberty]:
        if not Path(path).is_file():
            sys.exit(f"FAIL coef_broadcast: missing input {path}")
    try:
        cells = netlist.read_liberty(arguments.liberty)
        slice_modules = netlist.read_verilog(arguments.slice_netlist)
        top_modules = netlist.read_verilog(arguments.top_netlist)
        for modules, name, path in ((slice_modules, arguments.slice, arguments.slice_netlist),
                                    (top_modules, arguments.top, arguments.top_netlist)):
            if name not in modules:
                raise netlist.Unreadable(f"{path} has no module {name}")
        block = slice_modules[arguments.slice]
        top = netlist.Design(top_modules[arguments.top], cells, {arguments.slice: block})
        inside = netlist.Design(block, cells)
    except netlist.Unreadable as error:
        sys.exit(f"FAIL coef_broadcast: {error}")

    problems = []
    coef_ports = [bit for port, direction in block.ports if port.startswith(arguments.prefix) and direction == "input"
                  for bit in block.bits(port)]
    if not coef_ports:
        sys.exit(f"FAIL coef_broadcast: {arguments.slice} has no input port named {arguments.prefix}*")

    # ADDRESS REGISTER
    address = [name for name, master in top.instances.items()
               if re.fullmatch(arguments.address, name) and cells.get(master) and cells[master].kind == "flop"]
    if not address:
        sys.exit(f"FAIL coef_broadcast: no register matches {arguments.address}")
    address_nets = {net for name in address for pin, net in top.connections[name].items()
                    if top.direction(name, pin) == "output"}
    srams = top.instances_of(arguments.sram)
    if not srams:
        sys.exit(f"FAIL coef_broadcast: no coefficient SRAM ({arguments.sram})")

    def at_sram_address(instance, pin):
        return instance in srams and pin.startswith("A_ADDR[")

    _, at_address = netlist.walk(top, address_nets, stop=at_sram_address)
    if not at_address or max(at_address.values()) != 0:
        problems.append("the address register does not reach the coefficient SRAMs' address through logic alone")

    # TOP: ADDRESS TO SLICE PINS
    slices = top.instances_of(re.escape(arguments.slice))
    if len(slices) != arguments.slices:
        problems.append(f"expected {arguments.slices} instances of {arguments.slice}, found {len(slices)}")

    def at_slice(instance, pin):
        return top.instances[instance] == arguments.slice

    _, at_pins = netlist.walk(top, address_nets, stop=at_slice)

    # SLICE: PINS TO THE FIRST REGISTER
    def at_register(instance, pin):
        cell = inside.master(instance)
        return cell is not None and cell.kind in ("flop", "latch", "macro")

    behind = {}
    for port in coef_ports:
        _, reached = netlist.walk(inside, {inside.net(port)}, stop=at_register)
        captured = [stages for (instance, pin), stages in reached.items()
                    if netlist.captures(inside.master(instance), pin)]
        behind[port] = min(captured) + 1 if captured else None
    loose = [port for port, edges in behind.items() if edges is None]
    if loose:
        problems.append(f"{len(loose)} {arguments.slice} pins reach no register, such as {loose[0]}")

    # EDGES
    edges = {}
    for instance in slices:
        for port in coef_ports:
            top_stages = at_pins.get((instance, port))
            if top_stages is None:
                problems.append(f"{instance}/{port} is not reached from the address register")
                continue
            if behind[port] is not None:
                edges[(instance, port)] = top_stages + behind[port]

    print(f"address register: {len(address)} bits ({address[0]} and {len(address) - 1} more)")
    print(f"{'slice':12s} {'pins':>5s} {'edges':>6s}")
    for instance in slices:
        values = sorted({edges[(instance, port)] for port in coef_ports if (instance, port) in edges})
        shown = "/".join(map(str, values)) if values else "none"
        print(f"{instance:12s} {len(coef_ports):5d} {shown:>6s}")
        if len(values) > 1:
            problems.append(f"{instance}: its {arguments.prefix} pins arrive after different numbers of edges ({shown})")
        if values and values[-1] > arguments.limit:
            problems.append(f"{instance}: {values[-1]} edges, over the limit of {arguments.limit}")
    for port in coef_ports:
        values = {edges.get((instance, port)) for instance in slices}
        if len(values) > 1:
            problems.append(f"{port} arrives after different numbers of edges in the slices")
            break

    for problem in problems:
        print(f"  {problem}")
    if problems:
        print("FAIL coef_broadcast")
        sys.exit(1)
    print(f"PASS coef_broadcast: {max(edges.values())} edges in every slice (limit {arguments.limit})")


if __name__ == "__main__":
    main()
