# DESIGN AT SS ALONE
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
source $::env(LAYER_PARASITICS_FILE)

# Port budgets count from the propagated clock once the tree is built, so the
# SDC must know that before it is read.
set ::clock_tree_built [regexp {^[4-6]_} [file tail $::env(REPORT_DB)]]
read_sdc $::env(REPORT_SDC)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
}
if { [regexp {^5_1_grt} [file tail $::env(REPORT_DB)]] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# SLACK AND WORST PATHS
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 15 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 2 -digits 1
