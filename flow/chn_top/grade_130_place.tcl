# Global placement hooks of the 130 MHz grade's top
source $::env(CHN_TOP_FLOW_DIR)/slice_reset_place.tcl
source $::env(CHN_TOP_FLOW_DIR)/axi_reset_delay.tcl
