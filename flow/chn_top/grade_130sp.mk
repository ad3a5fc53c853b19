# SPARE CELLS OF RELEASE 1.3
# Flow settings of release 1.3's top, read after the top's own.
include $(CHN_TOP_FLOW)/grade_130lp.mk

# PLACE
# The first 400 um of strip E above the hub are kept for wires, and the spare
# clusters go in after detailed placement, ahead of the clock tree.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CHN_TOP_FLOW)/grade_130sp_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(CHN_TOP_FLOW)/grade_130sp_place.tcl

# REPAIR
# Release 1.3's top left the scan hop from slice 2 to slice 3 with a buf_2
# driving 0.34 pF across slice 3 (slew 1.08 ns), and sign-off setup at
# +0.407 ns against release 1.2's +0.772 ns. Repair aims at 0.3 ns of setup
# slack, so that such a hop is buffered again.
export SETUP_SLACK_MARGIN = 0.3
