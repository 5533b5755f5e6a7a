# DESIGN
set ::eco_scripts [file dirname [file normalize [info script]]]
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(SAT_ECO_BASE)/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SAT_ECO_BASE)/6_final.spef
}

# Sign-off reads the SPEF before the SDC, so the port budgets take the same
# register at the clock's mean arrival.
proc read_project_sdc {} {
  set ::clock_tree_built 1
  read_sdc $::env(TOP_FLOW_SDC)
}
read_project_sdc

proc report_corners {} {
  foreach corner $::env(CORNERS) {
    puts "Corner $corner"
    report_checks -corner $corner -path_delay max -format end -group_path_count 5
    report_checks -corner $corner -path_delay min -format end -group_path_count 5
    report_check_types -corner $corner -max_slew -max_count 5
  }
  report_worst_slack -max
  report_worst_slack -min
}

# TIMING BEFORE
report_corners

# START CELLS AND NETS
# Every cell and every net's pins as the release left them, to find what the
# change touches.
proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

proc net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

set start_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# EXISTING REGISTERS
# Registers are found by their names in the netlist, with the brackets of a
# bit index escaped as the database keeps them.
proc register {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "no register $name"
  }
  return $inst
}

proc register_net {name pin} {
  set net [[[register $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$name/$pin is not connected"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A port or register output that reaches the ECO through buffers is taken
# from the copy with the wanted polarity whose driver lies nearest the given
# point, so the new loads do not lengthen the long wires.
proc nearest_copy {net polarity x y} {
  set best ""
  set best_distance 0
  set todo [list [list $net 1]]
  while {[llength $todo] > 0} {
    set todo [lassign $todo item]
    lassign $item current sign
    set driver ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$sign == $polarity && $driver ne ""} {
      lassign [center $driver] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $current
        set best_distance $distance
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set next_sign $sign
      } elseif {[regexp {^INV} $master]} {
        set next_sign [expr {!$sign}]
      } else {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend todo [list [$output getNet] $next_sign]
        }
      }
    }
  }
  if {$best eq ""} {
    error "no copy of [$net getName] with polarity $polarity"
  }
  return $best
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# INPUTS OF THE ECO LOGIC
# Register inputs are the QN nets of the scan flops. D inputs are the nets on
# the D pins that the ECO's outputs take over.
set inputs [dict create]
set outputs [dict create]

for {set t 0} {$t < 12} {incr t} {
  dict set inputs "sat_first_n\[$t\]" [register_net "u_broadcast/sat_first\[$t\]\$_SDFF_PP0_" QN]
  dict set inputs "apply_data_n\[$t\]" [register_net "u_cfg_regs/coef_data\[$t\]\$_DFFE_PP_" QN]
}
for {set i 0} {$i < 16} {incr i} {
  dict set inputs "apply_address_n\[$i\]" [register_net "u_cfg_regs/apply_address\[$i\]\$_DFFE_PP_" QN]
  dict set inputs "address_n\[$i\]" [register_net "u_ring_node/address\[$i\]\$_DFFE_PP_" QN]
}
dict set inputs apply_valid_n [register_net {u_cfg_regs/apply_pending$_SDFF_PP0_} QN]
dict set inputs saturation_n [register_net {u_broadcast/saturation$_SDFF_PP0_} QN]
dict set inputs request_core_n [register_net {u_cfg_regs/u_request_sync/q$_DFF_P_} QN]
dict set inputs acknowledge_n [register_net {u_cfg_regs/mirror_acknowledge$_SDFFE_PP0P_} QN]
dict set inputs ring_reset_seen_n [register_net {u_cfg_cdc/u_ring_reset_sync/q$_DFF_P_} QN]
dict set inputs ring_reset_n [register_net {ring_reset$_DFF_P_} QN]
dict set inputs core_reset_seen_n [register_net {u_cfg_cdc/u_core_reset_sync/q$_DFF_P_} QN]
dict set inputs acknowledge_ring_n [register_net {u_ring_node/u_acknowledge_sync/q$_DFF_P_} QN]
dict set inputs request_n [register_net {u_ring_node/mirror_request$_SDFFE_PP1P_} QN]
dict set inputs ring_active_n [register_net {u_ring_node/ring_active$_DFF_P_} QN]
dict set inputs answer_n [register_net {u_ring_node/answer$_SDFFE_PP0P_} QN]
for {set i 0} {$i < 2} {incr i} {
  dict set inputs "word_count_n\[$i\]" [register_net "u_ring_node/word_count\[$i\]\$_SDFFE_PP0P_" QN]
}

# core_reset comes from the south end of the vertical band; its copy nearest
# the configuration registers serves the new loads.
lassign [center [register {u_cfg_regs/snapshot_hold$_DFFE_PP_}]] x y
dict set inputs core_reset [nearest_copy [register_net {core_reset$_DFF_P_} QN] 0 $x $y]

# Ring ports, as the ring node's input buffers pass them on.
lassign [center [register {u_ring_node/answer$_SDFFE_PP0P_}]] x y
foreach port {ring_in_strobe ring_rst_n} {
  dict set inputs $port [nearest_copy [[$block findBTerm $port] getNet] 1 $x $y]
}
for {set i 0} {$i < 16} {incr i} {
  dict set inputs "ring_in_data\[$i\]" [nearest_copy [[$block findBTerm "ring_in_data\[$i\]"] getNet] 1 $x $y]
}

# D pins that the ECO takes over, with the logic that feeds them now.
set snapshot_registers {snapshot_hold$_DFFE_PP_ snapshot_saturation$_DFFE_PP_ snapshot_merged$_DFFE_PP_
  snapshot_busy$_DFFE_PP_}
for {set i 0} {$i < 3} {incr i} {
  lappend snapshot_registers "snapshot_converter\[$i\]\$_DFFE_PP_"
}
for {set i 0} {$i < 64} {incr i} {
  lappend snapshot_registers "snapshot_branch\[$i\]\$_DFFE_PP_"
}
set taken_over {}
foreach name $snapshot_registers {
  set k [llength $taken_over]
  lappend taken_over [list "snapshot_next\[$k\]" "snapshot_next_reset\[$k\]" "u_cfg_regs/$name"]
}
lappend taken_over [list answer_next answer_next_valid {u_ring_node/answer$_SDFFE_PP0P_}]
for {set t 0} {$t < 12} {incr t} {
  lappend taken_over [list "ring_out_next\[$t\]" "ring_out_next_read\[$t\]" "u_ring_node/ring_out_data\[$t\]\$_DFF_P_"]
}
lappend taken_over [list accepted_next accepted_next_valid {u_ring_node/ring_out_data[14]$_DFF_P_}]
foreach item $taken_over {
  lassign $item input output name
  dict set inputs $input [register_net $name D]
  dict set outputs $output [[register $name] findITerm D]
}

# NEW CELLS
# Flops become scan flops and take their registers' names in the patched
# RTL's synthesis. The other cells are numbered.
source $::env(SAT_ECO_CELLS)
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set new_cells {}
set new_nets [dict create]
set clock_pins {}
set count 0

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name exists"
  }
  return $net
}

foreach cell $sat_eco_cells {
  lassign $cell logic_name master_name pins
  if {[regexp {^(.*)\$_DFF_P_$} $logic_name -> register_name]} {
    if {[string match mirror_* $register_name]} {
      set name "u_ring_node/$register_name\$_SDFFE_PP0P_"
      set domain ring_clk
    } else {
      set name "u_cfg_regs/$register_name\$_SDFFE_PP0P_"
      set domain clk
    }
    set name [string map {[ \\[ ] \\]} $name]
    set master $flop_master
  } else {
    set name "sat_eco_[incr count]"
    set master [$db findMaster $master_name]
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "cannot create $name ($master_name)"
  }
  lappend new_cells $inst
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    lassign [split $reference :] kind label
    if {$kind eq "in" && $label in {clk ring_clk}} {
      lappend clock_pins [list $iterm $label]
      continue
    }
    if {$kind eq "in"} {
      set net [dict get $inputs $label]
    } elseif {$kind eq "out"} {
      if {![dict exists $new_nets $reference]} {
        dict set new_nets $reference [new_net "sat_eco_[string map {[ _ ] {}} $label]"]
      }
      set net [dict get $new_nets $reference]
    } else {
      if {![dict exists $new_nets $reference]} {
        dict set new_nets $reference [new_net "sat_eco_net_$label"]
      }
      set net [dict get $new_nets $reference]
    }
    $iterm connect $net
  }
}

# The taken-over D pins move to the ECO's outputs.
dict for {output iterm} $outputs {
  if {![dict exists $new_nets out:$output]} {
    error "the ECO logic does not drive $output"
  }
  $iterm disconnect
  $iterm connect [dict get $new_nets out:$output]
}
utl::info FLW 980 "[llength $new_cells] ECO cells, [dict size $new_nets] new nets, [dict size $outputs] D pins taken over."

# PLACEMENT
# Each new cell goes to the mean place of what it connects to, found by
# relaxation for cells that join only other new cells, and then to the
# nearest free span of a row. A span is free where only fill cells stand, and
# it keeps two sites of fill on each side of the cell, so that no new cell
# abuts a cell of the release and takes the access of its pins. The fill
# cells in a span give way and are listed.
proc anchor_points {inst new_set} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    # An input is drawn to its driver, an output to its loads.
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [dict exists $new_set [$other_inst getName]]} {
        continue
      }
      if {[[$other_inst getMaster] isBlock]} {
        continue
      }
      if {([$iterm isInputSignal] && [$other isOutputSignal]) || ([$iterm isOutputSignal] && [$other isInputSignal])} {
        lappend points [center $other_inst]
      }
    }
  }
  return $points
}

set new_set [dict create]
foreach inst $new_cells {
  dict set new_set [$inst getName] 1
}

set places [dict create]
foreach inst $new_cells {
  set points [anchor_points $inst $new_set]
  dict set anchors [$inst getName] $points
  if {[llength $points] > 0} {
    set sx 0
    set sy 0
    foreach point $points {
      lassign $point px py
      set sx [expr {$sx + $px}]
      set sy [expr {$sy + $py}]
    }
    dict set places [$inst getName] [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
  }
}

# Relaxation: a cell's place is the mean of its anchors and its new neighbors.
proc new_neighbors {inst new_set} {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set name [[$other getInst] getName]
      if {$name ne [$inst getName] && [dict exists $new_set $name]} {
        lappend names $name
      }
    }
  }
  return $names
}
foreach inst $new_cells {
  dict set neighbors [$inst getName] [new_neighbors $inst $new_set]
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $new_cells {
    set name [$inst getName]
    set points [dict get $anchors $name]
    foreach other [dict get $neighbors $name] {
      if {[dict exists $places $other]} {
        lappend points [dict get $places $other]
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set sx 0
    set sy 0
    foreach point $points {
      lassign $point px py
      set sx [expr {$sx + $px}]
      set sy [expr {$sy + $py}]
    }
    dict set places $name [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
  }
}

# Row occupancy: for each row, its extent and orientation, the stretches
# that cells other than fill take, and the fill cells.
set site_width 0
set rows [dict create]
set blocked [dict create]
set fills [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  dict set blocked [$box yMin] {}
  dict set fills [$box yMin] {}
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $new_set [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set fill [is_fill $inst]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {![dict exists $rows $y]} {
      continue
    }
    if {$fill} {
      dict lappend fills $y [list [$box xMin] [$box xMax] [$inst getName]]
    } else {
      dict lappend blocked $y [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
}

set padding [expr {2 * $site_width}]
set given_way {}
set reserved [dict create]
set released_nets {}
set given_spans {}

# HELD METAL NEAR A NEW CELL
# The release's wires stay as they are (see ROUTING OF A ROUND), and a wire
# of a net that the change does not touch within the margin of a new cell's
# own shapes has to be routed again. So the cell goes, among the free places
# near its target, to the nearest one where no such wire meets its signal
# pin and obstruction shapes grown by the margin on their layers. Supply
# pins are left out: they are the rails that the grid already draws along
# every row. The margin, 0.05 um, is the reach of the widest M1 and M2 rules
# of the kit's technology LEF (the M2 end-of-line keepout, 0.031 um along
# the line with its 0.0125 um beside it, and the end-of-line spacing of
# 0.025 um within 0.02 um), rounded up.
set ::metal_margin 50
set ::metal_bin 1000

# A master's signal pin and obstruction shapes on routing and cut layers, in
# its own frame: {layer x0 y0 x1 y1} each.
proc master_shapes {master} {
  if {[info exists ::master_shapes_cache($master)]} {
    return $::master_shapes_cache($master)
  }
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  lappend boxes {*}[$master getObstructions]
  set shapes {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} {
      continue
    }
    lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set ::master_shapes_cache($master) $shapes
  return $shapes
}

# Those shapes where a cell at (x, y) in a row of the given orientation has
# them, grown by the margin.
proc placed_shapes {master x y orient} {
  set h [$master getHeight]
  set m $::metal_margin
  set placed {}
  foreach shape [master_shapes $master] {
    lassign $shape layer x0 y0 x1 y1
    switch $orient {
      R0 {}
      MX { lassign [list [expr {$h - $y1}] [expr {$h - $y0}]] y0 y1 }
      default { error "row orientation $orient is not read" }
    }
    lappend placed [list $layer [expr {$x + $x0 - $m}] [expr {$y + $y0 - $m}] [expr {$x + $x1 + $m}] [expr {$y + $y1 + $m}]]
  }
  return $placed
}

# The signal wires of the block on the layers of the new cells' shapes, in
# bins of 1 um: {x0 y0 x1 y1 net} each. Built again before each placement,
# since the routes of round 1 are wires too by round 2.
proc index_signal_metal {masters} {
  set layers [dict create]
  foreach master $masters {
    foreach shape [master_shapes $master] {
      dict set layers [lindex $shape 0] 1
    }
  }
  set bin $::metal_bin
  set index [dict create]
  set count 0
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    set name [$net getName]
    set rects {}
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] vx vy
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          foreach b [$via getBoxes] {
            lappend rects [list [[$b getTechLayer] getName] [expr {[$b xMin] + $vx}] [expr {[$b yMin] + $vy}] [expr {[$b xMax] + $vx}] [expr {[$b yMax] + $vy}]]
          }
        } else {
          lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach rect $rects {
      lassign $rect layer x0 y0 x1 y1
      if {![dict exists $layers $layer]} {
        continue
      }
      incr count
      for {set ix [expr {$x0 / $bin}]} {$ix <= $x1 / $bin} {incr ix} {
        for {set iy [expr {$y0 / $bin}]} {$iy <= $y1 / $bin} {incr iy} {
          dict lappend index "$layer,$ix,$iy" [list $x0 $y0 $x1 $y1 $name]
        }
      }
    }
  }
  set ::metal_index $index
  utl::info FLW 994 "$count wire shapes on [join [lsort [dict keys $layers]] {, }] indexed for the placement of new cells."
}

# The nets whose wires meet a cell at (x, y), but for the cell's own nets,
# which the change touches.
proc metal_conflicts {inst x y orient} {
  set bin $::metal_bin
  set master [$inst getMaster]
  set own [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set own [[$iterm getNet] getName] 1
    }
  }
  set nets [dict create]
  foreach shape [placed_shapes $master $x $y $orient] {
    lassign $shape layer c0 d0 c1 d1
    for {set ix [expr {$c0 / $bin}]} {$ix <= $c1 / $bin} {incr ix} {
      for {set iy [expr {$d0 / $bin}]} {$iy <= $d1 / $bin} {incr iy} {
        if {![dict exists $::metal_index "$layer,$ix,$iy"]} {
          continue
        }
        foreach rect [dict get $::metal_index "$layer,$ix,$iy"] {
          lassign $rect x0 y0 x1 y1 net
          if {$x0 < $c1 && $x1 > $c0 && $y0 < $d1 && $y1 > $d0 && ![dict exists $own $net]} {
            dict set nets $net 1
          }
        }
      }
    }
  }
  return [dict keys $nets]
}

# The free places for a cell of the given width near (x, y), searched over
# rows within 20 um: each place in a gap, with its cost (the distance from
# (x, y), along and across rows), sorted by cost and no more than the given
# distance costlier than the nearest.
proc free_places {x y width extra} {
  global rows blocked row_height padding site_width
  set need [expr {$width + 2 * $padding}]
  set reach [um 20]
  set gaps {}
  set best ""
  foreach row_y [dict keys $rows] {
    set dy [expr {abs($row_y + $row_height / 2 - $y)}]
    if {$dy > $reach} {
      continue
    }
    lassign [dict get $rows $row_y] row_x0 row_x1 orient
    set stretches [lsort -integer -index 0 [dict get $blocked $row_y]]
    lappend stretches [list $row_x1 $row_x1 end]
    set start $row_x0
    foreach stretch $stretches {
      lassign $stretch b0 b1
      if {$b0 - $start >= $need} {
        # Inside the gap, the nearest place to x on the sites' grid.
        set lo [expr {$start + $padding}]
        set hi [expr {$b0 - $padding - $width}]
        set lo [expr {$row_x0 + (($lo - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
        set cx [expr {$x - $width / 2}]
        set cx [expr {$cx < $lo ? $lo : ($cx > $hi ? $hi : $cx)}]
        set cx [expr {$row_x0 + (($cx - $row_x0) / $site_width) * $site_width}]
        if {$cx < $lo} {
          incr cx $site_width
        }
        if {$cx <= $hi} {
          set cost [expr {abs($cx + $width / 2 - $x) + $dy}]
          lappend gaps [list $lo $hi $cx $row_y $orient $dy]
          if {$best eq "" || $cost < $best} {
            set best $cost
          }
        }
      }
      if {$b1 > $start} {
        set start $b1
      }
    }
  }
  if {$best eq ""} {
    error "no free span for a cell of [expr {$width / double([um 1])}] um near $x $y"
  }
  set limit [expr {$best + $extra}]
  set places {}
  foreach gap $gaps {
    lassign $gap lo hi cx row_y orient dy
    foreach step [list -$site_width $site_width] {
      for {set px [expr {$step > 0 ? $cx : $cx + $step}]} {$px >= $lo && $px <= $hi} {incr px $step} {
        set cost [expr {abs($px + $width / 2 - $x) + $dy}]
        if {$cost > $limit} {
          break
        }
        lappend places [list $cost $px $row_y $orient]
      }
    }
  }
  return [lsort -real -index 0 $places]
}

# The nearest free place where no wire meets the cell, within 5 um of the
# nearest free place of all; failing that, the place with the fewest nets
# that meet it, the nearest of those.
proc place_for {inst x y} {
  set best ""
  set best_nets {}
  foreach place [free_places $x $y [[$inst getMaster] getWidth] [um 5]] {
    lassign $place cost px row_y orient
    set nets [metal_conflicts $inst $px $row_y $orient]
    if {$best eq "" || [llength $nets] < [llength $best_nets]} {
      set best [list $px $row_y $orient]
      set best_nets $nets
      if {![llength $nets]} {
        break
      }
    }
  }
  return [list {*}$best $best_nets]
}

proc place_new_cell {inst x y} {
  global rows blocked fills padding given_way
  set width [[$inst getMaster] getWidth]
  lassign [place_for $inst $x $y] cx row_y orient nets
  if {[llength $nets]} {
    utl::info FLW 995 "[$inst getName] meets the wires of [llength $nets] nets where it stands: [join $nets { }]"
  }
  set x0 [expr {$cx - $padding}]
  set x1 [expr {$cx + $width + $padding}]
  set kept {}
  foreach cell [dict get $fills $row_y] {
    lassign $cell c0 c1 other
    if {$c1 > $x0 && $c0 < $x1} {
      lappend given_way $other
      lappend ::given_spans [list $row_y $c0 $c1]
      set fill [[ord::get_db_block] findInst $other]
      if {$fill ne "NULL"} {
        odb::dbInst_destroy $fill
      }
      continue
    }
    lappend kept $cell
  }
  dict set fills $row_y $kept
  dict lappend blocked $row_y [list $cx [expr {$cx + $width}] [$inst getName]]
  $inst setOrient $orient
  $inst setLocation $cx $row_y
  $inst setPlacementStatus PLACED
  dict set ::reserved [$inst getName] [list $row_y [[$inst getMaster] getName]]
}

proc release_span {name} {
  global blocked
  set row_y [lindex [dict get $::reserved $name] 0]
  set kept {}
  foreach cell [dict get $blocked $row_y] {
    if {[lindex $cell 2] ne $name} {
      lappend kept $cell
    }
  }
  dict set blocked $row_y $kept
  dict unset ::reserved $name
}

# Cells with most anchors first, so the ones tied to the release's registers
# get the nearest spans.
set order {}
foreach inst $new_cells {
  lappend order [list [llength [dict get $anchors [$inst getName]]] $inst]
}
index_signal_metal [lsort -unique [lmap inst $new_cells {$inst getMaster}]]
foreach item [lsort -integer -decreasing -index 0 $order] {
  set inst [lindex $item 1]
  lassign [dict get $places [$inst getName]] x y
  place_new_cell $inst $x $y
}

# CLOCKS
# A new flop's clock pin joins the leaf net of the nearest flop of its
# domain in the unit it belongs to, none of which is gated.
set unit_flops [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $new_set [$inst getName]] || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  foreach pattern {u_cfg_regs/* u_ring_node/*} {
    if {[string match $pattern [$inst getName]]} {
      dict lappend unit_flops $pattern $inst
    }
  }
}

proc nearest_flop {inst pattern} {
  set best ""
  set best_distance 0
  lassign [center $inst] x y
  foreach other [dict get $::unit_flops $pattern] {
    lassign [center $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

proc nearest_leaf {inst pattern} {
  return [[[nearest_flop $inst $pattern] findITerm CLK] getNet]
}

foreach item $clock_pins {
  lassign $item iterm domain
  if {$domain eq "clk"} {
    set leaf [nearest_leaf [$iterm getInst] {u_cfg_regs/*}]
  } else {
    set leaf [nearest_leaf [$iterm getInst] {u_ring_node/*}]
  }
  $iterm connect $leaf
  utl::info FLW 981 "[[$iterm getInst] getName] clocked from [$leaf getName]"
}

# SCAN
# Each domain's new flops form one run, ordered by place, that enters the
# chain just ahead of the nearest flop of that domain's chains: the run's
# first flop takes that flop's scan input and its last flop feeds it. The
# scan enable is that flop's.
proc stitch {flops pattern} {
  set block [ord::get_db_block]
  set best [nearest_flop [lindex $flops 0] $pattern]

  # Nearest-neighbor order from the flop nearest the entry.
  set left $flops
  set ordered {}
  set current $best
  while {[llength $left] > 0} {
    lassign [center $current] cx cy
    set pick ""
    set pick_distance 0
    foreach flop $left {
      lassign [center $flop] fx fy
      set distance [expr {abs($fx - $cx) + abs($fy - $cy)}]
      if {$pick eq "" || $distance < $pick_distance} {
        set pick $flop
        set pick_distance $distance
      }
    }
    lappend ordered $pick
    set left [lsearch -all -inline -not -exact $left $pick]
    set current $pick
  }
  set ordered [lreverse $ordered]

  set scan_in [[$best findITerm SI] getNet]
  set enable [[$best findITerm SE] getNet]
  foreach flop $ordered {
    [$flop findITerm SI] connect $scan_in
    [$flop findITerm SE] connect $enable
    set scan_in [[$flop findITerm QN] getNet]
  }
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect $scan_in
  utl::info FLW 982 "[llength $ordered] flops enter the chain ahead of [$best getName]"
}

set clk_flops {}
set ring_flops {}
foreach inst $new_cells {
  if {[$inst getMaster] eq $flop_master} {
    if {[string match u_ring_node/* [$inst getName]]} {
      lappend ring_flops $inst
    } else {
      lappend clk_flops $inst
    }
  }
}
stitch $clk_flops {u_cfg_regs/*}
stitch $ring_flops {u_ring_node/*}

# SUPPLIES
global_connect

# TOUCHED NETS
# A net is touched when its pins differ from those of the given snapshot.
proc changed_nets {pins_before} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

proc all_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}

# ROUTING OF A ROUND
# By default only the given nets are routed and every other wire is kept.
# The detailed route runs in scratch sessions from this session's DEF
# (flow/scripts/sat_eco_route.tcl), where every other signal net is special,
# its wires fixed metal, and the routed nets' wires are taken back from the
# last round's DEF. Run in this session on the held nets, the router crashed
# at its end (double free), hence the DEF. The router checks fixed metal
# against neither fixed metal nor the cells' own shapes, so held nets with
# metal within the margin of a new cell's shapes on its layers are released
# before the first round, and a held net that stays in a violation after a
# round is released and routed in the next; each one is listed. After the
# copy back, the router's own check of the merged result (flow/scripts/
# sat_eco_check.tcl), every net an ordinary net again, names what the held
# view hid, against the same check of the release's final database in the
# same boxes; the nets of a new violation between two owners are released
# and routed again in a further pass, with every other wire kept.
#
# The margin is that of the placement (HELD METAL NEAR A NEW CELL), and only
# the cells that are new since the last routing count: the nets routed in an
# earlier round were routed with those cells in the router's view. Until
# commit c2db229 the margin was 0.1 um, supply pins counted, and every new
# cell counted in every round (runs record, Saturation ECO).
#
# SAT_ECO_KEEP_WIRES=0 routes every signal net again from its guide, as the
# base's ECO does in a large round. With the release's wires left as
# routable nets, the router stopped on pins without access point (DRT-1231,
# scan enable pins of flops beside the change) in four starts (runs record,
# Saturation ECO).
set ::keep_wires [expr {![info exists ::env(SAT_ECO_KEEP_WIRES)] || $::env(SAT_ECO_KEEP_WIRES)}]
set ::eco_route_iterations 10
set ::eco_route_first_iterations 5
set ::eco_route_rounds 5
set ::eco_route_passes 3
set ::eco_route_margin $::metal_margin
set ::cells_routed_beside [dict create]

proc read_lefs {db} {
  odb::read_lef $db $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}]] {
    odb::read_lef $db $lef
  }
}

# The violations of a check report, each as its type, its sources in order
# and its box; a line that this does not read stops the ECO.
proc read_violations {path} {
  set f [open $path]
  set lines [split [read $f] \n]
  close $f
  set violations {}
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {$line eq ""} {
      continue
    }
    if {![regexp {^violation type: (.*)$} $line -> type]
        || ![regexp {^\s*srcs:(.*)$} [lindex $lines [expr {$i + 1}]] -> sources]
        || ![regexp {^\s*bbox = (.*)$} [lindex $lines [expr {$i + 2}]] -> box]} {
      error "a line of $path that the ECO does not read: $line"
    }
    lappend violations [list $type [lsort [regexp -all -inline {\S+} $sources]] $box]
    incr i 2
  }
  return $violations
}

# The boxes that the check of a merged result covers: each routed net's
# wires and each new cell, grown by 2 um, boxes that meet joined.
proc check_boxes {names cells} {
  set block [ord::get_db_block]
  set grow 2000
  set boxes {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set box {}
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set r [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set box [expr {$box eq {} ? $r : [join_boxes $box $r]}]
      }
    }
    if {$box ne {}} {
      lappend boxes $box
    }
  }
  foreach name $cells {
    set b [[$block findInst $name] getBBox]
    lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
  set die [$block getDieArea]
  set grown {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend grown [list [expr {max($x0 - $grow, [$die xMin])}] [expr {max($y0 - $grow, [$die yMin])}] \
      [expr {min($x1 + $grow, [$die xMax])}] [expr {min($y1 + $grow, [$die yMax])}]]
  }
  set joined 1
  while {$joined} {
    set joined 0
    set out {}
    foreach box $grown {
      set merged 0
      for {set i 0} {$i < [llength $out]} {incr i} {
        lassign [lindex $out $i] a0 b0 a1 b1
        lassign $box x0 y0 x1 y1
        if {$x0 <= $a1 && $x1 >= $a0 && $y0 <= $b1 && $y1 >= $b0} {
          lset out $i [join_boxes [lindex $out $i] $box]
          set merged 1
          set joined 1
          break
        }
      }
      if {!$merged} {
        lappend out $box
      }
    }
    set grown $out
  }
  return $grown
}

proc join_boxes {a b} {
  lassign $a a0 b0 a1 b1
  lassign $b x0 y0 x1 y1
  return [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
}

proc route_held {nets round} {
  set block [ord::get_db_block]
  set top $::env(RESULTS_DIR)/sat_route_$round
  file delete -force $top
  file mkdir $top
  set routed [dict create]
  foreach net $nets {
    dict set routed [$net getName] 1
  }
  set new_cells {}
  set fresh_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $::start_cells [$inst getName]]} {
      lappend new_cells [$inst getName]
      if {![dict exists $::cells_routed_beside [$inst getName]]} {
        lappend fresh_cells [$inst getName]
        dict set ::cells_routed_beside [$inst getName] 1
      }
    }
  }
  set prerelease {}
  set start [clock seconds]
  set released {}
  for {set pass 1} {1} {incr pass} {
    # The pass's inputs. Pass 1 routes the nets that the change touches,
    # which lose their wires, and releases the held nets beside new cells.
    # A later pass keeps every wire but those of the nets in the new
    # violations that the check of the merged result found, which it
    # releases and routes again.
    if {$pass == 1} {
      foreach net $nets {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      set to_route [lmap net $nets {$net getName}]
      set near_cells $fresh_cells
    } else {
      set to_route {}
      set near_cells {}
    }
    set dir $top/pass_$pass
    file mkdir $dir
    foreach {file names} [list touched.txt $to_route newcells.txt $near_cells prerelease.txt $prerelease] {
      set f [open $dir/$file w]
      puts $f [join $names \n]
      close $f
    }
    set f [open $dir/guides.txt w]
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        set via [expr {[$guide getViaLayer] eq "NULL" ? "-" : [[$guide getViaLayer] getName]}]
        puts $f [list [$net getName] [[$guide getLayer] getName] $via [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      }
    }
    close $f
    write_def $dir/route_in.def
    set ::env(ECO_ROUTE_DIR) $dir
    set ::env(ECO_ROUTE_THREADS) $::env(NUM_CORES)
    set ::env(ECO_ROUTE_ITERATIONS) $::eco_route_iterations
    set ::env(ECO_ROUTE_FIRST_ITERATIONS) $::eco_route_first_iterations
    set ::env(ECO_ROUTE_MARGIN) $::eco_route_margin
    set pass_released {}
    for {set held_round 1} {1} {incr held_round} {
      set ::env(ECO_ROUTE_ROUND) $held_round
      exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::eco_scripts/sat_eco_route.tcl >@ stdout 2>@ stderr
      set f [open $dir/status_$held_round.txt]
      set status [string trim [read $f]]
      close $f
      if {$status eq "routed"} {
        break
      }
      if {[lindex $status 0] ne "released" || $held_round >= $::eco_route_rounds} {
        error "detailed routing with the other nets held did not end in $held_round rounds: $status"
      }
      lappend pass_released {*}[lrange $status 1 end]
    }
    utl::info FLW 974 "Round $round, pass $pass: detailed routing with the other nets held took [expr {[clock seconds] - $start}] s in $held_round rounds, [llength $pass_released] held nets released."

    # The routed nets' wires, from a database read from the scratch session's
    # DEF. Wires are copied as the router wrote them; the vias they name must
    # be this block's, in the same order.
    set copied [dict create]
    foreach name $to_route {
      dict set copied $name 1
    }
    foreach name $pass_released {
      dict set copied $name 1
    }
    set db2 [odb::dbDatabase_create]
    read_lefs $db2
    odb::read_def [$db2 getTech] $dir/route_out.def
    set block2 [[$db2 getChip] getBlock]
    set vias [lmap via [$block getVias] {$via getName}]
    set vias2 [lmap via [$block2 getVias] {$via getName}]
    if {$vias ne $vias2} {
      error "the routed DEF's vias differ from the block's: $vias2"
    }
    set decoder [odb::dbWireDecoder]
    foreach name [dict keys $copied] {
      set net [$block findNet $name]
      set net2 [$block2 findNet $name]
      if {$net eq "NULL" || $net2 eq "NULL" || [$net2 isSpecial]} {
        error "routed net $name is missing from the routed DEF or special there"
      }
      if {[$net2 getWire] eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          error "routed net $name has no wires in the routed DEF"
        }
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $decoder begin [$net2 getWire]
      while {[set op [$decoder next]] != 12} {
        if {$op == 9 || $op == 10} {
          error "the routed wire of $name names a pin, which a copy cannot carry"
        }
      }
      set wire [odb::dbWire_create $net]
      $wire append [$net2 getWire]
    }
    odb::dbDatabase_destroy $db2
    foreach name $pass_released {
      if {![dict exists $routed $name] && $name ni $released} {
        lappend released $name
      }
    }
    utl::info FLW 975 "Round $round, pass $pass: wires of [dict size $copied] nets taken from the routed DEF, [llength $pass_released] of them released held nets."

    # CHECK OF THE MERGED RESULT
    # The router's own check on this block as it now stands, with every net
    # an ordinary net again, in a session of its own, and the same check of
    # the release's final database in the same boxes. Only what the release
    # does not have counts: the release has violations of its own there (49
    # in the boxes of the ECO's first build, 8 of them between two nets), and
    # sign-off's routing check passed it. The nets of a new violation between
    # two owners, held or routed, are released in the next pass.
    set f [open $dir/check_boxes.txt w]
    puts $f [join [check_boxes [concat [dict keys $routed] $released] $new_cells] \n]
    close $f
    write_db $dir/merged.odb
    set ::env(ECO_CHECK_BOXES) $dir/check_boxes.txt
    foreach {db report} [list $dir/merged.odb $dir/merged_drc.rpt $::env(SAT_ECO_BASE)/6_final.odb $dir/base_drc.rpt] {
      set ::env(ECO_CHECK_DB) $db
      set ::env(ECO_CHECK_REPORT) $report
      exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::eco_scripts/sat_eco_check.tcl >@ stdout 2>@ stderr
    }
    file delete $dir/merged.odb
    set merged [read_violations $dir/merged_drc.rpt]
    set base [dict create]
    foreach violation [read_violations $dir/base_drc.rpt] {
      dict set base $violation 1
    }
    set new 0
    set pairs 0
    set named {}
    foreach violation $merged {
      if {[dict exists $base $violation]} {
        continue
      }
      incr new
      set sources [lindex $violation 1]
      if {[llength $sources] < 2} {
        continue
      }
      incr pairs
      foreach source $sources {
        if {[regsub {^net:} $source {} name] && $name ni $named} {
          lappend named $name
        }
      }
    }
    utl::info FLW 976 "Round $round, pass $pass: the check of the merged result found [llength $merged] violations, the release [dict size $base] in the same boxes; $new are new, $pairs of them between two owners, on [llength $named] nets: [join $named { }]"
    if {![llength $named]} {
      break
    }
    if {$pass >= $::eco_route_passes} {
      utl::warn FLW 979 "Round $round: $pairs new violations between two owners are left after $pass passes ($dir/merged_drc.rpt)."
      break
    }
    set prerelease $named
  }
  foreach name $released {
    lappend ::released_nets $name
  }
}

proc route_nets {nets round} {
  if {!$::keep_wires} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  set destroyed 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 985 "Round $round: [llength $nets] nets routed afresh, $destroyed wires destroyed."
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_sat_eco_$round.rpt
  if {$::keep_wires} {
    route_held $nets $round
    return
  }
  pin_access
  set start [clock seconds]
  detailed_route -no_pin_access -output_drc $::env(REPORTS_DIR)/5_sat_eco_drc_$round.rpt -verbose 1
  utl::info FLW 988 "Round $round: detailed routing took [expr {[clock seconds] - $start}] s."
  set report [open $::env(REPORTS_DIR)/5_sat_eco_drc_$round.rpt]
  set violations [regexp -all {violation type} [read $report]]
  close $report
  if {$violations > 0} {
    error "detailed routing left $violations violations"
  }
}

# EXTRACTION
# In a session of its own, since extraction drops the router's patches.
proc extract_round {} {
  write_db $::env(RESULTS_DIR)/5_sat_eco_round.odb
  set ::env(ECO_EXTRACT_DB) $::env(RESULTS_DIR)/5_sat_eco_round.odb
  set ::env(ECO_EXTRACT_SPEF) $::env(RESULTS_DIR)/5_route.spef
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::eco_scripts/top_eco_extract.tcl >@ stdout 2>@ stderr
  file delete $::env(RESULTS_DIR)/5_sat_eco_round.odb
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
  }
  read_project_sdc
  report_corners
}

# A miss is a slew over the limit, a setup miss or hold under the guard.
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
  if {[sta::worst_slack_cmd min] < [sta::time_ui_sta 2.0]} {
    incr count
  }
  return $count
}

# FILL OUT DURING ROUTING
# The release was routed before its fill went in. With the fill in place the
# router took other access points on the release's own cells, and in the
# first start it stopped on the scan enable of a voltage buffer flop that the
# change does not touch (DRT-1231, u_volt_buffer/g_word[22].value[92]), so
# the fill is taken out while the ECO routes and put back as it was after.
set fill_cells {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lappend fill_cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
utl::info FLW 990 "[llength $fill_cells] fill cells out while the ECO routes."

# ROUND 1
# The change alone, routed and extracted.
set touched [changed_nets $start_pins]
utl::info FLW 983 "[llength $touched] nets touched by the change."
check_placement -verbose
route_nets $touched 1
define_process_corner -ext_model_index 0 X
extract_round

# ROUND 2
# Repair on the extracted routes, limited to the nets that the change
# touched: cells of the release keep their size, and untouched nets get no
# buffer. The hold margin covers what the new routes take back.
if {[misses] > 0} {
  global_route -start_incremental
  set pins_before [all_net_pins]
  set touched_set [dict create]
  foreach net [changed_nets $start_pins] {
    dict set touched_set [$net getName] 1
  }
  set kept 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![dict exists $touched_set [$net getName]]} {
      $net setDoNotTouch 1
      incr kept
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![is_fill $inst]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  utl::info FLW 987 "$kept nets and cells kept from repair."
  repair_design -slew_margin 20 -verbose
  repair_timing -setup -setup_margin 5 -verbose
  repair_timing -hold -hold_margin 10 -verbose
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }

  # Cells that repair added, and new cells that it resized, are placed again
  # like the ECO's cells.
  set to_place {}
  set repaired 0
  set resized_new 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
      continue
    }
    if {[dict exists $::reserved $name]} {
      if {[lindex [dict get $::reserved $name] 1] eq [[$inst getMaster] getName]} {
        continue
      }
      release_span $name
      incr resized_new
    } else {
      incr repaired
    }
    lappend to_place $inst
  }
  set moved_cells [dict create]
  if {[llength $to_place]} {
    index_signal_metal [lsort -unique [lmap inst $to_place {$inst getMaster}]]
  }
  foreach inst $to_place {
    dict unset ::cells_routed_beside [$inst getName]
    lassign [center $inst] x y
    place_new_cell $inst $x $y
    dict set new_set [$inst getName] 1
    dict set moved_cells [$inst getName] 1
  }
  utl::info FLW 984 "$repaired cells added by repair, $resized_new new cells resized."
  check_placement -verbose

  set reroute [changed_nets $pins_before]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || $net in $reroute} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[dict exists $moved_cells [[$iterm getInst] getName]]} {
        lappend reroute $net
        break
      }
    }
  }
  route_nets $reroute 2
  extract_round
}
utl::info FLW 989 "[misses] slew, setup or hold misses after the ECO."
utl::info FLW 993 "[llength $released_nets] held nets released and routed again: [join $released_nets { }]"

# FILL
# The release's fill goes back where it stood, but for the cells that gave
# way to new ones. The sites left free around new cells get new fill.
set given_set [dict create]
foreach name $given_way {
  dict set given_set $name 1
}
set restored 0
foreach fill $fill_cells {
  lassign $fill name master x y orient
  if {[dict exists $given_set $name]} {
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
utl::info FLW 991 "$restored fill cells put back, [dict size $given_set] gave way."

# The sites that gave way and hold no new cell get one-site fill. The
# placer's own filler_placement does not see the fill put back in this
# session and filled every row again (DPL-0005, 103,240 overlaps).
set spare_fill [$db findMaster FILLERxp5_ASAP7_75t_L]
set site_fills 0
foreach row_y [lsort -integer -unique [lmap span $given_spans {lindex $span 0}]] {
  set taken {}
  foreach cell [dict get $blocked $row_y] {
    lappend taken [lrange $cell 0 1]
  }
  set orient [lindex [dict get $rows $row_y] 2]
  set sites [dict create]
  foreach span $given_spans {
    lassign $span y c0 c1
    if {$y != $row_y} {
      continue
    }
    for {set x $c0} {$x < $c1} {incr x $site_width} {
      set free 1
      foreach cell $taken {
        lassign $cell t0 t1
        if {$x < $t1 && $x + $site_width > $t0} {
          set free 0
          break
        }
      }
      if {$free} {
        dict set sites $x 1
      }
    }
  }
  foreach x [dict keys $sites] {
    set inst [odb::dbInst_create $block $spare_fill "SAT_ECO_FILLER_${row_y}_$x"]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
    incr site_fills
  }
}
utl::info FLW 995 "$site_fills one-site fill cells in the sites left free."
check_placement
global_connect

# FIGURES
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    if {![is_fill $inst]} {
      incr added
    }
    continue
  }
  lassign [dict get $start_cells $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
utl::info FLW 986 "$added cells added, $moved moved, $resized resized, [dict size $given_set] fill cells gave way."
set out [open $::env(RESULTS_DIR)/sat_eco_fill.txt w]
puts $out [join [lsort [dict keys $given_set]] \n]
close $out

write_db $::env(RESULTS_DIR)/5_route.odb

