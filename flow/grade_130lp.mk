# POWER REVISION OF THE 130 MHZ GRADE
# Release 1.2 is the 130 MHz grade with clock gating. It keeps the grade's
# constraints, die and top scripts.
include flow/grade_130.mk
BASE_GRADE := 130

# CLOCK GATING
# Synthesis gates groups of at least this many flip-flops that share an
# enable, on the kit's gate with a scan test enable.
SYNTH_CLOCK_GATE := sg13g2_slgcp_1
SYNTH_GATE_MIN_BITS := 8
