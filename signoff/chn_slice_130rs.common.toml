design = "designs/chn_slice_130rs.json"
# The deck and the extraction of a 1.5 mm2 slice outlast the default time-outs.
patience = 3

[files]
synth = "build/130rs/chn_slice/synth/chn_slice.v"
def = "build/130rs/chn_slice/final/chn_slice.def"
gds = "build/130rs/chn_slice/final/chn_slice.gds"

# The kit's extra rules are left out, as a release of over 10,000 cells does.
# Their latch-up deck runs on one core for hours on a slice.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/chn_slice_130_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chn_slice_130_shift.sdc"]

# PORTS
# The part of the period outside the slice is wire and the top's own budget,
# which the shorter period does not shrink, so the budgets in ns stay as in
# release 1.0 and the slice closes inside the rest.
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

# test_mode is read by the spare clusters' clock gates, so release 1.2's
# entry for it as an unread input is not carried over.

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch, so that the next chain may be clocked later"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The slice is tested where it stands, in the top's testbench, which also
# builds the top's SRAMs.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
