# SLICE 3 SAMPLE BUFFERS
# Slice 3's samples enter at the west end of the south edge and reach the
# slice up channel C. Global placement can leave their port buffers at the
# channel's north mouth, so that the nets cross the hub and come down the
# channel beside the hub's own traffic. Each buffer goes to the strip under
# slice 2, beside the channel's south mouth, ahead of repair and legalisation.
source $::env(CHN_OUTLINE_TCL)
set block [ord::get_db_block]

set mouth {}
foreach channel $::chn_channels {
  lassign $channel name direction x0 y0 x1 y1
  if {$name eq "C"} {
    set mouth [list $x0 $y0]
  }
}
if {$mouth eq ""} {
  error "no channel C in the outline"
}
lassign $mouth mouth_x mouth_y

set buffers {}
foreach port [$block getBTerms] {
  if {![string match {smp3_*} [$port getName]] || [$port getIoType] ne "INPUT"} {
    continue
  }
  foreach pin [[$port getNet] getITerms] {
    set inst [$pin getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
}
if {[llength $buffers] == 0} {
  error "no port buffer on slice 3's samples"
}

set pitch [ord::microns_to_dbu 6]
set x [expr {[ord::microns_to_dbu $mouth_x] - $pitch * [llength $buffers]}]
set y [expr {[ord::microns_to_dbu $mouth_y] / 2}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffers] {
  $inst setLocation $x $y
  incr x $pitch
}
puts "Slice 3 sample buffers placed at channel C's south mouth: [llength $buffers]"
