# LONG WIRES OVER THE SLEW TARGET
# repair_design finds a slew miss from the extracted parasitics but plans its
# buffers on the estimate (0.17 fF/um), which on the band arms is a third of
# what extraction gives (u_broadcast/net2209: 42 fF on 87 um, 338 ps at SS
# where the estimate gives 93 ps). It left such nets as they were, with a
# BUFx3 or even a BUFx16f driving them. Each load pin over the target at SS
# whose driver lies more than split_reach away gets a buffer halfway between
# them, on a point outside the tiles.

# The buffer goes halfway between driver and load. When a tile covers that
# point, the wire runs round the tile through a channel (u_broadcast/net2209
# is routed 195 um between pins 87 um apart), so the point moves across the
# wire's run to the nearer channel beside the tile, 1.5 um clear of it.
proc split_point {block x0 y0 x1 y1} {
  set dbu [$block getDbUnitsPerMicron]
  set clear [expr {round(1.5 * $dbu)}]
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set vertical [expr {abs($y1 - $y0) >= abs($x1 - $x0)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    if {$vertical} {
      if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - $clear}]
      } else {
        set x [expr {[$box xMax] + $clear}]
      }
    } else {
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - $clear}]
      } else {
        set y [expr {[$box yMax] + $clear}]
      }
    }
    break
  }
  if {![split_point_free $block $x $y]} {
    return {}
  }
  return [list $x $y]
}

# A point is free when no tile covers it and a row of sites runs under it.
proc split_point_free {block x y} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return 0
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc split_long_wires {corner target reach buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # The worst pins by slew slack, over the limit or not
  sta::redirect_string_begin
  report_check_types -corner $corner -max_slew -max_count 500
  set text [sta::redirect_string_end]
  set pins {}
  set rows 0
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> name limit slew slack state]} {
      incr rows
      if {$slew > $target} {
        lappend pins $name $slew
      }
    }
  }
  if {$rows == 0} {
    error "split_long_wires: no pin rows in the slew report"
  }
  if {$rows == 500 && $slew > $target} {
    utl::warn FLW 976 "All 500 pins read are over $target ps; the rest wait for the next round."
  }
  set split 0
  set kept 0
  foreach {name slew} $pins {
    # The report prints names unescaped, so the pin is looked up by name and
    # the database's objects are taken from the timer's.
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "split_long_wires: no pin $name"
    }
    if {[get_property $pin direction] ne "input"} {
      incr kept
      utl::warn FLW 972 "$name at $slew ps is not a load pin; left to the repair."
      continue
    }
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      incr kept
      utl::warn FLW 972 "$name at $slew ps has no single driving pin; left to the repair."
      continue
    }
    set load [sta::sta_to_db_pin $pin]
    set driver [sta::sta_to_db_pin [lindex $drivers 0]]
    if {$load eq "NULL" || $driver eq "NULL"} {
      incr kept
      utl::warn FLW 972 "$name at $slew ps is driven from a port; left to the repair."
      continue
    }
    set load_box [[$load getInst] getBBox]
    set driver_box [[$driver getInst] getBBox]
    set x0 [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
    set y0 [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
    set x1 [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
    set y1 [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
    set distance [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    if {$distance < $reach} {
      incr kept
      utl::info FLW 973 "$name at $slew ps is [format %.1f $distance] um from its driver; left to the repair."
      continue
    }
    set place [split_point $block $x0 $y0 $x1 $y1]
    if {$place eq {}} {
      incr kept
      utl::warn FLW 972 "$name at $slew ps: no free site beside the tile between it and its driver; left to the repair."
      continue
    }
    lassign $place x y
    # insert_buffer stopped on signal 11 in makeNewInstName on this flat
    # database, so the buffer is made from the database's own calls.
    set number 0
    while {[$block findInst eco_split_$number] ne "NULL" || [$block findNet eco_split_net_$number] ne "NULL"} {
      incr number
    }
    set master [[ord::get_db] findMaster $buffer]
    set inst [odb::dbInst_create $block $master eco_split_$number]
    set new_net [odb::dbNet_create $block eco_split_net_$number]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set old_net [$load getNet]
    $load disconnect
    $load connect $new_net
    [$inst findITerm A] connect $old_net
    [$inst findITerm Y] connect $new_net
    incr split
    utl::info FLW 974 "$name at $slew ps, [format %.1f $distance] um from [get_full_name $drivers]: buffer at ([format %.2f [expr {double($x) / $dbu}]], [format %.2f [expr {double($y) / $dbu}]])."
  }
  utl::info FLW 975 "[expr {$split}] long wires split, $kept pins over $target ps left to the repair."
  return $split
}
