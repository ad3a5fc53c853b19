# Global placement hooks of release 1.2's top
source $::env(CHN_TOP_FLOW_DIR)/grade_130_place.tcl
source $::env(CHN_TOP_FLOW_DIR)/sample_buffers_place.tcl
