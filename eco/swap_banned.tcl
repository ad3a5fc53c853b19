# Kit update on the frozen routed database. Every banned cell takes the
# allowed cell of the same function with the same pins, the unchanged cells
# stay where they are, and the signal wiring is taken off for the flow's
# routing stages, which run again under the updated kit.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)

set block [ord::get_db_block]
set db [ord::get_db]

# REPLACEMENTS
# The two longer delay gates become the shortest one. The hold repair of the
# routing stages then makes up what they lose.
set replacement [dict create \
  sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 \
  sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 \
  sg13g2_buf_1 sg13g2_buf_2 \
  sg13g2_inv_1 sg13g2_inv_2 \
  sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 \
  sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2]

set file [open $::env(PLATFORM_DIR)/banned_cells.txt]
set banned [split [string trim [read $file]]]
close $file
foreach cell $banned {
  if {![dict exists $replacement $cell]} {
    utl::error FLW 30 "the kit bans $cell, which has no replacement here"
  }
}

# MACROS AND PORTS BEFORE
set fixed_before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend fixed_before [list [$inst getName] [$inst getLocation] [$inst getOrient]]
  }
}

# SWAPS
set swapped {}
set counts [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $replacement $name]} {
    continue
  }
  set master [$db findMaster [dict get $replacement $name]]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    utl::error FLW 31 "[$inst getName]: $name could not become [dict get $replacement $name]"
  }
  lappend swapped $inst
  set is_swapped([$inst getName]) 1
  dict incr counts $name
}
dict for {name count} $counts {
  puts "swapped $count $name for [dict get $replacement $name]"
}

# CLOCK TREE RESIZES
# A level may list clock-tree cells to take another size, so that the tree's
# spread comes back after the swaps. They are legalised with the swapped cells.
if {[info exists ::env(ECO_RESIZE)] && $::env(ECO_RESIZE) ne ""} {
  set file [open $::env(ECO_RESIZE)]
  set lines [split [read $file] "\n"]
  close $file
  set resized 0
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name target
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 35 "resize list: no instance $name"
    }
    set master [$db findMaster $target]
    if {$master eq "NULL" || ![$inst swapMaster $master]} {
      utl::error FLW 36 "resize list: $name could not become $target"
    }
    if {![info exists is_swapped($name)]} {
      lappend swapped $inst
      set is_swapped($name) 1
    }
    incr resized
  }
  puts "resized $resized clock tree cells from [file tail $::env(ECO_RESIZE)]"
}

# LEGALISATION
# Only the swapped cells may move: the others are locked while the wider
# cells are legalised into the space that the fill cells leave.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists is_swapped([$inst getName])]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst $swapped {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    utl::error FLW 32 "[$inst getName] is not placed after legalisation"
  }
}

# MACROS AFTER
set fixed_after {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend fixed_after [list [$inst getName] [$inst getLocation] [$inst getOrient]]
  }
}
if {$fixed_after ne $fixed_before} {
  utl::error FLW 33 "a macro moved or turned during the kit update"
}

# SIGNAL WIRING
# Pins of every swapped cell changed shape, and most nets touch one, so the
# routing stages route every signal net again. Supply wiring stays.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "kit update: [llength $swapped] cells swapped, [llength [$block getInsts]] instances, $unrouted nets to route again"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} {
    utl::error FLW 34 "[$inst getName] is still a [[$inst getMaster] getName]"
  }
}

write_db $::env(ECO_OUT)
