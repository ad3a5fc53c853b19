# The slice's abstract states no antenna areas, so the router and
# check_antennas cannot see the gates behind its pins. Before global routing
# a diode is put beside each input of a slice and beside each gate that a
# slice output drives.
source $::env(CHN_OUTLINE_TCL)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set diode [$db findMaster sg13g2_antennanp]
set step [expr {int(2.0 * $dbu)}]

proc add_diode {net x y} {
  set block [ord::get_db_block]
  set name "slice_antenna_[incr ::chn_diode_count]"
  set inst [odb::dbInst_create $block $::chn_diode_master $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# CHANNEL BLOCKAGES
# Some slice pins face a channel, and their diodes belong there. The hard
# blockages over channels A, B and C would refuse them, so from here on they
# are soft: placement is done, and the legalizer may still use the channels.
set channels 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} {
    continue
  }
  set box [$blockage getBBox]
  foreach channel $::chn_channels {
    lassign $channel name direction x0 y0 x1 y1
    if {$name in {A B C} && abs([$box xMin] - round($x0 * $dbu)) <= 1 && abs([$box yMin] - round($y0 * $dbu)) <= 1} {
      $blockage setSoft
      incr channels
      break
    }
  }
}
if {$channels != 3} {
  error "found $channels channel blockages, not 3"
}

# DIODES
set ::chn_diode_master $diode
set ::chn_diode_count 0
set inputs 0
set gates 0
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "chn_slice"} {
    continue
  }
  set edge [$slice getBBox]
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # Just outside the slice edge nearest the pin.
      lassign [$iterm getAvgXY] found x y
      set distances [list [expr {$x - [$edge xMin]}] west [expr {[$edge xMax] - $x}] east \
                          [expr {$y - [$edge yMin]}] south [expr {[$edge yMax] - $y}] north]
      set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
      switch $side {
        west  { set x [expr {[$edge xMin] - $step - [$diode getWidth]}] }
        east  { set x [expr {[$edge xMax] + $step}] }
        south { set y [expr {[$edge yMin] - $step - [$diode getHeight]}] }
        north { set y [expr {[$edge yMax] + $step}] }
      }
      add_diode $net $x $y
      incr inputs
    } else {
      foreach load [$net getITerms] {
        if {[$load isOutputSignal] || [[[$load getInst] getMaster] isBlock]} {
          continue
        }
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
        incr gates
      }
    }
  }
}
puts "slice antennas: $inputs diodes beside slice inputs, $gates beside gates that slices drive"

global_connect
detailed_placement

# The diodes stay where they are through the repairs that follow.
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $diode && [string match slice_antenna_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
check_placement -verbose
