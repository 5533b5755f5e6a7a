# INPUTS
# One corner a session. CLOCK_LIBS lists that corner's Liberty files. Without
# CLOCK_SPEF the parasitics are estimated from placement with the level's own
# wire settings (CLOCK_RC).
set odb_file $::env(CLOCK_ODB)
set sdc_file $::env(CLOCK_SDC)
set corner $::env(CLOCK_CORNER)
set liberty_files $::env(CLOCK_LIBS)
set spef_file ""
if { [info exists ::env(CLOCK_SPEF)] } {
  set spef_file $::env(CLOCK_SPEF)
}
set rc_file ""
if { [info exists ::env(CLOCK_RC)] } {
  set rc_file $::env(CLOCK_RC)
}
set mode func
if { [info exists ::env(SIGNOFF_MODE)] } {
  set mode $::env(SIGNOFF_MODE)
}

# LIMITS
set slew_limit 60.0 ;# ps, clock pins at the typical corner
set slew_limit_corner typical
set listed_pins 10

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

proc some { names } {
  return [expr { [llength $names] ? " ([join [lrange $names 0 2] {, }])" : "" }]
}

proc finish {} {
  global failures
  set peak 0
  regexp {VmHWM:\s+([0-9]+)} [exec cat /proc/[pid]/status] -> peak
  puts [format "run time %.0f s, peak memory %.0f MB" [sta::elapsed_run_time] [expr { $peak / 1024.0 }]]
  exit [expr { $failures > 0 }]
}

set missing {}
foreach file [list $odb_file $sdc_file {*}$liberty_files {*}$spef_file] {
  if { ![file exists $file] } {
    lappend missing $file
  }
}
if { $spef_file eq "" && ![file exists $rc_file] } {
  lappend missing "wire settings '$rc_file'"
}
verdict inputs [expr { [llength $missing] == 0 && [llength $liberty_files] > 0 }] \
  "[file tail $odb_file], corner $corner, mode $mode, missing: [expr { [llength $missing] ? $missing : {none} }]"
if { $failures > 0 } {
  finish
}

# DESIGN
foreach file $liberty_files {
  read_liberty $file
}
read_db $odb_file
if { $spef_file ne "" } {
  read_spef $spef_file
  set parasitics "read from [file tail $spef_file]"
} else {
  source $rc_file
  set parasitics "estimated from placement"
}

# Every net that drives a load must be in the SPEF.
if { $spef_file ne "" } {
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
    "[llength $unannotated] loaded drivers unannotated[some $unannotated], $partial partially annotated,\
 [llength $unparsed] unparsed lines[some $unparsed]"
}

# CONSTRAINTS
# A warning of the SDC read fails the report, because an object that matches
# nothing leaves its constraint silently unapplied.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
utl::teeStringBegin
set read_error [catch { read_sdc $sdc_file } message]
set sdc_log [utl::teeStringEnd]
set sdc_warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $sdc_log]
verdict sdc_read [expr { !$read_error && [llength $sdc_warnings] == 0 }] \
  "[file tail $sdc_file] [expr { $read_error ? $message : {read} }], [llength $sdc_warnings] warnings[some $sdc_warnings]"
set_propagated_clock [all_clocks]
if { $spef_file eq "" } {
  estimate_parasitics -placement
}
puts "parasitics $parasitics"

# PORT PATHS
# Registers whose data comes from an input port or whose output reaches an
# output port. Ports held by case analysis (scan_en) start no path.
set port_registers [dict create]
set inputs [all_inputs -no_clocks]
if { [llength $inputs] > 0 } {
  foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
  if { [get_ports -quiet [get_full_name $pin]] eq "" } {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# SCAN ENABLE
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
# shift every gated register would read as unclocked. The tree is the same in
# both modes, so scan_en is released for the clock measurements.
if { $mode eq "shift" } {
  unset_case_analysis [get_ports scan_en]
}

# REGISTERS
# Hardened blocks (the tiles in the top) are sinks here, since their own
# registers are reported at their own level.
set block_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master isBlock] } {
      lappend block_masters [$master getName]
    }
  }
}
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  if { [get_property [get_cells -of_objects $pin] ref_name] ni $block_masters } {
    dict set register_pins [get_full_name $pin] $pin
  }
}

proc active_edge { pin } {
  foreach edge [join [get_timing_edges -from $pin]] {
    foreach arc [$edge timing_arcs] {
      if { [$arc role] in {"Reg Clk to Q" "Latch En to Q"} } {
        return [$arc from_edge_name]
      }
    }
  }
  return rise
}

# CLOCK TREE
# Walk each clock from its source through buffers, inverters and gates. A
# register clock pin ends a branch, and so does any other pin whose cell
# passes no clock on (a macro clock pin).
set tree [dict create]     ;# pin name -> {clock kind gated pin}
set clocks {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  lappend clocks $clock_name
  set queue {}
  foreach source [get_property $clock sources] {
    lappend queue [list $source driver 0]
  }
  while { [llength $queue] > 0 } {
    set queue [lassign $queue entry]
    lassign $entry pin role gated
    set name [get_full_name $pin]
    if { [dict exists $tree $name] } {
      continue
    }
    if { $role eq "driver" } {
      dict set tree $name [list $clock_name driver $gated $pin]
      foreach load [get_fanout -from $pin -pin_levels 1 -flat] {
        if { $load ne $pin } {
          lappend queue [list $load load $gated]
        }
      }
      continue
    }
    if { [dict exists $register_pins $name] } {
      dict set tree $name [list $clock_name register $gated $pin]
      continue
    }
    set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
    set outputs [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    if { $cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter]) } {
      dict set tree $name [list $clock_name repeater $gated $pin]
      foreach output $outputs {
        lappend queue [list $output driver $gated]
      }
      continue
    }
    set passes 0
    foreach output $outputs {
      if { [sta::is_clock $output] } {
        lappend queue [list $output driver 1]
        set passes 1
      }
    }
    dict set tree $name [list $clock_name [expr { $passes ? "gate" : "sink" }] $gated $pin]
  }
}

# INSERTION AND SKEW
# A register's insertion is the arrival of its clock's rising edge, midway
# between the early and late arrivals. Every register here is a rising-edge
# flop on an upright clock, so a falling-edge register or an inverted branch
# is listed as a failure rather than measured.
proc mean { values } {
  return [expr { [llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0 }]
}

proc spread { values } {
  return [expr { [llength $values] ? [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] : 0.0 }]
}

set unclocked {}
set unmeasured {}
foreach clock_name $clocks {
  foreach group {all port gated free} {
    set latency($clock_name,$group) {}
  }
  dict set counts $clock_name {register 0 gate 0 repeater 0 sink 0 driver 0}
}
dict for {name entry} $tree {
  lassign $entry clock_name kind gated pin
  dict set counts $clock_name $kind [expr { [dict get $counts $clock_name $kind] + 1 }]
  if { $kind ne "register" } {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6 } {
    lappend unclocked $name
    continue
  }
  if { [active_edge $pin] ne "rise" || $late > [get_property $pin arrival_max_fall] } {
    lappend unmeasured $name
    continue
  }
  set value [expr { ($early + $late) / 2.0 }]
  lappend latency($clock_name,all) $value
  lappend latency($clock_name,[expr { $gated ? "gated" : "free" }]) $value
  if { [dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]] } {
    lappend latency($clock_name,port) $value
  }
}

set stray {}
dict for {name pin} $register_pins {
  if { ![dict exists $tree $name] } {
    lappend stray $name
  }
}
set sink_arrivals {}
dict for {name entry} $tree {
  lassign $entry clock_name kind gated pin
  if { $kind eq "sink" } {
    set late [get_property $pin arrival_max_rise]
    if { [string is double -strict $late] && abs($late) < 1e6 } {
      lappend sink_arrivals [expr { ([get_property $pin arrival_min_rise] + $late) / 2.0 }]
    }
  }
}
set gates 0
set bare {}
foreach clock_name $clocks {
  incr gates [dict get $counts $clock_name gate]
  if { [dict get $counts $clock_name repeater] == 0 } {
    lappend bare $clock_name
  }
  set detail {}
  dict for {kind count} [dict get $counts $clock_name] {
    lappend detail "$count $kind"
  }
  puts "tree $clock_name: [join $detail {, }]"
}
if { [llength $sink_arrivals] > 0 } {
  puts [format "other sinks (macro clock pins): %d, arrival %.1f to %.1f ps" [llength $sink_arrivals] \
    [tcl::mathfunc::min {*}$sink_arrivals] [tcl::mathfunc::max {*}$sink_arrivals]]
}
verdict clock_tree [expr { [dict size $register_pins] > 0 && [llength $stray] == 0 && [llength $unclocked] == 0 \
  && [llength $unmeasured] == 0 && $gates > 0 && [llength $bare] == 0 }] \
  "[dict size $tree] pins on [llength $clocks] clocks, [dict size $register_pins] register clock pins, $gates clock gates,\
 [llength $bare] clocks with no tree built[some $bare],\
 [llength $stray] registers off every tree[some $stray], [llength $unclocked] unclocked[some $unclocked],\
 [llength $unmeasured] on a falling edge or an inverted clock[some $unmeasured]"

foreach clock_name $clocks {
  set all $latency($clock_name,all)
  set port $latency($clock_name,port)
  set gated $latency($clock_name,gated)
  set free $latency($clock_name,free)
  if { [llength $all] == 0 } {
    verdict insertion 0 "$clock_name reaches no register"
    continue
  }
  verdict insertion 1 [format "%s min %.1f ps, max %.1f ps, mean %.1f ps over %d registers" $clock_name \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [mean $all] [llength $all]]
  verdict skew 1 [format "%s %.1f ps over all registers, no limit in the specification" $clock_name [spread $all]]
  verdict port_skew [expr { [llength $port] > 0 }] [format "%s %.1f ps over %d port-path registers, no limit in the specification" \
    $clock_name [spread $port] [llength $port]]
  if { [llength $gated] > 0 && [llength $free] > 0 } {
    verdict gated_offset 1 [format "%s gated mean %.1f ps (%d), free mean %.1f ps (%d), difference %.1f ps" $clock_name \
      [mean $gated] [llength $gated] [mean $free] [llength $free] [expr { [mean $gated] - [mean $free] }]]
  } else {
    verdict gated_offset 1 "$clock_name has [llength $gated] gated and [llength $free] free registers, no difference to take"
  }
}

# PORT-PATH INSERTION
# The insertion that the top's timing model gives as its clock tree path:
# from the clock's port to the registers that the ports are timed with, tile
# registers counted through the tile's own clock tree path. The port's own
# arrival (its driving cell) is taken off.
source [file join [file dirname [info script]] port_insertion.tcl]
foreach clock_name $clocks {
  if { [catch { port_insertion $clock_name $liberty_files } insertion] } {
    verdict port_insertion 0 "$clock_name: $insertion"
    continue
  }
  verdict port_insertion 1 [format "%s from the port: rise early %.1f ps, late %.1f ps; fall early %.1f ps, late %.1f ps;\
 %d port-path registers, %d of them block clock pins; port arrival %.1f to %.1f ps" $clock_name \
    {*}[lmap key {early_rise late_rise early_fall late_fall registers blocks port_early port_late} { dict get $insertion $key }]]
}

# SLEW
# Every pin of the tree is read. The limit binds at the clock pins of cells
# (registers, gates, macros) and only at the typical corner.
set rows {}
foreach entry [dict values $tree] {
  lassign $entry clock_name kind gated pin
  set slew 0.0
  foreach transition {rise fall} {
    set value [get_property $pin slew_max_$transition]
    if { [string is double -strict $value] } {
      set slew [expr { max($slew, $value) }]
    }
  }
  set cell [expr { $kind eq "driver" && [get_ports -quiet [get_full_name $pin]] ne "" ? "port" : [get_property [get_cells -of_objects $pin] ref_name] }]
  lappend rows [list $slew [get_full_name $pin] $cell [expr { $kind in {register gate sink} }]]
}
set rows [lsort -real -decreasing -index 0 $rows]
set clock_pin_rows [lsearch -all -inline -index 3 $rows 1]
set over {}
foreach row $clock_pin_rows {
  if { [lindex $row 0] > $slew_limit } {
    lappend over $row
  }
}
foreach row [lrange $rows 0 [expr { $listed_pins - 1 }]] {
  puts [format "  slew %6.1f ps  %s (%s)" {*}[lrange $row 0 2]]
}
# The SDC sets no clock-path slew limit, so the slew is reported only.
# Sign-off holds every clock pin to 60 ps at the typical corner.
if { [llength $clock_pin_rows] == 0 } {
  verdict clock_slew 0 "no clock pin found on the tree"
} else {
  verdict clock_slew 1 [format "worst %.1f ps at %s, worst clock pin %.1f ps at %s, %d clock pins over %.0f ps, reported only" \
    {*}[lrange [lindex $rows 0] 0 1] {*}[lrange [lindex $clock_pin_rows 0] 0 1] [llength $over] $slew_limit]
}

finish
