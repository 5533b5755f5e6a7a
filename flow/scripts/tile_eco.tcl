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

# SLEW SPLIT
# A select net of the register file fans out to two clusters of AND3 gates,
# and the wire to the far cluster breaks the 320 ps slew limit at SS. The
# net is found by its violators at the slow corner; its loads are sorted by x
# and cut at the widest gap, and the side that holds the violators gets a
# buffer of its own at its centre.
with_output_to_variable slew_report { report_check_types -scenes slow -max_slew -violators }
set violators {}
foreach line [split $slew_report "\n"] {
  if {[string match "*VIOLATED*" $line]} {
    lappend violators [lindex $line 0]
  }
}
set select_net [get_nets -of_objects [get_pins [lindex $violators 0]]]
set loads {}
foreach pin [get_pins -of_objects $select_net -filter "direction == input"] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  lassign [$inst getLocation] x y
  lappend loads [list $x $y $pin]
}
set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
set cut_x [lindex $xs 0]
set widest 0
for {set i 1} {$i < [llength $xs]} {incr i} {
  set gap [expr {[lindex $xs $i] - [lindex $xs [expr {$i - 1}]]}]
  if {$gap > $widest} {
    set widest $gap
    set cut_x [lindex $xs $i]
  }
}
set far_west 0
foreach load $loads {
  if {[lindex $load 0] < $cut_x && [get_full_name [lindex $load 2]] in $violators} {
    set far_west 1
  }
}
set west_pins {}
set sum_x 0.0
set sum_y 0.0
foreach load $loads {
  lassign $load x y pin
  if {($x < $cut_x) == $far_west} {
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
