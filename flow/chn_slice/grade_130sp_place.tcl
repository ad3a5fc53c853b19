# SPARE CLUSTERS
# The sequencer, the FFT's control and the residue checks draw clusters
# closer. Its keep-outs are the blockages between the SRAMs of a pair and the
# bands along the SRAM pin edges, which are regions.
set ::spare_share 0.015
set ::spare_control {^u_sequencer|state|count|address|valid|check|residue|mismatch|phase}
set ::spare_keep_outs {}
set ::spare_exception {^$}
set ::spare_exception_areas {}
source $::env(SLICE_FLOW_SCRIPTS)/spare_cells.tcl
