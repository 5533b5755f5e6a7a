# DESIGN
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(TILE_ECO_BASE)/5_route.odb
set block [ord::get_db_block]

# The project's SDC as built, as the repair after the tree reads it
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
source $::env(LAYER_PARASITICS_FILE)

# The flow extracts once, so every corner gets the same SPEF
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TILE_ECO_BASE)/6_final.spef
}

proc report_corners {} {
  foreach corner $::env(CORNERS) {
    puts "Corner $corner"
    report_checks -scenes $corner -path_delay max -format end -group_path_count 3
    report_checks -scenes $corner -path_delay min -format end -group_path_count 3
    report_check_types -scenes $corner -max_slew -max_count 3
    report_check_types -scenes $corner -max_capacitance -violators
  }
  report_tns -max
  report_tns -min
}

# TIMING BEFORE
report_corners

# ROUTING SETUP
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers
global_route -start_incremental

# PORT BUFFERS
# The chains' last flops drive scan_out directly. Each port gets a buffer at
# its pin, on the core's lowest row.
set new_cells {}
set touched_nets {}
set core_bottom [expr {[[$block getCoreArea] yMin] / double([$block getDbUnitsPerMicron])}]
foreach port [get_ports {scan_out[*]}] {
  set bterm [$block findBTerm [get_full_name $port]]
  lappend touched_nets [$bterm getNet]
  set pin_x [expr {[[$bterm getBBox] xCenter] / double([$block getDbUnitsPerMicron])}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $port \
    -location [list $pin_x $core_bottom] -buffer_name scan_out_buffer
  lappend new_cells [[lindex [[$bterm getNet] getITerms] 0] getInst]
}

# REGISTER FILE SELECT
# A BUFx6f (regfile/place3062) fans one select out to 48 AND3 gates across 42
# by 21 um of the register file, with 32 fF of wire. Its own output slew is
# 127 ps at SS, and the wire takes the western gates to 331 ps (333 at FF)
# against the 320 ps of the library. The 21 gates west of x = 16 um, where all
# 12 misses lie, get a buffer of their own at their centre.
set select_net [get_nets -of_objects [get_pins regfile/_14553_/C]]
set west_pins {}
set sum_x 0.0
set sum_y 0.0
foreach pin [get_pins -of_objects $select_net -filter "direction == input"] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  lassign [$inst getLocation] x y
  if {$x < 16.0 * [$block getDbUnitsPerMicron]} {
    lappend west_pins $pin
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
}
set count [llength $west_pins]
set centre [list [expr {$sum_x / $count / [$block getDbUnitsPerMicron]}] \
  [expr {$sum_y / $count / [$block getDbUnitsPerMicron]}]]
utl::info FLW 951 "Select net [get_full_name $select_net]: $count loads to a buffer at $centre."
lappend touched_nets [$block findNet [get_full_name $select_net]]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_full_name $select_net] \
  -load_pins $west_pins -location $centre -buffer_name select_west
set west_net [$block findNet [get_full_name [get_nets -of_objects [lindex $west_pins 0]]]]
foreach iterm [$west_net getITerms] {
  if {[$iterm isOutputSignal]} {
    lappend new_cells [$iterm getInst]
  }
}

# LEGALIZE NEW CELLS ONLY
# Every other cell is locked, so that only the new buffers move.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $new_cells {
  utl::info FLW 952 "[$inst getName] ([[$inst getMaster] getName]) at [$inst getLocation]"
}

# ROUTING
# Touched nets lose their wires, so the detailed router routes them afresh.
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_start [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
  -droute_end_iter 64 -verbose 1
utl::info FLW 953 "Detailed routing took [expr {[clock seconds] - $route_start}] s."

# FILL AND RESULT
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb

# TIMING AFTER
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
report_corners
