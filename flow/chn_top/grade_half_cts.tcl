# Clock tree hooks of the derivative's top: the spare clock gates go onto
# leaves first, so that repair sees their load.
source $::env(CHN_TOP_FLOW_DIR)/../scripts/spare_leaves.tcl
source $::env(CHN_TOP_FLOW_DIR)/post_cts.tcl
