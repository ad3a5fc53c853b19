# Global route hooks of the 130 MHz grade's top
source $::env(CHN_TOP_FLOW_DIR)/slice_antennas.tcl
source $::env(CHN_TOP_FLOW_DIR)/slice_clock_antennas.tcl

# CHANNEL C
# Channel C carries slice 2's pins and slice 3's samples on 130 vertical
# tracks, so through nets between the hub and the south edge are sent round
# it through strip E'. A lower capacity of Metal4 in the channel makes that
# detour the cheaper route for them.
foreach channel $::chn_channels {
  lassign $channel name direction x0 y0 x1 y1
  if {$name eq "C"} {
    set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer Metal4 -adjustment 0.3
  }
}
