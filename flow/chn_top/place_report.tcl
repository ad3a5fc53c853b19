source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set out $::env(PLACE_OUT)
file mkdir $out
set block [ord::get_db_block]

# CELLS
set cells 0
set cell_area 0.0
set macros 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# TIMING AT PLACEMENT
estimate_parasitics -placement
set placed_wns [worst_slack -max -corner slow]
set placed_tns [total_negative_slack -max -corner slow]
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $out/setup_slow.txt

# GLOBAL ROUTE
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
write_guides $out/chn_top.guide
estimate_parasitics -global_routing
set routed_wns [worst_slack -max -corner slow]
set routed_tns [total_negative_slack -max -corner slow]
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $out/setup_slow_grt.txt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -digits 3 > $out/hold_fast_grt.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

write_def $out/chn_top.def
write_verilog $out/chn_top.v

set summary [open $out/summary.txt w]
puts $summary "top_cells $cells"
puts $summary "top_cell_area_um2 [format %.0f $cell_area]"
puts $summary "macros $macros"
puts $summary "setup_wns_slow_placed [format %.3f $placed_wns]"
puts $summary "setup_tns_slow_placed [format %.3f $placed_tns]"
puts $summary "setup_wns_slow_grt [format %.3f $routed_wns]"
puts $summary "setup_tns_slow_grt [format %.3f $routed_tns]"
puts $summary "hold_wns_fast_grt [format %.3f [worst_slack -min -corner fast]]"
close $summary
