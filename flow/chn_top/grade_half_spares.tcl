# SPARE CLUSTERS
# The slice's small cluster, as many as the reach needs, with the clock gates
# on the tree's leaves. The AXI and core registers and the merger's control
# draw clusters closer. No cluster goes into channels A, B and C or strips E
# and E', so the registers that stand in the strips are the stated exception
# to the reach.
set ::spare_share 0.0
set ::spare_content {
  nand2_0 sg13g2_nand2_1 high
  nand2_1 sg13g2_nand2_1 high
  nor2_0 sg13g2_nor2_1 low
  inv_0 sg13g2_inv_2 high
  inv_1 sg13g2_inv_2 low
  mux2_0 sg13g2_mux2_1 low
  aoi_0 sg13g2_a21oi_1 high
  delay_0 sg13g2_dlygate4sd1_1 low
}
set ::spare_extra_delays {}
set ::spare_control {^u_axi|^u_core|^u_merger\.(.*tag|issue|retire|tail|check|state|count)}
source $::env(CHN_OUTLINE_TCL)
set ::spare_keep_outs {}
foreach channel $::chn_channels {
  lassign $channel name direction x0 y0 x1 y1
  lappend ::spare_keep_outs [list "channel $name" $x0 $y0 $x1 $y1]
}
set ::spare_exception_areas $::spare_keep_outs
set ::spare_exception {^$}
source $::env(CHN_TOP_FLOW_DIR)/../scripts/spare_cells.tcl
