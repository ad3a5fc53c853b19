#!/usr/bin/env python3
"""Trace the scan chains of a netlist, write a shift testbench for them, and judge its log."""

import argparse
import json
import re
import sys
from pathlib import Path

import netlist

PERIOD_NS = 40
MARGIN_CYCLES = 200


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


# CHAIN TRACE
class Tracer:
    def __init__(self, design, blocks):
        self.design = design
        self.blocks = blocks          # master: Tracer of the block's own netlist
        self.inside = {}              # (master, input port bit): (flops, output port bit, inverted)

    def successors(self, net, inverted, seen=None):
        """Scan pins reached from a net through buffers, inverters and delay cells."""
        design = self.design
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        found = []
        for instance, pin in design.loads[net]:
            if instance is None:
                if netlist.base_pin(pin) == "scan_out":
                    found.append(("port", None, pin, inverted))
                continue
            master = design.instances[instance]
            if master in self.blocks:
                if netlist.base_pin(pin) == "scan_in":
                    found.append(("block", instance, pin, inverted))
                continue
            cell = design.cells.get(master)
            if cell is None:
                continue
            if cell.kind == "flop" and netlist.base_pin(pin) == "SCD":
                found.append(("flop", instance, pin, inverted))
            elif cell.kind == "latch" and netlist.base_pin(pin) in cell.state_pins:
                found.append(("latch", instance, pin, inverted))
            elif cell.kind == "logic" and len(cell.pins("input")) == 1 and len(cell.pins("output")) == 1:
                output = cell.pins("output")[0]
                function = cell.function.get(output, "").replace(" ", "")
                if function in (pin, f"!{pin}", f"({pin})", f"!({pin})"):
                    following = design.connections[instance].get(output)
                    if following is not None:
                        found += self.successors(following, inverted ^ function.startswith("!"), seen)
        return found

    def outputs(self, instance):
        """Output nets of a flop or latch, with whether each inverts the stored bit."""
        cell = self.design.master(instance)
        found = []
        for pin, net in self.design.connections[instance].items():
            if cell.direction.get(pin) == "output":
                found.append((net, cell.function.get(pin, "").startswith(("!", "IQN"))))
        return found

    def trace(self, start):
        """(flop names, the output port bit reached, inverted) of the chain that starts at an input port bit."""
        flops = []
        passed = set()
        inverted = False
        pending = [(self.design.net(start), False)]
        while True:
            found = []
            for net, flip in pending:
                found += self.successors(net, inverted ^ flip)
            if len(found) != 1:
                where = flops[-1] if flops else start
                what = "no scan pin" if not found else "several scan pins: " + ", ".join(
                    f"{instance or 'port'}/{pin}" for _, instance, pin, _ in found[:4])
                raise netlist.Unreadable(f"the chain from {start} reaches {what} after {where}")
            kind, instance, pin, inverted = found[0]
            if kind == "port":
                return flops, pin, inverted
            if kind == "block":
                master = self.design.instances[instance]
                block = self.blocks[master]
                key = (master, pin)
                if key not in self.inside:
                    self.inside[key] = block.trace(pin)
                inner, end, flip = self.inside[key]
                flops += [f"{instance}/{name}" for name in inner]
                pending = [(self.design.connections[instance][end], flip)]
                continue
            if kind in ("flop", "latch"):
                if instance in passed:
                    raise netlist.Unreadable(f"the chain from {start} passes {instance} twice")
                passed.add(instance)
            if kind == "flop":
                flops.append(instance)
            pending = self.outputs(instance)

    def scan_flops(self):
        """Every flop of the level, blocks included, and the flops that have no scan input."""
        every, plain = [], []
        for instance, master in self.design.instances.items():
            if master in self.blocks:
                inner, inner_plain = self.blocks[master].scan_flops()
                every += [f"{instance}/{name}" for name in inner]
                plain += [f"{instance}/{name}" for name in inner_plain]
                continue
            cell = self.design.cells.get(master)
            if cell is not None and cell.kind == "flop":
                (every if "SCD" in cell.state_pins else plain).append(instance)
        return every, plain


# TESTBENCH
def testbench(module, chains, cycles, clocks, high):
    ports = []
    for port, direction in module.ports:
        if port in clocks:
            ports.append(f".{port}(clk)")
        elif port == "scan_in":
            ports.append(f".{port}(scan_in)")
        elif port == "scan_out":
            ports.append(f".{port}(scan_out)")
        elif direction == "input":
            ports.append(f".{port}({'1' if port in high else '0'})")
        else:
            ports.append(f".{port}()")
    bits = len(module.bits("scan_in"))
    lines = [
        "`timescale 1ns/1ps",
        "module scan_tb;",
        "  reg clk = 1'b0;",
        f"  reg [{bits - 1}:0] scan_in;",
        f"  wire [{len(module.bits('scan_out')) - 1}:0] scan_out;",
        f"  reg [{bits - 1}:0] pattern [0:{cycles - 1}];",
        f"  reg [{bits - 1}:0] sample [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer chain;",
        "  integer first;",
        "  integer wrong;",
        "  integer unknown;",
        "",
        f"  {module.name} dut (",
        "    " + ",\n    ".join(ports),
        "  );",
        "",
        "  // SHIFT",
        "  // The pattern enters at the falling edge and the outputs are sampled",
        "  // just before each rising edge, so a chain of N flops shows bit e at",
        "  // sample e + N.",
        "  initial begin",
        "    void'($urandom(1));",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      pattern[cycle] = (cycle % 64 < 8) ? {{{bits}{{cycle[0]}}}} : $urandom;",
        "      scan_in = pattern[cycle];",
        f"      #{PERIOD_NS // 2 - 1};",
        "      sample[cycle] = scan_out;",
        "      #1 clk = 1'b1;",
        f"      #{PERIOD_NS // 2} clk = 1'b0;",
        "    end",
        "",
        "    // JUDGE",
        f"    for (chain = 0; chain < {len(chains)}; chain = chain + 1) begin",
        "      first = -1;",
        f"      for (cycle = 0; cycle < {cycles} && first < 0; cycle = cycle + 1)",
        "        if (sample[cycle][chain] === 1'b0 || sample[cycle][chain] === 1'b1)",
        "          first = cycle;",
        "      wrong = 0;",
        "      unknown = 0;",
        "      if (first >= 0)",
        f"        for (cycle = first; cycle < {cycles}; cycle = cycle + 1) begin",
        "          if (sample[cycle][chain] !== 1'b0 && sample[cycle][chain] !== 1'b1)",
        "            unknown = unknown + 1;",
        "          else if (sample[cycle][chain] !== (pattern[cycle - first][chain] ^ inverted(chain)))",
        "            wrong = wrong + 1;",
        "        end",
        f"      $display(\"SCAN chain %0d emerges %0d checked %0d wrong %0d unknown %0d\", chain, first,",
        f"               first < 0 ? 0 : {cycles} - first, wrong, unknown);",
        "    end",
        "    $display(\"SCAN done\");",
        "    $finish;",
        "  end",
        "",
        "  function automatic reg inverted(input integer chain);",
        "    case (chain)",
        *[f"      {index}: inverted = 1'b{int(entry['inverted'])};" for index, entry in enumerate(chains)],
        "      default: inverted = 1'b0;",
        "    endcase",
        "  endfunction",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def stub(cell):
    """A port-only model of a macro: no SRAM is on a chain."""
    ports = []
    for pin, direction in cell.direction.items():
        if direction not in ("input", "output", "inout"):
            continue
        width = cell.width.get(pin)
        ports.append(f"  {direction} {'[%d:%d] ' % width if width else ''}{pin};")
    names = [pin for pin, direction in cell.direction.items() if direction in ("input", "output", "inout")]
    return "\n".join([f"module {cell.name} ({', '.join(names)});", *ports, "endmodule", ""])


def prepare(arguments):
    for path in [arguments.netlist, *arguments.block_netlist, *arguments.liberty, *arguments.models]:
        if not Path(path).is_file():
            fail(f"missing input {path}")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        cells = netlist.read_liberty(arguments.liberty)
        blocks = {}
        block_modules = {}
        for path in arguments.block_netlist:
            for name, module in netlist.read_verilog(path).items():
                block_modules[name] = module
                blocks[name] = Tracer(netlist.Design(module, cells), {})
        modules = netlist.read_verilog(arguments.netlist)
        if arguments.top not in modules:
            raise netlist.Unreadable(f"{arguments.netlist} has no module {arguments.top}")
        module = modules[arguments.top]
        tracer = Tracer(netlist.Design(module, cells, block_modules), blocks)
        chains = []
        # Chain k is bit k of scan_in, as the testbench counts them.
        for start in sorted(module.bits("scan_in"), key=lambda bit: int(re.sub(r"\D", "", bit) or 0)):
            flops, end, inverted = tracer.trace(start)
            chains.append({"start": start, "end": end, "length": len(flops), "inverted": inverted,
                           "first": flops[0] if flops else None, "last": flops[-1] if flops else None,
                           "flops": flops})
        every, plain = tracer.scan_flops()
    except netlist.Unreadable as error:
        fail(str(error))

    chained = [name for chain in chains for name in chain["flops"]]
    record = {"top": arguments.top, "chains": [{key: value for key, value in chain.items() if key != "flops"}
                                               for chain in chains],
              "scan_flops": len(every), "plain_flops": plain[:20], "plain_count": len(plain),
              "chained": len(chained), "unchained": sorted(set(every) - set(chained))[:20],
              "unchained_count": len(set(every) - set(chained))}
    (out / "chains.json").write_text(json.dumps(record, indent=1))

    cycles = max(chain["length"] for chain in chains) + MARGIN_CYCLES
    (out / "scan_tb.sv").write_text(testbench(module, chains, cycles, arguments.clocks, arguments.high))
    used = {master for design in [module, *block_modules.values()] for master, _, _ in design.instances}
    (out / "macros.v").write_text("\n".join(stub(cells[name]) for name in sorted(used)
                                            if name in cells and cells[name].kind == "macro"))
    sources = [*map(str, map(Path.resolve, map(Path, arguments.models))), str((out / "macros.v").resolve()),
               *[str(Path(path).resolve()) for path in arguments.block_netlist],
               str(Path(arguments.netlist).resolve()), str((out / "scan_tb.sv").resolve())]
    (out / "sources.txt").write_text("\n".join(sources) + "\n")
    for chain in chains:
        print(f"chain {chain['start']} to {chain['end']}: {chain['length']} flip-flops"
              f"{', inverted' if chain['inverted'] else ''}")
    print(f"{len(chained)} of {len(every)} scan flip-flops on a chain, {len(plain)} flip-flops without scan")


def judge(arguments):
    out = Path(arguments.out)
    record_path = out / "chains.json"
    log_path = Path(arguments.log)
    for path in (record_path, log_path):
        if not path.is_file():
            fail(f"missing input {path}")
    record = json.loads(record_path.read_text())
    log = log_path.read_text(errors="replace")
    if not re.search(r"^SCAN done$", log, re.M):
        fail(f"the simulation did not finish; see {log_path}")
    measured = {int(chain): tuple(map(int, values)) for chain, *values in re.findall(
        r"^SCAN chain (\d+) emerges (-?\d+) checked (\d+) wrong (\d+) unknown (\d+)$", log, re.M)}

    problems = []
    print(f"{'chain':16s} {'expected':>9s} {'emerges':>8s} {'checked':>8s} {'wrong':>6s} {'unknown':>8s}")
    for index, chain in enumerate(record["chains"]):
        if index not in measured:
            problems.append(f"{chain['start']}: no result in the log")
            continue
        emerges, checked, wrong, unknown = measured[index]
        print(f"{chain['start']:16s} {chain['length']:9d} {emerges:8d} {checked:8d} {wrong:6d} {unknown:8d}")
        expected_end = chain["start"].replace("scan_in", "scan_out")
        if chain["end"] != expected_end:
            problems.append(f"{chain['start']} ends at {chain['end']}, not {expected_end}")
        if chain["length"] == 0:
            problems.append(f"{chain['start']} holds no flip-flop")
        if emerges != chain["length"]:
            problems.append(f"{chain['start']}: the pattern emerges after {emerges} cycles, "
                            f"the chain holds {chain['length']} flip-flops")
        if wrong or unknown or not checked:
            problems.append(f"{chain['start']}: {wrong} wrong and {unknown} unknown bits of {checked}")
    if record["unchained_count"]:
        problems.append(f"{record['unchained_count']} scan flip-flops are on no chain, such as {record['unchained'][0]}")
    if record["plain_count"]:
        problems.append(f"{record['plain_count']} flip-flops have no scan input, such as {record['plain_flops'][0]}")
    print(f"{record['chained']} of {record['scan_flops']} scan flip-flops on a chain")

    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"FAIL scan_shift {record['top']}")
        sys.exit(1)
    print(f"PASS scan_shift {record['top']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("prepare")
    make.add_argument("--netlist", required=True)
    make.add_argument("--top", required=True)
    make.add_argument("--block-netlist", nargs="*", default=[])
    make.add_argument("--liberty", nargs="+", required=True)
    make.add_argument("--models", nargs="+", required=True, help="Verilog models of the cells")
    make.add_argument("--clocks", nargs="+", default=["clk"])
    make.add_argument("--high", nargs="+", default=["rst_n", "scan_en", "test_mode"],
                      help="inputs held high in shift mode")
    make.add_argument("--out", required=True)
    read = commands.add_parser("judge")
    read.add_argument("--out", required=True)
    read.add_argument("--log", required=True)
    arguments = parser.parse_args()
    prepare(arguments) if arguments.command == "prepare" else judge(arguments)


if __name__ == "__main__":
    main()
