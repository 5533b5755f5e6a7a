# INPUTS
# One corner and one mode a session, so that no constraint of another mode
# stands in for a missing one.
set design $::env(HANDOFF_DESIGN)
set view_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set work_dir $::env(HANDOFF_WORK)
set tech_lef $::env(HANDOFF_TECH_LEF)
set cell_lefs $::env(HANDOFF_CELL_LEFS)
set cell_libs $::env(HANDOFF_LIBS)
set lef_file $view_dir/$design.lef
if { [info exists ::env(HANDOFF_LEF)] } {
  set lef_file $::env(HANDOFF_LEF)
}
set liberty_file $view_dir/${design}_$corner.lib
set netlist_file $view_dir/$design.v
set sdc_file $view_dir/${design}_${mode}_$corner.sdc
set wrapper_name ${design}_wrapper
set wrapper_file $work_dir/$wrapper_name.v

# Ports that may go without an input or output delay, each with its reason.
# Clock ports need none.
set unconstrained_ports [dict create]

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
  return [expr { [llength $names] ? " ([join [lrange $names 0 4] {, }][expr { [llength $names] > 5 ? ", ..." : "" }])" : "" }]
}

proc finish {} {
  global failures
  puts [format "run time %.0f s" [sta::elapsed_run_time]]
  exit [expr { $failures > 0 }]
}

# Run a command, keep its output and count its warnings.
proc captured { args } {
  sta::redirect_string_begin
  set error [catch { uplevel 1 $args } message]
  set text [sta::redirect_string_end]
  if { $error } {
    append text "Error: $message\n"
  }
  return $text
}

proc problems { text } {
  return [lsearch -all -inline -regexp [split $text "\n"] {^(\[)?(Warning|WARNING|Error|ERROR)}]
}

set missing {}
foreach file [list $tech_lef {*}$cell_lefs {*}$cell_libs $lef_file $liberty_file $netlist_file $sdc_file] {
  if { ![file exists $file] } {
    lappend missing $file
  }
}
verdict inputs [expr { [llength $missing] == 0 && [llength $cell_lefs] > 0 && [llength $cell_libs] > 0 }] \
  "$design, corner $corner, mode $mode, missing: [expr { [llength $missing] ? $missing : {none} }]"
if { $failures } {
  finish
}

# PHYSICAL VIEW
set error [catch {
  read_lef -tech $tech_lef
  foreach file $cell_lefs {
    read_lef -library $file
  }
} message]
verdict platform_lef [expr { !$error }] "[llength $cell_lefs] cell LEFs[expr { $error ? ": $message" : "" }]"
set text [captured read_lef -library $lef_file]
set master [[ord::get_db] findMaster $design]
set dbu [expr { double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
set loaded [expr { $master ne "NULL" && $master ne "" }]
verdict lef [expr { $loaded && [llength [problems $text]] == 0 && [$master getType] eq "BLOCK" }] \
  "[file tail $lef_file][expr { $loaded ? [format ", class %s, %.3f x %.3f um" [$master getType] [expr { [$master getWidth] / $dbu }] [expr { [$master getHeight] / $dbu }]] : ", no macro $design" }][some [problems $text]]"
if { !$loaded } {
  finish
}

# TIMING VIEW
set error [catch {
  foreach file $cell_libs {
    read_liberty $file
  }
} message]
verdict platform_liberty [expr { !$error }] "[llength $cell_libs] cell Liberty files[expr { $error ? ": $message" : "" }]"
set text [captured read_liberty $liberty_file]
set cell [lindex [get_lib_cells -quiet */$design] 0]
verdict liberty [expr { $cell ne "" && [llength [problems $text]] == 0 }] \
  "[file tail $liberty_file][expr { $cell ne "" ? "" : ", no cell $design" }][some [problems $text]]"
if { $cell eq "" } {
  finish
}

# PINS
# Each view gives its signal pins bit by bit with their directions.
proc direction_name { text } {
  set text [string tolower $text]
  return [expr { $text eq "bidirect" ? "inout" : $text }]
}

set lef_pins [dict create]
set supply_pins [dict create]
foreach term [$master getMTerms] {
  if { [$term getSigType] in {POWER GROUND} } {
    set layers {}
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    dict set supply_pins [$term getName] [lsort -unique $layers]
    continue
  }
  dict set lef_pins [$term getName] [direction_name [$term getIoType]]
}

set liberty_pins [dict create]
set ports [$cell liberty_port_iterator]
while { [$ports has_next] } {
  set port [$ports next]
  if { [$port is_pwr_gnd] } {
    continue
  }
  if { [$port is_bus] } {
    set members [$port member_iterator]
    while { [$members has_next] } {
      set member [$members next]
      dict set liberty_pins [get_name $member] [direction_name [get_property $member direction]]
    }
    $members finish
  } else {
    dict set liberty_pins [get_name $port] [direction_name [get_property $port direction]]
  }
}
$ports finish

# write_timing_model gives the supply pins as plain inputs without pg_pin,
# so the Liberty's pins of the LEF's supply names are set apart and shown.
set liberty_supplies [lmap name [dict keys $supply_pins] {
  expr { [dict exists $liberty_pins $name] ? "$name [dict get $liberty_pins $name]" : [continue] }
}]
foreach name [dict keys $supply_pins] {
  dict unset liberty_pins $name
}
verdict supply_pins [expr { [dict size $supply_pins] >= 2 }] \
  "[join [lmap {name layers} $supply_pins { string cat $name " on " $layers }] {, }] in the LEF; in the Liberty [expr { [llength $liberty_supplies] ? [join $liberty_supplies {, }] : "none" }]"

# The netlist's ports, from the declarations at the head of its module
set netlist_pins [dict create]
set netlist_buses [dict create]
set handle [open $netlist_file]
set inside 0
while { [gets $handle line] >= 0 } {
  if { [regexp "^module $design\\M" $line] } {
    set inside 1
    continue
  }
  if { !$inside } {
    continue
  }
  if { [regexp {^\s*(wire|assign|endmodule)\M|\(} $line] } {
    break
  }
  if { [regexp {^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;\s]+)\s*;} $line -> direction bus high low name] } {
    if { $bus eq "" } {
      dict set netlist_pins $name $direction
    } else {
      dict set netlist_buses $name [list $direction $high $low]
      for { set bit [expr { min($high, $low) }] } { $bit <= max($high, $low) } { incr bit } {
        dict set netlist_pins "$name\[$bit\]" $direction
      }
    }
  }
}
close $handle

set mismatched {}
set every [lsort -unique [concat [dict keys $lef_pins] [dict keys $liberty_pins] [dict keys $netlist_pins]]]
foreach pin $every {
  set seen {}
  foreach {view pins} [list LEF $lef_pins Liberty $liberty_pins netlist $netlist_pins] {
    lappend seen [expr { [dict exists $pins $pin] ? "$view [dict get $pins $pin]" : "$view none" }]
  }
  set directions [lsort -unique [lmap entry $seen { lindex $entry 1 }]]
  if { [llength $directions] != 1 } {
    lappend mismatched "$pin: [join $seen {, }]"
  }
}
verdict pins [expr { [llength $mismatched] == 0 && [llength $every] > 0 }] \
  "[dict size $lef_pins] LEF, [dict size $liberty_pins] Liberty and [dict size $netlist_pins] netlist signal pins, [llength $mismatched] missing or mismatched[some $mismatched]"

# WRAPPER
# One instance of the block, every pin on a wrapper port of the same name.
file mkdir $work_dir
set declarations {}
set connections {}
dict for {name direction} $netlist_pins {
  if { [regexp {^(.*)\[\d+\]$} $name -> bus] && [dict exists $netlist_buses $bus] } {
    continue
  }
  lappend declarations "  $direction $name;"
  lappend connections "    .$name\($name\)"
}
dict for {name entry} $netlist_buses {
  lassign $entry direction high low
  lappend declarations "  $direction \[$high:$low\] $name;"
  lappend connections "    .$name\($name\)"
}
set names [concat [lmap entry $connections { lindex [regexp -inline {\.(\w+)} $entry] 1 }]]
set handle [open $wrapper_file w]
puts $handle "module $wrapper_name ([join $names {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  $design u_block ("
puts $handle [join $connections ",\n"]
puts $handle "  );"
puts $handle "endmodule"
close $handle

set text [captured read_verilog $wrapper_file]
append text [captured link_design $wrapper_name]
set block [ord::get_db_block]
set linked [expr { $block ne "NULL" && $block ne "" && [$block findInst u_block] ne "NULL" }]
verdict link [expr { $linked && [llength [problems $text]] == 0 }] \
  "$wrapper_name with one $design, [llength [get_ports *]] ports[some [problems $text]]"
if { !$linked } {
  finish
}

# CONSTRAINTS
# The wrapper stands in for the block, so the SDC's current_design names a
# cell below the top, and the timer says so. That one warning is expected.
set text [captured read_sdc $sdc_file]
set text [join [lsearch -all -inline -not -regexp [split $text "\n"] {STA-0347\].*current_design}] "\n"]
verdict sdc [expr { [llength [problems $text]] == 0 }] "[file tail $sdc_file] read[some [problems $text]]"

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
verdict clocks [expr { [llength $clock_ports] > 0 }] \
  "[llength [all_clocks]] clocks on [join [lsort $clock_ports] {, }]"

# check_setup lists the ports with no delay, clock ports aside.
set text [captured check_setup -verbose -no_input_delay -no_output_delay]
set bare {}
set listing 0
foreach line [split $text "\n"] {
  if { [regexp {missing set_(input|output)_delay} $line] } {
    set listing 1
  } elseif { $listing && [regexp {^\s+(\S+)$} $line -> name] } {
    lappend bare $name
  } else {
    set listing 0
  }
}
set excepted [lsearch -all -inline -exact -not [lmap name $bare { expr { [dict exists $unconstrained_ports $name] ? $name : "" } }] ""]
set bare [lmap name $bare { expr { [dict exists $unconstrained_ports $name] ? [continue] : $name } }]
verdict port_delays [expr { [llength $bare] == 0 }] \
  "[llength [get_ports *]] ports, [llength $bare] with no input or output delay[some $bare], [llength $excepted] excepted"

finish
