# INPUTS
set design $::env(HANDOFF_DESIGN)
set view_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set tech_lef $::env(HANDOFF_TECH_LEF)
set cell_lefs $::env(HANDOFF_CELL_LEFS)
set cell_libs $::env(HANDOFF_LIBS)
set slack_file $::env(HANDOFF_SLACKS)
set tile_lef $view_dir/dps_tile.lef
set tile_lib $view_dir/dps_tile_$corner.lib
set netlist_file $view_dir/$design.v
set spef_file $view_dir/$design.spef
set sdc_file $view_dir/${design}_${mode}_$corner.sdc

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
  puts [format "run time %.0f s" [sta::elapsed_run_time]]
  exit [expr { $failures > 0 }]
}

set missing {}
foreach file [list $tech_lef {*}$cell_lefs {*}$cell_libs $tile_lef $tile_lib $netlist_file $spef_file $sdc_file] {
  if { ![file exists $file] } {
    lappend missing $file
  }
}
verdict inputs [expr { [llength $missing] == 0 && [llength $cell_lefs] > 0 && [llength $cell_libs] > 0 }] \
  "$design, corner $corner, mode $mode, missing: [expr { [llength $missing] ? $missing : {none} }]"
if { $failures } {
  finish
}

read_lef -tech $tech_lef
foreach file $cell_lefs {
  read_lef -library $file
}
read_lef -library $tile_lef
foreach file [concat $cell_libs [list $tile_lib]] {
  read_liberty $file
}
read_verilog $netlist_file
link_design $design

# Every loaded driver must have its parasitics.
read_spef $spef_file
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set loaded {}
set partial -1
set unparsed 0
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
      incr unparsed
    } elseif { [llength [get_fanout -from $pin -pin_levels 1 -flat]] > 1 } {
      lappend loaded $name
    }
  } else {
    incr unparsed
  }
}
verdict parasitics [expr { [llength $loaded] == 0 && $partial == 0 && $unparsed == 0 }] \
  "[file tail $spef_file]: [llength $loaded] loaded drivers unannotated, $partial partially annotated, $unparsed unparsed lines"

sta::redirect_string_begin
set error [catch { read_sdc $sdc_file } message]
set text [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^.*(Warning|WARNING|Error|ERROR).*$} $text]
verdict sdc [expr { !$error && [llength $warnings] == 0 }] \
  "[file tail $sdc_file] [expr { $error ? $message : "read" }], [llength $warnings] warnings"

source [file join [file dirname [info script]] port_slacks.tcl]
set counted [write_port_slacks $slack_file $sdc_file]
verdict port_slacks [expr { $counted > 0 }] "$counted signal ports written to [file tail $slack_file]"
finish
