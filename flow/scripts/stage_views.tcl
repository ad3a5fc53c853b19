# DEF, netlist and timing of one saved stage, read with the sign-off SDC.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

set out $::env(STAGE_OUT)
file mkdir $out
write_def $out/$::env(DESIGN_NAME).def
write_verilog $out/$::env(DESIGN_NAME).v

read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match 3_* $::env(STAGE)]} {
  estimate_parasitics -placement
}
if {[string match 4_* $::env(STAGE)]} {
  set ::clock_tree_built 1
  read_sdc $::env(STAGE_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# TIMING
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $out/setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $out/hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
check_setup -verbose > $out/check_setup.txt

set summary [open $out/summary.txt w]
foreach corner {slow fast} {
  puts $summary "setup_wns_$corner [format %.3f [worst_slack -max -corner $corner]]"
  puts $summary "setup_tns_$corner [format %.3f [total_negative_slack -max -corner $corner]]"
  puts $summary "hold_wns_$corner [format %.3f [worst_slack -min -corner $corner]]"
}

# SUPPLIES AND PLACEMENT
set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
puts $summary "instances [llength [$block getInsts]]"
puts $summary "unconnected_supply_pins $open_supplies"
if {[string match {[34]_*} $::env(STAGE)] && $::env(STAGE) ne "3_3_place_gp"} {
  set illegal [catch {check_placement -verbose -report_file_name $out/placement.rpt} message]
  puts $summary "placement_legal [expr {!$illegal}]"
}
close $summary
