# Clock tree hooks of the derivative's slice: the spare clock gates go onto
# leaves first, so that repair sees their load.
source $::env(SLICE_FLOW_SCRIPTS)/spare_leaves.tcl
source $::env(SLICE_FLOOR_DIR)/post_cts.tcl
