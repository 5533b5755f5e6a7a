namespace eval clock_trunk {
  variable block [ord::get_db_block]
  variable count 0
  variable step [ord::microns_to_dbu 60]
}

# CELLS
set buffers $::env(CTS_BUF_LIST)
set clock_trunk::buffer [[ord::get_db] findMaster [lindex $buffers 0]]
set clock_trunk::pad [[ord::get_db] findMaster [lindex $buffers end]]

proc clock_trunk::new_buffer {master name x y input} {
  variable block
  variable count
  incr count
  set inst [odb::dbInst_create $block $master clk_${name}_$count]
  set x [expr {round($x - [$master getWidth] / 2.0)}]
  set y [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block clk_${name}_net_$count]
  $output setSigType CLOCK
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      [$inst getITerm $mterm] connect $input
    } else {
      [$inst getITerm $mterm] connect $output
    }
  }
  return $output
}

# A path of buffers along a line of points, one every step or closer, the last at the end.
# It returns the net that the last buffer drives.
proc clock_trunk::path {name net points} {
  variable buffer
  variable step
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set stages [expr {max(1, int(ceil($length / $step)))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set left [expr {$length * $stage / $stages}]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      lassign $from x0 y0
      lassign $to x1 y1
      set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$left <= $piece || $to eq [lindex $points end]} {
        set share [expr {$piece > 0 ? min(1.0, $left / $piece) : 1.0}]
        set x [expr {$x0 + ($x1 - $x0) * $share}]
        set y [expr {$y0 + ($y1 - $y0) * $share}]
        break
      }
      set left [expr {$left - $piece}]
    }
    set net [new_buffer $buffer $name $x $y $net]
  }
  return $net
}

proc clock_trunk::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc clock_trunk::location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Intervals that overlap are merged, and the merged ones come back in order.
proc clock_trunk::spans {intervals} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

# CLOCK AND SINKS
# Sinks are sorted in STA terms: a tile's clock pin, a clock gate (a cell whose output
# carries the clock) or a register. Each keeps its STA pin, for the arrivals read later.
set block $clock_trunk::block
set clock_source [get_property [get_clocks clk] sources]
set clock_net [[$block findBTerm [get_full_name $clock_source]] getNet]
set tiles {}
set gates {}
set registers {}
foreach pin [get_pins -of_objects [get_nets [$clock_net getName]] -filter "direction == input"] {
  set iterm [sta::sta_to_db_pin $pin]
  set cell [get_cells -of_objects $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend tiles [list $iterm $pin]
    continue
  }
  set gated {}
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gated [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    }
  }
  if {[llength $gated] > 0} {
    lappend gates [list $iterm $gated]
  } else {
    lappend registers [list $iterm $pin]
  }
}
puts "clk: [llength $tiles] tile clock pins, [llength $gates] clock gates, [llength $registers] other sinks"

# TILE GRID
# Columns and rows are the spans that the tiles cover. The vertical band lies between the
# second and third column, the horizontal band between the second and third row, and the
# plain bus channels between the first two and the last two rows.
set columns {}
set rows {}
foreach tile $tiles {
  set box [[[lindex $tile 0] getInst] getBBox]
  lappend columns [list [$box xMin] [$box xMax]]
  lappend rows [list [$box yMin] [$box yMax]]
}
set columns [clock_trunk::spans $columns]
set rows [clock_trunk::spans $rows]
if {[llength $columns] != 4 || [llength $rows] != 4} {
  utl::error FLW 931 "The tiles form [llength $columns] columns and [llength $rows] rows, not four of each."
}
set band_x [expr {([lindex $columns 1 1] + [lindex $columns 2 0]) / 2}]
set band_y [expr {([lindex $rows 1 1] + [lindex $rows 2 0]) / 2}]
set hub [list $band_x $band_y]
set gaps [list [list [lindex $rows 0 1] [lindex $rows 1 0]] [list [lindex $rows 1 1] [lindex $rows 2 0]] \
  [list [lindex $rows 2 1] [lindex $rows 3 0]]]
set core [$block getCoreArea]

# ARMS AND TAPS
# Each arm is a straight run from the crossing, or from where a channel meets the vertical
# band, to the edge of the core. An arm is cut into a power of two of pieces no longer
# than tap_span, and a tap sits at the middle of each piece.
set tap_span [ord::microns_to_dbu 48]
set arms {}
foreach end [list [list $band_x [$core yMax]] [list $band_x [$core yMin]] [list [$core xMin] $band_y] \
    [list [$core xMax] $band_y]] {
  lappend arms [list $hub $end {}]
}
foreach gap [list [lindex $gaps 0] [lindex $gaps 2]] {
  set start [list $band_x [expr {([lindex $gap 0] + [lindex $gap 1]) / 2}]]
  foreach end_x [list [$core xMin] [$core xMax]] {
    lappend arms [list $start [list $end_x [lindex $start 1]] $start]
  }
}
set taps {}
foreach arm $arms {
  lassign $arm start end
  set length [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
  set pieces [expr {2 ** int(ceil(log(max(1.0, double($length) / $tap_span)) / log(2.0) - 1e-9))}]
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set share [expr {($piece + 0.5) / $pieces}]
    lappend taps [list [expr {round([lindex $start 0] + ([lindex $end 0] - [lindex $start 0]) * $share)}] \
      [expr {round([lindex $start 1] + ([lindex $end 1] - [lindex $start 1]) * $share)}]]
  }
}

# Each register and each clock gate goes to its nearest tap.
proc clock_trunk::nearest {point taps} {
  lassign $point x y
  set best ""
  foreach tap $taps {
    set distance [expr {abs([lindex $tap 0] - $x) + abs([lindex $tap 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  return $best
}

set register_sinks [dict create]
foreach sink $registers {
  dict lappend register_sinks [clock_trunk::nearest [clock_trunk::location [lindex $sink 0]] $taps] $sink
}
set gate_sinks [dict create]
foreach sink $gates {
  dict lappend gate_sinks [clock_trunk::nearest [clock_trunk::location [lindex $sink 0]] $taps] $sink
}

# Taps of one kind are the leaves of a binary tree along each arm. Every leaf is the same
# number of buffers and the same length of wire from the arm's start, and pieces with no
# sink get no branch.
proc clock_trunk::arm_tree {name net entry start end depth used} {
  set inside 0
  foreach tap $used {
    if {[lindex $tap 0] >= min([lindex $start 0], [lindex $end 0]) && [lindex $tap 0] <= max([lindex $start 0], [lindex $end 0])
        && [lindex $tap 1] >= min([lindex $start 1], [lindex $end 1]) && [lindex $tap 1] <= max([lindex $start 1], [lindex $end 1])} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return {}
  }
  set middle [list [expr {round(([lindex $start 0] + [lindex $end 0]) / 2.0)}] [expr {round(([lindex $start 1] + [lindex $end 1]) / 2.0)}]]
  set net [path $name $net [list $entry $middle]]
  if {$depth == 0} {
    return [list $middle $net]
  }
  return [concat [arm_tree $name $net $middle $start $middle [expr {$depth - 1}] $used] \
    [arm_tree $name $net $middle $middle $end [expr {$depth - 1}] $used]]
}

# TRUNK
# The port gets a buffer where it enters, and the trunk runs up the vertical band to the
# crossing. Tiles, registers and clock gates each branch from there through a root of their
# own, where their common delay is added later.
set port_box [[lindex [[$block findBTerm [get_full_name $clock_source]] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set entry_y [expr {max([$port_box yMax], [$core yMin]) + [ord::microns_to_dbu 1]}]
set trunk_net [clock_trunk::new_buffer $clock_trunk::buffer trunk $port_x $entry_y $clock_net]
set trunk_net [clock_trunk::path trunk $trunk_net [list [list $port_x $entry_y] [list $band_x $entry_y] $hub]]
set roots [dict create]
foreach kind {tile register gate} {
  set net [clock_trunk::new_buffer $clock_trunk::buffer ${kind}_root {*}$hub $trunk_net]
  dict set roots $kind [clock_trunk::driver $net]
  dict set root_nets $kind $net
}

# REGISTER AND GATE BRANCHES
# A channel's arms are fed from the crossing down or up the vertical band.
set leaves {}
foreach kind {register gate} {
  set sinks [expr {$kind eq "register" ? $register_sinks : $gate_sinks}]
  set used [dict keys $sinks]
  set feeders [dict create]
  foreach arm $arms {
    lassign $arm start end feeder
    set length [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
    set depth [expr {int(ceil(log(max(1.0, double($length) / $tap_span)) / log(2.0) - 1e-9))}]
    set net [dict get $root_nets $kind]
    if {$feeder ne ""} {
      if {![dict exists $feeders $feeder]} {
        set reached 0
        foreach tap $used {
          if {[lindex $tap 1] == [lindex $feeder 1]} {
            set reached 1
          }
        }
        if {!$reached} {
          continue
        }
        dict set feeders $feeder [clock_trunk::path $kind $net [list $hub $feeder]]
      }
      set net [dict get $feeders $feeder]
    }
    foreach {middle tap_net} [clock_trunk::arm_tree $kind $net $start $start $end $depth $used] {
      set tap [clock_trunk::nearest $middle $used]
      set pins {}
      foreach sink [dict get $sinks $tap] {
        lassign $sink iterm loads
        $iterm disconnect
        $iterm connect $tap_net
        lappend pins {*}$loads
      }
      lappend leaves [list $kind [clock_trunk::driver $tap_net] $tap_net $pins]
    }
  }
}

# TILE BRANCHES
# Each tile clock pin gets a buffer of its own in the band or channel that its bus edge
# faces, at the end of a path from the crossing along that band or channel.
set edge_gap [ord::microns_to_dbu 1.5]
foreach tile $tiles {
  lassign $tile iterm pin
  lassign [clock_trunk::location $iterm] pin_x pin_y
  set facing ""
  foreach gap $gaps {
    if {$pin_y >= [lindex $gap 0] - $edge_gap && $pin_y <= [lindex $gap 1] + $edge_gap} {
      set facing $gap
    }
  }
  if {$facing eq ""} {
    utl::error FLW 932 "[[$iterm getInst] getName] has its clock pin on no band or channel."
  }
  lassign $facing low high
  set leaf_y [expr {abs($pin_y - $low) < abs($pin_y - $high) ? $low + $edge_gap : $high - $edge_gap}]
  set center_y [expr {($low + $high) / 2}]
  if {$facing eq [lindex $gaps 1]} {
    set points [list $hub [list $pin_x $band_y] [list $pin_x $leaf_y]]
  } else {
    set points [list $hub [list $band_x $center_y] [list $pin_x $center_y] [list $pin_x $leaf_y]]
  }
  set net [clock_trunk::path tile [dict get $root_nets tile] $points]
  $iterm disconnect
  $iterm connect $net
  lappend leaves [list tile [clock_trunk::driver $net] $net [list $pin]]
}

# TREES BELOW THE TAPS
# The tree builder works only below the taps and behind the clock gates. Left out of the
# list, a gated net would get no buffers at all.
set gated_nets {}
foreach gate $gates {
  set inst [[lindex $gate 0] getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend gated_nets [[$iterm getNet] getName]
    }
  }
}
set tap_nets {}
foreach leaf $leaves {
  if {[lindex $leaf 0] ne "tile"} {
    lappend tap_nets [[lindex $leaf 2] getName]
  }
}
# The arguments are the flow's own, from CTS_ARGS or else from the CTS_* settings.
set cts_args {-sink_clustering_enable -repair_clock_nets}
append_env_var cts_args CTS_BUF_DISTANCE -distance_between_buffers 1
append_env_var cts_args CTS_CLUSTER_SIZE -sink_clustering_size 1
append_env_var cts_args CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter 1
append_env_var cts_args CTS_BUF_LIST -buf_list 1
append_env_var cts_args CTS_LIB_NAME -library 1
if {[env_var_exists_and_non_empty CTS_ARGS]} {
  set cts_args $::env(CTS_ARGS)
}
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$cts_args -clk_nets [join [concat $tap_nets $gated_nets]]

# TILE INSERTION
# The tile's flops see the clock later than its pin by the tree inside the tile, which its
# slow view gives as the clock tree path. The mean of its shortest and longest rise is used.
set tile_master [[[lindex $tiles 0 0] getInst] getMaster]
set tile_insertion ""
foreach file $::env(SLOW_LIB_FILES) {
  if {[file extension $file] ne ".lib"} {
    continue
  }
  set view [open $file]
  set text [read $view]
  close $view
  if {![regexp [string map [list NAME [$tile_master getName]] {cell\s*\(\s*"?NAME"?\s*\)}] $text]} {
    continue
  }
  set values {}
  foreach kind {min max} {
    set value ""
    regexp [string map [list KIND $kind] {KIND_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([0-9.]+)"}] \
      $text -> value
    lappend values $value
  }
  if {[lsearch $values ""] < 0} {
    set tile_insertion [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
  }
}
if {$tile_insertion eq ""} {
  utl::error FLW 933 "No slow view of [$tile_master getName] gives its clock tree path."
}
puts [format "tile insertion at the slow corner %.1f ps" $tile_insertion]

# BALANCE
# Each tap's registers, and each tile's flops through the tile insertion, should see the
# clock at the same time. Arrivals are the late ones at the slow corner, with parasitics
# estimated from placement. Buffers are added ahead of early taps and tile leaves, and ahead
# of the root of a kind that is early as a whole, so only delay is ever added.
proc clock_trunk::delay {inst count} {
  variable pad
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input $iterm
    }
  }
  set net [$input getNet]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set names {}
  for {set index 0} {$index < $count} {incr index} {
    set net [new_buffer $pad pad $x $y $net]
    lappend names [[driver $net] getName]
  }
  $input disconnect
  $input connect $net
  return $names
}

proc clock_trunk::arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

set_propagated_clock [get_clocks clk]
set pads {}
set pad_delay 20.0
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  if {[llength $pads] > 0} {
    set total 0.0
    foreach name $pads {
      set total [expr {$total + [get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    }
    set pad_delay [expr {$total / [llength $pads]}]
  }
  set latest [dict create]
  set arrivals {}
  foreach leaf $leaves {
    lassign $leaf kind inst net pins
    set arrival [clock_trunk::arrival $pins]
    if {$arrival eq ""} {
      utl::error FLW 934 "No arrival at the sinks of [$inst getName]."
    }
    if {$kind eq "tile"} {
      set arrival [expr {$arrival + $tile_insertion}]
    }
    lappend arrivals $arrival
    if {![dict exists $latest $kind] || $arrival > [dict get $latest $kind]} {
      dict set latest $kind $arrival
    }
  }
  set target [tcl::mathfunc::max {*}[dict values $latest]]
  set summary {}
  foreach kind {tile register gate} {
    set values {}
    foreach leaf $leaves arrival $arrivals {
      if {[lindex $leaf 0] eq $kind} {
        lappend values $arrival
      }
    }
    if {[llength $values] > 0} {
      lappend summary [format "%s %.1f to %.1f ps (%d)" $kind [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [llength $values]]
    }
  }
  puts [format "clock trunk round %d: %s, pad delay %.1f ps" $round [join $summary {, }] $pad_delay]
  if {$round == 4} {
    break
  }

  set added 0
  foreach leaf $leaves arrival $arrivals {
    lassign $leaf kind inst
    set count [expr {int(([dict get $latest $kind] - $arrival) / $pad_delay + 0.5)}]
    if {$count > 0} {
      lappend pads {*}[clock_trunk::delay $inst $count]
      incr added $count
    }
  }
  dict for {kind arrival} $latest {
    set count [expr {int(($target - $arrival) / $pad_delay + 0.5)}]
    if {$count > 0} {
      lappend pads {*}[clock_trunk::delay [dict get $roots $kind] $count]
      incr added $count
    }
  }
  if {$added == 0} {
    break
  }
}
unset_propagated_clock [get_clocks clk]
global_connect

# OTHER CLOCKS
# The flow's own tree step builds the other clocks (ring_clk) with their gated nets.
set other_nets {}
foreach clock [all_clocks] {
  if {[get_name $clock] eq "clk"} {
    continue
  }
  foreach source [get_property $clock sources] {
    set db_net [[$block findBTerm [get_full_name $source]] getNet]
    lappend other_nets [$db_net getName]
    set net [get_nets [$db_net getName]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          lappend other_nets [[[sta::sta_to_db_pin $output] getNet] getName]
        }
      }
    }
  }
}
set ::env(CTS_ARGS) [concat $cts_args -clk_nets [list [join $other_nets]]]
