# Abstract and timing view of the routed slice for one corner. Each corner is
# written in a session of its own: with several loaded, every view would get
# the slow corner's clock to output and hide hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# CONSTRAINTS
# The SDC has no set_driving_cell, which would count the port's driver into
# every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_sdc $::env(VIEW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_clock_latency -source 0 [all_clocks]

# VIEWS
set corner $::env(CORNERS)
set out $::env(VIEW_OUT)
write_timing_model -corner $corner -library_name chn_slice_$corner $out/chn_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/chn_slice.lef
}
