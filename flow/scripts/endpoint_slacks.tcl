# Slack of every timed endpoint of one saved stage at the slow corner, for
# sorting the worst paths into classes.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
read_sdc $::env(STAGE_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[regexp {^[4-9]_} $::env(STAGE)]} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_sdc $::env(STAGE_SDC)
}
if {[regexp {^5_1} $::env(STAGE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ENDPOINTS
file mkdir $::env(STAGE_OUT)
report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
  -format end -digits 3 > $::env(STAGE_OUT)/endpoints_slow.txt
