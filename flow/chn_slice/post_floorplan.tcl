source $::env(SLICE_FLOW_SCRIPTS)/scan_swap.tcl
source $::env(SLICE_FLOOR_DIR)/sram_registers.tcl
