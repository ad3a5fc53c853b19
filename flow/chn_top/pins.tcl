source $::env(CHN_OUTLINE_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set depth 1.0

proc on_grid {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc port_names {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return [lsort -dictionary $names]
}

# SAMPLES OF SLICES 0 TO 2
# Each sample pin faces the slice pin that it feeds, so the wire runs straight in.
foreach beam {0 1 2} {
  set slice [$block findInst u_slice$beam]
  foreach port [port_names smp${beam}_*] {
    set slice_pin [string map [list smp${beam}_ smp_] $port]
    set iterm [$slice findITerm $slice_pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 10 "u_slice$beam has no pin $slice_pin for $port"
    }
    set box [$iterm getBBox]
    set y [on_grid [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] 0.42]
    place_pin -pin_name $port -layer Metal3 -location [list [expr {$depth / 2}] $y] -pin_size [list $depth 0.2]
  }
}

# SAMPLES OF SLICE 3
# They enter at the south end of the west edge, under slice 2, and run east
# along the south margin and up channel C to slice 3's west edge.
lassign $::chn_smp3_window low high
set ports [port_names smp3_*]
set step [expr {floor(($high - $low) / ([llength $ports] + 1) / 0.42) * 0.42}]
set y [on_grid [expr {$low + $step}] 0.42]
foreach port $ports {
  place_pin -pin_name $port -layer Metal3 -location [list [expr {$depth / 2}] $y] -pin_size [list $depth 0.2]
  set y [expr {$y + $step}]
}

# MERGED OUTPUT
# On the south edge of the notch, starting at its inner corner. The router
# takes the notch for an obstruction and keeps the Metal2 spacing of 0.21 um
# from it, so these pins stop 0.22 um short of the notch's edge.
lassign $::chn_notch notch_x notch_y
lassign $::chn_out_window low high
set x [on_grid $low 0.48]
set out_y [expr {$notch_y - $depth / 2 - 0.22}]
foreach port [concat [port_names out_data*] [port_names out_tag*] out_valid out_ready] {
  place_pin -pin_name $port -layer Metal2 -location [list $x $out_y] -pin_size [list 0.2 $depth]
  set x [expr {$x + 0.96}]
}
if {$x - 0.96 > $high + 0.001} {
  utl::error FLW 11 "merged output pins overrun their window ([expr {$x - 0.96}] > $high)"
}

# SOUTH EDGE UNDER STRIP E'
# Clocks and resets come first, then test, then AXI. Pins alternate between
# Metal2 and Metal4 so that two share each pitch.
set south {}
foreach pattern {clk axi_clk rst_n axi_rst_n test_mode scan_en scan_in* scan_out* irq s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*} {
  foreach port [port_names $pattern] {
    if {[lsearch -exact $south $port] < 0} {
      lappend south $port
    }
  }
}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[lsearch -exact $south $name] < 0 && ![string match smp* $name] && ![string match out_* $name]
      && [$term getSigType] ni {POWER GROUND}} {
    utl::error FLW 12 "port $name has no side"
  }
}
lassign $::chn_south_window low high
set x [on_grid $low 0.48]
set index 0
foreach port $south {
  set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
  place_pin -pin_name $port -layer $layer -location [list $x [expr {$depth / 2}]] -pin_size [list 0.2 $depth]
  set x [expr {$x + 0.48}]
  incr index
}
if {$x - 0.48 > $high + 0.001} {
  utl::error FLW 13 "south pins overrun strip E' ([expr {$x - 0.48}] > $high)"
}
