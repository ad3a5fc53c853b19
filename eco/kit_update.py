import argparse
import os
import re
import shutil
from pathlib import Path

BANNED_CELLS = [
    "sg13g2_dlygate4sd2_1",
    "sg13g2_dlygate4sd3_1",
    "sg13g2_buf_1",
    "sg13g2_inv_1",
    "sg13g2_sdfrbp_1",
    "sg13g2_sdfrbpq_1",
]
SCALED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CAPACITANCE_SCALE = 1.10

# Sign-off extracts its slow and fast corners with the kit's rules at 1.12 and
# 0.88 times their capacitance: its wire capacitance of the signed-off slice
# was 130.78 pF slow, 116.77 pF typical and 102.76 pF fast. Its corners under
# the update read rules with that spread built in.
CORNER_SPREAD = {"max": 1.12, "nom": 1.00, "min": 0.88}
# The kit's second copy of its rules is left out, so that nothing reads it
# unchanged.
PATCHED = {"config.mk", "setRC.tcl", "rcx_patterns.rules", "IHP_rcx_patterns.rules", "lef"}


def scale(value, factor=CAPACITANCE_SCALE):
    return f"{float(value) * factor:.6g}"


# EXTRACTION RULES
# Each table row holds distance, coupling, fringe and resistance. The rules
# number the layers from 1, so Metal1 to Metal5 are layers 1 to 5. The
# capacitance columns of every layer's tables take the corner's spread, and
# those of Metal1 to Metal5 the update's rise too. RESOVER tables hold
# resistance alone.
def patch_rules(source, target, spread=1.0, raised=True):
    raised_numbers = {str(number) for number in range(1, len(SCALED_LAYERS) + 1)} if raised else set()
    factor = None
    rows = 0
    with open(source) as rules, open(target, "w") as out:
        for line in rules:
            header = re.match(r"^Metal (\d+) (\w+)", line)
            if header:
                factor = None
                if header.group(2) != "RESOVER":
                    factor = spread * (CAPACITANCE_SCALE if header.group(1) in raised_numbers else 1.0)
            elif factor is not None:
                fields = line.split()
                if len(fields) == 4 and all(re.match(r"^[-0-9.e+]+$", field) for field in fields):
                    fields[1] = scale(fields[1], factor)
                    fields[2] = scale(fields[2], factor)
                    line = " ".join(fields) + "\n"
                    rows += 1
            out.write(line)
    if rows == 0:
        raise SystemExit(f"{source}: no capacitance row was found")
    return rows


# LAYER VALUES
def patch_layer_rc(source, target):
    count = 0
    with open(source) as setrc, open(target, "w") as out:
        for line in setrc:
            match = re.match(r"^(set_layer_rc -layer (\S+) .*-capacitance )(\S+)(.*)$", line)
            if match and match.group(2) in SCALED_LAYERS:
                line = f"{match.group(1)}{scale(match.group(3))}{match.group(4)}\n"
                count += 1
            out.write(line)
    if count != len(SCALED_LAYERS):
        raise SystemExit(f"{source}: {count} of {len(SCALED_LAYERS)} layer capacitances were raised")


# TECHNOLOGY LEF
def patch_tech_lef(source, target):
    layer = None
    count = 0
    with open(source) as lef, open(target, "w") as out:
        for line in lef:
            start = re.match(r"^LAYER (\S+)", line)
            if start:
                layer = start.group(1)
            capacitance = re.match(r"^(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)(\S+)(\s*;.*)$", line)
            if capacitance and layer in SCALED_LAYERS:
                line = f"{capacitance.group(1)}{scale(capacitance.group(2))}{capacitance.group(3)}\n"
                count += 1
            out.write(line)
    if count != 2 * len(SCALED_LAYERS):
        raise SystemExit(f"{source}: {count} of {2 * len(SCALED_LAYERS)} LEF capacitances were raised")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rules-only", action="store_true",
                        help="write only the kit's own rules at each corner's spread, without the update")
    args = parser.parse_args()

    platform = Path(args.platform)
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # RULES OF THE KIT AS RELEASED
    # The frozen design's views are extracted with these, as sign-off extracts it.
    if args.rules_only:
        for rc, spread in CORNER_SPREAD.items():
            patch_rules(platform / "rcx_patterns.rules", out / f"rcx_patterns.{rc}.rules", spread, raised=False)
        print(f"corner rules in {out}: the kit's rules at {CORNER_SPREAD}")
        return

    # UNCHANGED FILES
    for entry in platform.iterdir():
        if entry.name not in PATCHED:
            os.symlink(entry.resolve(), out / entry.name)
    (out / "lef").mkdir()
    for entry in (platform / "lef").iterdir():
        if entry.name != "sg13g2_tech.lef":
            os.symlink(entry.resolve(), out / "lef" / entry.name)

    rows = patch_rules(platform / "rcx_patterns.rules", out / "rcx_patterns.rules")
    for rc, spread in CORNER_SPREAD.items():
        patch_rules(platform / "rcx_patterns.rules", out / f"rcx_patterns.{rc}.rules", spread)
    patch_layer_rc(platform / "setRC.tcl", out / "setRC.tcl")
    patch_tech_lef(platform / "lef" / "sg13g2_tech.lef", out / "lef" / "sg13g2_tech.lef")

    # BANNED CELLS
    # The flow's own buffer for synthesis and repair is the drive-1 buffer.
    config = (platform / "config.mk").read_text()
    config += "\n# KIT UPDATE\n"
    config += "export DONT_USE_CELLS += " + " ".join(BANNED_CELLS) + "\n"
    config += "export MIN_BUF_CELL_AND_PORTS = sg13g2_buf_2 A X\n"
    (out / "config.mk").write_text(config)
    (out / "banned_cells.txt").write_text("\n".join(BANNED_CELLS) + "\n")

    print(f"kit update in {out}: {rows} rule rows, {len(SCALED_LAYERS)} layers and the LEF at "
          f"{CAPACITANCE_SCALE:.2f} times the capacitance, {len(BANNED_CELLS)} cells banned")


if __name__ == "__main__":
    main()
