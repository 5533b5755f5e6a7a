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
# The model is a pair: one Liberty for late (setup) and one for early (hold)
# analysis. HANDOFF_LIB stands in for both unless HANDOFF_LIB_MIN is given.
set liberty_max $view_dir/${design}_${corner}_max.lib
set liberty_min $view_dir/${design}_${corner}_min.lib
if { [info exists ::env(HANDOFF_LIB)] } {
  set liberty_max $::env(HANDOFF_LIB)
  set liberty_min $::env(HANDOFF_LIB)
}
if { [info exists ::env(HANDOFF_LIB_MIN)] } {
  set liberty_min $::env(HANDOFF_LIB_MIN)
}
set liberty_files [lsort -unique [list $liberty_max $liberty_min]]
set overlap_lef $view_dir/${design}_overlap.lef
# The notch as the outline of the specification gives it, in um from the
# block's origin: x0 y0 x1 y1.
set notch $::env(HANDOFF_NOTCH)
# The clock report of the signed-off database, same corner, func mode
set clock_report $::env(HANDOFF_CLOCK_REPORT)
# Where the model's slack at each port is written, for the comparison with
# the block
set slack_file $::env(HANDOFF_SLACKS)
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
foreach file [list $tech_lef {*}$cell_lefs {*}$cell_libs $overlap_lef $lef_file {*}$liberty_files $netlist_file $sdc_file $clock_report] {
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

# TECHNOLOGY ADDITION
# The hand-off's small technology LEF defines the OVERLAP layer that the
# abstract's outline is on. OpenROAD keeps one technology a database and reads
# no layer from a second LEF (read_lef -tech makes a second technology), so
# each layer that file defines is created in the kit's technology here, as a
# chip flow on OpenROAD would have to. Without it OpenROAD warns (ODB-0176)
# and drops the outline.
set added {}
set handle [open $overlap_lef]
set text [read $handle]
close $handle
foreach {-> name type} [regexp -all -inline {LAYER\s+(\S+)\s+TYPE\s+(\S+)\s*;} $text] {
  set tech [[ord::get_db] getTech]
  if { [$tech findLayer $name] eq "NULL" } {
    odb::dbTechLayer_create $tech $name $type
  }
  lappend added "$name ([[$tech findLayer $name] getType])"
}
verdict overlap_layer [expr { [lsearch -glob $added "OVERLAP (OVERLAP)"] >= 0 }] \
  "[file tail $overlap_lef] defines [expr { [llength $added] ? [join $added {, }] : "no layer" }]"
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
if { [llength $liberty_files] == 1 } {
  set text [captured read_liberty $liberty_max]
} else {
  set text [captured read_liberty -max $liberty_max]
  append text [captured read_liberty -min $liberty_min]
}
set cell [lindex [get_lib_cells -quiet */$design] 0]
verdict liberty [expr { $cell ne "" && [llength [problems $text]] == 0 }] \
  "[join [lmap file $liberty_files { file tail $file }] { and }][expr { $cell ne "" ? "" : ", no cell $design" }][some [problems $text]]"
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

# OUTLINE AND NOTCH
# One saola_dps is placed at the origin and a block of the notch's size in
# the notch. No obstruction of saola_dps may overlap it on any layer (a
# shared edge is no overlap), no pin may lie inside it, and the OVERLAP shapes
# must cover the L: the bounding box less the notch.
set um [expr { double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
lassign [lmap value $notch { expr { round($value * $um) } }] nx0 ny0 nx1 ny1
proc overlap_area { box x0 y0 x1 y1 } {
  set dx [expr { min([$box xMax], $x1) - max([$box xMin], $x0) }]
  set dy [expr { min([$box yMax], $y1) - max([$box yMin], $y0) }]
  return [expr { $dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0 }]
}
set notch_ok [expr { $nx0 > 0 && $ny0 > 0 && $nx1 == [$master getWidth] && $ny1 == [$master getHeight] }]
if { $notch_ok } {
  # The neighbouring block, as the chip would place it
  set block_lib [[ord::get_db] findLib notch_check]
  if { $block_lib eq "NULL" } {
    set block_lib [odb::dbLib_create [ord::get_db] notch_check [ord::get_db_tech]]
  }
  set notch_master [odb::dbMaster_create $block_lib notch_block]
  $notch_master setType BLOCK
  $notch_master setWidth [expr { $nx1 - $nx0 }]
  $notch_master setHeight [expr { $ny1 - $ny0 }]
  $notch_master setFrozen
}
set placed_block [$block findInst u_block]
$placed_block setOrigin 0 0
$placed_block setPlacementStatus PLACED
if { $notch_ok } {
  set neighbour [odb::dbInst_create $block $notch_master u_notch]
  $neighbour setOrigin $nx0 $ny0
  $neighbour setPlacementStatus PLACED
  set bbox [$neighbour getBBox]
  lassign [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] nx0 ny0 nx1 ny1
}
set intruding [dict create]
set outline_area 0.0
set outline_boxes 0
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set area [overlap_area $box $nx0 $ny0 $nx1 $ny1]
  if { $area > 0 } {
    dict incr intruding $layer
  }
  if { $layer eq "OVERLAP" } {
    incr outline_boxes
    set outline_area [expr { $outline_area + double([$box getDX]) * [$box getDY] }]
  }
}
set pins_inside {}
foreach term [$master getMTerms] {
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      if { [overlap_area $box $nx0 $ny0 $nx1 $ny1] > 0 } {
        lappend pins_inside [$term getName]
      }
    }
  }
}
set pins_inside [lsort -unique $pins_inside]
set l_area [expr { (double([$master getWidth]) * [$master getHeight] - double($nx1 - $nx0) * ($ny1 - $ny0)) / ($um * $um) }]
set outline_area [expr { $outline_area / ($um * $um) }]
verdict notch [expr { $notch_ok && [dict size $intruding] == 0 && [llength $pins_inside] == 0 }] \
  [format "notch (%s) %s; obstructions of %s inside it on %d layers%s; pins inside it: %d%s" $notch \
    [expr { $notch_ok ? "at the block's north-east corner" : "not at the block's north-east corner" }] $design \
    [dict size $intruding] [some [dict keys $intruding]] [llength $pins_inside] [some $pins_inside]]
verdict outline [expr { $outline_boxes > 0 && abs($outline_area - $l_area) < 0.01 && ![dict exists $intruding OVERLAP] }] \
  [format "OVERLAP shapes: %d, %.3f um2, the L (bounding box less the notch) %.3f um2" $outline_boxes $outline_area $l_area]

# The timer cannot build its graph with a cell that has no Liberty view, so the
# neighbouring block goes once its place has been checked.
if { $notch_ok } {
  odb::dbInst_destroy $neighbour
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

# CLOCK TREE PATH
# Each clock port's clock tree path in the Liberty must be the port-path
# register insertion that the clock report measured on the signed-off
# database at this corner (its line port_insertion, func mode). The report
# prints tenths of a picosecond.
source [file join [file dirname [info script]] port_insertion.tcl]
set tolerance 0.1
set measured [dict create]
set handle [open $clock_report]
foreach line [split [read $handle] "\n"] {
  if { [regexp {^PASS port_insertion: (\S+) from the port: rise early ([-0-9.]+) ps, late ([-0-9.]+) ps; fall early ([-0-9.]+) ps, late ([-0-9.]+) ps;} \
      $line -> clock_name min_rise max_rise min_fall max_fall] } {
    dict set measured $clock_name [dict create min_rise $min_rise max_rise $max_rise min_fall $min_fall max_fall $max_fall]
  }
}
close $handle
set compared {}
set differing {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  if { ![dict exists $measured $clock_name] } {
    lappend differing "$clock_name not in the clock report"
    continue
  }
  foreach file $liberty_files {
    set model_paths [block_tree_paths [list $file]]
    if { ![dict exists $model_paths $design $port] } {
      lappend differing "$port has no clock tree path in [file tail $file]"
      continue
    }
    set values {}
    foreach key {min_rise max_rise min_fall max_fall} {
      if { ![dict exists $model_paths $design $port $key] } {
        lappend differing "$port has no $key clock tree path in [file tail $file]"
        continue
      }
      set model [dict get $model_paths $design $port $key]
      set report [dict get $measured $clock_name $key]
      lappend values [format "%s %.1f/%.1f" $key $model $report]
      if { abs($model - $report) > $tolerance } {
        lappend differing [format "%s %s %.1f ps in %s, %.1f ps measured" $port $key $model [file tail $file] $report]
      }
    }
    lappend compared "$port in [file tail $file]: [join $values {, }]"
  }
}
verdict clock_tree_path [expr { [llength $compared] > 0 && [llength $differing] == 0 }] \
  "Liberty/clock report (ps): [join $compared {; }]; [llength $differing] differ by more than $tolerance ps[some $differing]"

# SLACK AT EACH PORT
# For the comparison with the block timed from its netlist and SPEF
source [file join [file dirname [info script]] port_slacks.tcl]
set counted [write_port_slacks $slack_file $sdc_file]
verdict port_slacks [expr { $counted > 0 }] "$counted signal ports written to [file tail $slack_file]"

finish
