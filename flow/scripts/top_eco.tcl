# DESIGN
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(TOP_ECO_BASE)/5_route.odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# The project's SDC as the repair after the tree reads it
set ::clock_tree_built 1
if {[info exists ::env(TOP_FLOW_SDC)]} {
  read_sdc $::env(TOP_FLOW_SDC)
} else {
  read_sdc [file dirname [info script]]/../../constraints/saola_dps.sdc
}
source $::env(LAYER_PARASITICS_FILE)

# The flow extracts once, so both corners read the same SPEF
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TOP_ECO_BASE)/6_final.spef
}

proc report_corners {} {
  foreach corner $::env(CORNERS) {
    puts "Corner $corner"
    report_checks -corner $corner -path_delay max -format end -group_path_count 5
    report_checks -corner $corner -path_delay min -format end -group_path_count 5
    sta::redirect_string_begin
    report_check_types -corner $corner -max_slew -violators
    set slews [sta::redirect_string_end]
    utl::info FLW 960 "Corner $corner: [regexp -all VIOLATED $slews] pins over the slew limit."
    report_check_types -corner $corner -max_slew -max_count 5
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_check_types -max_capacitance -violators
}

# Every placed cell's master and place, and every signal net's pins, so that
# the cells and nets that the repairs touch can be found afterwards
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# TIMING BEFORE
report_corners

# ROUTING SETUP
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers
set places_before [cell_places]
set pins_before [net_pins]
global_route -start_incremental

# REPAIR
# Before the change the flow reads setup and slew as sign-off does, and hold
# up to 5 ps better (scan_in[14] at SS). A hold margin of 10 ps covers that
# and what the new routes take back, where 15 ps would have met about 1,900
# endpoints at FF against 460. The slew margin keeps the repaired nets clear
# of the limit once they are rerouted.
repair_design -slew_margin 10 -verbose
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 10 -verbose

# CHANGED CELLS
set new_cells {}
set resized_cells {}
set places_after [cell_places]
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    lappend new_cells $name
  } elseif {[lindex [dict get $places_before $name] 0] ne [lindex $place 0]} {
    lappend resized_cells $name
  }
}
set removed_cells 0
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    incr removed_cells
  }
}
utl::info FLW 961 "Repair: [llength $new_cells] new cells, [llength $resized_cells] resized, $removed_cells removed."

# SUPPLY STACK CLEARANCE
# The base route left M3 spacing faults between scan-enable branches and the
# supply via stacks that join the M2 rails to the M7 straps. Each flop whose
# SE pin lies next to a flagged spot moves 20 sites away from the stack, so
# that its branch is routed afresh clear of the column.
set moving {}
foreach name [concat $new_cells $resized_cells] {
  dict set moving $name 1
}
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set drc_report [open [file dirname $::env(REPORTS_DIR)]/base/5_route_drc.rpt]
set signal ""
set cleared {}
while {[gets $drc_report line] >= 0} {
  if {[string match "*srcs:*" $line]} {
    set signal ""
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS}} {
        set signal $name
      }
    }
    continue
  }
  if {$signal eq "" || ![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} \
      $line -> x0 y0 x1 y1]} {
    continue
  }
  set spot_x [expr {($x0 + $x1) / 2.0 * $dbu}]
  set spot_y [expr {($y0 + $y1) / 2.0 * $dbu}]
  set net [$block findNet $signal]
  set nearest ""
  set nearest_distance [expr {2.0 * $dbu}]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "SE"} {
        continue
      }
      set box [$iterm getBBox]
      set distance [expr {abs([$box xCenter] - $spot_x) + abs([$box yCenter] - $spot_y)}]
      if {$distance < $nearest_distance} {
        set nearest $iterm
        set nearest_distance $distance
      }
    }
  }
  if {$nearest eq ""} {
    utl::info FLW 965 "No SE pin of $signal near ($x0, $y0), left as it is."
    continue
  }
  set inst [$nearest getInst]
  if {[dict exists $cleared [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set step [expr {20 * $site_width}]
  if {[[$nearest getBBox] xCenter] < $spot_x} {
    set step [expr {-$step}]
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $step}] $y
  dict set cleared [$inst getName] $spot_x
  dict set moving [$inst getName] 1
}
close $drc_report
utl::info FLW 966 "[dict size $cleared] flops moved off the supply via stacks."

# LEGALIZE NEW, RESIZED AND MOVED CELLS ONLY
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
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
dict for {name spot_x} $cleared {
  set inst [$block findInst $name]
  set pin [[$inst findITerm SE] getBBox]
  utl::info FLW 967 "$name: SE pin [expr {abs([$pin xCenter] - $spot_x) / $dbu}] um from the stack."
}

# TOUCHED NETS
# A net is routed afresh when its pins changed or when one of its cells is new,
# resized or moved. Its wires are destroyed, so the detailed router starts it
# from the incremental global route.
set places_after [cell_places]
set changed_cells {}
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    dict set changed_cells $name 1
  }
}
set touched {}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
    continue
  }
  foreach pin $pins {
    set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {[dict exists $changed_cells $cell]} {
      dict set touched $name 1
      break
    }
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 962 "[dict size $changed_cells] cells moved or changed, [dict size $touched] nets touched, $destroyed wires destroyed."

# ROUTING
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_start [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
utl::info FLW 963 "Detailed routing took [expr {[clock seconds] - $route_start}] s."

# Rerouted long nets can break the antenna rules again.
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  check_antennas
}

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
utl::info FLW 964 "Peak memory [exec grep VmHWM /proc/[pid]/status]"
