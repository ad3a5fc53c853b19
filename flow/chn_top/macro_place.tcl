source $::env(CHN_OUTLINE_TCL)
set block [ord::get_db_block]

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "placed [$inst getName] ([[$inst getMaster] getName]) at $x $y $orient"
}

# SLICES
# Slice b takes the slot of u_slice<b> in the outline.
set slices [instances_of chn_slice]
if {[llength $slices] != 4} {
  utl::error FLW 1 "expected four chn_slice instances, found [llength $slices]"
}
foreach inst $slices slot $::chn_slices {
  lassign $slot name x y orient
  if {[$inst getName] ne $name} {
    utl::error FLW 2 "slice [$inst getName] has no slot of its own (next slot is $name)"
  }
  place_fixed $inst $x $y $orient
}

# SRAMS
# The gain memory takes the west slot, beside the merger. The coefficient
# sets follow in the order of their instance names.
set gain [instances_of RM_IHPSG13_1P_256x16*]
set coef [instances_of RM_IHPSG13_1P_256x32*]
if {[llength $gain] != 1 || [llength $coef] != 2} {
  utl::error FLW 3 "expected one 256x16 and two 256x32 SRAMs, found [llength $gain] and [llength $coef]"
}
foreach inst [concat $gain $coef] slot $::chn_srams {
  lassign $slot role master x y orient
  if {[[$inst getMaster] getName] ne $master} {
    utl::error FLW 4 "SRAM [$inst getName] does not fit the $role slot"
  }
  place_fixed $inst $x $y $orient
}
