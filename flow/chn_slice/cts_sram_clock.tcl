# SRAM CLOCK ADVANCE
# Each SRAM gets its own buffer, fed from the point of the built tree whose
# arrival puts the SRAM's clock pins about 0.5 ns ahead of the registers at
# its pins. That gives the read path margin and shortens the hold repair on
# the SRAM inputs. The buffer stands at the tree point and drives the wire
# to the SRAM, so that the tree's own nets take only one more short load.
set advance 0.5
set buffer_cell sg13g2_buf_8
set buffer_delay 0.12                 ;# buffer alone at the slow corner, ns
set wire_delay 0.0003                 ;# its wire to the SRAM, ns per um
set reach 800.0                       ;# farthest tree point from the SRAM's clock pins, um
set max_fanout 8

if {![info exists ::sram_clock_pins]} {
  error "the SRAM clock pins were not taken off before the tree"
}
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
estimate_parasitics -placement

# Midway between early and late arrival of the rising clock edge at the slow corner.
proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

proc microns {value} {
  ord::dbu_to_microns $value
}

# TREE POINTS
# Buffer outputs of the free-running tree, reached from the clock port through
# buffers and inverters alone, with a free load slot under the fanout limit.
set points {}
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [get_cells [$inst getName]]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set out_net [$output getNet]
        lappend pending $out_net
        if {[get_property $cell is_buffer] && [llength [$out_net getITerms]] - 1 < $max_fanout} {
          lappend points [list $inst $output $out_net]
        }
      }
    }
  }
}
puts "Free-running tree points with a free load slot: [llength $points]"

# SRAMS
set by_sram {}
foreach name $::sram_clock_pins {
  set split [string last / $name]
  dict lappend by_sram [string range $name 0 $split-1] [string range $name $split+1 end]
}

set index 0
set placed {}
dict for {sram_name pin_names} $by_sram {
  set sram [get_cells $sram_name]
  set sram_inst [$block findInst $sram_name]

  # Registers at the SRAM's pins: those that feed its inputs and those that
  # capture its outputs.
  set inputs [get_pins -of_objects $sram -filter "direction == input"]
  set outputs [get_pins -of_objects $sram -filter "direction == output"]
  set register_clocks {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $pin is_register_clock] && [get_property $pin instance] ne $sram} {
      lappend register_clocks $pin
    }
  }
  foreach pin [get_fanout -from $outputs -endpoints_only] {
    set register [get_property $pin instance]
    if {[get_property $register is_sequential]} {
      lappend register_clocks {*}[get_pins -of_objects $register -filter "is_register_clock == 1"]
    }
  }
  set arrivals {}
  foreach pin $register_clocks {
    set arrival [rise_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "no clocked register at the pins of $sram_name"
  }
  set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$register_mean - $advance}]

  # The clock pins lie on the SRAM's pin edge.
  set xs {}
  set ys {}
  foreach pin_name $pin_names {
    set box [[$sram_inst findITerm $pin_name] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set pin_x [microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
  set pin_y [microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]

  # BUFFER
  set buffer_name "sram_clock_buffer_$index"
  set net_name "sram_clock_$index"
  make_instance $buffer_name $buffer_cell
  make_net $net_name
  set buffer [get_cells $buffer_name]
  set buffer_input [get_pins -of_objects $buffer -filter "direction == input"]
  connect_pin $net_name [get_pins -of_objects $buffer -filter "direction == output"]
  foreach pin [get_pins -of_objects $sram] {
    if {[get_property $pin name] in $pin_names} {
      connect_pin $net_name $pin
      set sram_clock $pin
    }
  }

  # TREE POINT
  # Points are ranked by their arrival plus the delay of the buffer and its
  # wire. After each try the buffer's delay is measured and the next point is
  # chosen with it, until the advance is within 40 ps.
  set near {}
  foreach point $points {
    lassign $point inst output net
    lassign [$inst getLocation] x y
    set distance [expr {abs([microns $x] - $pin_x) + abs([microns $y] - $pin_y)}]
    if {$distance > $reach} {
      continue
    }
    set arrival [rise_arrival [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]]
    if {$arrival ne ""} {
      lappend near [list $arrival $net [$inst getName] [microns $x] [microns $y] $distance]
    }
  }
  set tried {}
  set best ""
  set best_error 1e9
  set source_net ""
  for {set attempt 0} {$attempt < 6} {incr attempt} {
    set choice ""
    set choice_cost 1e9
    foreach candidate $near {
      lassign $candidate arrival net source x y distance
      if {$source in $tried || [llength [$net getITerms]] - 1 >= $max_fanout} {
        continue
      }
      set cost [expr {abs($arrival + $buffer_delay + $wire_delay * $distance - $target) + 0.0001 * $distance}]
      if {$cost < $choice_cost} {
        set choice_cost $cost
        set choice $candidate
      }
    }
    if {$choice eq ""} {
      break
    }
    lassign $choice arrival net source x y distance
    if {$source_net ne ""} {
      disconnect_pin [$source_net getName] $buffer_input
    }
    connect_pin [$net getName] $buffer_input
    place_inst -name $buffer_name -location [list $x $y]
    set source_net $net
    lappend tried $source
    estimate_parasitics -placement
    set sram_arrival [rise_arrival $sram_clock]
    set buffer_delay [expr {$sram_arrival - $arrival - $wire_delay * $distance}]
    set error [expr {abs($sram_arrival - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best $choice
    }
    if {$error < 0.04} {
      break
    }
  }
  if {$best eq ""} {
    error "no tree point within $reach um of the clock pins of $sram_name"
  }
  lassign $best arrival net source x y distance
  if {$net ne $source_net} {
    disconnect_pin [$source_net getName] $buffer_input
    connect_pin [$net getName] $buffer_input
    place_inst -name $buffer_name -location [list $x $y]
  }
  set_dont_touch [list $buffer_name $net_name]
  lappend placed [list $sram_name $buffer_name $register_mean $source]
  incr index
}

# REPORT
estimate_parasitics -placement
foreach entry $placed {
  lassign $entry sram_name buffer_name register_mean source
  set pin [get_pins -of_objects [get_cells $buffer_name] -filter "direction == output"]
  set sram_arrival [rise_arrival [lindex [get_fanout -from $pin -endpoints_only] 0]]
  puts [format "SRAM clock %s: from %s, %.3f ns, registers at %.3f ns, ahead by %.3f ns" \
    $sram_name $source $sram_arrival $register_mean [expr {$register_mean - $sram_arrival}]]
}
