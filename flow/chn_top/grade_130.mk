# SPEED GRADE OF 130 MHZ
# Flow settings of the grade's top, read after the top's own.

# PLACE
# After global placement, ahead of repair and legalisation, the grade's slice
# reset registers go beside their slices and the AXI reset synchroniser's
# clears get their delay gates.
export POST_GLOBAL_PLACE_TCL = $(CHN_TOP_FLOW)/grade_130_place.tcl

# ROUTE
# Diodes beside the slices' clock pins as well as their inputs, and less
# Metal4 for through nets in channel C.
export PRE_GLOBAL_ROUTE_TCL = $(CHN_TOP_FLOW)/grade_130_global_route.tcl

# KIT
# The updated kit's banned cells are barred from the floorplan's repair on.
export PRE_FLOORPLAN_TCL = $(CHN_ROOT)/flow/scripts/dont_use.tcl

# SCAN
# The lockup latches hang on the clocks' root nets, where the tree balances
# them with the top's registers; behind the merger's clock gate they were the
# late end of the top's spread.
export CHN_LOCKUP_ROOT_CLOCK = 1
