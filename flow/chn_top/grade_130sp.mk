# SPARE CELLS OF RELEASE 1.3
# Flow settings of release 1.3's top, read after the top's own.
include $(CHN_TOP_FLOW)/grade_130lp.mk

# PLACE
# Release 1.2's placement hooks, then the spare clusters.
export POST_GLOBAL_PLACE_TCL = $(CHN_TOP_FLOW)/grade_130sp_place.tcl

# The first 400 um of strip E above the hub are kept for wires.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CHN_TOP_FLOW)/grade_130sp_stitch.tcl
