# Timing, clocks and cell count of the design in memory, with the flow's own
# SDC, into CHN_REPORTS/<stage>. The step's hook sets ::chn_stage first.
set out $::env(CHN_REPORTS)/$::chn_stage
file mkdir $out
set block [ord::get_db_block]

if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# TIMING
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $out/setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $out/hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_clock_latency -digits 3 > $out/clock_latency.txt
report_clock_skew -digits 3 > $out/clock_skew.txt

# CELLS
set cells 0
set cell_area 0.0
set diodes 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  if {[$master getName] eq "sg13g2_antennanp"} {
    incr diodes
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set summary [open $out/summary.txt w]
foreach corner {slow fast} {
  puts $summary "setup_wns_$corner [format %.3f [worst_slack -max -corner $corner]]"
  puts $summary "setup_tns_$corner [format %.3f [total_negative_slack -max -corner $corner]]"
  puts $summary "hold_wns_$corner [format %.3f [worst_slack -min -corner $corner]]"
  puts $summary "hold_tns_$corner [format %.3f [total_negative_slack -min -corner $corner]]"
}
puts $summary "top_cells $cells"
puts $summary "top_cell_area_um2 [format %.0f $cell_area]"
puts $summary "antenna_diodes $diodes"
close $summary
write_def $out/chn_top.def
