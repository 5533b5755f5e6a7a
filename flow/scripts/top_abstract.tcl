# OUTPUTS
# One corner a session: with several loaded, the fast view gets the slow
# clock-to-output. The tool's own views stay in the work folder with the
# suffix _stock; scripts/model_calibrate.py makes the hand-off models from
# NAME_CORNER_written.lib.
source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
set design $::env(DESIGN_NAME)
set out_dir $results
set work_dir $results
if {[info exists ::env(ABSTRACT_OUT)]} {
  set out_dir $::env(ABSTRACT_OUT)
}
if {[info exists ::env(ABSTRACT_WORK)]} {
  set work_dir $::env(ABSTRACT_WORK)
}
file mkdir $out_dir $work_dir
set project [file normalize [file join [file dirname [info script]] .. ..]]
if {[env_var_exists_and_non_empty CORNERS]} {
  if {[llength $::env(CORNERS)] != 1} {
    error "one corner a session, CORNERS is '$::env(CORNERS)'"
  }
  set corner $::env(CORNERS)
  set liberty_files $::env([string toupper $corner]_LIB_FILES)
} else {
  set corner typ
  set liberty_files $::env(LIB_FILES)
}

# CLOCK PORTS
# The SDC drives clk and ring_clk from a BUFx4 for sign-off. The timing model
# would count that cell into every arc and make the chip read hold too
# optimistically, so the views are written from a copy without it, one for
# each corner's session so that the sessions can run side by side.
set source [open $results/6_final.sdc]
set copy [open $results/6_final_abstract_$corner.sdc w]
set dropped {}
while {[gets $source line] >= 0} {
  if {[regexp {^set_driving_cell .*\[get_ports \{(clk|ring_clk)\}\]$} $line]} {
    lappend dropped $line
    continue
  }
  puts $copy $line
}
close $source
close $copy
if {[llength $dropped] != 2} {
  error "expected the driving cells of clk and ring_clk in 6_final.sdc, found [llength $dropped]"
}

load_design 6_final.odb 6_final_abstract_$corner.sdc
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# TIMING MODEL
# write_timing_model gives each clock port a clock tree path that ends at the
# first pin with a timing check. In the top that is a tile's clock pin, about
# 200 ps ahead of the registers that the ports are timed with, whose arrival
# includes the tile's own tree. The clock tree paths are set to the
# insertion of those registers instead, tile registers counted through the
# tile's clock tree path (scripts/port_insertion.tcl, as the clock report
# measures it). Every other line is the tool's.
set stock $work_dir/${design}_${corner}_stock.lib
if {[env_var_exists_and_non_empty CORNERS]} {
  write_timing_model -scene $corner $stock
} else {
  write_timing_model $stock
}

# The insertion is measured as sign-off and the clock report see it: the
# clock ports driven by their BUFx4 again, and scan_en held at 0 as in func,
# so that the registers are those the functional ports are timed with.
foreach line $dropped {
  eval $line
}
set_case_analysis 0 [get_ports scan_en]
source $project/scripts/port_insertion.tcl
set insertion [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set values [port_insertion $name $liberty_files]
  dict set insertion $port [dict create \
    min_rise [dict get $values early_rise] min_fall [dict get $values early_fall] \
    max_rise [dict get $values late_rise] max_fall [dict get $values late_fall]]
  puts [format "clock tree path of %s at %s: rise %.1f to %.1f ps, fall %.1f to %.1f ps,\
 over %d port-path registers, %d of them tile clock pins" $port $corner \
    [dict get $values early_rise] [dict get $values late_rise] \
    [dict get $values early_fall] [dict get $values late_fall] \
    [dict get $values registers] [dict get $values blocks]]
}

set handle [open $stock]
set lines [split [read $handle] "\n"]
close $handle
set pin ""
set kind ""
set edge ""
set replaced 0
set patched {}
foreach line $lines {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
    set pin $name
    set kind ""
  } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $line -> which]} {
    set kind $which
  } elseif {[regexp {timing_type\s*:} $line]} {
    set kind ""
  } elseif {$kind ne "" && [regexp {^\s*cell_(rise|fall)\s*\(} $line -> which]} {
    set edge $which
  } elseif {$kind ne "" && $edge ne "" && [regexp {^(\s*values\s*\(\s*")([-0-9.eE+]+)("\s*\).*)$} $line -> head old tail]} {
    if {![dict exists $insertion $pin]} {
      error "clock tree path on $pin, which is no clock port"
    }
    set new [dict get $insertion $pin ${kind}_$edge]
    puts [format "  %s %s_clock_tree_path %s: %.1f ps as written, %.1f ps set" $pin $kind $edge $old $new]
    set line [format "%s%.5f%s" $head $new $tail]
    set edge ""
    incr replaced
  }
  lappend patched $line
}
if {$replaced != 4 * [dict size $insertion]} {
  error "expected [expr {4 * [dict size $insertion]}] clock tree path values, found $replaced"
}
set handle [open $work_dir/${design}_${corner}_written.lib w]
puts -nonewline $handle [join $patched "\n"]
close $handle

# ABSTRACT LEF
# write_abstract_lef obstructs the bounding box on every layer, the notch
# included. The L is obstructed instead, and given as the block's outline on
# the OVERLAP layer. The OVERLAP shape comes last, so that a reader whose
# technology has no OVERLAP layer loses only the outline: OpenROAD drops the
# rest of a block's obstructions after an undefined layer.
# Written once, in the slow session.
proc um { value dbu } {
  return [string trimright [string trimright [format %.4f [expr {$value / $dbu}]] 0] .]
}

proc write_l_abstract { design work_dir out_dir } {
  set stock_lef $work_dir/${design}_stock.lef
  write_abstract_lef -bloat_occupied_layers $stock_lef

  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set points [odb::Polygon_getPoints [$block getDieAreaPolygon]]
  set outline {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend outline [list [$point getX] [$point getY]]
  }
  if {[lindex $outline 0] eq [lindex $outline end]} {
    set outline [lrange $outline 0 end-1]
  }
  if {[llength $outline] != 6} {
    error "expected the L's six corners, the die has [llength $outline]"
  }
  set die [$block getDieArea]
  set full [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / $dbu} }]
  set polygon "POLYGON [join [lmap point $outline { format "%s %s" [um [lindex $point 0] $dbu] [um [lindex $point 1] $dbu] }]] ;"

  set handle [open $stock_lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set inside 0
  set layers 0
  set abstract {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      lappend abstract "    LAYER OVERLAP ;" "      $polygon"
      set inside 0
    } elseif {$inside && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      foreach value [list $x0 $y0 $x1 $y1] bound $full {
        if {abs($value - $bound) > 0.0005} {
          error "obstruction other than the bounding box in the abstract: $line"
        }
      }
      set line "      $polygon"
      incr layers
    }
    lappend abstract $line
  }
  if {$layers == 0} {
    error "no obstruction found in the abstract"
  }
  set handle [open $out_dir/$design.lef w]
  puts -nonewline $handle [join $abstract "\n"]
  close $handle
  puts "abstract LEF: the L obstructed on $layers layers, outline on OVERLAP: $polygon"
}
if {$corner eq "slow"} {
  write_l_abstract $design $work_dir $out_dir
}
