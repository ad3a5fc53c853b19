# SPARE CLUSTERS
# The derivative's small clusters, as many as the reach of 150 um needs.
# Their clock gates go onto the tree's leaves once it is built
# (spare_detach.tcl and spare_leaves.tcl). The sequencer, the FFT's control
# and the residue checks draw clusters closer.
source $::env(SLICE_FLOW_SCRIPTS)/spare_small_cluster.tcl
set ::spare_control {^u_sequencer|state|count|address|valid|check|residue|mismatch|phase}
set ::spare_keep_outs {}
set ::spare_exception {^$}
set ::spare_exception_areas {}
source $::env(SLICE_FLOW_SCRIPTS)/spare_cells.tcl
