# DESIGN
foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLEW_NETLIST)
link_design $::env(SLEW_TOP)
read_spef $::env(SLEW_SPEF)

# LIMITS
# The SDC's clock-path limits are recorded as it sets them: {value clocks}.
set limits {}
rename set_max_transition sdc_max_transition
proc set_max_transition {args} {
  global limits
  if {"-clock_path" in $args} {
    lassign [lsearch -all -inline -not -regexp $args {^-}] value objects
    set clocks {}
    foreach object $objects {
      if {[catch {get_name $object} name] || [llength [get_clocks -quiet $name]] == 0} {
        set clocks *
        break
      }
      lappend clocks $name
    }
    lappend limits [list $value $clocks]
  }
  sdc_max_transition {*}$args
}

# CONSTRAINTS
set ::clock_tree_built 1
cd $::env(SLEW_ROOT)
source $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

# SLEW
# Every pin of the clock network, from the ports through buffers, gates and
# muxes to the clock pins of registers and macros.
set pins 0
set over 0
set worst {0 0 none}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set names [lmap clock [get_property $pin clocks] { get_name $clock }]
  set limit {}
  foreach entry $limits {
    lassign $entry value clocks
    if {$clocks eq "*" || [llength [lmap name $names { if {$name in $clocks} { set name } else continue }]]} {
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
  }
  if {$limit eq ""} {
    continue
  }
  incr pins
  set slew [get_property $pin slew_max]
  if {$slew > $limit} {
    incr over
    if {$over <= 10} {
      puts "over: [get_full_name $pin] $slew (limit $limit)"
    }
  }
  if {$slew / $limit > [lindex $worst 0] / max([lindex $worst 1], 1e-9)} {
    set worst [list $slew $limit [get_full_name $pin]]
  }
}
puts "RESULT slew limits [llength $limits]"
puts "RESULT slew pins $pins"
puts "RESULT slew over $over"
puts "RESULT slew worst [format %.4f [lindex $worst 0]]"
puts "RESULT slew limit [lindex $worst 1]"
puts "RESULT slew where [lindex $worst 2]"
