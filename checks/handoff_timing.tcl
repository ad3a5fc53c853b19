# LIBRARIES
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# NETLIST AND PARASITICS
set dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
read_verilog $dir/chn_top.v
link_design chn_top
read_spef $dir/chn_top_$corner.spef

# CONSTRAINTS
# The SDC brings the clocks and their propagation, the port delays and the 5%
# derates. On-chip variation and the recovery, removal and clock gating checks
# are settings of the timer, so they are made here as sign-off makes them.
read_sdc $dir/chn_top_${mode}_$corner.sdc
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set faults {}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    lappend faults "clock [get_name $clock] is ideal"
  }
}

# DERATES
# Without its derates the SDC still gives figures within the limit here, so
# the file itself must carry 5% early and late on cells and nets.
set channel [open $dir/chn_top_${mode}_$corner.sdc]
set derates {}
foreach line [split [read $channel] "\n"] {
  if {![regexp {^\s*set_timing_derate\s} $line]} {
    continue
  }
  set sides [lmap side {early late} { if {"-$side" in $line} { set side } else continue }]
  set kinds [lmap kind {cell_delay net_delay} { if {"-$kind" in $line} { set kind } else continue }]
  foreach side [expr {[llength $sides] ? $sides : {early late}}] {
    foreach kind [expr {[llength $kinds] ? $kinds : {cell_delay net_delay}}] {
      dict set derates $side $kind [lindex $line end]
    }
  }
}
close $channel
foreach side {early late} bound {0.95 1.05} {
  foreach kind {cell_delay net_delay} {
    if {![dict exists $derates $side $kind]} {
      lappend faults "no $side derate on [lindex [split $kind _] 0]s"
    } elseif {($side eq "early" && [dict get $derates $side $kind] > $bound + 1e-6)
        || ($side eq "late" && [dict get $derates $side $kind] < $bound - 1e-6)} {
      lappend faults "$side derate on [lindex [split $kind _] 0]s is [dict get $derates $side $kind]"
    }
  }
}

# ANNOTATION
# Slice outputs that drive nothing have no parasitics and are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {[regexp -all {Found \d+} $annotation] != 2} {
  lappend faults "cannot read the parasitic annotation report"
}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    lappend faults "unknown driver in the annotation report: $name"
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend faults "no parasitics: $name"
  }
}

# SIGN-OFF FIGURES
package require json
set channel [open $::env(HANDOFF_REPORT)]
set report [json::json2dict [read $channel]]
close $channel
if {![dict exists $report figures period_clk_ns]} {
  error "$::env(HANDOFF_REPORT) has no period_clk_ns"
}
set period [dict get $report figures period_clk_ns]
set limit [expr {0.02 * $period}]
if {$mode eq "func" && abs([get_property [get_clocks clk] period] - $period) > 1e-4} {
  lappend faults "clk period [get_property [get_clocks clk] period] ns, sign-off $period ns"
}

# SLACK
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 4 > $::env(HANDOFF_PATHS)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 4 >> $::env(HANDOFF_PATHS)

# The functional mode is held to sign-off, setup at the slow corner and hold
# at the fast one. The other figures are shown for information.
set held {"func slow setup" "func fast hold"}
foreach side {setup hold} path {max min} {
  set slack [worst_slack -$path]
  set key ${side}_slack_${mode}_$::env(HANDOFF_SIGNOFF_CORNER)_ns
  if {![dict exists $report figures $key]} {
    lappend faults "$::env(HANDOFF_REPORT) has no $key"
    continue
  }
  set signoff [dict get $report figures $key]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    lappend faults "$side slack of $mode at $corner cannot be read: $slack"
    continue
  }
  set difference [expr {$slack - $signoff}]
  if {"$mode $corner $side" ni $held} {
    set verdict info
  } elseif {abs($difference) <= $limit} {
    set verdict pass
  } else {
    set verdict FAIL
    lappend faults "$side slack of $mode at $corner differs from sign-off by more than $limit ns"
  }
  puts [format "handoff %-5s %-4s %-5s %8.4f ns  sign-off %8.4f ns  difference %+.4f ns  limit %.4f ns  %s" \
    $mode $corner $side $slack $signoff $difference $limit $verdict]
}

foreach fault $faults {
  puts "handoff fault: $fault"
}
if {[llength $faults]} {
  exit 1
}
