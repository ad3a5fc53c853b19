# The grid stops a few microns short of each slice. Each TopMetal1 supply
# column of a slice is covered by a piece of TopMetal1 of its net that runs
# over the whole column and meets the top's stripe in line with it at both
# ends. The chip's TopMetal2 straps cross these pieces as they cross the
# stripes, so the slices are fed from above and not only at their column
# ends. A column off the pitch (the slice's grid adds one at its core edge)
# has no stripe in line and is reached through the slice's own grid.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set reach [expr {int(30 * $dbu)}]

proc stripe_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

set joined 0
set skipped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "chn_slice"} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} { continue }

    # COLUMNS OF THE PIN
    set columns [dict create]
    foreach pin [$iterm getGeometries] {
      lassign $pin pin_layer rect
      if {$pin_layer ne $layer} { continue }
      set key "[$rect xMin] [$rect xMax]"
      if {[dict exists $columns $key]} {
        lassign [dict get $columns $key] low high
        dict set columns $key [list [expr {min($low, [$rect yMin])}] [expr {max($high, [$rect yMax])}]]
      } else {
        dict set columns $key [list [$rect yMin] [$rect yMax]]
      }
    }
    if {[dict size $columns] == 0} {
      utl::error FLW 21 "[$inst getName]/[[$iterm getMTerm] getName] has no TopMetal1 stripe"
    }

    # COLUMN COVERS
    set stripes [stripe_boxes $net $layer]
    set bridge [odb::dbSWire_create $net ROUTED]
    set pin_joined 0
    set pin_skipped 0
    dict for {key ends} $columns {
      lassign $key x0 x1
      lassign $ends low high
      set column_joined 0
      set bottom $low
      set top $high
      foreach stripe $stripes {
        if {[$stripe xMin] != $x0 || [$stripe xMax] != $x1} { continue }
        if {[$stripe yMax] <= $low && $low - [$stripe yMax] < $reach} {
          set bottom [$stripe yMax]
          incr column_joined
        } elseif {[$stripe yMin] >= $high && [$stripe yMin] - $high < $reach} {
          set top [$stripe yMin]
          incr column_joined
        }
      }
      if {$column_joined == 0} {
        incr pin_skipped
      } else {
        odb::dbSBox_create $bridge $layer $x0 $bottom $x1 $top STRIPE
      }
      incr pin_joined $column_joined
    }
    if {$pin_skipped > 1} {
      utl::error FLW 20 "[$inst getName]/[[$iterm getMTerm] getName]: $pin_skipped of [dict size $columns] columns meet no top stripe"
    }
    incr joined $pin_joined
    incr skipped $pin_skipped
  }
}
puts "joined $joined ends of slice supply columns to the top grid, $skipped columns off the pitch"

# CONNECTIVITY
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
