# SPEED GRADE OF 130 MHZ
# Make settings of the grade, read by the root Makefile when GRADE is 130.

# FLOORPLAN
# The slice keeps release 1.0's die, 1,480.8 x 1,047.06 um, so that the grade
# takes its place in the top and the chip. The floorplan check reports the
# starting utilization that the grade's netlist gives on it.
SLICE_FLOORPLAN_ARGS := --core-height 1024.38
