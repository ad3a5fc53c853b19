# The scan links between slices start at a lockup latch on the falling edge
# and have half a cycle for a millimetre or more of wire. Setup is repaired
# here, because the buffers that repair_design leaves on them are too weak.
estimate_parasitics -placement
repair_timing_helper -setup
