# SPARE CLOCK GATES ON LEAVES
# Each spare clock gate is clocked from the nearest leaf net of its domain's
# built tree that still has a load slot under the kit's fanout limit of 8.
# On the root net the gates drew the tree builder out to the clusters and
# raised the latency of every register (release 1.3's base record), so
# spare_detach.tcl takes them off before the tree is built.
set block [ord::get_db_block]
set fanout_limit 8

proc um {value} {
  ord::dbu_to_microns $value
}

# LEAF NETS
# Nets of the free-running tree that clock at least one register or clock
# gate, reached from the clock port through the tree's buffers and
# inverters, with the clock's own polarity. Gated branches are left out.
proc leaf_nets {net inverted} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master kind]} {
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend leaves {*}[leaf_nets [$out getNet] [expr {$inverted ^ [string match *inv_ $kind]}]]
        }
      }
    } elseif {[regexp {^sg13g2_(sdfrbp|slgcp)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  set driven [expr {[lsearch -exact [lmap iterm [$net getITerms] {$iterm getIoType}] OUTPUT] >= 0}]
  if {$registers && $driven && !$inverted} {
    lappend leaves $net
  }
  return $leaves
}

if {![info exists ::spare_gate_clocks]} {
  error "spare leaves: the spare clock gates were not taken off before the tree"
}
set leaves {}
dict for {gate_name domain} $::spare_gate_clocks {
  if {![dict exists $leaves $domain]} {
    dict set leaves $domain [leaf_nets [[$block findBTerm $domain] getNet] 0]
    if {![llength [dict get $leaves $domain]]} {
      error "spare leaves: the $domain tree has no leaf net"
    }
  }
}

# CHOICE
# The distance to a leaf is that to the nearest cell on it, since its wire
# already reaches there.
set loads {}
dict for {gate_name domain} $::spare_gate_clocks {
  set gate [$block findInst $gate_name]
  set clock_pin [$gate findITerm CLK]
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  set best_distance 1e12
  foreach net [dict get $leaves $domain] {
    set name [$net getName]
    if {![dict exists $loads $name]} {
      dict set loads $name [expr {[llength [$net getITerms]] - 1}]
    }
    if {[dict get $loads $name] >= $fanout_limit} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] cell_x cell_y
      set distance [expr {abs($cell_x - $gate_x) + abs($cell_y - $gate_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "spare leaves: no $domain leaf net has a load slot left for [$gate getName]"
  }
  $clock_pin connect $best
  dict incr loads [$best getName]
  puts [format "spare leaves: %s on %s, %.1f um away, %d loads" [$gate getName] [$best getName] \
    [um $best_distance] [dict get $loads [$best getName]]]
}
