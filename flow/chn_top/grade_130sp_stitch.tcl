# STRIP E
# Release 1.3's slice views moved the top's synthesis, and its global
# placement put 30 cells into the lowest 260 um of strip E, against 7 in
# release 1.2. The nets to them took channel E to 62.0% of its tracks. A soft
# blockage keeps the strip's first 400 um above the hub for wires; the
# slices' reset registers are still legalized into it.
source $::env(CHN_OUTLINE_TCL)
foreach channel $::chn_channels {
  lassign $channel name direction x0 y0 x1 y1
  if {$name eq "E"} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu [expr {$y0 + 400}]]]
    $blockage setSoft
    puts "strip E: no cells from global placement over ($x0 $y0) ($x1 [expr {$y0 + 400}])"
  }
}

source $::env(CHN_TOP_FLOW_DIR)/scan_stitch.tcl
