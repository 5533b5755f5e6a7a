namespace eval clock_trunk {
  variable block [ord::get_db_block]
  variable count 0
  variable step [ord::microns_to_dbu $::env(TOP_CLOCK_BUFFER_STEP)] ;# longest wire a trunk or branch buffer drives
}

# CELLS
set buffers $::env(CTS_BUF_LIST)
set clock_trunk::buffer [[ord::get_db] findMaster [lindex $buffers 0]]
# Pads are BUFx6f, and a pad that must add a little more becomes the slower BUFx4. At the
# slow corner a pad gives about 18 ps, and the swap adds about 10.
set clock_trunk::pad [[ord::get_db] findMaster [regsub {^BUFx[0-9]+} [lindex $buffers 0] BUFx6f]]
set clock_trunk::slow_pad [[ord::get_db] findMaster [regsub {^BUFx[0-9]+} [lindex $buffers 0] BUFx4]]
if {$clock_trunk::pad eq "NULL" || $clock_trunk::slow_pad eq "NULL"} {
  utl::error FLW 945 "No BUFx6f or BUFx4 of the clock buffers' threshold voltage."
}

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

proc clock_trunk::input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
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
  utl::error FLW 941 "The tiles form [llength $columns] columns and [llength $rows] rows, not four of each."
}
set band_x [expr {([lindex $columns 1 1] + [lindex $columns 2 0]) / 2}]
set band_y [expr {([lindex $rows 1 1] + [lindex $rows 2 0]) / 2}]
set hub [list $band_x $band_y]
set gaps [list [list [lindex $rows 0 1] [lindex $rows 1 0]] [list [lindex $rows 1 1] [lindex $rows 2 0]] \
  [list [lindex $rows 2 1] [lindex $rows 3 0]]]
set core [$block getCoreArea]

# ARMS AND TAPS
# Each arm is a straight run to the edge of the core, from the crossing along a band, from
# where a bus channel meets the vertical band, or from where a channel between columns meets
# the horizontal band. An arm is cut into a power of two of pieces no longer than tap_span,
# and a tap sits at the middle of each piece that has rows (none in the notch).
proc clock_trunk::in_rows {point} {
  variable block
  lassign $point x y
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

set starts [list $hub]
foreach gap [list [lindex $gaps 0] [lindex $gaps 2]] {
  lappend starts [list $band_x [expr {([lindex $gap 0] + [lindex $gap 1]) / 2}]]
}
foreach pair {{0 1} {2 3}} {
  lassign $pair west east
  lappend starts [list [expr {([lindex $columns $west 1] + [lindex $columns $east 0]) / 2}] $band_y]
}
set tap_span [ord::microns_to_dbu $::env(TOP_CLOCK_TAP_SPAN)]
set arms {}
set taps {}
foreach start $starts {
  lassign $start start_x start_y
  set ends {}
  if {$start_x == $band_x} {
    lappend ends [list [$core xMin] $start_y] [list [$core xMax] $start_y]
  }
  if {$start_y == $band_y} {
    lappend ends [list $start_x [$core yMin]] [list $start_x [$core yMax]]
  }
  foreach end $ends {
    set length [expr {abs([lindex $end 0] - $start_x) + abs([lindex $end 1] - $start_y)}]
    set depth [expr {int(ceil(log(max(1.0, double($length) / $tap_span)) / log(2.0) - 1e-9))}]
    set arm_taps {}
    for {set piece 0} {$piece < 2 ** $depth} {incr piece} {
      set share [expr {($piece + 0.5) / 2 ** $depth}]
      set tap [list [expr {round($start_x + ([lindex $end 0] - $start_x) * $share)}] \
        [expr {round($start_y + ([lindex $end 1] - $start_y) * $share)}]]
      if {[clock_trunk::in_rows $tap]} {
        lappend arm_taps $tap
      }
    }
    lappend arms [list $start $end $depth $arm_taps]
    lappend taps {*}$arm_taps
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
  dict set roots $kind [clock_trunk::input [clock_trunk::driver $net]]
  dict set root_nets $kind $net
}

# REGISTER AND GATE BRANCHES
# Arms that start away from the crossing are fed from it along the band.
set leaves {}
set tap_nets {}
foreach kind {register gate} {
  set sinks [expr {$kind eq "register" ? $register_sinks : $gate_sinks}]
  set feeders [dict create $hub [dict get $root_nets $kind]]
  foreach arm $arms {
    lassign $arm start end depth arm_taps
    set used {}
    foreach tap $arm_taps {
      if {[dict exists $sinks $tap]} {
        lappend used $tap
      }
    }
    if {[llength $used] == 0} {
      continue
    }
    if {![dict exists $feeders $start]} {
      dict set feeders $start [clock_trunk::path $kind [dict get $root_nets $kind] [list $hub $start]]
    }
    set net [dict get $feeders $start]
    foreach {middle tap_net} [clock_trunk::arm_tree $kind $net $start $start $end $depth $used] {
      set tap [clock_trunk::nearest $middle $used]
      set pins {}
      foreach sink [dict get $sinks $tap] {
        lassign $sink iterm loads
        $iterm disconnect
        $iterm connect $tap_net
        if {$kind eq "gate"} {
          lappend leaves [list gate $iterm $loads]
        } else {
          lappend pins {*}$loads
        }
      }
      if {$kind eq "register"} {
        lappend leaves [list register [clock_trunk::input [clock_trunk::driver $tap_net]] $pins]
      }
      lappend tap_nets $tap_net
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
    utl::error FLW 942 "[[$iterm getInst] getName] has its clock pin on no band or channel."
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
  lappend leaves [list tile [clock_trunk::input [clock_trunk::driver $net]] [list $pin]]
}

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
  utl::error FLW 943 "No slow view of [$tile_master getName] gives its clock tree path."
}
# Arrivals are read late, so the insertion takes the late derate that STA puts on the tile's
# own clock arcs. Without it the tile's flops came out 13 ps after the top's registers.
set sdc [open $::env(RESULTS_DIR)/3_place.sdc]
if {[regexp {set_timing_derate\s+-late\s+([0-9.]+)} [read $sdc] -> late_derate]} {
  set tile_insertion [expr {$tile_insertion * $late_derate}]
}
close $sdc
puts [format "tile insertion at the slow corner, late %.1f ps" $tile_insertion]

# NETS FOR THE TREE BUILDER
# The tree builder works only below the taps and behind the clock gates, and builds the
# other clocks (ring_clk) whole. A gated net left out of the list would get no buffers.
proc clock_trunk::gated_nets {net} {
  set nets {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        lappend nets [[[sta::sta_to_db_pin $output] getNet] getName]
      }
    }
  }
  return $nets
}

set clock_trunk::tree_nets {}
foreach net $tap_nets {
  lappend clock_trunk::tree_nets [$net getName] {*}[clock_trunk::gated_nets $net]
}
foreach clock [all_clocks] {
  if {[get_name $clock] eq "clk"} {
    continue
  }
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    lappend clock_trunk::tree_nets [$net getName] {*}[clock_trunk::gated_nets $net]
  }
}
set clock_trunk::leaves $leaves
set clock_trunk::roots $roots
set clock_trunk::tile_insertion $tile_insertion
global_connect

# BALANCE
# Each tap's registers, each clock gate's registers, and each tile's flops through the tile
# insertion should see the clock at the same time. Arrivals are the late ones at the slow
# corner, with parasitics estimated from placement. Buffers are added ahead of early taps,
# gates and tile leaves, and ahead of the root of a kind that is early as a whole, so delay
# is only ever added. Each round is read on a legal placement, because legalizing a stack of
# pads moved a leaf by up to 14 ps.
proc clock_trunk::delay {iterm count} {
  variable pad
  variable pads
  lassign [location $iterm] x y
  set net [$iterm getNet]
  for {set index 0} {$index < $count} {incr index} {
    set net [new_buffer $pad pad $x $y $net]
    dict lappend pads $iterm [driver $net]
  }
  $iterm disconnect
  $iterm connect $net
}

proc clock_trunk::remove_pad {iterm} {
  variable pads
  set inst [lindex [dict get $pads $iterm] end]
  set output [$iterm getNet]
  set net [[input $inst] getNet]
  $iterm disconnect
  $iterm connect $net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  dict set pads $iterm [lrange [dict get $pads $iterm] 0 end-1]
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

proc clock_trunk::legalize {} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
}

# ROUTE SHIFT
# Routed and extracted, the last top's clock reached its leaves earlier than
# this estimate, and unevenly. At the slow corner the tile pins gained 5.5 to
# 38 ps (median 20), the free registers (broadcast, sequencer, configuration)
# 22 to 24 ps and the clock gates' registers 4.5 to 9.4 ps. Each kind is
# balanced with its median gain over the gates' added, so that the routed
# tree comes out balanced.
set clock_trunk::route_shift [dict create tile -13.0 register -16.0 gate 0.0]

proc clock_trunk::measure {} {
  variable leaves
  variable tile_insertion
  variable route_shift
  legalize
  estimate_parasitics -placement
  set arrivals {}
  foreach leaf $leaves {
    lassign $leaf kind iterm pins
    set arrival [arrival $pins]
    if {$arrival eq ""} {
      utl::error FLW 944 "No arrival at the sinks behind [[$iterm getInst] getName]."
    }
    if {$kind eq "tile"} {
      set arrival [expr {$arrival + $tile_insertion}]
    }
    lappend arrivals [expr {$arrival + [dict get $route_shift $kind]}]
  }
  return $arrivals
}

proc clock_trunk::summary {stage arrivals} {
  variable leaves
  set values [dict create]
  foreach leaf $leaves arrival $arrivals {
    dict lappend values [lindex $leaf 0] $arrival
  }
  set parts {}
  dict for {kind list} $values {
    lappend parts [format "%s %.1f to %.1f ps (%d)" $kind [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list] \
      [llength $list]]
  }
  puts "clock trunk $stage: [join $parts {, }]"
}

proc clock_trunk::balance {} {
  variable leaves
  variable roots
  variable pads [dict create]
  variable pad
  variable slow_pad

  # Whole pads, never more than a leaf lacks
  set pad_delay 30.0
  for {set round 1} {$round <= 4} {incr round} {
    set arrivals [measure]
    summary "round $round" $arrivals
    set delays {}
    foreach added [dict values $pads] {
      foreach inst $added {
        set name [$inst getName]
        lappend delays [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
      }
    }
    if {[llength $delays] > 0} {
      set pad_delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }
    set latest [dict create]
    foreach leaf $leaves arrival $arrivals {
      set kind [lindex $leaf 0]
      if {![dict exists $latest $kind] || $arrival > [dict get $latest $kind]} {
        dict set latest $kind $arrival
      }
    }
    set target [tcl::mathfunc::max {*}[dict values $latest]]
    set added 0
    foreach leaf $leaves arrival $arrivals {
      lassign $leaf kind iterm
      set count [expr {int(([dict get $latest $kind] - $arrival) / $pad_delay)}]
      if {$count > 0} {
        delay $iterm $count
        incr added $count
      }
    }
    dict for {kind arrival} $latest {
      set count [expr {int(($target - $arrival) / $pad_delay)}]
      if {$count > 0} {
        delay [dict get $roots $kind] $count
        incr added $count
      }
    }
    if {$added == 0} {
      break
    }
  }

  # Slow pads for the remainder
  set swap_step 8.0
  for {set round 1} {$round <= 4} {incr round} {
    set arrivals [measure]
    summary "trim $round" $arrivals
    if {$round == 4} {
      puts [format "clock trunk pads: %d, %.1f ps each, %.1f ps more as %s" [llength [join [dict values $pads]]] \
        $pad_delay $swap_step [$slow_pad getName]]
      break
    }
    if {[info exists before]} {
      set changes {}
      foreach leaf $leaves old $before new $arrivals {
        set swaps [dict get $swapped [lindex $leaf 1]]
        if {$swaps != 0} {
          lappend changes [expr {($new - $old) / $swaps}]
        }
      }
      if {[llength $changes] > 0} {
        set swap_step [expr {max(2.0, [tcl::mathop::+ {*}$changes] / [llength $changes])}]
      }
    }
    if {$round == 1} {
      set target [tcl::mathfunc::max {*}$arrivals]
    }
    set swapped [dict create]
    foreach leaf $leaves arrival $arrivals {
      set iterm [lindex $leaf 1]
      set lack [expr {$target - $arrival}]
      set fresh 0
      set fast 0
      set slow 0
      if {[dict exists $pads $iterm]} {
        foreach inst [dict get $pads $iterm] {
          if {[$inst getMaster] eq $pad} {
            incr fast
          } else {
            incr slow
          }
        }
      }
      if {$lack > ($fast + 0.5) * $swap_step && $lack > $pad_delay / 2} {
        delay $iterm 1
        set lack [expr {$lack - $pad_delay}]
        set fresh 1
      } elseif {$lack < -($slow + 0.5) * $swap_step && $fast + $slow > 0} {
        remove_pad $iterm
        set lack [expr {$lack + $pad_delay}]
        set fresh 1
      }
      set want [expr {round($lack / $swap_step)}]
      set done 0
      if {[dict exists $pads $iterm]} {
        foreach inst [dict get $pads $iterm] {
          if {$want > $done && [$inst getMaster] eq $pad} {
            $inst swapMaster $slow_pad
            incr done
          } elseif {$want < $done && [$inst getMaster] eq $slow_pad} {
            $inst swapMaster $pad
            incr done -1
          }
        }
      }
      # A leaf that got a new pad tells nothing about the swap.
      dict set swapped $iterm [expr {$fresh ? 0 : $done}]
    }
    set before $arrivals
  }
}

# TREE STEP
# A second tree run in one session stops in its characterization (CTS-0065), so the trees
# below the taps cannot be built here and the flow's own run of the tree builder is wrapped
# instead, once. It builds the listed nets with the flow's arguments, and the taps are
# balanced right after, before the flow legalizes and repairs.
rename ::clock_tree_synthesis ::clock_trunk::tree_builder
proc ::clock_tree_synthesis {args} {
  rename ::clock_tree_synthesis {}
  rename ::clock_trunk::tree_builder ::clock_tree_synthesis
  clock_tree_synthesis {*}$args -clk_nets [join $::clock_trunk::tree_nets]
  set_propagated_clock [get_clocks clk]
  clock_trunk::balance
  unset_propagated_clock [get_clocks clk]
  global_connect
}
