include = ["signoff/chn_slice_half.limits.toml", "signoff/eco_corners.toml"]
design = "designs/chn_slice_half.json"
# The deck and the extraction of a slice outlast the default time-outs.
patience = 3

# POWER WINDOW
# Power is reported over the workload's steady-state frames 12 to 28, without
# a goal, from cycle 18096 to 30384 as the workload prints them at one lane.
# The bench rounds the half period of 4.3475 ns to 4.348 ns at its 1 ps
# precision, so the run's clock edges are 8.696 ns apart and cycle n starts at
# (n - 0.5) x 8.696 ns.
[power]
from_ns = 157358.468
to_ns = 264214.916

[files]
synth = "build/half/chn_slice/synth/chn_slice.v"
def = "build/half/chn_slice/final/chn_slice.def"
gds = "build/half/chn_slice/final/chn_slice.gds"

# The kit's extra rules are left out, as a release of over 10,000 cells does;
# they run in a configuration of their own (chn_slice_half_decks).
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/chn_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chn_slice_shift.sdc"]

# PORTS
# Release 1.0's budgets, which the derivative keeps with its clock.
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = ["coef_*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["chan_data*", "chan_index*", "chan_flag", "chan_valid"]
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["chan_ready"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["sts_*"]
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are put in by the layout flow after the floorplan"

# test_mode is read by the spare clusters' clock gates, so release 1.0's
# entry for it as an unread input is not carried over.

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch, so that the next chain may be clocked later"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The slice is tested where it stands, in the top's testbench, which also
# builds the top's SRAMs.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
