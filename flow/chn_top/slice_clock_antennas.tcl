# SLICE CLOCK PINS
# The grade's tree can drive a slice's clock pin from the mouth of the
# channel that the pin faces, down a long Metal4 run that the router cannot
# see as an antenna, since the slice's abstract states no gate area. So the
# clock pin gets a diode beside it too, as the slice's signal inputs do.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set step [expr {int(2.0 * $dbu)}]
set clocks 0
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "chn_slice"} {
    continue
  }
  set edge [$slice getBBox]
  set iterm [$slice findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "slice [$slice getName] has no clock"
  }

  # Just outside the slice edge nearest the pin
  lassign [$iterm getAvgXY] found x y
  set distances [list [expr {$x - [$edge xMin]}] west [expr {[$edge xMax] - $x}] east \
                      [expr {$y - [$edge yMin]}] south [expr {[$edge yMax] - $y}] north]
  switch [lindex [lsort -integer -stride 2 -index 0 $distances] 1] {
    west  { set x [expr {[$edge xMin] - $step - [$diode getWidth]}] }
    east  { set x [expr {[$edge xMax] + $step}] }
    south { set y [expr {[$edge yMin] - $step - [$diode getHeight]}] }
    north { set y [expr {[$edge yMax] + $step}] }
  }
  [add_diode $net $x $y] setPlacementStatus PLACED
  incr clocks
}
puts "slice antennas: $clocks diodes beside slice clock pins"

global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $diode && [string match slice_antenna_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
check_placement -verbose
