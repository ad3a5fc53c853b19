# Global route hooks of the half-rate derivative's top: those of the 130 MHz grade
source $::env(CHN_TOP_FLOW_DIR)/grade_130_global_route.tcl
