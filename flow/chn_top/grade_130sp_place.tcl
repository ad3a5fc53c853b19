# SPARE CLUSTERS
# The AXI and core registers and the merger's control draw clusters closer.
# No cluster goes into channels A, B and C or strips E and E', so the
# registers that stand in the strips (the slices' reset registers and the
# coefficient flight registers beside slice 0) are the stated exception to
# the reach.
set ::spare_share 0.015
set ::spare_control {^u_axi|^u_core|^u_merger\.(.*tag|issue|retire|tail|check|state|count)}
source $::env(CHN_OUTLINE_TCL)
set ::spare_keep_outs {}
foreach channel $::chn_channels {
  lassign $channel name direction x0 y0 x1 y1
  lappend ::spare_keep_outs [list "channel $name" $x0 $y0 $x1 $y1]
}
# The merger's output registers sit below the output pins at the mouth of
# strip E. A cluster there pushed them into the strip, and channel E's share
# rose from 57.2% to 62.0% of its tracks, so that corner is kept clear too.
lassign $::chn_out_window out_low out_high
lassign $::chn_notch notch_x notch_y
lappend ::spare_keep_outs [list "output pins" [expr {$out_low - 40}] [expr {$notch_y - 100}] [expr {$out_high + 40}] $notch_y]
set ::spare_exception {^slice_reset_release}
source $::env(CHN_TOP_FLOW_DIR)/../scripts/spare_cells.tcl
