# SLICE RESET REGISTERS
# After global placement each slice's reset register is moved just outside
# the slice, beside its rst_n pin, so that the release reaches the slice from
# there and only the register's own clear crosses the L. Repair and
# detailed placement follow, so the register is legalised and its nets are
# buffered where it now stands. The tie cell of its data input goes with it.
source $::env(CHN_OUTLINE_TCL)
set block [ord::get_db_block]
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set offset [ord::microns_to_dbu 4]
set depth [ord::microns_to_dbu 20]
set half_span [expr {2 * $row_height}]

# The core reset's synchroniser, from which each register's clear arrives
set synchroniser {}
foreach inst [$block getInsts] {
  if {[string match {u_core_reset.stages\\\[1\\\]*} [$inst getName]]
      && [string match sg13g2_*dfr* [[$inst getMaster] getName]]} {
    set synchroniser [$inst getBBox]
  }
}
if {$synchroniser eq ""} {
  error "no core reset synchroniser"
}
set source_x [expr {([$synchroniser xMin] + [$synchroniser xMax]) / 2}]
set source_y [expr {([$synchroniser yMin] + [$synchroniser yMax]) / 2}]

foreach slice [$block getInsts] {
  if {![regexp {^u_slice(\d)$} [$slice getName] -> index]} {
    continue
  }
  set registers {}
  set ties {}
  foreach inst [$block getInsts] {
    if {![regexp "^slice_reset_release\\\\\\\[$index\\\\\\\]\\\$_DFF" [$inst getName]]} {
      continue
    }
    if {[string match sg13g2_*dfr* [[$inst getMaster] getName]]} {
      lappend registers $inst
    } else {
      lappend ties $inst
    }
  }
  if {[llength $registers] != 1} {
    error "slice $index has [llength $registers] reset registers"
  }
  set pin [$slice findITerm rst_n]
  set pin_box [$pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set box [$slice getBBox]

  # Outward from the slice edge nearest the pin
  set distances [list \
    east [expr {[$box xMax] - $x}] west [expr {$x - [$box xMin]}] \
    north [expr {[$box yMax] - $y}] south [expr {$y - [$box yMin]}]]
  set side east
  foreach {name distance} $distances {
    if {$distance < [dict get $distances $side]} {
      set side $name
    }
  }
  set edge $side
  set side "$edge edge"
  switch $edge {
    east  { set area [list [expr {[$box xMax] + $offset}] [expr {$y - $half_span}] \
                           [expr {[$box xMax] + $offset + $depth}] [expr {$y + $half_span}]] }
    west  { set area [list [expr {[$box xMin] - $offset - $depth}] [expr {$y - $half_span}] \
                           [expr {[$box xMin] - $offset}] [expr {$y + $half_span}]] }
    north { set area [list [expr {$x - $depth / 2}] [expr {[$box yMax] + $offset}] \
                           [expr {$x + $depth / 2}] [expr {[$box yMax] + $offset + 2 * $half_span}]] }
    south { set area [list [expr {$x - $depth / 2}] [expr {[$box yMin] - $offset - 2 * $half_span}] \
                           [expr {$x + $depth / 2}] [expr {[$box yMin] - $offset}]] }
  }

  # Channels A, B and C take no cells, so a register whose pin faces one of
  # them stands at the mouth of that channel nearer the synchroniser, and its
  # output runs along the channel as the reset did before.
  foreach channel $::chn_channels {
    lassign $channel name direction x0 y0 x1 y1
    if {$name ni {A B C}} {
      continue
    }
    lassign [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}] x0 y0 x1 y1
    lassign $area ax0 ay0 ax1 ay1
    if {$ax1 <= $x0 || $ax0 >= $x1 || $ay1 <= $y0 || $ay0 >= $y1} {
      continue
    }
    if {$direction eq "vertical"} {
      set height [expr {$ay1 - $ay0}]
      if {abs($source_y - $y1) < abs($source_y - $y0)} {
        set area [list $ax0 [expr {$y1 + $offset}] $ax1 [expr {$y1 + $offset + $height}]]
      } else {
        set area [list $ax0 [expr {$y0 - $offset - $height}] $ax1 [expr {$y0 - $offset}]]
      }
    } else {
      set width [expr {$ax1 - $ax0}]
      if {abs($source_x - $x1) < abs($source_x - $x0)} {
        set area [list [expr {$x1 + $offset}] $ay0 [expr {$x1 + $offset + $width}] $ay1]
      } else {
        set area [list [expr {$x0 - $offset - $width}] $ay0 [expr {$x0 - $offset}] $ay1]
      }
    }

    # Clear of the channel's own width too, on the synchroniser's side, so
    # that only the register's output runs along the channel.
    lassign $area ax0 ay0 ax1 ay1
    if {$direction eq "vertical"} {
      set width [expr {$ax1 - $ax0}]
      if {$source_x > $x1} {
        set area [list [expr {$x1 + $offset}] $ay0 [expr {$x1 + $offset + $width}] $ay1]
      } else {
        set area [list [expr {$x0 - $offset - $width}] $ay0 [expr {$x0 - $offset}] $ay1]
      }
    } else {
      set height [expr {$ay1 - $ay0}]
      if {$source_y > $y1} {
        set area [list $ax0 [expr {$y1 + $offset}] $ax1 [expr {$y1 + $offset + $height}]]
      } else {
        set area [list $ax0 [expr {$y0 - $offset - $height}] $ax1 [expr {$y0 - $offset}]]
      }
    }
    set side "mouth of channel $name"
  }

  lassign $area ax0 ay0 ax1 ay1
  set register [lindex $registers 0]
  set master [$register getMaster]
  set x [expr {($ax0 + $ax1 - [$master getWidth]) / 2}]
  set y [expr {($ay0 + $ay1 - [$master getHeight]) / 2}]
  $register setLocation $x $y
  foreach tie $ties {
    $tie setLocation $x $y
  }
  puts "slice $index reset register moved to ([format %.1f [ord::dbu_to_microns $x]]\
    [format %.1f [ord::dbu_to_microns $y]]) um, beside the $side"
}
