# SPEED GRADE OF 130 MHZ
# Flow settings of the grade's top, read after the top's own.

# PLACE
# The grade's slice reset registers go beside their slices after global
# placement, ahead of repair and legalisation.
export POST_GLOBAL_PLACE_TCL = $(CHN_TOP_FLOW)/slice_reset_place.tcl
