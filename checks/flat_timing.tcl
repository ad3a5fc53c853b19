# LIBRARIES
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# NETLISTS
# The block's netlist is read first, so that the top links its instances to it.
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
set blocks [get_cells -filter "ref_name == $::env(FLAT_BLOCK)" *]
foreach block $blocks {
  read_spef -path [get_full_name $block] $::env(FLAT_BLOCK_SPEF)
}

# CONSTRAINTS
# The sign-off SDC is read as sign-off reads it: from the project root, with
# the tree built, clocks propagated and on-chip variation.
set ::clock_tree_built 1
cd $::env(FLAT_ROOT)
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ANNOTATION
# Drivers without parasitics are counted where their net has loads and is not
# tied to a constant. Unused ports and SRAM outputs have no loads.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  } elseif {[get_property [get_property $driver liberty_port] function] in {0 1}} {
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend bare $name
  }
}
foreach name [lrange $bare 0 9] {
  puts "no parasitics: $name"
}

# RESULTS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $::env(FLAT_PATHS)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $::env(FLAT_PATHS)

# RESET RELEASE
# The recovery endpoints of the resets are listed on their own, worst first,
# because the release of the core reset crosses both levels.
report_checks -path_group asynchronous -path_delay max -group_path_count 12 -endpoint_path_count 1 \
  -format end -digits 3 >> $::env(FLAT_PATHS)
foreach block $blocks {
  report_checks -path_group asynchronous -path_delay max -through [get_pins [get_full_name $block]/rst_n] \
    -format summary -digits 3 >> $::env(FLAT_PATHS)
}
puts "RESULT flat blocks [llength $blocks]"
puts "RESULT flat bare [llength $bare]"
puts "RESULT flat setup [format %.4f [worst_slack -max]]"
puts "RESULT flat hold [format %.4f [worst_slack -min]]"
puts "RESULT flat setup_tns [format %.4f [total_negative_slack -max]]"
puts "RESULT flat hold_tns [format %.4f [total_negative_slack -min]]"
