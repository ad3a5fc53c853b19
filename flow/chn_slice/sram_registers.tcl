# KEEP-OUT BANDS
# The rows along each SRAM's pin edge are an exclusive region: only the
# registers that capture that SRAM's outputs are placed there, right at the
# pins, and the rest of the band stays free. Without it the placer pulls the
# FFT's pin-side registers up to 180 um towards the butterfly. The regions are
# removed again before hold repair, which then puts its delay cells for the
# SRAM inputs into the free rows.
source $::env(SLICE_FLOORPLAN_VALUES)

set block [ord::get_db_block]
set flops {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
           sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match RM_IHPSG13_2P_* $master]} {
    continue
  }

  set registers {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] getName] in $flops} {
        lappend registers [$load getInst]
      }
    }
  }
  if {![llength $registers]} {
    continue
  }

  # The band is the one of the floorplan that starts at this SRAM's west side
  # and lies nearest to it.
  set box [$inst getBBox]
  set west [ord::dbu_to_microns [$box xMin]]
  set south [ord::dbu_to_microns [$box yMin]]
  set north [ord::dbu_to_microns [$box yMax]]
  set edges {}
  set nearest 1e9
  foreach band $floorplan_keepout_bands {
    lassign $band x1 y1 x2 y2
    set distance [expr {min(abs($y2 - $south), abs($y1 - $north))}]
    if {abs($x1 - $west) < 0.01 && $distance < $nearest} {
      set nearest $distance
      set edges [lmap value $band { ord::microns_to_dbu $value }]
    }
  }
  if {$nearest > 4.0} {
    error "no keep-out band lies along the pin edge of [$inst getName]"
  }
  set name "pins_[$inst getName]"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$edges
  set group [odb::dbGroup_create $region $name]
  foreach register $registers {
    $group addInst $register
  }
  puts "SRAM [$inst getName]: [llength $registers] read registers held to its pin edge"
}
