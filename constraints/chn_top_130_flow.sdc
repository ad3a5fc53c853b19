source $::env(CHN_CONSTRAINTS)/chn_top_130_func.sdc

# MODE
# The flow leaves scan_en and test_mode free, so that they get buffer trees and
# the shift paths and lockup latches get hold repair. The sign-off modes hold
# them again by case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# TEST CONTROLS
# scan_en and test_mode change only at the tester's shift clock of 40 ns,
# never in functional operation, so their paths are bounded by four core
# periods (30.768 ns) in place of one. Hold is checked as usual.
set_max_delay 30.768 -from [get_ports {scan_en test_mode}]
