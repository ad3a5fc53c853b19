import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "checks" / "spare_inventory.py"
EXCEPTION = ["--exception", r"^slice_reset_release\["]


@pytest.fixture(scope="module")
def level(tmp_path_factory):
    folder = tmp_path_factory.mktemp("spares")
    subprocess.run([sys.executable, str(ROOT / "tests" / "spares" / "make_fixture.py"), str(folder)], check=True)
    return folder


def inventory(folder, variant, *options, def_file=None):
    command = [sys.executable, str(CHECK), "--def", str(def_file or folder / f"{variant}.def"),
               "--lef", str(folder / "cells.lef"), "--macro-lef", str(folder / "sram.lef"),
               "--banned", str(folder / "banned_cells.txt"), "--outline-tcl", str(folder / "outline.tcl"),
               "--json", str(folder / f"{variant}.json"), *options]
    result = subprocess.run(command, capture_output=True, text=True)
    assert "Traceback" not in result.stderr, result.stderr
    return result.returncode, result.stdout, json.loads((folder / f"{variant}.json").read_text())


# GOOD LEVEL

def test_good_level_passes(level):
    status, text, report = inventory(level, "good", *EXCEPTION)
    assert status == 0, text
    assert text.splitlines()[-1] == "PASS spare_inventory"
    assert report["spares"]["clusters"] == 4
    assert report["spares"]["count"] == 62
    assert report["spares"]["by_role"]["delay"]["count"] == 10
    assert 1.0 <= report["spares"]["share_pct"] <= 2.5
    assert report["reach"]["beyond"] == []
    assert report["reach"]["max_um"] <= 150.0
    assert [entry["register"] for entry in report["reach"]["exceptions"]] == ["slice_reset_release[0]$_DFF_PP0_"]
    assert report["reach"]["exceptions"][0]["distance_um"] > 150.0
    assert all(cluster["farthest_um"] <= 150.0 for cluster in report["clusters"])
    assert report["utilization"]["rows"]["with_spares_pct"] > report["utilization"]["rows"]["without_spares_pct"]
    assert {"channel A", "channel E", "SRAM halo u_gain.u_macro", "blockage 2 (hard)"} <= {
        entry["name"] for entry in report["keep_outs"]}


# FAULTS

def test_banned_spare_fails(level):
    status, text, report = inventory(level, "banned", *EXCEPTION)
    assert status == 1
    assert "FAIL banned spare: spare01_inv_0 is sg13g2_inv_1" in text
    assert report["banned"]["spares"] == {"spare01_inv_0": "sg13g2_inv_1"}


def test_cluster_in_channel_fails(level):
    status, text, report = inventory(level, "channel", *EXCEPTION)
    assert status == 1
    assert "FAIL keep-out: spare02_flop (sg13g2_sdfrbpq_2) overlaps channel A" in text
    assert "channel A" in report["clusters"][2]["keep_outs"]


def test_reset_register_without_exception_fails(level):
    status, text, _ = inventory(level, "good")
    assert status == 1
    assert "FAIL reach: slice_reset_release[0]$_DFF_PP0_ is 231.7 um from spare02, beyond 150 um" in text


def test_floating_input_fails(level):
    status, text, _ = inventory(level, "floating", *EXCEPTION)
    assert status == 1
    assert "FAIL floating input: spare00_nand2_0 B is on no net" in text


def test_missing_tie_cell_fails(level):
    status, text, _ = inventory(level, "untied", *EXCEPTION)
    assert status == 1
    assert "FAIL ties: spare03 has 0 tiehi cells, one expected" in text
    assert "FAIL floating input: spare03_nand2_0 A is on spare03_high, which nothing drives" in text


def test_level_without_spares_fails(level):
    status, text, _ = inventory(level, "empty", *EXCEPTION)
    assert status == 1
    assert "FAIL spares: no spares found" in text


def test_sram_halo_fails(level):
    status, text, _ = inventory(level, "good", *EXCEPTION, "--halo", "40")
    assert status == 1
    assert "overlaps SRAM halo u_gain.u_macro" in text


def test_named_keep_out_fails(level):
    status, text, _ = inventory(level, "good", *EXCEPTION, "--keep-out", "control strip", "80", "90", "100", "110")
    assert status == 1
    assert "FAIL keep-out: spare00_flop (sg13g2_sdfrbpq_2) overlaps control strip" in text


def test_pin_edge_band_fails(level, tmp_path):
    values = tmp_path / "floorplan_values.tcl"
    good = (level / "floorplan_values.tcl").read_text()
    assert "set floorplan_keepout_bands {{440.16 287.28 676.96 309.96}}" in good
    status, text, report = inventory(level, "good", *EXCEPTION, "--floorplan-tcl", str(level / "floorplan_values.tcl"))
    assert status == 0, text
    assert report["utilization"]["core"]["macro_area_um2"] == pytest.approx(236.8 * 118.78, abs=0.01)
    values.write_text(good.replace("287.28", "270.0"))
    status, text, _ = inventory(level, "good", *EXCEPTION, "--floorplan-tcl", str(values))
    assert status == 1
    assert "FAIL keep-out: spare03_delay_3 (sg13g2_dlygate4sd1_1) overlaps pin-edge band 1" in text


def test_share_outside_range_fails(level):
    status, text, _ = inventory(level, "good", *EXCEPTION, "--share-range", "2.0", "2.5")
    assert status == 1
    assert "FAIL spare share: 1.68% of the standard-cell area, outside 2.0 to 2.5%" in text


def test_gate_and_flop_pins_swapped_fail(level, tmp_path):
    text = (level / "good.def").read_text()
    for first, second in (("spare01_gate CLK", "spare01_gate SCE"), ("spare02_flop CLK", "spare02_flop RESET_B")):
        assert text.count(f"( {first} )") == 1 and text.count(f"( {second} )") == 1
        text = text.replace(f"( {first} )", "( swap )").replace(f"( {second} )", f"( {first} )")
        text = text.replace("( swap )", f"( {second} )")
    swapped = tmp_path / "swapped.def"
    swapped.write_text(text)
    status, text, _ = inventory(level, "swapped", *EXCEPTION, def_file=swapped)
    assert status == 1
    assert "FAIL scan enable: spare01_gate SCE is on clknet_0, which does not come from scan_en" in text
    assert "FAIL spare clock: spare02_flop CLK is on rst_n, not behind spare02_gate GCLK" in text


def test_missing_section_fails(level, tmp_path):
    text = (level / "good.def").read_text()
    start, end = text.index("BLOCKAGES 3 ;"), text.index("END BLOCKAGES\n") + len("END BLOCKAGES\n")
    cut = tmp_path / "cut.def"
    cut.write_text(text[:start] + text[end:])
    status, text, _ = inventory(level, "cut", *EXCEPTION, def_file=cut)
    assert status == 1
    assert "FAIL DEF: no BLOCKAGES section in the DEF" in text


def test_unparsed_component_fails(level, tmp_path):
    text = (level / "good.def").read_text().replace("- spare00_flop sg13g2_sdfrbpq_2 + PLACED (",
                                                      "- spare00_flop sg13g2_sdfrbpq_2 + PLACED [", 1)
    broken = tmp_path / "broken.def"
    broken.write_text(text)
    status, text, _ = inventory(level, "broken", *EXCEPTION, def_file=broken)
    assert status == 1
    assert "FAIL DEF: unparsed COMPONENTS statement" in text
