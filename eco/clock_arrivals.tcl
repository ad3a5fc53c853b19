# One corner a session: with several loaded, a generated clock's latency
# mixes them.
set corner $::env(ARRIVAL_CORNER)
set out $::env(ARRIVAL_OUT)
file mkdir [file dirname $out]

foreach lib $::env(ARRIVAL_LIBS) {
  read_liberty $lib
}
read_db $::env(ARRIVAL_DB)

# PARASITICS
# A SPEF is read as given. Without one, the database is extracted with the
# corner's rules, as the hand-off views are, and read back from its SPEF.
if {[info exists ::env(ARRIVAL_SPEF)] && $::env(ARRIVAL_SPEF) ne ""} {
  read_spef $::env(ARRIVAL_SPEF)
} else {
  set ::env(VIEW_RULES) $::env(ARRIVAL_RULES)
  source $::env(ARRIVAL_PARASITICS_TCL)
  write_spef [file rootname $out].spef
  read_spef [file rootname $out].spef
}

# CONSTRAINTS
# The functional SDC takes its port budgets from the sign-off helper, which
# reads the mode and corner from the environment.
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $::env(ARRIVAL_SIGNOFF_CORNER)
set ::env(SIGNOFF_ROLE) $corner
source $::env(ARRIVAL_SDC_HELPER)
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]

# SINKS
# Register clock pins, and the clock inputs of the SRAMs and slices, which
# their views do not all mark as register clocks.
set sinks {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_register_clock]} {
    lappend sinks $pin
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]
        && ![get_property $pin is_register_clock]} {
      lappend sinks $pin
    }
  }
}

# ARRIVALS
# Early and late arrival of both edges, in ns, with the clock of each pin.
set file [open $out w]
set count 0
foreach pin $sinks {
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {$clocks eq ""} {
    continue
  }
  set clocks [lsort $clocks]
  set values {}
  foreach name {arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall} {
    lappend values [get_property $pin $name]
  }
  puts $file "[get_full_name $pin] [join $clocks ,] [join $values { }]"
  incr count
}
close $file
if {$count == 0} {
  error "no clocked sink found"
}
puts "clock_arrivals: $corner $count sinks in $out"
