# INPUTS
# One corner a run. The tile's netlist takes the place of the black box in
# the top's netlist, and the tile's SPEF is read once for every copy.
set top_netlist $::env(FLAT_TOP_NETLIST)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_spef $::env(FLAT_TILE_SPEF)
set sdc_file $::env(FLAT_SDC)
set liberty_files $::env(FLAT_LIBS)
set corner $::env(FLAT_CORNER)
set top_module saola_dps
set tile_module dps_tile
set core_clock clk
set listed_paths 10
set mode func
if { [info exists ::env(SIGNOFF_MODE)] } {
  set mode $::env(SIGNOFF_MODE)
}
# FLAT_SCAN_EN=1 times scan_en alone; keep_case leaves the SDC's case on it.
set scan_en_run 0
if { [info exists ::env(FLAT_SCAN_EN)] } {
  set scan_en_run $::env(FLAT_SCAN_EN)
}

set failures 0
proc verdict { item passed detail } {
  global failures
  if { $passed } {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc finish {} {
  global failures
  set peak 0
  regexp {VmHWM:\s+([0-9]+)} [exec cat /proc/[pid]/status] -> peak
  puts [format "run time %.0f s, peak memory %.1f GB" [sta::elapsed_run_time] [expr { $peak / 1048576.0 }]]
  exit [expr { $failures > 0 }]
}

# Run a report and return its text, which is also printed.
proc captured { args } {
  sta::redirect_string_begin
  set error [catch { uplevel 1 $args } message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if { $error } {
    error $message
  }
  return $text
}

proc some { names } {
  return [expr { [llength $names] ? " ([join [lrange $names 0 2] {, }])" : "" }]
}

set missing {}
foreach file [list $top_netlist $tile_netlist $top_spef $tile_spef $sdc_file {*}$liberty_files] {
  if { ![file exists $file] } {
    lappend missing $file
  }
}
verdict inputs [expr { [llength $missing] == 0 && [llength $liberty_files] > 0 }] \
  "corner $corner, mode $mode, [llength $liberty_files] Liberty files, missing: [expr { [llength $missing] ? $missing : {none} }]"
if { $failures > 0 } {
  finish
}

# NETLISTS
foreach file $liberty_files {
  read_liberty $file
}
read_verilog $top_netlist
read_verilog $tile_netlist
link_design -no_black_boxes $top_module
set tiles [get_cells -filter "ref_name == $tile_module" *]
verdict link [expr { [llength $tiles] > 0 }] \
  "$top_module with [llength $tiles] copies of $tile_module, [llength [get_cells -hierarchical *]] instances"
if { [llength $tiles] == 0 } {
  finish
}
puts [format "linked at %.0f s" [sta::elapsed_run_time]]

# PARASITICS
# Every net that drives a load must be annotated, the nets that cross a tile
# edge from both sides.
read_spef $top_spef
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set unannotated {}
set partial -1
set unparsed {}
foreach line [split [string trim $text] "\n"] {
  if { [regexp {^Found ([0-9]+) unannotated drivers\.$} $line] } {
    continue
  } elseif { [regexp {^Found ([0-9]+) partially unannotated drivers\.$} $line -> partial] } {
    continue
  } elseif { [regexp {^ (\S+)$} $line -> name] } {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      set pin [get_ports -quiet $name]
    }
    if { $pin eq "" } {
      lappend unparsed $line
    } elseif { [llength [get_fanout -from $pin -pin_levels 1 -flat]] > 1 } {
      lappend unannotated $name
    }
  } else {
    lappend unparsed $line
  }
}
verdict parasitics [expr { [llength $unannotated] == 0 && $partial == 0 && [llength $unparsed] == 0 }] \
  "[llength $tiles] tile copies read, [llength $unannotated] loaded drivers unannotated[some $unannotated], $partial partially annotated, [llength $unparsed] unparsed lines[some $unparsed]"
puts [format "parasitics read at %.0f s" [sta::elapsed_run_time]]

# CONSTRAINTS
# A warning of the SDC read fails the run, because an object that matches
# nothing leaves its constraint silently unapplied.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
sta::redirect_string_begin
set read_error [catch { read_sdc $sdc_file } message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
set sdc_warnings [regexp -all -inline -line {^Warning: .*$} $sdc_log]
verdict sdc_read [expr { !$read_error && [llength $sdc_warnings] == 0 }] \
  "[file tail $sdc_file] [expr { $read_error ? $message : {read} }], [llength $sdc_warnings] warnings[some $sdc_warnings]"
set_propagated_clock [all_clocks]
puts [format "constraints read at %.0f s" [sta::elapsed_run_time]]

# A path crosses a tile boundary when its pins lie in more than one of the
# top and the tile copies.
proc owner { name } {
  global tile_names
  foreach tile $tile_names {
    if { [string first "$tile/" $name] == 0 } {
      return $tile
    }
  }
  return top
}
set tile_names {}
foreach tile $tiles {
  lappend tile_names [get_full_name $tile]
}
set tile_names [lsort -dictionary $tile_names]

# SCAN ENABLE
# Sign-off holds scan_en by case analysis, so no path starts at it there. The
# case is lifted here, and every scan and clock gate enable that scan_en
# reaches is timed from its port budget, setup and hold.
if { $scan_en_run ne "0" } {
  set port [get_ports scan_en]
  if { $scan_en_run ne "keep_case" } {
    unset_case_analysis $port
  }
  # The SDC times scan_en against clk alone, and its hold from clk to ring_clk
  # is false. The same budget against ring_clk times its hold at the ring_clk
  # flops and clock gates too.
  set budget [expr { 0.2 * [get_property [get_clocks ring_clk] period] }]
  set_input_delay -clock ring_clk -max $budget -add_delay $port
  set_input_delay -clock ring_clk -min 0 -add_delay $port
  set enable_pins [get_pins -hierarchical -filter "lib_pin_name == SE" *]
  set reached [dict create]
  set other {}
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if { [get_property $pin lib_pin_name] eq "SE" } {
      dict set reached [get_full_name $pin] $pin
    } else {
      lappend other [get_full_name $pin]
    }
  }
  set unreached 0
  foreach pin $enable_pins {
    if { ![dict exists $reached [get_full_name $pin]] } {
      incr unreached
    }
  }
  verdict scan_en_reach [expr { [dict size $reached] > 0 && $unreached == 0 }] \
    "[dict size $reached] SE pins reached of [llength $enable_pins], $unreached not reached, [llength $other] other endpoints[some $other]"

  set worst [dict create setup 1e30 hold 1e30]
  set worst_pin [dict create setup {} hold {}]
  set latest [dict create]
  set untimed {}
  dict for {name pin} $reached {
    set owner [owner $name]
    foreach {check property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if { ![string is double -strict $slack] || abs($slack) > 1e6 } {
        lappend untimed "$name $check"
        continue
      }
      if { $slack < [dict get $worst $check] } {
        dict set worst $check $slack
        dict set worst_pin $check $name
      }
    }
    foreach property {arrival_max_rise arrival_max_fall} {
      set arrival [get_property $pin $property]
      if { [string is double -strict $arrival] && abs($arrival) < 1e6 } {
        if { ![dict exists $latest $owner] || $arrival > [lindex [dict get $latest $owner] 0] } {
          dict set latest $owner [list $arrival $name]
        }
      }
    }
  }
  verdict scan_en_timed [expr { [llength $untimed] == 0 }] \
    "[llength $untimed] of [expr { 2 * [dict size $reached] }] setup and hold checks untimed[some $untimed]"
  foreach check {setup hold} {
    set slack [dict get $worst $check]
    verdict scan_en_$check [expr { [llength $untimed] == 0 && $slack < 1e29 && $slack >= 0 }] \
      [format "worst slack %.1f ps at %s" $slack [dict get $worst_pin $check]]
  }
  dict for {owner entry} $latest {
    puts [format "  %-20s latest scan_en arrival %7.1f ps at %s" $owner {*}$entry]
  }
  set top_latest [expr { [dict exists $latest top] ? [lindex [dict get $latest top] 0] : "none" }]
  set tile_latest 0.0
  foreach tile $tile_names {
    if { [dict exists $latest $tile] } {
      set tile_latest [expr { max($tile_latest, [lindex [dict get $latest $tile] 0]) }]
    }
  }
  verdict scan_en_settling [expr { [dict size $latest] > 0 }] \
    [format "latest arrival from the clk edge, port budget included: top %s ps, tiles %.1f ps, reported only" \
    [expr { $top_latest eq "none" ? "none" : [format %.1f $top_latest] }] $tile_latest]
  finish
}

# SLACK
foreach {check side} {setup max hold min} {
  set slack_text [captured report_worst_slack -$side -digits 1]
  set tns_text [captured report_tns -$side -digits 1]
  if { ![regexp "^worst slack $side (\\S+)\n?$" $slack_text -> worst] || ![string is double -strict $worst] \
    || ![regexp "^tns $side (\\S+)\n?$" $tns_text -> tns] || ![string is double -strict $tns] } {
    verdict $check 0 "unparsed report: [string trim $slack_text] [string trim $tns_text]"
    continue
  }

  set crossing_count 0
  set rows {}
  set ends [find_timing_paths -path_delay $side -group_path_count $listed_paths -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $ends 0 [expr { $listed_paths - 1 }]] {
    set owners {}
    foreach point [get_property $end points] {
      set owner [owner [get_full_name [get_property $point pin]]]
      if { $owner ni $owners } {
        lappend owners $owner
      }
    }
    set crosses [expr { [llength $owners] > 1 }]
    incr crossing_count $crosses
    lappend rows [format "  %s %8.1f ps  %s -> %s  %s" $check [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
      [expr { $crosses ? "crosses [join $owners { to }]" : "inside [lindex $owners 0]" }]]
  }
  foreach row $rows {
    puts $row
  }
  verdict $check [expr { [llength $ends] > 0 && $worst >= 0 }] \
    [format "worst slack %.1f ps, TNS %.1f ps, %d of the %d worst paths cross a tile boundary" \
    $worst $tns $crossing_count [llength $rows]]
}

# BOUNDARY PATHS
# The worst path through any tile pin, apart from the clock.
set boundary_pins {}
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile] {
    if { ![sta::is_clock $pin] } {
      lappend boundary_pins $pin
    }
  }
}
foreach {check side} {boundary_setup max boundary_hold min} {
  set ends [find_timing_paths -path_delay $side -through $boundary_pins -group_path_count 1 -sort_by_slack]
  if { [llength $ends] == 0 } {
    verdict $check 0 "no timed path through a tile pin"
    continue
  }
  set end [lindex $ends 0]
  verdict $check [expr { [get_property $end slack] >= 0 }] [format "worst slack %.1f ps, %s -> %s" \
    [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# CLOCK ARRIVAL BY TILE
# Mean arrival at each tile's registers against the top's own registers. The
# tile port budgets assume about 30 ps between them, which the slack above
# judges, so the figures are reported only.
set arrivals [dict create]
foreach pin [all_registers -clock [get_clocks $core_clock] -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { [string is double -strict $early] && [string is double -strict $late] && abs($late) < 1e6 } {
    dict lappend arrivals [owner [get_full_name $pin]] [expr { ($early + $late) / 2.0 }]
  }
}
proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}
set unclocked {}
foreach owner [list top {*}$tile_names] {
  if { ![dict exists $arrivals $owner] } {
    lappend unclocked $owner
  }
}
if { [llength $unclocked] > 0 } {
  verdict tile_arrival 0 "no $core_clock register clocked in [join $unclocked {, }]"
} else {
  set top_mean [mean [dict get $arrivals top]]
  set largest 0.0
  foreach tile $tile_names {
    set offset [expr { [mean [dict get $arrivals $tile]] - $top_mean }]
    puts [format "  %-20s mean clock arrival %6.1f ps, %+6.1f ps from the top's registers" $tile \
      [mean [dict get $arrivals $tile]] $offset]
    set largest [expr { max($largest, abs($offset)) }]
  }
  verdict tile_arrival 1 [format "%s at the top's registers %.1f ps, largest tile offset %.1f ps, reported only" \
    $core_clock $top_mean $largest]
}

finish
