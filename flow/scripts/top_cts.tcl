# Repair after the tree with the project's SDC read again as built, so port
# delays count from the propagated clock. The stage's own repair is skipped.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
