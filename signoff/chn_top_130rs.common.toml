design = "designs/chn_top_130rs.json"

# The grade's slice abstract and timing views, which its layout flow read too.
[vars]
views = "build/130rs/chn_top/slice_views"

[files]
synth = "build/130rs/chn_top/synth/chn_top.v"
def = "build/130rs/chn_top/final/chn_top.def"
gds = "build/130rs/chn_top/final/chn_top.gds"

# The kit's extra rules run on one core and take hours over the whole L; a
# release of over 10,000 cells leaves them out too.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/chn_top_130_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chn_top_130_shift.sdc"]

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch, so that the tester samples it on the following edge"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["s_axi_wstrb", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every write is a whole word and the two low address bits are ignored, as the interface specification states"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
