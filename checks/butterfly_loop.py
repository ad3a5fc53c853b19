#!/usr/bin/env python3
"""Count the clock edges of the butterfly loop, read address to write-back, in the slice netlist."""

import argparse
import collections
import sys
from pathlib import Path

import netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="chn_slice")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--sram", default="RM_IHPSG13_2P_256x32_c2_bm_bist")
    parser.add_argument("--limit", type=int, default=7)
    arguments = parser.parse_args()

    for path in [arguments.netlist, *arguments.liberty]:
        if not Path(path).is_file():
            sys.exit(f"FAIL butterfly_loop: missing input {path}")
    try:
        cells = netlist.read_liberty(arguments.liberty)
        modules = netlist.read_verilog(arguments.netlist)
        if arguments.top not in modules:
            raise netlist.Unreadable(f"{arguments.netlist} has no module {arguments.top}")
        design = netlist.Design(modules[arguments.top], cells)
    except netlist.Unreadable as error:
        sys.exit(f"FAIL butterfly_loop: {error}")

    srams = design.instances_of(arguments.sram)
    if len(srams) != 2:
        sys.exit(f"FAIL butterfly_loop: expected 2 FFT SRAMs ({arguments.sram}), found {len(srams)}")

    def pins(prefix):
        return {(sram, pin): net for sram in srams for pin, net in design.connections[sram].items()
                if pin.startswith(prefix + "[")}

    read_data = pins("A_DOUT")
    write_data = pins("B_DIN")
    read_address = pins("A_ADDR")

    def at_write_data(instance, pin):
        return instance in srams and pin.startswith("B_DIN[")

    def at_register_output(instance, pin):
        cell = design.master(instance)
        return cell is not None and cell.kind in ("flop", "latch", "macro")

    # READ ADDRESS REGISTERS
    # The address must come from registers through logic alone, so that the
    # SRAM captures it at the first edge.
    _, address_sources = netlist.walk(design, set(read_address.values()), forward=False, stop=at_register_output)
    address_registers = sorted({instance for (instance, _), stages in address_sources.items()
                                if stages == 0 and design.master(instance).kind == "flop"})
    problems = []
    if not address_registers:
        problems.append("no register drives the read address of the FFT SRAMs")

    # READ DATA TO WRITE DATA
    # Each write data pin is reached by the least number of registers from
    # any read data pin. The residues of the operands feed only the compare,
    # so a read data pin is not held to reach write data.
    _, forward = netlist.walk(design, set(read_data.values()), stop=at_write_data)
    unreached = sorted(set(write_data) - set(forward))
    if unreached:
        problems.append(f"{len(unreached)} write data pins are not reached from read data, "
                        f"such as {unreached[0][0]}/{unreached[0][1]}")
    worst = None
    if forward:
        # Edge 1 is the SRAM capturing the read address; the last edge is the
        # SRAM capturing the write.
        worst = 1 + max(forward.values()) + 1

    print(f"read address registers: {len(address_registers)}"
          + (f" ({address_registers[0]} and {len(address_registers) - 1} more)" if address_registers else ""))
    counts = collections.Counter(forward.values())
    print("registers from read data to each write data pin: "
          + ", ".join(f"{stage}: {count} pins" for stage, count in sorted(counts.items())))
    if worst is not None:
        print(f"butterfly loop: {worst} clock edges, read address to write-back (limit {arguments.limit})")
        if worst > arguments.limit:
            problems.append(f"the loop takes {worst} edges, over the limit of {arguments.limit}")

    for problem in problems:
        print(f"  {problem}")
    if problems:
        print("FAIL butterfly_loop")
        sys.exit(1)
    print("PASS butterfly_loop")


if __name__ == "__main__":
    main()
