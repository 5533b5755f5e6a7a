# TILE CLOCK PINS
# The tree builder clusters the tile clock pins and drives them over up to
# 180 um of wire (380 ps of slew). Each pin gets a buffer beside it, and the
# long wires before them are split. A leaf of one pin crashed the tree builder
# (-macro_clustering_size 1).
set block [ord::get_db_block]
foreach tile [$block getInsts] {
  if { [[$tile getMaster] getName] ne "dps_tile" } {
    continue
  }
  set pin [$tile findITerm clk]
  lassign [$pin getAvgXY] found x y
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [[$pin getNet] getName] \
    -load_pins [get_pins [$tile getName]/clk] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name [$tile getName]_clock_buffer -net_name [$tile getName]_clock
}
repair_clock_nets -max_wire_length 60
detailed_placement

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
