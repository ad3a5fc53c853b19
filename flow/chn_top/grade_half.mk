# HALF-RATE DERIVATIVE (RELEASE 1.4)
# Flow settings of the derivative's top, read after the top's own. It keeps
# release 1.0's flow constraints.

# PLACE
# After global placement, the AXI reset synchroniser's clears get their delay
# gates and slice 3's sample buffers go to channel C's south mouth, as in
# release 1.2.
export POST_GLOBAL_PLACE_TCL = $(CHN_TOP_FLOW)/grade_half_place.tcl

# STRIP E
# The derivative built without spares put channel E at 60.1% of its tracks
# at global route, and with them at 51.9%, from cells that global placement
# leaves in the strip. Release 1.3's soft blockage over the strip's first
# 400 um above the hub keeps it for wires.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CHN_TOP_FLOW)/grade_130sp_stitch.tcl

# ROUTE
# Diodes beside the slices' clock pins as well as their inputs, and less
# Metal4 for through nets in channel C, as in the 130 MHz grade.
export PRE_GLOBAL_ROUTE_TCL = $(CHN_TOP_FLOW)/grade_half_global_route.tcl

# KIT
# The updated kit's banned cells are barred from the floorplan's repair on.
export PRE_FLOORPLAN_TCL = $(CHN_ROOT)/flow/scripts/dont_use.tcl

# SCAN
# The lockup latches hang on the clocks' root nets, so that none sits behind
# a clock gate.
export CHN_LOCKUP_ROOT_CLOCK = 1

# REPAIR
# Setup repair aims at 0.3 ns of slack, so that the scan hop from slice 2 to
# slice 3 across slice 3 is buffered (release 1.3's base record).
export SETUP_SLACK_MARGIN = 0.3

# SPARE CLUSTERS
# Spare clusters go in after detailed placement. Their clock gates leave
# the clock nets while the tree is built and go onto its leaves once it
# exists. HALF_SPARES=0 leaves them out.
ifneq ($(HALF_SPARES),0)
export POST_DETAIL_PLACE_TCL = $(CHN_TOP_FLOW)/grade_half_spares.tcl
export PRE_CTS_TCL = $(CHN_TOP_FLOW)/grade_half_pre_cts.tcl
export POST_CTS_TCL = $(CHN_TOP_FLOW)/grade_half_cts.tcl
endif
