# Shift mode runs at the tester's 40 ns in every grade, so it is constrained as in release 1.0.
source constraints/chn_top_shift.sdc
