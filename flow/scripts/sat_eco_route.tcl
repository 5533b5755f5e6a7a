# Detailed routing of the saturation ECO's nets with every other wire held:
# one round, in a scratch session of its own.
#
# The ECO's session writes its DEF, and each round reads a DEF: round 1 the
# ECO's, a later round the one that the round before wrote. In round 1 each
# signal net that the change does not touch becomes a special net whose
# shapes are its wires and patches, each box read as drawn, so that the
# router treats them as fixed metal and never loads their pins; the nets that the change touches are
# routed from the guides of the ECO's global route. The router checks fixed
# metal against neither fixed metal nor the cells' own shapes, so round 1
# first releases each held net with metal within the margin of a new cell's
# pin or obstruction shapes on that shape's layer, and each net that the
# ECO's check of a merged result named (prerelease.txt), and ends there; the
# next round routes them. A held net that still takes part in a violation
# after a round is released too. A released net's wires go, it becomes a
# signal net again, and a global route in the same session gives it guides
# (its guides of the release no longer reach all its pins, DRT-0218, since
# the base's ECO changed nets after them). Each round is a session of its
# own, since the router keeps the nets that it read in its first call and
# does not see a net that stopped being special (DRT-0218 on every released
# net in a second call). The ECO's session then reads the routed DEF and
# takes over the wires of the routed nets only.
#
# In:  $ECO_ROUTE_DIR/route_in.def or route_round_<N-1>.def; guides.txt or
#      guides_round_<N-1>.txt (net layer via_layer x0 y0 x1 y1 congested
#      jumper connected); touched.txt, newcells.txt, prerelease.txt;
#      $ECO_ROUTE_MARGIN (DBU)
# Out: drc_<N>.rpt, and status_<N>.txt: "routed" with route_out.def, or
#      "released NAMES" with route_round_<N>.def and guides_round_<N>.txt
set dir $::env(ECO_ROUTE_DIR)
set round $::env(ECO_ROUTE_ROUND)
set_thread_count $::env(ECO_ROUTE_THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}]] {
  read_lef $lef
}
read_def [expr {$round == 1 ? "$dir/route_in.def" : "$dir/route_round_[expr {$round - 1}].def"}]
set block [ord::get_db_block]

proc read_lines {path} {
  set f [open $path]
  set lines [split [string trim [read $f]] \n]
  close $f
  return $lines
}

proc signal_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Guides, as the ECO's session or the round before left them.
set guides [dict create]
foreach line [read_lines [expr {$round == 1 ? "$dir/guides.txt" : "$dir/guides_round_[expr {$round - 1}].txt"}]] {
  dict lappend guides [lindex $line 0] [lrange $line 1 end]
}

set unguided {}
proc make_guides {net} {
  $net clearGuides
  if {![dict exists $::guides [$net getName]]} {
    lappend ::unguided [$net getName]
    return
  }
  set tech [[ord::get_db] getTech]
  foreach g [dict get $::guides [$net getName]] {
    lassign $g layer via_layer x0 y0 x1 y1 congested jumper connected
    if {$via_layer eq "-"} {
      set via_layer $layer
    }
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    if {$jumper} { $guide setIsJumper 1 }
    if {$connected} { $guide setIsConnectedToTerm 1 }
  }
}

proc write_guides {path} {
  set f [open $path w]
  foreach net [signal_nets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via [expr {[$guide getViaLayer] eq "NULL" ? "-" : [[$guide getViaLayer] getName]}]
      puts $f [list [$net getName] [[$guide getLayer] getName] $via \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
  }
  close $f
}

# A held net released: its wires go, it becomes a signal net again, and a
# global route gives it guides; the next round routes it.
proc release_nets {names} {
  foreach name $names {
    set net [$::block findNet $name]
    $net destroySWires
    $net clearSpecial
    $net clearGuides
  }
  source $::env(FASTROUTE_TCL)
  global_route -congestion_report_file $::dir/congestion_round_$::round.rpt
  foreach name $names {
    if {![llength [[$::block findNet $name] getGuides]]} {
      error "released net $name got no guide"
    }
  }
  write_guides $::dir/guides_round_$::round.txt
  write_def $::dir/route_round_$::round.def
  set f [open $::dir/status_$::round.txt w]
  puts $f [list released {*}$names]
  close $f
}

# A cell's shape where the cell stands.
proc placed_box {inst box} {
  set master [$inst getMaster]
  lassign [$inst getLocation] ox oy
  set w [$master getWidth]
  set h [$master getHeight]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  switch [$inst getOrient] {
    R0 {}
    MX { lassign [list [expr {$h - $y1}] [expr {$h - $y0}]] y0 y1 }
    MY { lassign [list [expr {$w - $x1}] [expr {$w - $x0}]] x0 x1 }
    R180 { lassign [list [expr {$h - $y1}] [expr {$h - $y0}] [expr {$w - $x1}] [expr {$w - $x0}]] y0 y1 x0 x1 }
    default { error "orientation [$inst getOrient] of [$inst getName] is not read" }
  }
  return [list [expr {$x0 + $ox}] [expr {$y0 + $oy}] [expr {$x1 + $ox}] [expr {$y1 + $oy}]]
}

# Whether a held net has a shape that meets one of the new cells' shapes
# (grown by the margin) on its layer.
proc net_near_cells {net cell_shapes bin} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set rects {}
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach b [$via getBoxes] {
          lappend rects [list [[$b getTechLayer] getName] [expr {[$b xMin] + $x}] [expr {[$b yMin] + $y}] [expr {[$b xMax] + $x}] [expr {[$b yMax] + $y}]]
        }
      } else {
        lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      foreach r $rects {
        lassign $r layer x0 y0 x1 y1
        for {set ix [expr {$x0 / $bin}]} {$ix <= $x1 / $bin} {incr ix} {
          for {set iy [expr {$y0 / $bin}]} {$iy <= $y1 / $bin} {incr iy} {
            if {![dict exists $cell_shapes "$layer,$ix,$iy"]} {
              continue
            }
            foreach rect [dict get $cell_shapes "$layer,$ix,$iy"] {
              lassign $rect c0 d0 c1 d1
              if {$x0 < $c1 && $x1 > $c0 && $y0 < $d1 && $y1 > $d0} {
                return 1
              }
            }
          }
        }
      }
    }
  }
  return 0
}

# HOLD (round 1)
if {$round == 1} {
  set touched [dict create]
  foreach name [read_lines $dir/touched.txt] {
    if {[$block findNet $name] eq "NULL"} {
      error "touched net $name is not in the DEF"
    }
    dict set touched $name 1
  }
  # The router reads a special box of shape NONE as a path along its long
  # side and extends it by half its width at both ends, so held wire ends
  # stood 9 nm beyond the metal in its view: a routed wire beside a held end
  # looked like a parallel run there, and sign-off found corner-spacing and
  # end-of-line faults at such ends. A box of any other shape is read as
  # drawn; IOWIRE is one that nothing else in the block uses.
  set ::held_shape IOWIRE
  set held 0
  set shapes 0
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [signal_nets] {
    if {[dict exists $touched [$net getName]]} {
      if {[$net getWire] ne "NULL"} {
        error "touched net [$net getName] still has wires"
      }
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        incr shapes
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $::held_shape
        }
      }
    }
    odb::dbWire_destroy $wire
    $net clearGuides
    $net setSpecial
    incr held
  }
  # The wires' patches: the path iterator gives segments and vias only, so
  # the RECTs are read from the DEF (a point, then a box about it), and a
  # RECT in any other form stops the round.
  set f [open $dir/route_in.def]
  set in_nets 0
  set net ""
  set rects 0
  set patches 0
  while {[gets $f line] >= 0} {
    if {[string match "NETS *" $line]} {
      set in_nets 1
      continue
    }
    if {!$in_nets} {
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net [$block findNet $name]
    }
    set count [regexp -all {RECT} $line]
    if {!$count} {
      continue
    }
    incr rects $count
    if {$count != 1 || ![regexp {(?:NEW|ROUTED) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y dx0 dy0 dx1 dy1]} {
      error "a patch in the DEF that this script does not read: $line"
    }
    if {$net eq "NULL" || $net eq "" || ![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    odb::dbSBox_create [$net getFirstSWire] [[[ord::get_db] getTech] findLayer $layer] \
      [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}] $::held_shape
    incr patches
  }
  close $f
  utl::info FLW 970 "$held nets held as fixed metal ($shapes shapes and $patches of the DEF's $rects patches), [dict size $touched] nets to route."

  # NEAR THE NEW CELLS
  # Held metal and the new cells' own shapes are both fixed, and the router
  # checks neither against the other: held wires over a new flop's M2 and
  # beside its M1 went into sign-off as shorts and spacing faults. So every
  # held net with a shape on a layer of a new cell's signal pins or
  # obstructions, within the margin of one of them, is released before
  # routing, as are the nets that the ECO's check of the merged result named.
  # Supply pins are left out: they lie under the grid's rails, which every
  # held wire already clears. The new cells are those placed since the last
  # routing (newcells.txt).
  set margin $::env(ECO_ROUTE_MARGIN)
  set bin 1000
  set cell_shapes [dict create]
  set cells 0
  foreach name [read_lines $dir/newcells.txt] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "new cell $name is not in the DEF"
    }
    incr cells
    set boxes {}
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    lappend boxes {*}[[$inst getMaster] getObstructions]
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {[$layer getType] ni {ROUTING CUT}} {
        continue
      }
      lassign [placed_box $inst $box] x0 y0 x1 y1
      set rect [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
      lassign $rect x0 y0 x1 y1
      for {set ix [expr {$x0 / $bin}]} {$ix <= $x1 / $bin} {incr ix} {
        for {set iy [expr {$y0 / $bin}]} {$iy <= $y1 / $bin} {incr iy} {
          dict lappend cell_shapes "[$layer getName],$ix,$iy" $rect
        }
      }
    }
  }
  set near {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[net_near_cells $net $cell_shapes $bin]} {
      lappend near [$net getName]
    }
  }
  set asked {}
  foreach name [read_lines $dir/prerelease.txt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name to release is not in the DEF"
    }
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend asked $name
    }
  }
  set names [lsort -unique [concat $near $asked]]
  utl::info FLW 978 "[llength $near] held nets within $margin of the shapes of $cells new cells and [llength $asked] named by the check of the merged result are released before routing."
  if {[llength $names]} {
    release_nets $names
    exit
  }
}

# Every signal net left is routed, from its guides.
foreach net [signal_nets] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    make_guides $net
  }
}

utl::info FLW 977 "Round $round: [llength $unguided] signal nets of more than one pin have no guide: [join $unguided { }]"

# ROUTE
# The first round stops early: what it leaves after a few passes lies beside
# held wires, which the next round releases.
set start [clock seconds]
set iterations [expr {$round == 1 ? $::env(ECO_ROUTE_FIRST_ITERATIONS) : $::env(ECO_ROUTE_ITERATIONS)}]
detailed_route -output_drc $dir/drc_$round.rpt -verbose 1 -droute_end_iter $iterations
set f [open $dir/drc_$round.rpt]
set text [read $f]
close $f
set violations [regexp -all {violation type} $text]
utl::info FLW 971 "Round $round: $violations violations after [expr {[clock seconds] - $start}] s."
if {$violations == 0} {
  write_def $dir/route_out.def
  set f [open $dir/status_$round.txt w]
  puts $f routed
  close $f
  exit
}

# RELEASE
set names {}
# The names are taken as the report writes them, escapes and all (read as a
# Tcl list, "branch\[43\]" loses its backslashes and names no net).
foreach {- sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
  foreach source [regexp -all -inline {\S+} $sources] {
    regsub {^net:} $source {} name
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend names $name
    }
  }
}
set names [lsort -unique $names]
if {![llength $names]} {
  error "detailed routing left $violations violations in round $round, none of them on a held net"
}
utl::info FLW 972 "Round $round: [llength $names] held nets in violations are released: [join $names { }]"
release_nets $names
