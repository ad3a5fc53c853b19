# One corner a session: with several loaded, the fast view would carry the
# slow clock-to-output and hide hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# Behind the clock tree the slice's clock latency goes into the arcs.
set stage $::env(VIEW_STAGE)
if {[string match {[4-9]_*} $stage]} {
  set_propagated_clock [all_clocks]
}
if {[string match {[5-9]_*} $stage]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

set corner $::env(CORNERS)
set out $::env(VIEW_OUT)
file mkdir $out
write_timing_model -corner $corner -library_name chn_slice_$corner $out/chn_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $out/chn_slice.lef
}
