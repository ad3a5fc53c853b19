# ANTENNAS
# The same margin once more on the detailed routes, which run longer than
# their global routes, and the router mends what the repair touched.
if {[repair_antennas -ratio_margin 20] || [check_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
}
