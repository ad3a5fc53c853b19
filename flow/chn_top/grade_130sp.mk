# SPARE CELLS OF RELEASE 1.3
# Flow settings of release 1.3's top, read after the top's own.
include $(CHN_TOP_FLOW)/grade_130lp.mk

# PLACE
# The first 400 um of strip E above the hub are kept for wires, and the spare
# clusters go in after detailed placement, ahead of the clock tree.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CHN_TOP_FLOW)/grade_130sp_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(CHN_TOP_FLOW)/grade_130sp_place.tcl
