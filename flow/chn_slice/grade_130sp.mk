# SPARE CELLS OF RELEASE 1.3
# Flow settings of release 1.3's slice, read after the slice's own.
include $(PROJECT_DIR)/flow/chn_slice/grade_130lp.mk

# PLACE
# Spare clusters go in after detailed placement, ahead of the clock tree.
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/chn_slice/grade_130sp_place.tcl
