# Clock tree hooks of the derivative's top: the spare clock gates' clock
# pins leave their clock nets while the tree is built.
source $::env(CHN_TOP_FLOW_DIR)/pre_cts.tcl
source $::env(CHN_TOP_FLOW_DIR)/../scripts/spare_detach.tcl
