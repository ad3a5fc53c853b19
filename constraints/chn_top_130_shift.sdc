# Shift mode runs at the tester's 40 ns in every grade, so it is constrained as in release 1.0.
source constraints/chn_top_shift.sdc

# RESETS
# The tester holds rst_n and axi_rst_n inactive while it shifts, so their
# release is never timed against a shift edge and removal is not checked at
# the synchronisers. Their recovery stays bounded by the port budget above.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
