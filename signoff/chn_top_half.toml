include = ["signoff/chn_top_half.limits.toml", "signoff/chn_top_half.feeds.toml", "signoff/eco_corners.toml"]
design = "designs/chn_top_half.json"

# POWER WINDOW
# Power is reported over the workload's steady-state frames 12 to 28, without
# a goal, from cycle 18096 to 30384 as the workload prints them at one lane.
# The bench rounds the half period of 4.3475 ns to 4.348 ns at its 1 ps
# precision, so the run's clock edges are 8.696 ns apart and cycle n starts at
# (n - 0.5) x 8.696 ns.
[power]
from_ns = 157358.468
to_ns = 264214.916

# The slice's power comes from its own run over the window.
[[macro]]
name = "chn_slice"
lef = "$views/chn_slice.lef"
gds = "build/half/chn_slice/final/chn_slice.gds"
lib = { slow = "$views/chn_slice_slow.lib", typical = "$views/chn_slice_typ.lib", fast = "$views/chn_slice_fast.lib" }
report = "build/signoff/chn_slice_half/report.json"

# The grade's slice abstract and timing views, which its layout flow read too.
[vars]
views = "build/half/chn_top/slice_views"

[files]
synth = "build/half/chn_top/synth/chn_top.v"
def = "build/half/chn_top/final/chn_top.def"
gds = "build/half/chn_top/final/chn_top.gds"

# The kit's extra rules run on one core and take hours over the whole L; a
# release of over 10,000 cells leaves them out too.
[decks]
extra_rules = false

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
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
