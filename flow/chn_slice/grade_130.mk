# SPEED GRADE OF 130 MHZ
# Flow settings of the grade's slice, read after the slice's own.

# CONSTRAINTS
export SDC_FILE = $(PROJECT_DIR)/constraints/chn_slice_130_flow.sdc
