# DESIGN
set ::eco_scripts [file dirname [file normalize [info script]]]
source $::eco_scripts/top_eco_split.tcl
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(TOP_ECO_BASE)/5_route.odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

source $::env(LAYER_PARASITICS_FILE)

# The flow extracts once, so both corners read the same SPEF
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TOP_ECO_BASE)/6_final.spef
}

# The project's SDC as the repair after the tree reads it. The SDC sets the
# port budgets against the register at the clock's mean arrival, which it
# finds when it is read. Sign-off reads its SPEF first, so the ECO does too.
# Read before the SPEF, the SDC took another register: on the routed top
# before the ECO, src_data[70] met hold at FF by 12.6 ps so and by 6.7 ps with
# the SPEF read first, and on an ECO result that read 1.2 ps at worst in the
# ECO, sign-off found src_data[70] 6.6 ps short at FF.
# Each round reads it again after its extraction, as the routes move the
# clock arrivals and with them the register at the mean (read again, the SDC
# replaces the port delays; it does not add to them).
proc read_project_sdc {} {
  set ::clock_tree_built 1
  if {[info exists ::env(TOP_FLOW_SDC)]} {
    read_sdc $::env(TOP_FLOW_SDC)
  } else {
    read_sdc $::eco_scripts/../../constraints/saola_dps.sdc
  }
}
read_project_sdc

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

# CLOCK GATE ENABLES
# repair_timing leaves clock gating checks alone, so on the worst path into a
# clock gate enable with less than the margin at SS each driving cell is
# sized up one drive step, and kept only where the path gains.
proc path_slack {pin} {
  set paths [find_timing_paths -to $pin -path_delay max -corner slow -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc size_gate_enables {margin} {
  set block [ord::get_db_block]
  set pattern {^(.+?)x([0-9]+)(f?)_ASAP7_75t_([RLS])$}
  set drives [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp $pattern [$master getName] -> function drive flavor vt]} {
        dict lappend drives "$function $vt" [list $drive $master]
      }
    }
  }
  set resized 0
  foreach pin [get_pins -hierarchical */ENA] {
    set slack [path_slack $pin]
    if {$slack eq "" || $slack >= $margin} {
      continue
    }
    set start $slack
    set path [lindex [find_timing_paths -to $pin -path_delay max -corner slow -group_path_count 1] 0]
    foreach point [get_property $path points] {
      set driver [get_property $point pin]
      if {[get_property $driver direction] ne "output" || [sta::is_clock $driver]} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      set name [[$inst getMaster] getName]
      if {[string match {ICG*} $name] || [string match {SDF*} $name] || [string match {DFF*} $name]
          || ![regexp $pattern $name -> function drive flavor vt]} {
        continue
      }
      set larger ""
      foreach candidate [lsort -integer -index 0 [dict get $drives "$function $vt"]] {
        set candidate_name [[lindex $candidate 1] getName]
        set excluded 0
        foreach dont_use $::env(DONT_USE_CELLS) {
          if {[string match $dont_use $candidate_name]} {
            set excluded 1
          }
        }
        if {[lindex $candidate 0] > $drive && !$excluded} {
          set larger [lindex $candidate 1]
          break
        }
      }
      if {$larger eq ""} {
        continue
      }
      set before [path_slack $pin]
      set master [$inst getMaster]
      $inst swapMaster $larger
      if {[path_slack $pin] <= $before} {
        $inst swapMaster $master
      } else {
        incr resized
      }
    }
    utl::info FLW 965 [format "%s: %.2f ps to %.2f ps at SS." [get_full_name $pin] $start [path_slack $pin]]
  }
  utl::info FLW 966 "$resized cells on clock gate enable paths sized up."
}

# ROUTING SETUP
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers

# ROUNDS
# A round repairs on the parasitics extracted from the routes as they stand,
# legalizes only the new and resized cells, routes the touched nets afresh
# and extracts again. Nets that a round changes are seen through estimates
# (EST-0027), so a second round runs when the first leaves a miss.
proc eco_round {round hold_margin} {
  set block [ord::get_db_block]
  set places_before [cell_places]
  set pins_before [net_pins]

  # Sized here, while the timing still reads the extracted SPEF. Once the
  # incremental global route starts, the repairs read estimates, and the
  # second round of commit b3a55f8 found nothing to size at +0.55 ps.
  size_gate_enables 15
  global_route -start_incremental

  # Long wires round the tiles first, which repair_design leaves (see
  # top_eco_split.tcl): 90% of the library's 320 ps at SS.
  split_long_wires slow 288 40 BUFx12f_ASAP7_75t_R

  # The slew margin keeps repaired nets clear of the limit once they are
  # rerouted.
  # Flat timing of both levels reads about 6 ps less setup than sign-off on
  # the input port paths into the top's clock gate enables, so the setup
  # repair leaves 15 ps, and hold buffers may not take it back.
  repair_design -slew_margin 20 -verbose
  repair_timing -setup -setup_margin 15 -verbose
  repair_timing -hold -hold_margin $hold_margin -setup_margin 15 -verbose

  # CHANGED CELLS
  set moving {}
  set new_cells 0
  set resized_cells 0
  set places_after [cell_places]
  dict for {name place} $places_after {
    if {![dict exists $places_before $name]} {
      incr new_cells
      dict set moving $name 1
    } elseif {[lindex [dict get $places_before $name] 0] ne [lindex $place 0]} {
      incr resized_cells
      dict set moving $name 1
    }
  }
  set removed_cells 0
  dict for {name place} $places_before {
    if {![dict exists $places_after $name]} {
      incr removed_cells
    }
  }
  utl::info FLW 961 "Round $round: $new_cells new cells, $resized_cells resized, $removed_cells removed."

  # LEGALIZE NEW AND RESIZED CELLS ONLY
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  # New and resized cells keep two free sites on each side. Abutting the scan
  # flops they took the access of SE and SI pins, and the router stopped on
  # them (DRT-1231).
  set_placement_padding -global -left 0 -right 0
  if {[dict size $moving] > 0} {
    set_placement_padding -instances [get_cells [dict keys $moving]] -left 2 -right 2
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # TOUCHED NETS
  # A net is routed afresh when its pins changed or when one of its cells is
  # new, resized or moved. Its wires are destroyed, so the detailed router
  # starts it from the incremental global route.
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
  # NEIGHBOURS
  # A new cell can take the access of a pin beside it, and the router then
  # stops on that pin (DRT-1231). The nets of every cell within 1 um of a
  # changed cell in its row are routed afresh as well.
  set reach [expr {[$block getDbUnitsPerMicron]}]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set neighbours 0
  foreach name [dict keys $changed_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} {
      continue
    }
    foreach cell [dict get $rows [$box yMin]] {
      lassign $cell x0 x1 other
      if {$x1 < [$box xMin] - $reach || $x0 > [$box xMax] + $reach} {
        continue
      }
      foreach iterm [[$block findInst $other] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
            && ![dict exists $touched [$net getName]]} {
          dict set touched [$net getName] 1
          incr neighbours
        }
      }
    }
  }
  utl::info FLW 970 "Round $round: $neighbours more nets of cells beside changed cells."

  set destroyed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 962 "Round $round: [dict size $changed_cells] cells moved or changed, [dict size $touched] nets touched, $destroyed wires destroyed."

  # ROUTING
  global_connect
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt
  set route_start [clock seconds]
  route_round [expr {[dict size $changed_cells] > 50}]
  utl::info FLW 963 "Round $round: detailed routing took [expr {[clock seconds] - $route_start}] s."

  # Rerouted long nets can break the antenna rules again.
  if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
    check_antennas
  }

  # EXTRACTION
  # extract_parasitics drops the router's patches, and this session writes
  # the database only after its last round. A copy is extracted in a session
  # of its own.
  write_db $::env(RESULTS_DIR)/5_eco_round.odb
  set ::env(ECO_EXTRACT_DB) $::env(RESULTS_DIR)/5_eco_round.odb
  set ::env(ECO_EXTRACT_SPEF) $::env(RESULTS_DIR)/5_route.spef
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::eco_scripts/top_eco_extract.tcl >@ stdout 2>@ stderr
  file delete $::env(RESULTS_DIR)/5_eco_round.odb
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
  }
  read_project_sdc
  report_corners
}

# ROUTING OF A ROUND
# The router counts what it could not mend in its report, and a round stops
# on any.
proc route_violations {} {
  set report [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
  set count [regexp -all {violation type} [read $report]]
  close $report
  return $count
}

proc route_all_again {} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 969 "$destroyed signal wires destroyed, every net is routed again from its guide."
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
}

# With wires kept, the router stopped at the start of its third pass on scan
# flop pins without access point (DRT-1231), on cells beside new ones. Routed
# again with those cells' nets, it stopped on another flop, and the third
# attempt ended with 355 violations that 64 passes did not mend. So a round
# with many changes routes every net again from its guide, as the first
# route did. A small round tries with the wires kept first.
proc route_round {whole} {
  if {!$whole} {
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1} message]
        && [route_violations] == 0} {
      return
    }
    utl::info FLW 971 "Routing with the wires kept did not finish clean: [lindex [split $message \n] 0]"
  }
  route_all_again
  set left [route_violations]
  if {$left > 0} {
    error "detailed routing left $left violations"
  }
}

proc misses {} {
  set count 0
  foreach corner $::env(CORNERS) {
    sta::redirect_string_begin
    report_check_types -corner $corner -max_slew -violators
    set slews [sta::redirect_string_end]
    incr count [regexp -all VIOLATED $slews]
  }
  if {[sta::worst_slack_cmd max] < 0} {
    incr count
  }
  # Hold counts as a miss below the guard: sign-off extracts again, and on
  # the ECO result of commit f944728 it read src_data[97]'s hold 0.4 ps lower
  # than the ECO's own SPEF with the SDC read after it (-0.64 against -0.23).
  if {[sta::worst_slack_cmd min] < [sta::time_ui_sta $::hold_guard]} {
    incr count
  }
  return $count
}

define_process_corner -ext_model_index 0 X
# The hold margin covers what the new routes take back. In an earlier ECO
# round with 10 ps, two endpoints came out of routing 14.5 and 18.0 ps short,
# which the second round sees extracted.
set ::hold_guard 2.0
# A hold buffer's new nets are seen through estimates in the round that adds
# it, so a clock gate enable can come out of routing under its margin (the
# ECO of commit 0898feb left volt_ready's at +0.55 ps). The second round then
# sizes its drivers on the extracted parasitics.
proc gate_enable_shortfalls {margin} {
  set count 0
  foreach pin [get_pins -hierarchical */ENA] {
    set slack [path_slack $pin]
    if {$slack ne "" && $slack < $margin} {
      incr count
    }
  }
  return $count
}

# A round moves the clock arrivals, and with them the register at which the
# SDC sets the port budgets, so a hold that a round met can fall short after
# it (src_data[70] at -0.82 ps at FF after round 2 on commit cc5d5a7). A
# third round is allowed for that.
eco_round 1 10
set round 1
while {$round < 3} {
  set shortfalls [gate_enable_shortfalls 15]
  utl::info FLW 967 "$shortfalls clock gate enables under 15 ps of setup at SS after round $round."
  if {[misses] == 0 && $shortfalls == 0} {
    break
  }
  incr round
  eco_round $round 10
}
utl::info FLW 968 "[misses] slew, setup or hold misses after the ECO, [gate_enable_shortfalls 15] clock gate enables under 15 ps of setup at SS."

# FILL AND RESULT
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
utl::info FLW 964 "Peak memory [exec grep VmHWM /proc/[pid]/status]"
