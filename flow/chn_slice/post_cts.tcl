source $::env(SLICE_FLOOR_DIR)/cts_sram_clock.tcl

# The bands along the SRAM pin edges open up for the hold delay cells.
foreach region [[ord::get_db_block] getRegions] {
  if {[string match pins_* [$region getName]]} {
    odb::dbRegion_destroy $region
  }
}

# Port budgets count from the built tree, so the SDC is read again once the
# tree exists, before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(SLICE_FLOW_SDC)
repair_timing_helper
detailed_placement
global_connect
