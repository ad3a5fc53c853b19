# SPARE CLUSTERS
# The smallest cluster of which two neighbours hold a change the size of
# IRQ_MASK (three NAND2, two NOR2, three inverters, two multiplexers, an
# AND-OR-invert gate and a flip-flop), and as many clusters as the reach of
# 150 um needs. Their clock gates go onto the tree's leaves once it is built
# (spare_detach.tcl and spare_leaves.tcl). The sequencer, the FFT's control
# and the residue checks draw clusters closer.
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
set ::spare_control {^u_sequencer|state|count|address|valid|check|residue|mismatch|phase}
set ::spare_keep_outs {}
set ::spare_exception {^$}
set ::spare_exception_areas {}
source $::env(SLICE_FLOW_SCRIPTS)/spare_cells.tcl
