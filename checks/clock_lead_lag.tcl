# LIBRARIES AND LAYOUT
foreach lib $::env(LEAD_LAG_LIBS) {
  read_liberty $lib
}
read_db $::env(LEAD_LAG_ODB)
read_spef $::env(LEAD_LAG_SPEF)

# CONSTRAINTS
# Read as sign-off reads them: from the project root, tree built, clocks
# propagated, on-chip variation.
set ::clock_tree_built 1
cd $::env(LEAD_LAG_ROOT)
source $::env(LEAD_LAG_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# CROSSINGS
# Worst setup and hold slack of the paths in each direction between the clocks.
set out [open $::env(LEAD_LAG_OUT) w]
foreach {launch capture} {axi_clk clk clk axi_clk} {
  foreach {check delay} {setup max hold min} {
    set ends [sta::find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
      -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      puts $out "$launch\t$capture\t$check\tnone"
      continue
    }
    # One worst path comes for each path group; the least slack of them counts.
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[sta::get_property $end slack] < [sta::get_property $worst slack]} {
        set worst $end
      }
    }
    puts $out [format "%s\t%s\t%s\t%.3f\t%s\t%s" $launch $capture $check [sta::get_property $worst slack] \
      [get_full_name [sta::get_property $worst startpoint]] [get_full_name [sta::get_property $worst endpoint]]]
  }
}
close $out
