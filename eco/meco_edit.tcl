set out $::env(ECO_OUT)
file mkdir $out
read_db $::env(ECO_DB)
set ::eco_block [ord::get_db_block]
set ::eco_log [open $out/edit.log w]
set ::eco_touched [dict create]
set ::eco_new_nets {}
set ::eco_moved_loads {}
# A mapping that is not made of spare cells, such as a trial on a layout
# without spares, can lift the check on where moved loads go.
set ::eco_any_driver [expr {[info exists ::env(ECO_ANY_DRIVER)] && $::env(ECO_ANY_DRIVER) eq "1"}]

proc eco_note {text} {
  puts $::eco_log $text
  puts "eco: $text"
}

proc eco_fail {text} {
  puts $::eco_log "error: $text"
  close $::eco_log
  error "eco: $text"
}

proc eco_touch {net} {
  dict set ::eco_touched [$net getName] 1
}

proc eco_spare {inst} {
  return [string match spare* [$inst getName]]
}

proc eco_find_inst {name} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name"
  }
  return $inst
}

proc eco_find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "[$inst getName] has no pin $pin"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    eco_fail "[$inst getName]/$pin is a supply pin"
  }
  return $iterm
}

proc eco_find_net {name} {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} {
    eco_fail "no net $name"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    eco_fail "net $name is a supply or special net"
  }
  return $net
}

# The flow marks spares and some nets dont_touch, which odb enforces on
# every connection, so the flags are lifted for the change alone.
proc eco_with_flags {inst net body} {
  set inst_flag [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set net_flag 0
  if {$net ne "NULL"} {
    set net_flag [$net isDoNotTouch]
    $net setDoNotTouch 0
  }
  uplevel 1 $body
  $inst setDoNotTouch $inst_flag
  if {$net ne "NULL"} {
    $net setDoNotTouch $net_flag
  }
}

# MAPPING PROCEDURES
proc eco_net {name} {
  if {[$::eco_block findNet $name] ne "NULL"} {
    eco_fail "net $name exists already"
  }
  set net [odb::dbNet_create $::eco_block $name]
  $net setSigType SIGNAL
  lappend ::eco_new_nets $name
  eco_touch $net
  eco_note "net $name created"
  return $net
}

proc eco_connect {inst_name pin net_name} {
  set inst [eco_find_inst $inst_name]
  set iterm [eco_find_pin $inst $pin]
  set net [eco_find_net $net_name]
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq $net_name} {
    eco_fail "$inst_name/$pin is on $net_name already"
  }
  if {![eco_spare $inst]} {
    if {![$iterm isInputSignal]} {
      eco_fail "$inst_name is no spare, and $pin is not an input"
    }
    lappend ::eco_moved_loads [list $inst_name $pin $net_name]
  }

  set old_name -
  if {$old ne "NULL"} {
    set old_name [$old getName]
    eco_touch $old
    eco_with_flags $inst $old {
      $iterm disconnect
    }
  }
  eco_with_flags $inst $net {
    $iterm connect $net
  }
  eco_touch $net
  set role [expr {[eco_spare $inst] ? "spare" : "load"}]
  eco_note "connect $role $inst_name/$pin: $old_name -> $net_name"
}

proc eco_disconnect {inst_name pin} {
  set inst [eco_find_inst $inst_name]
  set iterm [eco_find_pin $inst $pin]
  if {![eco_spare $inst]} {
    eco_fail "$inst_name is no spare, so $pin may not be left open"
  }
  set old [$iterm getNet]
  if {$old eq "NULL"} {
    eco_fail "$inst_name/$pin is open already"
  }
  eco_touch $old
  eco_with_flags $inst $old {
    $iterm disconnect
  }
  eco_note "disconnect $inst_name/$pin from [$old getName]"
}

# CELLS BEFORE
# Name, master, place and orientation of every cell, fill included, so that
# any cell that the mapping adds, moves, resizes or removes is caught.
proc eco_cells {} {
  set cells {}
  foreach inst [$::eco_block getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort -index 0 $cells]
}
set cells_before [eco_cells]

# MAPPING
eco_note "database $::env(ECO_DB)"
eco_note "mapping $::env(ECO_MAP)"
source $::env(ECO_MAP)

# CHECKS
if {[eco_cells] ne $cells_before} {
  eco_fail "the mapping changed the cells: a metal-only change adds, moves, resizes and removes none"
}
if {[dict size $::eco_touched] == 0} {
  eco_fail "the mapping changed no net"
}

proc eco_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] in {OUTPUT INOUT}} {
      lappend drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend drivers [$bterm getName]
    }
  }
  return $drivers
}

foreach name [dict keys $::eco_touched] {
  set net [$::eco_block findNet $name]
  set drivers [eco_drivers $net]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[llength $drivers] > 1} {
    eco_fail "net $name has [llength $drivers] drivers: $drivers"
  }
  if {[llength $drivers] == 0 && $pins > 0} {
    eco_fail "net $name has loads and no driver"
  }
  if {$pins < 2} {
    eco_note "net $name is left with $pins pin(s)"
  }
}

# A load of the base design may only move to a net that a spare drives.
foreach move $::eco_moved_loads {
  lassign $move inst_name pin net_name
  set net [$::eco_block findNet $net_name]
  set by_spare 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [eco_spare [$iterm getInst]]} {
      set by_spare 1
    }
  }
  if {!$by_spare} {
    if {$::eco_any_driver} {
      eco_note "allowed by ECO_ANY_DRIVER: $inst_name/$pin moved to $net_name, which no spare drives"
    } else {
      eco_fail "$inst_name/$pin moved to $net_name, which no spare drives"
    }
  }
}

# WIRES OF TOUCHED NETS
set changed [lsort [dict keys $::eco_touched]]
set destroyed 0
foreach name $changed {
  set net [$::eco_block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
eco_note "[llength $changed] nets changed, [llength $::eco_new_nets] new, $destroyed wires removed"

# OUTPUTS
set list [open $out/changed_nets.txt w]
puts $list [join $changed "\n"]
close $list
write_def $out/patched.def
close $::eco_log
