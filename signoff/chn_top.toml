include = "signoff/chn_top.limits.toml"
design = "design.json"

[files]
synth = "build/chn_top/synth/chn_top.v"
def = "build/chn_top/final/chn_top.def"
gds = "build/chn_top/final/chn_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/chn_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chn_top_shift.sdc"]

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each asynchronous reset is released through its own two-stage synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronisers, and the tester holds both resets inactive while it shifts"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are put in by the layout flow after the floorplan"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "chn_slice"
lef = "build/chn_slice/views/chn_slice.lef"
gds = "build/chn_slice/final/chn_slice.gds"
lib = { slow = "build/chn_slice/views/chn_slice_slow.lib", typical = "build/chn_slice/views/chn_slice_typ.lib", fast = "build/chn_slice/views/chn_slice_fast.lib" }
