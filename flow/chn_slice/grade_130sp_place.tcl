# SPARE CLUSTERS
# The sequencer, the FFT's control and the residue checks draw clusters
# closer. The slice has no keep-out of its own beyond its blockages.
set ::spare_share 0.015
set ::spare_control {^u_sequencer|state|count|address|valid|check|residue|mismatch|phase}
set ::spare_keep_outs {}
set ::spare_exception {^$}
source $::env(SLICE_FLOW_SCRIPTS)/spare_cells.tcl
