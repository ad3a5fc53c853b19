#!/usr/bin/env python3
"""Write a small placed level with spare clusters, and copies of it with one fault each."""

import argparse
import math
from pathlib import Path

# CELL FIGURES
# Sizes and signal pins of the IHP SG13G2 cells that the level uses, typed in
# from the kit's LEF, so that the test needs no kit.
SITE = (0.48, 3.78)
CELLS = {
    "sg13g2_nand2_1": (1.92, {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
    "sg13g2_nor2_1": (1.92, {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
    "sg13g2_inv_1": (1.44, {"A": "INPUT", "Y": "OUTPUT"}),
    "sg13g2_inv_2": (1.92, {"A": "INPUT", "Y": "OUTPUT"}),
    "sg13g2_mux2_1": (4.80, {"A0": "INPUT", "A1": "INPUT", "S": "INPUT", "X": "OUTPUT"}),
    "sg13g2_a21oi_1": (2.40, {"A1": "INPUT", "A2": "INPUT", "B1": "INPUT", "Y": "OUTPUT"}),
    "sg13g2_buf_2": (2.40, {"A": "INPUT", "X": "OUTPUT"}),
    "sg13g2_dlygate4sd1_1": (3.84, {"A": "INPUT", "X": "OUTPUT"}),
    "sg13g2_slgcp_1": (8.16, {"GATE": "INPUT", "SCE": "INPUT", "CLK": "INPUT", "GCLK": "OUTPUT"}),
    "sg13g2_sdfrbpq_2": (17.28, {"D": "INPUT", "SCD": "INPUT", "SCE": "INPUT", "CLK": "INPUT",
                                 "RESET_B": "INPUT", "Q": "OUTPUT"}),
    "sg13g2_tielo": (1.92, {"L_LO": "OUTPUT"}),
    "sg13g2_tiehi": (1.92, {"L_HI": "OUTPUT"}),
    "sg13g2_xor2_1": (3.84, {"A": "INPUT", "B": "INPUT", "X": "OUTPUT"}),
    "sg13g2_fill_2": (0.96, {}),
    "sg13g2_antennanp": (1.44, {"A": "INPUT"}),
}
SRAM = ("RM_IHPSG13_1P_256x16_c2_bm_bist", 236.8, 118.78)
BANNED = ["sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1", "sg13g2_buf_1", "sg13g2_inv_1",
          "sg13g2_sdfrbp_1", "sg13g2_sdfrbpq_1"]

# FLOORPLAN
DIE = (700.0, 450.0)
CORE = (10.08, 7.56, 689.76, 442.26)
SRAM_AT = (440.16, 309.96)
CHANNEL_A = (300.0, 7.56, 330.0, 442.26)
STRIP_E = (680.16, 7.56, 700.0, 300.0)
HARD_BLOCKAGE = (20.16, 400.0, 120.0, 440.0)
CLUSTERS = {0: (90.0, 100.0), 1: (200.0, 330.0), 2: (460.0, 110.0), 3: (560.0, 270.0)}
BESIDE_SRAM_PINS = {3}
RESET_REGISTER_AT = (685.0, 60.0)

# Role, master and tie of each logic spare, in the rows of a cluster.
LOGIC_ROWS = [
    [("tielo", "sg13g2_tielo", None), ("tiehi", "sg13g2_tiehi", None),
     ("nand2_0", "sg13g2_nand2_1", "high"), ("nand2_1", "sg13g2_nand2_1", "high"),
     ("nor2_0", "sg13g2_nor2_1", "low"), ("nor2_1", "sg13g2_nor2_1", "low"),
     ("inv_0", "sg13g2_inv_2", "high"), ("inv_1", "sg13g2_inv_2", "low")],
    [("mux2_0", "sg13g2_mux2_1", "low"), ("aoi_0", "sg13g2_a21oi_1", "high"),
     ("buf_0", "sg13g2_buf_2", "low"), ("delay_0", "sg13g2_dlygate4sd1_1", "low"),
     ("delay_1", "sg13g2_dlygate4sd1_1", "high")],
]
EXTRA_DELAYS = [("delay_2", "sg13g2_dlygate4sd1_1", "low"), ("delay_3", "sg13g2_dlygate4sd1_1", "low")]

VARIANTS = ["good", "banned", "channel", "floating", "untied", "empty"]


def dbu(value):
    return int(round(value * 1000))


def snap(value, step):
    return round(math.floor(value / step + 1e-9) * step, 2)


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def inside(x, y, box, margin=0.0):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def row_of(y):
    return int((y - CORE[1]) // SITE[1])


def row_y(row):
    return CORE[1] + row * SITE[1]


def orient(row):
    return "N" if row % 2 == 0 else "FS"


# LIBRARY FILES
def write_lef(path):
    lines = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;", "",
             "PROPERTYDEFINITIONS", "  MACRO CatenaDesignType STRING ;", "END PROPERTYDEFINITIONS", "",
             "SITE CoreSite", "  CLASS CORE ;", f"  SIZE {SITE[0]} BY {SITE[1]} ;", "END CoreSite", ""]
    for name, (width, pins) in CELLS.items():
        lines += [f"MACRO {name}", "  CLASS CORE ;", f"  SIZE {width} BY {SITE[1]} ;", "  SITE CoreSite ;"]
        for pin, direction in list(pins.items()) + [("VDD", "INOUT"), ("VSS", "INOUT")]:
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"  END {pin}"]
        lines += [f"END {name}", ""]
    lines.append("END LIBRARY")
    Path(path).write_text("\n".join(lines) + "\n")


def write_sram_lef(path):
    name, width, height = SRAM
    lines = ["VERSION 5.8 ;", f"MACRO {name}", "  CLASS BLOCK ;", f"  SIZE {width} BY {height} ;",
             "  PIN A_CLK", "    DIRECTION INPUT ;", "  END A_CLK",
             "  PIN A_DOUT[0]", "    DIRECTION OUTPUT ;", "  END A_DOUT[0]", f"END {name}", "END LIBRARY"]
    Path(path).write_text("\n".join(lines) + "\n")


def write_floorplan(path):
    band = (SRAM_AT[0], SRAM_AT[1] - 6 * SITE[1], SRAM_AT[0] + SRAM[1], SRAM_AT[1])
    lines = ["set floorplan_core {" + " ".join(str(value) for value in CORE) + "}",
             "set floorplan_keepout_bands {{" + " ".join(str(round(value, 2)) for value in band) + "}}"]
    Path(path).write_text("\n".join(lines) + "\n")


def write_outline(path):
    lines = ["set ::chn_outline_width 700.0", "set ::chn_channels {",
             "  {A vertical " + " ".join(str(value) for value in CHANNEL_A) + "}",
             "  {E vertical " + " ".join(str(value) for value in STRIP_E) + "}", "}"]
    Path(path).write_text("\n".join(lines) + "\n")


# LEVEL
def level(variant):
    components = []      # (name, master, x, y, orient)
    nets = {}            # name -> [(instance, pin)]
    clusters = dict(CLUSTERS)
    if variant == "channel":
        clusters[2] = ((CHANNEL_A[0] + CHANNEL_A[2]) / 2, 110.0)

    def connect(net, instance, pin):
        nets.setdefault(net, []).append((instance, pin))

    def place(name, master, x, row):
        components.append((name, master, snap(x, SITE[0]), row_y(row), orient(row)))

    for port in ("clk", "rst_n", "scan_en", "test_mode"):
        connect(port, "PIN", port)
    place("clkbuf_0", "sg13g2_buf_2", 20.16, 2)
    connect("clk", "clkbuf_0", "A")
    connect("clknet_0", "clkbuf_0", "X")
    place("fanout0", "sg13g2_buf_2", 30.24, 2)
    connect("scan_en", "fanout0", "A")
    connect("scan_en_buffered", "fanout0", "X")

    # Registers on rings around each cluster's first site, and the reset
    # register in strip E.
    registers = []
    blocked = [CHANNEL_A, STRIP_E, HARD_BLOCKAGE,
               (SRAM_AT[0] - 4, SRAM_AT[1] - 4, SRAM_AT[0] + SRAM[1] + 4, SRAM_AT[1] + SRAM[2] + 4)]
    for index, (cx, cy) in sorted(CLUSTERS.items()):
        for radius in (40.0, 80.0, 120.0):
            for step in range(12):
                angle = math.radians(30 * step + 15 * (radius == 80.0))
                x, y = cx + radius * math.cos(angle), cy + radius * math.sin(angle)
                if not inside(x, y, (CORE[0] + 10, CORE[1] + 4, CORE[2] - 20, CORE[3] - 4)):
                    continue
                if any(inside(x, y, box, 10.0) for box in blocked):
                    continue
                registers.append((f"u_ctrl.state[{len(registers)}]$_DFF_PN0_", x, y))
    registers.append(("slice_reset_release[0]$_DFF_PP0_", *RESET_REGISTER_AT))
    for name, x, y in registers:
        place(name, "sg13g2_sdfrbpq_2", x - 8.64, row_of(y))
        connect("clknet_0", name, "CLK")
        connect("rst_n", name, "RESET_B")
        connect("scan_en_buffered", name, "SCE")

    # Spare clusters
    spare_flops = []
    for index, (cx, cy) in ([] if variant == "empty" else sorted(clusters.items())):
        prefix = f"spare{index:02d}"
        row = row_of(cy)
        rows = [list(LOGIC_ROWS[0]), list(LOGIC_ROWS[1])]
        if index in BESIDE_SRAM_PINS:
            rows[1] += EXTRA_DELAYS
        rows.insert(0, [("gate", "sg13g2_slgcp_1", None), ("flop", "sg13g2_sdfrbpq_2", None)])
        for offset, cells in zip((-1, 0, 1), rows):
            x = cx - sum(CELLS[master][0] for _, master, _ in cells) / 2
            for role, master, tie in cells:
                name = f"{prefix}_{role}"
                if variant == "banned" and name == "spare01_inv_0":
                    master = "sg13g2_inv_1"
                if variant == "untied" and name == "spare03_tiehi":
                    x += CELLS[master][0]
                    continue
                place(name, master, x, row + offset)
                x += CELLS[master][0]
                if tie:
                    for pin, direction in CELLS[master][1].items():
                        if direction == "INPUT" and not (variant == "floating" and name == "spare00_nand2_0"
                                                         and pin == "B"):
                            connect(f"{prefix}_{tie}", name, pin)
        if variant != "untied" or index != 3:
            connect(f"{prefix}_high", f"{prefix}_tiehi", "L_HI")
        connect(f"{prefix}_low", f"{prefix}_tielo", "L_LO")
        connect("test_mode", f"{prefix}_gate", "GATE")
        connect(f"{prefix}_low", f"{prefix}_flop", "D")
        connect("clk" if index == 0 else "clknet_0", f"{prefix}_gate", "CLK")
        connect("scan_en" if index == 0 else "scan_en_buffered", f"{prefix}_gate", "SCE")
        connect("scan_en" if index == 0 else "scan_en_buffered", f"{prefix}_flop", "SCE")
        connect(f"{prefix}_clock", f"{prefix}_gate", "GCLK")
        connect(f"{prefix}_clock", f"{prefix}_flop", "CLK")
        connect("rst_n", f"{prefix}_flop", "RESET_B")
        spare_flops.append(f"{prefix}_flop")

    # Scan chain, with each spare flip-flop after one register.
    chain = []
    for position, (name, _, _) in enumerate(registers):
        chain.append(name)
        if position % 25 == 0 and spare_flops:
            chain.append(spare_flops.pop(0))
    chain += spare_flops
    connect("scan_in", "PIN", "scan_in")
    connect("scan_in", chain[0], "SCD")
    for position, (source, sink) in enumerate(zip(chain, chain[1:])):
        net = f"{source}_scan" if source.startswith("spare") else f"scan_{position}"
        connect(net, source, "Q")
        connect(net, sink, "SCD")
    connect("scan_out", chain[-1], "Q")
    connect("scan_out", "PIN", "scan_out")

    # Function cells on every other row, clear of keep-outs and clusters,
    # enough to bring the spares to about 1.6% of the standard-cell area.
    count = 0
    wanted = 3300
    for row in range(1, row_of(CORE[3]) - 1, 2):
        y = row_y(row)
        x = CORE[0] + 4.8
        while x < CORE[2] - 30 and count < wanted:
            busy = any(inside(x, y, box, 6.0) for box in blocked) or any(
                abs(x - cx) < 30 and abs(y - cy) < 12 for cx, cy in list(clusters.values()) + list(CLUSTERS.values()))
            busy |= any(abs(x - rx) < 14 and abs(y - ry) < 6 for _, rx, ry in registers)
            if not busy:
                place(f"u_logic.g{count}", "sg13g2_xor2_1", x, row)
                count += 1
            x += 7.68
    place("FILLER_0", "sg13g2_fill_2", 50.4, 0)
    place("ANTENNA_1", "sg13g2_antennanp", 60.48, 0)
    components.append(("u_gain.u_macro", SRAM[0], *SRAM_AT, "N"))
    return components, nets


def write_def(path, components, nets):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN fixture ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {dbu(DIE[0])} {dbu(DIE[1])} ) ;"]
    columns = int(round((CORE[2] - CORE[0]) / SITE[0]))
    for row in range(row_of(CORE[3])):
        lines.append(f"ROW ROW_{row} CoreSite {dbu(CORE[0])} {dbu(row_y(row))} {orient(row)} "
                     f"DO {columns} BY 1 STEP {dbu(SITE[0])} 0 ;")
    lines += ["VIAS 1 ;", "    - Via1_demo", "      + RECT Metal1 ( -100 -100 ) ( 100 100 ) ;", "END VIAS"]

    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, placement in components:
        status = "FIXED" if master == SRAM[0] else "PLACED"
        source = " + SOURCE TIMING" if master == "sg13g2_buf_2" else ""
        lines.append(f"    - {escape(name)} {master}{source} + {status} ( {dbu(x)} {dbu(y)} ) {placement} ;")
    lines.append("END COMPONENTS")

    ports = [("clk", "INPUT"), ("rst_n", "INPUT"), ("scan_en", "INPUT"), ("test_mode", "INPUT"), ("scan_in", "INPUT"),
             ("scan_out", "OUTPUT")]
    lines.append(f"PINS {len(ports)} ;")
    for number, (name, direction) in enumerate(ports):
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
                  "      + PORT", "        + LAYER Metal2 ( -130 -130 ) ( 130 130 )",
                  f"        + PLACED ( {dbu(100 + 20 * number)} 0 ) N ;"]
    lines.append("END PINS")

    lines += ["BLOCKAGES 3 ;",
              "    - PLACEMENT + SOFT RECT ( {} {} ) ( {} {} ) ;".format(*map(dbu, CHANNEL_A)),
              "    - PLACEMENT RECT ( {} {} ) ( {} {} ) ;".format(*map(dbu, HARD_BLOCKAGE)),
              "    - LAYER Metal1 RECT ( 0 0 ) ( 1000 1000 ) ;",
              "END BLOCKAGES"]
    lines += ["SPECIALNETS 1 ;", "    - VDD ( * VDD ) + USE POWER",
              "      + ROUTED Metal1 480 ( 0 3780 ) ( 700000 * ) ;", "END SPECIALNETS"]

    # Connections run over several lines and routing follows, as the router writes them.
    lines.append(f"NETS {len(nets)} ;")
    for name, connections in nets.items():
        pairs = [f"( {escape(instance)} {pin} )" for instance, pin in connections]
        lines.append(f"    - {escape(name)} " + " ".join(pairs[:3]))
        for start in range(3, len(pairs), 3):
            lines.append("      " + " ".join(pairs[start:start + 3]))
        lines[-1] += " + USE SIGNAL"
        lines += ["      + ROUTED Metal2 ( 1000 2000 ) ( * 5000 )", "      NEW Metal1 ( 1000 5000 ) Via1_demo ;"]
    lines += ["END NETS", "END DESIGN"]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder for the LEFs, ban list, outline, floorplan values and DEFs")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    write_lef(out / "cells.lef")
    write_sram_lef(out / "sram.lef")
    (out / "banned_cells.txt").write_text("\n".join(BANNED) + "\n")
    write_outline(out / "outline.tcl")
    write_floorplan(out / "floorplan_values.tcl")
    for variant in VARIANTS:
        write_def(out / f"{variant}.def", *level(variant))


if __name__ == "__main__":
    main()
