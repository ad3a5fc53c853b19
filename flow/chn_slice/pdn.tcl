# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 stripes are the slice's supply pins, where the top's TopMetal2
# straps land. Nothing is drawn on TopMetal2 here.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Metal5 stripes lie in the middle of a row, 1.4 um clear of the Metal1 rails.
# A wider stripe sits too close to the rails' via stacks up to TopMetal1, and
# the grid generator then leaves those rails unconnected.
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -spacing 36.8 -pitch 75.6 -offset 20.29
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -spacing 34.8 -pitch 75.6 -offset 18.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAMs' supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 pins. Metal5
# stripes cross them every 20 um, so that each VDD! segment, which spans only
# the lower 47 um of the macro, gets two crossings.
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells $::env(CHN_SLICE_SRAMS)
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
