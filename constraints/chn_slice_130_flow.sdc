source $::env(CHN_CONSTRAINTS)/chn_slice_130_func.sdc

# MODE
# The flow leaves scan_en and test_mode free, so that the shift paths and the
# lockup latches get hold repair too. The sign-off modes fix them again.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
