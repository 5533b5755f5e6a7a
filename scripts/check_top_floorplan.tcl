# INPUTS
set project [file normalize [file dirname [info script]]/..]
set placed_odb $::env(CHECK_ODB)
set config $project/flow/saola_dps/config.mk
if { [info exists ::env(CHECK_CONFIG)] } {
  set config $::env(CHECK_CONFIG)
}

# TARGETS
# Harmonic, slot (column, row) and orientation. Rows 0 and 1 face north and rows 2 and 3 face
# south. The east-west flips put each tile's nbr_out at the end of its bus edge that is nearest
# the next tile of the ring.
set ring {
  0 {{0 0} MX}    1 {{1 0} MX}    2 {{2 0} MX}    3 {{3 0} MX}
  4 {{3 1} R180}  5 {{2 1} R180}  6 {{1 1} R180}  7 {{1 2} R0}
  8 {{1 3} MY}    9 {{0 3} MY}    10 {{0 2} R0}   11 {{0 1} R180}
}
set top_layer M7
set strap_layer M7
set mesh_layers {M8 M9}
set supply_layer M9
set tile_chains {0 1 2 3 4 5 6 7 8 9 10 11}
set tile_chain_pins 4
set sync_first_stage {(^|[./])meta([\\\[$._]|$)}

# Port groups as the pin script places them: port patterns in order, layer and edge.
set port_groups {
  ports_source  {src_valid src_ready src_data*}                                M4 notch_east
  ports_voltage {volt_valid volt_ready volt_data*}                             M5 notch_north
  ports_ring    {ring_in_data* ring_in_strobe ring_clk ring_rst_n ring_out_strobe ring_out_data*} M4 west
  ports_south   {scan_in* rst_n step_start clk step_done scan_en scan_out*}    M5 south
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

# Value of `export NAME = value` in the flow's settings, or "" when it is not set.
proc setting { config name } {
  set value ""
  set handle [open $config]
  foreach line [split [read $handle] "\n"] {
    regexp "^\\s*(?:export\\s+)?$name\\s*\\??=\\s*(.*\\S)\\s*$" $line -> value
  }
  close $handle
  return $value
}

# The first few faults, for the end of a detail.
proc listed { faults } {
  if { [llength $faults] == 0 } {
    return ""
  }
  set more [expr { [llength $faults] > 4 ? " and more" : "" }]
  return " ([join [lrange $faults 0 3] {; }]$more)"
}

proc um { value } {
  return [format "%.3f" [ord::dbu_to_microns $value]]
}

proc greatest_divisor { a b } {
  while { $b != 0 } {
    lassign [list $b [expr { $a % $b }]] a b
  }
  return $a
}

# Corners of a polygon, without the closing point and the points along an edge.
proc polygon_corners { polygon } {
  set points [$polygon getPoints]
  set all {}
  for { set i 0 } { $i < [odb::Points_size $points] } { incr i } {
    set point [odb::Points_get $points $i]
    set corner [list [$point x] [$point y]]
    if { $corner ne [lindex $all end] } {
      lappend all $corner
    }
  }
  if { [llength $all] > 1 && [lindex $all 0] eq [lindex $all end] } {
    set all [lrange $all 0 end-1]
  }
  set count [llength $all]
  set corners {}
  for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $all [expr { ($i + $count - 1) % $count }]] px py
    lassign [lindex $all $i] x y
    lassign [lindex $all [expr { ($i + 1) % $count }]] nx ny
    if { !($px == $x && $x == $nx) && !($py == $y && $y == $ny) } {
      lappend corners [list $x $y]
    }
  }
  return $corners
}

proc polygon_area { corners } {
  set twice 0.0
  set count [llength $corners]
  for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $corners $i] x0 y0
    lassign [lindex $corners [expr { ($i + 1) % $count }]] x1 y1
    set twice [expr { $twice + double($x0) * $y1 - double($x1) * $y0 }]
  }
  return [expr { abs($twice) / 2.0 }]
}

# The reentrant corner of an L, or {} for a rectangle.
proc inner_corner { corners } {
  set xs [lmap corner $corners { lindex $corner 0 }]
  set ys [lmap corner $corners { lindex $corner 1 }]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  foreach corner $corners {
    lassign $corner x y
    if { $x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high } {
      return $corner
    }
  }
  return {}
}

# Two boxes given as {x0 y0 x1 y1} share area.
proc overlap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}

proc box_of { rect } {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Middle of a tile's pins that match a pattern, or {} when there are none.
proc pin_center { inst pattern } {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if { [string match $pattern [[$iterm getMTerm] getName]] } {
      set box [$iterm getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    }
  }
  if { [llength $xs] == 0 } {
    return {}
  }
  return [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
}

proc on_track { grid axis coordinate } {
  set count [expr { $axis eq "x" ? [$grid getNumGridPatternsX] : [$grid getNumGridPatternsY] }]
  for { set i 0 } { $i < $count } { incr i } {
    if { $axis eq "x" } {
      lassign [$grid getGridPatternX $i] origin lines step
    } else {
      lassign [$grid getGridPatternY $i] origin lines step
    }
    if { $coordinate >= $origin && ($coordinate - $origin) % $step == 0
         && ($coordinate - $origin) / $step < $lines } {
      return 1
    }
  }
  return 0
}

proc strap_count { straps supply layer } {
  return [expr { [dict exists $straps "$supply $layer"] ? [llength [dict get $straps "$supply $layer"]] : 0 }]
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

# Scan successors of a net, through repeaters: SI pins of flops, scan_in pins of tiles and
# scan_out ports. Returns a list of {kind object inversions}.
proc scan_loads { net } {
  set found {}
  set pending [list [list $net 0]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { [[$inst getMaster] isBlock] } {
        if { [string match scan_in* $pin] } {
          lappend found [list tile $iterm $inversions]
        }
      } elseif { $pin == "SI" } {
        lappend found [list flop $inst $inversions]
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

# Walk chain k from scan_in[k] to its scan_out port. Returns {links faults inversions}, where
# a link is {flop instance} or {tile instance pin_index}.
proc walk_chain { block k } {
  set faults {}
  set links {}
  set inversions 0
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" || [$scan_in getNet] == "NULL" } {
    return [list {} [list "chain $k: no scan_in\[$k\] or scan_out\[$k\]"] 0]
  }
  set net [$scan_in getNet]
  set seen [dict create]
  set last scan_in\[$k\]
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      lappend faults "chain $k: [llength $loads] scan loads after $last"
      break
    }
    lassign [lindex $loads 0] kind object steps
    incr inversions $steps
    if { $kind eq "port" } {
      if { [$object getName] != "scan_out\[$k\]" } {
        lappend faults "chain $k: ends on [$object getName]"
      }
      break
    }
    if { $kind eq "tile" } {
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      if { ![regexp {\[([0-9]+)\]} $pin -> index] } {
        lappend faults "chain $k: tile pin $pin has no index"
        break
      }
      set key "[$inst getName]/$pin"
      set output [$inst findITerm "scan_out\[$index\]"]
      set link [list tile $inst $index]
    } else {
      set inst $object
      set key [$inst getName]
      set output [$inst findITerm QN]
      if { $output == "NULL" } {
        set output [$inst findITerm Q]
      } else {
        incr inversions
      }
      set link [list flop $inst]
    }
    if { [dict exists $seen $key] } {
      lappend faults "chain $k: loops back to $key"
      break
    }
    dict set seen $key 1
    lappend links $link
    set last [expr { $kind eq "tile" ? "[$inst getName]/scan_out\[$index\]" : $key }]
    if { $output == "NULL" || [$output getNet] == "NULL" } {
      lappend faults "chain $k: $key drives nothing"
      break
    }
    set net [$output getNet]
  }
  return [list $links $faults $inversions]
}

read_db $placed_odb
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

# SLOT GRID
# The grid is worked out again from the flow's settings, the tile's abstract and the site, the
# way the floorplan derives it: tiles on a step that holds both the site and the pitch of the
# tile's pin layer and on every second row, each gap rounded down to that step.
set tile_master [$db findMaster dps_tile]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
foreach mterm [$tile_master getMTerms] {
  if { [$mterm getSigType] eq "SIGNAL" } {
    set pin_layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    break
  }
}
set pin_pitch [$pin_layer getPitch]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set x_step [expr { $site_width * $pin_pitch / [greatest_divisor $site_width $pin_pitch] }]
set y_step [expr { 2 * $row_height }]
set margin_x $x_step
set margin_y $y_step

set channel_width [setting $config TOP_CHANNEL_WIDTH]
set band_width(x) [setting $config TOP_BAND_WIDTH]
set band_width(y) [setting $config TOP_HORIZONTAL_BAND_WIDTH]
set channel [ord::microns_to_dbu $channel_width]
set band(x) [ord::microns_to_dbu $band_width(x)]
set band(y) [ord::microns_to_dbu $band_width(y)]
set column_x [list $margin_x]
set row_y [list $margin_y]
foreach gap_x [list $channel $band(x) $channel] gap_y [list $channel $band(y) $channel] {
  set x [expr { [lindex $column_x end] + $tile_width + $gap_x - $pin_pitch }]
  lappend column_x [expr { $x / $x_step * $x_step }]
  set y [expr { [lindex $row_y end] + $tile_height + $gap_y }]
  lappend row_y [expr { $y / $y_step * $y_step }]
}
set core_east [expr { [lindex $column_x 3] + $tile_width + $pin_pitch }]
set core_east [expr { ($core_east + $site_width - 1) / $site_width * $site_width }]
set die_width [expr { $core_east + $margin_x }]
set die_height [expr { [lindex $row_y 3] + $tile_height + $margin_y }]
set notch_x [expr { [lindex $column_x 2] + $margin_x }]
set notch_y [expr { [lindex $row_y 2] + $margin_y }]
puts "INFO tile [um $tile_width] x [um $tile_height] um, columns at\
[lmap x $column_x { um $x }] um, rows at [lmap y $row_y { um $y }] um"

# DIE OUTLINE
set die_corners [polygon_corners [$block getDieAreaPolygon]]
set planned_corners [list {0 0} [list $die_width 0] [list $die_width $notch_y] \
  [list $notch_x $notch_y] [list $notch_x $die_height] [list 0 $die_height]]
set die_box [$block getDieArea]
set die_notch [inner_corner $die_corners]
set notch_text none
if { $die_notch ne {} } {
  set notch_text "([um [lindex $die_notch 0]], [um [lindex $die_notch 1]])"
}
set die_area [expr { [polygon_area $die_corners] / double([$block getDbUnitsPerMicron]) ** 2 }]
set planned_area [expr { [polygon_area $planned_corners] / double([$block getDbUnitsPerMicron]) ** 2 }]
set outline_ok [expr { [lsort $die_corners] eq [lsort $planned_corners] }]
set detail [format "%d corners, %s x %s um, notch from %s, %.1f um2" \
  [llength $die_corners] [um [$die_box dx]] [um [$die_box dy]] $notch_text $die_area]
if { !$outline_ok } {
  append detail [format ", the settings give %s x %s um, notch from (%s, %s), %.1f um2" \
    [um $die_width] [um $die_height] [um $notch_x] [um $notch_y] $planned_area]
}
verdict die_outline $outline_ok $detail

# TILES
set tiles [dict create]
set strangers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "dps_tile" } {
    continue
  }
  if { [regexp {^g_tile\\?\[([0-9]+)\\?\]\.u_tile$} [$inst getName] -> harmonic]
       && [dict exists $ring $harmonic] && ![dict exists $tiles $harmonic] } {
    dict set tiles $harmonic $inst
  } else {
    lappend strangers [$inst getName]
  }
}
verdict tile_count [expr { [dict size $tiles] == 12 && [llength $strangers] == 0 }] \
  "[dict size $tiles] of 12 tiles g_tile\[k\].u_tile, [llength $strangers] other dps_tile[listed $strangers]"

set loose {}
dict for { harmonic inst } $tiles {
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    lappend loose "tile $harmonic [$inst getPlacementStatus]"
  }
}
verdict tile_fixed [expr { [dict size $tiles] > 0 && [llength $loose] == 0 }] \
  "[expr { [dict size $tiles] - [llength $loose] }] tiles fixed, [llength $loose] not[listed $loose]"

# Slot and orientation. place_macro moves a mirrored tile by less than one pin pitch to the
# east to put its pins on the top's tracks.
set misplaced {}
set orientations [dict create]
dict for { harmonic inst } $tiles {
  lassign [dict get $ring $harmonic] slot orientation
  lassign $slot column row
  lassign [$inst getLocation] x y
  set shift [expr { $x - [lindex $column_x $column] }]
  if { $shift < 0 || $shift >= $pin_pitch || $y != [lindex $row_y $row] } {
    lappend misplaced "tile $harmonic at ([um $x], [um $y]), slot ($column,$row) at\
([um [lindex $column_x $column]], [um [lindex $row_y $row]])"
  }
  if { [$inst getOrient] ne $orientation } {
    lappend misplaced "tile $harmonic in [$inst getOrient], not $orientation"
  }
  dict incr orientations [$inst getOrient]
}
verdict tile_slots [expr { [dict size $tiles] == 12 && [llength $misplaced] == 0 }] \
  "[dict size $tiles] tiles, orientations {$orientations}, [llength $misplaced] off their ring slot\
or orientation[listed $misplaced]"

set overlaps {}
set harmonics [lsort -integer [dict keys $tiles]]
foreach a $harmonics {
  foreach b $harmonics {
    if { $a < $b && [overlap [box_of [[dict get $tiles $a] getBBox]] [box_of [[dict get $tiles $b] getBBox]]] } {
      lappend overlaps "$a and $b"
    }
  }
}
verdict tile_overlap [expr { [dict size $tiles] > 0 && [llength $overlaps] == 0 }] \
  "[llength $overlaps] pairs of tiles overlap[listed $overlaps]"

# Inside the core's L, which is the core's bounding box less the notch beyond its inner corner.
set core_corners [polygon_corners [$block getCoreAreaPolygon]]
set core_box [box_of [$block getCoreArea]]
set core_notch [inner_corner $core_corners]
if { $core_notch ne {} } {
  set core_notch_box [list {*}$core_notch [lindex $core_box 2] [lindex $core_box 3]]
} else {
  set core_notch_box {0 0 0 0}
}
set outside {}
dict for { harmonic inst } $tiles {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  lassign $core_box cx0 cy0 cx1 cy1
  set past {}
  foreach side {west south east north} beyond [list [expr { $cx0 - $x0 }] [expr { $cy0 - $y0 }] \
    [expr { $x1 - $cx1 }] [expr { $y1 - $cy1 }]] {
    if { $beyond > 0 } {
      lappend past "[um $beyond] um past the $side edge"
    }
  }
  if { [llength $past] > 0 } {
    lappend outside "tile $harmonic reaches [join $past {, }]"
  } elseif { [overlap [list $x0 $y0 $x1 $y1] $core_notch_box] } {
    lappend outside "tile $harmonic in the notch"
  }
}
verdict tile_core [expr { [dict size $tiles] > 0 && [llength $outside] == 0 }] \
  "core [um [lindex $core_box 0]] to [um [lindex $core_box 2]] um by [um [lindex $core_box 1]] to\
[um [lindex $core_box 3]] um, [llength $outside] outside[listed $outside]"

# On the placement grid: every second row, and every signal pin on a track of its layer.
set off_grid {}
set pins 0
dict for { harmonic inst } $tiles {
  lassign [$inst getLocation] x y
  if { ($y - [lindex $core_box 1]) % $y_step != 0 } {
    lappend off_grid "tile $harmonic at y [um $y]"
  }
  set stray 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if { [$layer getDirection] eq "VERTICAL" } {
      set on [expr { $grid != "NULL" && [on_track $grid x [expr { ([$box xMin] + [$box xMax]) / 2 }]] }]
    } else {
      set on [expr { $grid != "NULL" && [on_track $grid y [expr { ([$box yMin] + [$box yMax]) / 2 }]] }]
    }
    if { !$on } {
      incr stray
    }
    incr pins
  }
  if { $stray > 0 } {
    lappend off_grid "tile $harmonic with $stray pins off the tracks"
  }
}
verdict tile_grid [expr { [dict size $tiles] > 0 && [llength $off_grid] == 0 }] \
  "tiles every [um $y_step] um from the core's south edge, $pins signal pins checked\
on the top's tracks, [llength $off_grid] faults[listed $off_grid]"

# Each hop runs from nbr_out of one tile to nbr_in of the next. Both ends must sit at the same
# end of the two bus edges, so a hop never runs along a whole tile.
set hop_faults {}
set longest 0.0
set longest_hop ""
dict for { harmonic inst } $tiles {
  set next [expr { ($harmonic + 1) % 12 }]
  if { ![dict exists $tiles $next] } {
    continue
  }
  set out [pin_center $inst {nbr_out\[*}]
  set in [pin_center [dict get $tiles $next] {nbr_in\[*}]
  if { $out eq {} || $in eq {} } {
    lappend hop_faults "$harmonic to $next: no nbr pins"
    continue
  }
  set dx [expr { abs([lindex $out 0] - [lindex $in 0]) }]
  set length [expr { $dx + abs([lindex $out 1] - [lindex $in 1]) }]
  if { $dx >= $tile_width / 2.0 } {
    lappend hop_faults "$harmonic to $next runs [um [expr { round($dx) }]] um east-west"
  }
  if { $length > $longest } {
    set longest $length
    set longest_hop "$harmonic to $next"
  }
}
verdict neighbor_hops [expr { [dict size $tiles] == 12 && [llength $hop_faults] == 0 }] \
  "longest hop $longest_hop, [um [expr { round($longest) }]] um, [llength $hop_faults] hops along a\
tile[listed $hop_faults]"

# CHANNELS
# Each gap between neighboring slots, as placed. A band may come out narrower than its setting
# by the rounding to the grid and the mirrored tiles' shift. The band arms that reach the notch
# are measured to the core's notch edge.
set slot_tiles [dict create]
dict for { harmonic inst } $tiles {
  dict set slot_tiles [lindex [dict get $ring $harmonic] 0] $inst
}
set x_slack [expr { $x_step + 2 * $pin_pitch }]
foreach { item axis index plain } {
  channel_columns_0_1 x 0 1
  band_vertical       x 1 0
  channel_columns_2_3 x 2 1
  channel_rows_0_1    y 0 1
  band_horizontal     y 1 0
  channel_rows_2_3    y 2 1
} {
  set widths {}
  set measured {}
  foreach other {0 1 2 3} {
    if { $axis eq "x" } {
      set near [list $index $other]
      set far [list [expr { $index + 1 }] $other]
      set place "row $other"
    } else {
      set near [list $other $index]
      set far [list $other [expr { $index + 1 }]]
      set place "column $other"
    }
    if { ![dict exists $slot_tiles $near] } {
      continue
    }
    set near_box [[dict get $slot_tiles $near] getBBox]
    if { [dict exists $slot_tiles $far] } {
      set far_box [[dict get $slot_tiles $far] getBBox]
      set width [expr { $axis eq "x" ? [$far_box xMin] - [$near_box xMax] : [$far_box yMin] - [$near_box yMax] }]
    } elseif { !$plain && $core_notch ne {} } {
      set width [expr { $axis eq "x" ? [lindex $core_notch 0] - [$near_box xMax] : [lindex $core_notch 1] - [$near_box yMax] }]
      append place " to the notch"
    } else {
      continue
    }
    lappend widths $width
    lappend measured "$place [um $width]"
  }
  if { [llength $widths] == 0 } {
    verdict $item 0 "no pair of tiles across it"
    continue
  }
  set narrowest [tcl::mathfunc::min {*}$widths]
  set widest [tcl::mathfunc::max {*}$widths]
  if { $plain } {
    verdict $item [expr { $narrowest > 0 && $widest <= $channel }] \
      "[join $measured {, }] um, at most $channel_width"
  } else {
    set slack [expr { $axis eq "x" ? $x_slack : $y_step }]
    verdict $item [expr { $widest <= $band($axis) && $narrowest >= $band($axis) - $slack }] \
      "[join $measured {, }] um, setting $band_width($axis), at least [um [expr { $band($axis) - $slack }]]"
  }
}

# KEEP-OUTS
# Rows stop short of each tile by the rows' halo, so no cell comes nearer a tile than that.
set halo_x [ord::microns_to_dbu [setting $config MACRO_ROWS_HALO_X]]
set halo_y [ord::microns_to_dbu [setting $config MACRO_ROWS_HALO_Y]]
set keep_out {}
dict for { harmonic inst } $tiles {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  lappend keep_out [list [expr { $x0 - $halo_x }] [expr { $y0 - $halo_y }] [expr { $x1 + $halo_x }] [expr { $y1 + $halo_y }]]
}
set cells 0
set in_halo {}
set in_notch {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  incr cells
  set box [box_of [$inst getBBox]]
  foreach zone $keep_out {
    if { [overlap $box $zone] } {
      lappend in_halo [$inst getName]
      break
    }
  }
  if { [overlap $box $core_notch_box] } {
    lappend in_notch [$inst getName]
  }
}
verdict keepout_cells [expr { $cells > 0 && [llength $in_halo] == 0 && [llength $in_notch] == 0 }] \
  "$cells cells, [llength $in_halo] within [um $halo_x] x [um $halo_y] um of a tile[listed $in_halo],\
[llength $in_notch] in the notch[listed $in_notch]"

set rows 0
set covered {}
foreach row [$block getRows] {
  incr rows
  set box [box_of [$row getBBox]]
  foreach zone $keep_out {
    if { [overlap $box $zone] } {
      lappend covered [$row getName]
      break
    }
  }
  if { [overlap $box $core_notch_box] } {
    lappend covered [$row getName]
  }
}
verdict keepout_rows [expr { $rows > 0 && [llength $covered] == 0 }] \
  "$rows rows, [llength $covered] under a tile, its halo or the notch[listed $covered]"

# PORTS
# Each group lies on its edge and layer, within its stretch, in the order given.
set band_west [expr { [lindex $column_x 1] + $tile_width + $pin_pitch }]
set band_south [expr { [lindex $row_y 1] + $tile_height }]
set core_notch_x [lindex $column_x 2]
set core_notch_y [lindex $row_y 2]
set edges [dict create \
  notch_east  [list xMax $notch_x y $notch_y $die_height "east-facing notch edge"] \
  notch_north [list yMax $notch_y x $notch_x $die_width "north-facing notch edge"] \
  west        [list xMin 0 y $band_south $core_notch_y "west edge"] \
  south       [list yMin 0 x $band_west $core_notch_x "south edge"]]

set port_names {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    lappend port_names [$bterm getName]
  }
}
set grouped {}
foreach { item patterns layer edge } $port_groups {
  lassign [dict get $edges $edge] side coordinate axis from to label
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[lsort -dictionary [lsearch -all -inline -glob $port_names $pattern]]
  }
  set faults {}
  set previous ""
  foreach port $ports {
    lappend grouped $port
    set boxes {}
    foreach pin [[$block findBTerm $port] getBPins] {
      lappend boxes {*}[$pin getBoxes]
    }
    if { [llength $boxes] != 1 } {
      lappend faults "$port has [llength $boxes] pin shapes"
      continue
    }
    set box [lindex $boxes 0]
    set position [expr { $axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2 }]
    if { [$box $side] != $coordinate } {
      lappend faults "$port off the edge"
    } elseif { $position < $from || $position > $to } {
      lappend faults "$port at [um $position] um, outside its stretch"
    } elseif { [[$box getTechLayer] getName] ne $layer } {
      lappend faults "$port on [[$box getTechLayer] getName]"
    } elseif { $previous ne "" && $position <= $previous } {
      lappend faults "$port out of order"
    }
    set previous $position
  }
  verdict $item [expr { [llength $ports] > 0 && [llength $faults] == 0 }] \
    "[llength $ports] ports on the $label at [um $coordinate] um on $layer, [um $from] to [um $to] um\
along it, [llength $faults] faults[listed $faults]"
}
set strays {}
foreach port $port_names {
  if { $port ni $grouped } {
    lappend strays $port
  }
}
verdict ports_grouped [expr { [llength $strays] == 0 }] \
  "[llength $port_names] signal ports, [llength $strays] in no group[listed $strays]"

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
    "$count pin shapes on [expr { $count ? $layers : {no layer} }], planned $supply_layer"
}

# ROUTING LAYERS
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set max_layer [setting $config MAX_ROUTING_LAYER]
set high {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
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
  if { [$net getSigType] in {POWER GROUND} } {
    continue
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
verdict routing_layers [expr { $max_layer eq $top_layer && [llength $high] == 0 }] \
  "MAX_ROUTING_LAYER '$max_layer', planned $top_layer, [llength $high] signal nets or ports above it[listed $high]"

# Supply straps by net and layer, as boxes.
set straps [dict create]
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if { $net == "NULL" } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] != "NULL" } {
        dict lappend straps "$supply [[$box getTechLayer] getName]" [box_of $box]
      }
    }
  }
}

set bare {}
dict for { harmonic inst } $tiles {
  set tile_box [box_of [$inst getBBox]]
  foreach supply {VDD VSS} {
    set crossing 0
    if { [dict exists $straps "$supply $strap_layer"] } {
      foreach box [dict get $straps "$supply $strap_layer"] {
        if { [overlap $box $tile_box] } {
          set crossing 1
          break
        }
      }
    }
    if { !$crossing } {
      lappend bare "tile $harmonic $supply"
    }
  }
}
verdict power_straps [expr { [dict size $tiles] > 0 && [llength $bare] == 0
    && [strap_count $straps VDD $strap_layer] > 0 && [strap_count $straps VSS $strap_layer] > 0 }] \
  "$strap_layer straps VDD [strap_count $straps VDD $strap_layer], VSS [strap_count $straps VSS $strap_layer],\
[llength $bare] tile supplies with no strap over the tile[listed $bare]"

# Each mesh layer spans the die across its straps' direction.
set mesh_faults {}
set mesh_counts {}
foreach layer $mesh_layers {
  set vertical [expr { [[$tech findLayer $layer] getDirection] eq "VERTICAL" }]
  foreach supply {VDD VSS} {
    set count [strap_count $straps $supply $layer]
    lappend mesh_counts "$supply $layer $count"
    if { $count < 2 } {
      lappend mesh_faults "$supply $layer has $count straps"
      continue
    }
    set centers [lmap box [dict get $straps "$supply $layer"] {
      lassign $box x0 y0 x1 y1
      expr { $vertical ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2 }
    }]
    set span [expr { [tcl::mathfunc::max {*}$centers] - [tcl::mathfunc::min {*}$centers] }]
    set extent [expr { $vertical ? [$die_box dx] : [$die_box dy] }]
    if { $span < $extent / 2 } {
      lappend mesh_faults "$supply $layer spans [um $span] of [um $extent] um"
    }
  }
}
verdict power_mesh [expr { [llength $mesh_faults] == 0 }] \
  "straps [join $mesh_counts {, }][listed $mesh_faults]"

# SCAN
set storage {}
set unscanned {}
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  if { [is_storage $master] } {
    lappend storage $inst
    if { ![is_scan $master] } {
      lappend unscanned [$inst getName]
    }
  } elseif { [$master isSequential] && [$master findMTerm SE] != "NULL" } {
    lappend gates $inst
  }
}
verdict scan_flops [expr { [llength $storage] > 0 && [llength $unscanned] == 0 }] \
  "[llength $storage] top-level flops, [llength $unscanned] without scan[listed $unscanned]"

set loose_enable 0
foreach inst [concat $storage $gates] {
  set enable [$inst findITerm SE]
  if { $enable == "NULL" || [$enable getNet] == "NULL" || [root_port $enable] != "scan_en" } {
    incr loose_enable
  }
}
verdict scan_enable [expr { [llength $storage] > 0 && [llength $unscanned] == 0 && $loose_enable == 0 }] \
  "[llength $storage] flops and [llength $gates] clock gates, $loose_enable with SE not on scan_en"

# Top chains, one clock each, from the flow's SCAN_CHAINS.
set chain_plan [setting $config SCAN_CHAINS]
set visited [dict create]
set chain_faults {}
set summary {}
if { $chain_plan eq "" || [catch { dict size $chain_plan }] } {
  lappend chain_faults "no SCAN_CHAINS in [file tail $config]"
  set chain_plan {}
}
dict for { clock chains } $chain_plan {
  foreach k $chains {
    lassign [walk_chain $block $k] links faults inversions
    lappend chain_faults {*}$faults
    set clocks {}
    set last ""
    foreach link $links {
      lassign $link kind inst
      if { $kind eq "tile" } {
        lappend chain_faults "chain $k: passes through [$inst getName]"
        continue
      }
      dict set visited [$inst getName] $k
      lappend clocks [root_port [$inst findITerm CLK]]
      set last [$inst getName]
    }
    set clocks [lsort -unique $clocks]
    if { $clocks ne $clock } {
      lappend chain_faults "chain $k: clocks {$clocks}, planned $clock"
    }
    if { $last ne "" && [regexp $sync_first_stage $last] } {
      lappend chain_faults "chain $k: ends on synchronizer first stage $last"
    }
    lappend summary "$k with [llength $links] flops on $clock"
    puts "INFO chain $k: [llength $links] flops on {$clocks}, $inversions inversions, last $last"
  }
}
set orphans 0
foreach inst $storage {
  if { ![dict exists $visited [$inst getName]] } {
    incr orphans
  }
}
if { $orphans != 0 } {
  lappend chain_faults "$orphans flops in no chain"
}
verdict scan_chains [expr { [llength $summary] > 0 && [llength $chain_faults] == 0 }] \
  "chains [join $summary {, }], [llength $chain_faults] faults[listed $chain_faults]"

# Chains 0 to 11 run through the four chains of their own tile, in order.
set tile_faults {}
foreach k $tile_chains {
  lassign [walk_chain $block $k] links faults inversions
  lappend tile_faults {*}$faults
  set expected {}
  if { [dict exists $tiles $k] } {
    for { set j 0 } { $j < $tile_chain_pins } { incr j } {
      lappend expected [list tile [dict get $tiles $k] $j]
    }
  }
  if { [llength $faults] == 0 && $links ne $expected } {
    set path [lmap link $links { expr { [lindex $link 0] eq "tile" ?
      "[[lindex $link 1] getName]/[lindex $link 2]" : [[lindex $link 1] getName] } }]
    lappend tile_faults "chain $k: [lrange $path 0 5]"
  }
}
verdict tile_chains [expr { [llength $tile_faults] == 0 }] \
  "chains [lindex $tile_chains 0] to [lindex $tile_chains end] each through scan_in\[0\] to\
scan_out\[[expr { $tile_chain_pins - 1 }]\] of tile k, [llength $tile_faults] faults[listed $tile_faults]"

# UTILIZATION
# Cells in the top's rows over the rows' area. It cannot exceed the placement density.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] eq "CORE_SPACER" } {
    continue
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + double([$box dx]) * [$box dy] }]
}
set density [setting $config PLACE_DENSITY]
set square [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
if { $row_area > 0 && $density ne "" } {
  set utilization [expr { 100.0 * $cell_area / $row_area }]
  verdict utilization [expr { $cell_area > 0 && $utilization <= 100.0 * $density }] \
    [format "%.2f%% (%.0f um2 of cells in %.0f um2 of rows), PLACE_DENSITY %s" \
      $utilization [expr { $cell_area / $square }] [expr { $row_area / $square }] $density]
} else {
  verdict utilization 0 "no rows or no PLACE_DENSITY"
}

if { $failures > 0 } {
  puts "check_top_floorplan: $failures items failed"
  exit 1
}
puts "check_top_floorplan: all items passed"
