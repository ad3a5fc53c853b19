set ::chn_stage 5_1_grt
source $::env(CHN_TOP_FLOW_DIR)/stage_report.tcl
file copy -force $::env(RESULTS_DIR)/route.guide $::env(CHN_REPORTS)/5_1_grt/chn_top.guide
