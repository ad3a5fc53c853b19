# DEF, netlist and timing of one saved stage, read with the sign-off SDC.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

set stage $::env(STAGE)
set out $::env(STAGE_OUT)
file mkdir $out
write_def $out/$::env(DESIGN_NAME).def
write_verilog -remove_cells [find_physical_only_masters] $out/$::env(DESIGN_NAME).v

# PARASITICS
# Behind the tree, port budgets count from the mean arrival at the registers,
# so the SDC is read again once the clocks are propagated.
read_sdc $::env(STAGE_SDC)
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set built [regexp {^[4-9]_} $stage]
if {$built} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_sdc $::env(STAGE_SDC)
}
if {[regexp {^(5_[2-9]|5_route|6_)} $stage]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/$::env(DESIGN_NAME).spef
  foreach corner {slow fast} {
    read_spef -corner $corner $out/$::env(DESIGN_NAME).spef
  }
} elseif {[regexp {^5_1} $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# TIMING
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $out/setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $out/hold_fast.txt
report_checks -path_delay min -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $out/hold_slow.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
check_setup -verbose > $out/check_setup.txt

set summary [open $out/summary.txt w]
foreach corner {slow fast} {
  puts $summary "setup_wns_$corner [format %.3f [worst_slack -max -corner $corner]]"
  puts $summary "setup_tns_$corner [format %.3f [total_negative_slack -max -corner $corner]]"
  puts $summary "hold_wns_$corner [format %.3f [worst_slack -min -corner $corner]]"
  puts $summary "hold_tns_$corner [format %.3f [total_negative_slack -min -corner $corner]]"
}

# CLOCK TREE
# Midway between early and late arrival of the rising edge, as sign-off
# counts it.
proc rise_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

set block [ord::get_db_block]
if {$built} {
  report_clock_latency > $out/clock.txt
  report_clock_skew >> $out/clock.txt
  foreach corner {slow fast} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
      set cell [get_property $pin instance]
      if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        continue
      }
      set arrival [rise_arrival $pin $corner]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    puts $summary "clock_registers_$corner [llength $arrivals]"
    puts $summary "clock_latency_mean_$corner [format %.3f $mean]"
    puts $summary "clock_latency_range_$corner [format %.3f-%.3f $first $last]"
    puts $summary "clock_skew_$corner [format %.3f [expr {$last - $first}]]"

    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set advances {}
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
        set arrival [rise_arrival $pin $corner]
        if {$arrival ne ""} {
          lappend advances [format %.3f [expr {$mean - $arrival}]]
        }
      }
      puts $summary "sram_clock_advance_${corner} [$inst getName] $advances"
    }
  }

  # Hold cells, and those whose loads are SRAM inputs.
  set hold_cells 0
  set at_srams 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    incr hold_cells
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    foreach end [get_fanout -from $output -endpoints_only] {
      if {[[[$block findInst [get_property [get_property $end instance] full_name]] getMaster] isBlock]} {
        incr at_srams
        break
      }
    }
  }
  puts $summary "hold_cells $hold_cells"
  puts $summary "hold_cells_to_srams $at_srams"
}

# SUPPLIES AND PLACEMENT
set open_supplies 0
set cell_area 0.0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match *fill* [$master getName]]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
puts $summary "instances [llength [$block getInsts]]"
puts $summary "cell_area_um2 [format %.0f $cell_area]"
puts $summary "unconnected_supply_pins $open_supplies"
if {[regexp {^([4-9]_|3_place$|3_5)} $stage]} {
  set illegal [catch {check_placement -verbose -report_file_name $out/placement.rpt} message]
  puts $summary "placement_legal [expr {!$illegal}]"
}
close $summary
