# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRIPES OF THE SLICES
# The top's TopMetal1 stripes continue those of the slices: width, pitch and
# the place of each net are read from the slice's supply pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice [$block findInst u_slice2]
set stripes {}
foreach net {VDD VSS} {
  set centres {}
  foreach mterm [[$slice getMaster] getMTerms] {
    if {[$mterm getName] ne $net} { continue }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
        }
      }
    }
  }
  dict set stripes $net [lsort -real -unique $centres]
}
set vdd [dict get $stripes VDD]
set vss [dict get $stripes VSS]
set pitch [expr {[lindex $vdd 1] - [lindex $vdd 0]}]
set slice_x [expr {[lindex [$slice getLocation] 0] / double($dbu)}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set first_vdd [expr {fmod($slice_x + [lindex $vdd 0] - $core_x, $pitch)}]
set gap [expr {fmod([lindex $vss 0] - [lindex $vdd 0] + $pitch, $pitch) - $width}]
puts "TopMetal1 stripes: width $width, pitch $pitch, VDD at $first_vdd from the core edge, gap $gap"

# CORE GRID
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins TopMetal1
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $width -pitch $pitch -offset $first_vdd -spacing $gap \
  -starts_with POWER -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}

# SRAMS
# Metal5 stripes cross the SRAMs' Metal4 supply pins and reach up to TopMetal1.
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_1P_.*} -halo 2 -starts_with POWER
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}
