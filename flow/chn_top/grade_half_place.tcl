# Global placement hooks of the half-rate derivative's top
source $::env(CHN_TOP_FLOW_DIR)/axi_reset_delay.tcl
source $::env(CHN_TOP_FLOW_DIR)/sample_buffers_place.tcl
