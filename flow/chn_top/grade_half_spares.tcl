# SPARE CLUSTERS
# The derivative's small clusters, as many as the reach needs, with the
# clock gates on the tree's leaves. The AXI and core registers and the
# merger's control draw clusters closer. No cluster goes into channels A, B and C or strips E
# and E', so the registers that stand in the strips are the stated exception
# to the reach.
source $::env(CHN_TOP_FLOW_DIR)/../scripts/spare_small_cluster.tcl
set ::spare_control {^u_axi|^u_core|^u_merger\.(.*tag|issue|retire|tail|check|state|count)}
source $::env(CHN_OUTLINE_TCL)
set ::spare_keep_outs {}
foreach channel $::chn_channels {
  lassign $channel name direction x0 y0 x1 y1
  lappend ::spare_keep_outs [list "channel $name" $x0 $y0 $x1 $y1]
}
set ::spare_exception_areas $::spare_keep_outs
set ::spare_exception {^$}
# A cluster centre 12 um east of channel B left a gate in it after
# legalization.
set ::spare_site_margin 20
source $::env(CHN_TOP_FLOW_DIR)/../scripts/spare_cells.tcl
