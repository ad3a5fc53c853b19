# SPEED GRADE OF 130 MHZ
# Flow settings of the grade's slice, read after the slice's own.

# CONSTRAINTS
export SDC_FILE = $(PROJECT_DIR)/constraints/chn_slice_130_flow.sdc

# KIT
# The updated kit's banned cells are barred from the floorplan's repair on.
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/dont_use.tcl
