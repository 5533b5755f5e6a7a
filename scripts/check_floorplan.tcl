# INPUTS
# Utilization is judged on the floorplan database beside the placed one.
set project [file normalize [file dirname [info script]]/..]
set placed_odb $::env(CHECK_ODB)
set floorplan_odb [file join [file dirname $placed_odb] 2_floorplan.odb]
if { [info exists ::env(CHECK_FLOORPLAN_ODB)] } {
  set floorplan_odb $::env(CHECK_FLOORPLAN_ODB)
}
set config $project/flow/dps_tile/config.mk
if { [info exists ::env(CHECK_CONFIG)] } {
  set config $::env(CHECK_CONFIG)
}

# TARGETS
set utilization_target 58.0
set utilization_tolerance 1.0
set top_layer M6
set supply_layer M6
set pin_layers {M3 M5}
set chain_count 4
set chain_clock clk
set sync_first_stage {(^|[./])meta([\\\[$._]|$)}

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

proc layer_number { tech name } {
  return [[$tech findLayer $name] getRoutingLevel]
}

proc is_storage { master } {
  return [expr { [$master isSequential] && [$master findMTerm D] != "NULL" }]
}

proc is_scan { master } {
  return [expr { [$master findMTerm SI] != "NULL" && [$master findMTerm SE] != "NULL" }]
}

proc is_repeater { inst } {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Port behind a pin, back through repeaters and clock gates.
proc root_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 64 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_iterm $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input == "NULL" && [is_repeater $inst] } {
      set input [$inst findITerm A]
    }
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Scan successors of a net: SI pins and scan_out ports, through repeaters.
# Returns a list of {object inverters}.
proc scan_loads { net } {
  set found {}
  set pending [list [list $net 0]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend found [list $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] == "SI" } {
        lappend found [list $inst $inversions]
      } elseif { [is_repeater $inst] } {
        set output [$inst findITerm Y]
        if { $output != "NULL" && [$output getNet] != "NULL" } {
          set step [regexp {^INV} [[$inst getMaster] getName]]
          lappend pending [list [$output getNet] [expr { $inversions + $step }]]
        }
      }
    }
  }
  return $found
}

proc cell_area { block } {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] == "CORE_SPACER" } {
      continue
    }
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
  return $area
}

proc core_area { block } {
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr { $area + double([$box dx]) * [$box dy] }]
  }
  return $area
}

# UTILIZATION AT FLOORPLAN
if { [file exists $floorplan_odb] } {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_odb
  set floorplan_block [[$floorplan_db getChip] getBlock]
  set utilization [expr { 100.0 * [cell_area $floorplan_block] / [core_area $floorplan_block] }]
  verdict utilization [expr { abs($utilization - $utilization_target) <= $utilization_tolerance }] \
    [format "%.2f%% at floorplan (cells and taps over rows), target %.0f +- %.0f" \
      $utilization $utilization_target $utilization_tolerance]
} else {
  verdict utilization 0 "no floorplan database at $floorplan_odb"
}

read_db $placed_odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts [format "INFO placed utilization %.2f%%" \
  [expr { 100.0 * [cell_area $block] / [core_area $block] }]]

# DIE ON THE PLACEMENT GRID
set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_width [$site getWidth]
set site_height [$site getHeight]
set core [$block getCoreArea]
set on_grid [expr { [$die xMin] == 0 && [$die yMin] == 0
  && [$die dx] % $site_width == 0 && [$die dy] % $site_height == 0
  && [$core xMin] % $site_width == 0 && [$core yMin] % $site_height == 0 }]
verdict die_grid $on_grid [format "die %.3f x %.3f um, site %.3f x %.3f um" \
  [expr { double([$die dx]) / $dbu }] [expr { double([$die dy]) / $dbu }] \
  [expr { double($site_width) / $dbu }] [expr { double($site_height) / $dbu }]]

# SIGNAL PINS ON THE SOUTH EDGE
set signal_ports 0
set off_edge {}
set wrong_layer {}
set bus_west {}
set bus_east {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  incr signal_ports
  set name [$bterm getName]
  set boxes {}
  foreach pin [$bterm getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if { [llength $boxes] == 0 } {
    lappend off_edge $name
    continue
  }
  foreach box $boxes {
    if { [$box yMin] != [$die yMin] } {
      lappend off_edge $name
    }
    if { [lsearch -exact $pin_layers [[$box getTechLayer] getName]] < 0 } {
      lappend wrong_layer $name
    }
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    if { [string match nbr_in* $name] } {
      dict lappend bus_west nbr_in $x
    } elseif { [string match nbr_out* $name] } {
      dict lappend bus_east nbr_out $x
    } else {
      dict lappend bus_west bus $x
    }
  }
}
set off_edge [lsort -unique $off_edge]
set wrong_layer [lsort -unique $wrong_layer]
verdict pins_south [expr { [llength $off_edge] == 0 }] \
  "$signal_ports signal ports, [llength $off_edge] not on the south edge [lrange $off_edge 0 4]"
verdict pin_layers [expr { [llength $wrong_layer] == 0 }] \
  "signal pins on $pin_layers, [llength $wrong_layer] elsewhere [lrange $wrong_layer 0 4]"

# NEIGHBOR PINS AT THE TWO ENDS
if { [dict exists $bus_west nbr_in] && [dict exists $bus_east nbr_out] && [dict exists $bus_west bus] } {
  set bus [dict get $bus_west bus]
  set in_east [tcl::mathfunc::max {*}[dict get $bus_west nbr_in]]
  set out_west [tcl::mathfunc::min {*}[dict get $bus_east nbr_out]]
  set bus_min [tcl::mathfunc::min {*}$bus]
  set bus_max [tcl::mathfunc::max {*}$bus]
  verdict neighbor_ends [expr { $in_east < $bus_min && $out_west > $bus_max }] \
    [format "nbr_in up to %.2f um, other bus pins %.2f to %.2f um, nbr_out from %.2f um" \
      [expr { double($in_east) / $dbu }] [expr { double($bus_min) / $dbu }] \
      [expr { double($bus_max) / $dbu }] [expr { double($out_west) / $dbu }]]
} else {
  verdict neighbor_ends 0 "nbr_in, nbr_out or the other bus pins are missing"
}

# ROUTING LAYERS
set top_level [layer_number $tech $top_layer]
set setting ""
set handle [open $config]
foreach line [split [read $handle] "\n"] {
  regexp {^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> setting
}
close $handle
set high {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
        lappend high [$bterm getName]
      }
    }
  }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if { $layer != "NULL" && [$layer getRoutingLevel] > $top_level } {
        lappend high [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    $decoder begin $wire
    while { [set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
      set layer [$decoder getLayer]
      if { $layer != "NULL" && [$layer getRoutingLevel] > $top_level } {
        lappend high [$net getName]
        break
      }
    }
  }
}
set high [lsort -unique $high]
set setting_ok [expr { $setting != "" && [$tech findLayer $setting] != "NULL"
  && [layer_number $tech $setting] <= $top_level }]
verdict routing_layers [expr { $setting_ok && [llength $high] == 0 }] \
  "MAX_ROUTING_LAYER '$setting', [llength $high] nets or pins above $top_level [lrange $high 0 4]"

# SUPPLY PINS
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  set layers {}
  if { $bterm != "NULL" } {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set count [llength $layers]
  set layers [lsort -unique $layers]
  verdict supply_pins_$supply [expr { $count > 0 && $layers == $supply_layer }] \
    "$count pin shapes on [expr { $count ? $layers : {no layer} }]"
}

# EVERY FLOP SCANNED
set storage {}
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [is_storage $master] } {
    lappend storage $inst
    if { ![is_scan $master] } {
      lappend unscanned [$inst getName]
    }
  }
}
verdict scan_flops [expr { [llength $storage] > 0 && [llength $unscanned] == 0 }] \
  "[llength $storage] flops, [llength $unscanned] without scan [lrange $unscanned 0 4]"

# SCAN ENABLE
set loose_enable 0
foreach inst $storage {
  set enable [$inst findITerm SE]
  if { $enable == "NULL" || [root_port $enable] != "scan_en" } {
    incr loose_enable
  }
}
verdict scan_enable [expr { $loose_enable == 0 }] "$loose_enable flops with SE not on scan_en"

# CHAINS
set visited [dict create]
set chain_faults {}
set lengths {}
for { set k 0 } { $k < $chain_count } { incr k } {
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" || [$scan_in getNet] == "NULL" } {
    lappend chain_faults "chain $k: no scan_in\[$k\] or scan_out\[$k\]"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set inversions 0
  set clocks {}
  set last ""
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      lappend chain_faults "chain $k: [llength $loads] scan loads after [expr { $last == {} ? {scan_in} : $last }]"
      break
    }
    lassign [lindex $loads 0] next steps
    incr inversions $steps
    if { [string match "*dbBTerm*" $next] } {
      if { [$next getName] != "scan_out\[$k\]" } {
        lappend chain_faults "chain $k: ends on [$next getName]"
      }
      break
    }
    set name [$next getName]
    if { [dict exists $visited $name] } {
      lappend chain_faults "chain $k: $name is in two chains or a loop"
      break
    }
    dict set visited $name $k
    incr length
    lappend clocks [root_port [$next findITerm CLK]]
    set last $name
    set output [$next findITerm QN]
    if { $output == "NULL" } {
      set output [$next findITerm Q]
    } else {
      incr inversions
    }
    set net [$output getNet]
    if { $net == "NULL" } {
      lappend chain_faults "chain $k: $name drives nothing"
      break
    }
  }
  set clocks [lsort -unique $clocks]
  if { $clocks != $chain_clock } {
    lappend chain_faults "chain $k: clocks {$clocks}"
  }
  if { $last != "" && [regexp $sync_first_stage $last] } {
    lappend chain_faults "chain $k: ends on synchronizer first stage $last"
  }
  lappend lengths $length
  puts "INFO chain $k: $length flops on {$clocks}, $inversions inversions, last $last"
}
set orphans [expr { [llength $storage] - [dict size $visited] }]
if { $orphans != 0 } {
  lappend chain_faults "$orphans flops in no chain"
}
verdict scan_chains [expr { [llength $chain_faults] == 0 }] \
  "$chain_count chains of {$lengths} flops on $chain_clock [join [lrange $chain_faults 0 4] {; }]"

if { $failures > 0 } {
  puts "check_floorplan: $failures items failed"
  exit 1
}
puts "check_floorplan: all items passed"
