# Clock tree hooks of the derivative's slice: the SRAMs' and the spare
# clock gates' clock pins leave the clock net while the tree is built.
source $::env(SLICE_FLOOR_DIR)/cts_sram_detach.tcl
source $::env(SLICE_FLOW_SCRIPTS)/spare_detach.tcl
