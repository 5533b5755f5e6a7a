# PORT-PATH REGISTER INSERTION
# Sourced by the clock report and by the writer of the top's timing model, so
# that both measure the same registers in the same way.
#
# The registers that the ports are timed with are those whose data comes from
# an input port or whose output reaches an output port. A hardened block (a
# tile in the top) is one of them when a port path ends or starts at its pins;
# its own registers are then reached through the block's clock tree path, which
# its Liberty view gives as min_clock_tree_path and max_clock_tree_path.
#
# port_insertion CLOCK LIBERTY_FILES returns a dict:
#   early_rise late_rise early_fall late_fall  (ps, from the clock's port)
#   port_early port_late                       (ps, rise arrival at the port;
#                                               each edge is measured from
#                                               that edge's arrival there)
#   registers blocks                           (counts)
# early is the least early arrival, late the greatest late arrival. An error
# is raised when no port-path register is on the clock, when an arrival is
# missing, or when a block's view gives no clock tree path for its clock pin.

# Clock tree paths of the hardened blocks' clock pins, from their Liberty text:
# dict cell -> pin -> {min_rise min_fall max_rise max_fall}
proc block_tree_paths { liberty_files } {
  set paths [dict create]
  foreach file $liberty_files {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if { ![regexp {is_macro_cell\s*:\s*true} $text] } {
      continue
    }
    set cell ""
    set pin ""
    set kind ""
    set edge ""
    foreach line [split $text "\n"] {
      if { [regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name] } {
        set cell $name
      } elseif { [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name] } {
        set pin $name
        set kind ""
      } elseif { [regexp {timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $line -> which] } {
        set kind $which
      } elseif { [regexp {timing_type\s*:} $line] } {
        set kind ""
      } elseif { $kind ne "" && [regexp {^\s*cell_(rise|fall)\s*\(} $line -> which] } {
        set edge $which
      } elseif { $kind ne "" && $edge ne "" && [regexp {values\s*\(\s*"([-0-9.eE+]+)"\s*\)} $line -> value] } {
        dict set paths $cell $pin ${kind}_$edge $value
        set edge ""
      }
    }
  }
  return $paths
}

proc port_path_cells {} {
  set cells [dict create]
  set inputs [all_inputs -no_clocks]
  if { [llength $inputs] > 0 } {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
    if { [get_ports -quiet [get_full_name $pin]] eq "" } {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return $cells
}

proc port_insertion { clock_name liberty_files } {
  set clock [get_clocks $clock_name]
  set sources [get_property $clock sources]
  if { [llength $sources] != 1 } {
    error "clock $clock_name has [llength $sources] sources"
  }
  set source [lindex $sources 0]
  set port_early [get_property $source arrival_min_rise]
  set port_late [get_property $source arrival_max_rise]
  set port_early_fall [get_property $source arrival_min_fall]
  set port_late_fall [get_property $source arrival_max_fall]
  foreach value [list $port_early $port_late $port_early_fall $port_late_fall] {
    if { ![string is double -strict $value] } {
      error "no arrival at the port of $clock_name"
    }
  }
  set paths [block_tree_paths $liberty_files]
  set cells [port_path_cells]
  set early_rise {}
  set late_rise {}
  set early_fall {}
  set late_fall {}
  set blocks 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    set cell [get_cells -of_objects $pin]
    if { ![dict exists $cells [get_full_name $cell]] } {
      continue
    }
    set values {}
    foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
      set value [get_property $pin $property]
      if { ![string is double -strict $value] || abs($value) > 1e6 } {
        error "no $property at [get_full_name $pin]"
      }
      lappend values $value
    }
    lassign $values er lr ef lf
    set master [get_property $cell ref_name]
    if { [dict exists $paths $master] } {
      set name [get_property $pin lib_pin_name]
      if { ![dict exists $paths $master $name] } {
        error "the view of $master gives no clock tree path for $name"
      }
      set path [dict get $paths $master $name]
      foreach key {min_rise max_rise min_fall max_fall} {
        if { ![dict exists $path $key] } {
          error "the view of $master gives no $key clock tree path for $name"
        }
      }
      set er [expr { $er + [dict get $path min_rise] }]
      set lr [expr { $lr + [dict get $path max_rise] }]
      set ef [expr { $ef + [dict get $path min_fall] }]
      set lf [expr { $lf + [dict get $path max_fall] }]
      incr blocks
    }
    lappend early_rise [expr { $er - $port_early }]
    lappend late_rise [expr { $lr - $port_late }]
    lappend early_fall [expr { $ef - $port_early_fall }]
    lappend late_fall [expr { $lf - $port_late_fall }]
  }
  if { [llength $early_rise] == 0 } {
    error "clock $clock_name reaches no port-path register"
  }
  return [dict create \
    early_rise [tcl::mathfunc::min {*}$early_rise] late_rise [tcl::mathfunc::max {*}$late_rise] \
    early_fall [tcl::mathfunc::min {*}$early_fall] late_fall [tcl::mathfunc::max {*}$late_fall] \
    port_early $port_early port_late $port_late \
    registers [llength $early_rise] blocks $blocks]
}
