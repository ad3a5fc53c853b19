foreach lef $::env(GRID_LEFS) {
  read_lef $lef
}
read_def $::env(GRID_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $::env(GRID_OUT) w]

proc microns {values} {
  global units
  lmap value $values { format %.4f [expr {double($value) / $units}] }
}

# SUPPLY NETS
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  puts $out "net $name [$net getSigType]"

  # Stripes, rails and the vias between them
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out "wire $name [[$box getTechLayer] getName] [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      set cuts {}
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        set placed [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                         [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        if {[$layer getType] eq "CUT"} {
          dict lappend cuts [$layer getName] $placed
        } else {
          puts $out "wire $name [$layer getName] [microns $placed]"
        }
      }
      dict for {layer boxes} $cuts {
        set xs [concat {*}[lmap placed $boxes { list [lindex $placed 0] [lindex $placed 2] }]]
        set ys [concat {*}[lmap placed $boxes { list [lindex $placed 1] [lindex $placed 3] }]]
        set bounds [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                         [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
        puts $out "via $name $layer [microns $bounds] [llength $boxes]"
      }
    }
  }

  # Block pins, and the supply pins of cells and macros, which the solver also meshes
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        puts $out "wire $name [[$box getTechLayer] getName] [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
      }
    }
  }
  foreach iterm [$net getITerms] {
    set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "wire" : "pin"}]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      puts $out "$kind $name [$layer getName] [microns [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]"
    }
  }
}
close $out
