# POWER REVISION OF THE 130 MHZ GRADE
# Flow settings of release 1.2's top, read after the top's own.
include $(CHN_TOP_FLOW)/grade_130.mk

# PLACE
# The grade's hooks, and slice 3's sample buffers at channel C's south mouth.
export POST_GLOBAL_PLACE_TCL = $(CHN_TOP_FLOW)/grade_130lp_place.tcl
