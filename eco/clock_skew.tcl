# Clock arrivals at every register of a signed-off layout, at the slow corner,
# with the sign-off run's own database and parasitics. A list of cell sizes
# may be applied first, and a greedy search may resize tree cells on the
# paths to the earliest and latest registers.
set run $::env(SKEW_RUN)
set out $::env(SKEW_OUT)
file mkdir [file dirname $out]

foreach lib $::env(SKEW_LIBS) {
  read_liberty $lib
}
read_db $run/layout/final.odb
set spef $run/parasitics/slow_1p08V_125C.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# CONSTRAINTS
# The SDC takes its port budgets from the sign-off helper, which reads the
# mode and corner from the environment.
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) slow_1p08V_125C
set ::env(SIGNOFF_ROLE) slow
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)

# RESIZES
set resized 0
if {[info exists ::env(SKEW_RESIZE)] && $::env(SKEW_RESIZE) ne ""} {
  set file [open $::env(SKEW_RESIZE)]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line name master
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
      error "resize list: no cell $name"
    }
    replace_cell $cell $master
    incr resized
  }
  close $file
}

# SINKS
# The registers' clock pins by clock, as the SDC's port budgets take them:
# clock gates, SRAMs and hardened slices are left out.
set clock_of [dict create]
set sinks {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    dict set clock_of $pin $clock
    lappend sinks $pin
  }
}
if {[llength $sinks] == 0} {
  error "no register clock pin found"
}

# The latency of each pin's active edge, midway between early and late: a
# fall for the lockup latches' GATE_N, a rise for the flops.
proc latency {pin} {
  set edge [expr {[get_property $pin lib_pin_name] eq "GATE_N" ? "fall" : "rise"}]
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "[get_full_name $pin] has no clock arrival"
  }
  set waveform [[lindex [get_clocks [dict get $::clock_of $pin]] 0] waveform]
  set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "fall" ? 1 : 0}]]]
  return [expr {($early + $late) / 2 - $edge_time}]
}

# {spread earliest latest} of the clock whose registers spread most.
proc widest {} {
  set by_clock [dict create]
  foreach pin $::sinks {
    dict lappend by_clock [dict get $::clock_of $pin] [list [latency $pin] $pin]
  }
  set widest {-1 {} {}}
  dict for {clock found} $by_clock {
    set found [lsort -real -index 0 $found]
    set spread [expr {[lindex $found end 0] - [lindex $found 0 0]}]
    if {$spread > [lindex $widest 0]} {
      set widest [list $spread [lindex $found 0 1] [lindex $found end 1]]
    }
  }
  return $widest
}

proc spread {} {
  lindex [widest] 0
}

# The tree cells above a pin, nearest first.
proc tree_above {pin depth} {
  set cells {}
  for {set level 0} {$level < $depth} {incr level} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match clkbuf* [get_full_name $cell]]} {
      break
    }
    lappend cells $cell
    set pin [get_pins -of_objects $cell -filter "direction==input"]
  }
  return $cells
}

# GREEDY SEARCH
# Each step tries one size up on the tree cells above the latest register and
# one size down above the earliest, keeps the move that narrows the spread
# most, and stops when none does.
set start [spread]
set moves {}
if {[info exists ::env(SKEW_GREEDY)] && $::env(SKEW_GREEDY)} {
  set larger [dict create sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16 \
    sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16]
  set smaller [dict create]
  dict for {from to} $larger {
    dict set smaller $to $from
  }
  for {set step 0} {$step < 100} {incr step} {
    lassign [widest] best earliest latest
    set candidates {}
    foreach cell [tree_above $latest 8] {
      set master [get_property $cell ref_name]
      if {[dict exists $larger $master]} {
        lappend candidates [list $cell [dict get $larger $master]]
      }
    }
    foreach cell [tree_above $earliest 8] {
      set master [get_property $cell ref_name]
      if {[dict exists $smaller $master]} {
        lappend candidates [list $cell [dict get $smaller $master]]
      }
    }
    set chosen {}
    foreach candidate $candidates {
      lassign $candidate cell master
      set before [get_property $cell ref_name]
      replace_cell $cell $master
      set trial [spread]
      replace_cell $cell $before
      if {$trial < $best - 0.0005} {
        set best $trial
        set chosen [list $cell $master]
      }
    }
    if {$chosen eq ""} {
      break
    }
    lassign $chosen cell master
    replace_cell $cell $master
    lappend moves "[get_full_name $cell] $master"
  }
  set file [open $out.moves w]
  puts $file [join $moves "\n"]
  close $file
}

# RESULTS
set file [open $out w]
foreach pin $sinks {
  set arrival [latency $pin]
  set chain {}
  foreach cell [tree_above $pin 60] {
    lappend chain "[get_full_name $cell]:[get_property $cell ref_name]:[format %.4f [get_property [get_pins -of_objects $cell -filter direction==output] arrival_max_rise]]"
  }
  puts $file "[get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] [format %.4f $arrival] [dict get $clock_of $pin] [join $chain { }]"
}
close $file
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "clock_skew: sinks %d resized %d greedy_moves %d spread_start %.4f spread %.4f setup %.4f hold_slow %.4f" \
  [llength $sinks] $resized [llength $moves] $start [spread] $setup $hold]
