# Detailed routing of the saturation ECO's nets with every other wire held:
# one round, in a scratch session of its own.
#
# The ECO's session writes its DEF, and each round reads a DEF: round 1 the
# ECO's, a later round the one that the round before wrote. In round 1 each
# signal net that the change does not touch becomes a special net whose
# shapes are its wires, so that the router treats them as fixed metal and
# never loads their pins; the nets that the change touches are routed from
# the guides of the ECO's global route. A held net that still takes part in
# a violation after a round is released: its wires go, it becomes a signal
# net again, a global route in the same session gives it guides (its guides
# of the release no longer reach all its pins, DRT-0218, since the base's
# ECO changed nets after them), and the next round routes it. Each round is
# a session of its own, since the router keeps the nets that it read in its
# first call and does not see a net that stopped being special (DRT-0218 on
# every released net in a second call). The ECO's session then reads the
# routed DEF and takes over the wires of the routed nets only.
#
# In:  $ECO_ROUTE_DIR/route_in.def or route_round_<N-1>.def; guides.txt or
#      guides_round_<N-1>.txt (net layer via_layer x0 y0 x1 y1 congested
#      jumper connected); touched.txt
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

# HOLD (round 1)
if {$round == 1} {
  set touched [dict create]
  foreach name [read_lines $dir/touched.txt] {
    if {[$block findNet $name] eq "NULL"} {
      error "touched net $name is not in the DEF"
    }
    dict set touched $name 1
  }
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
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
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
      [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}] NONE
    incr patches
  }
  close $f
  utl::info FLW 970 "$held nets held as fixed metal ($shapes shapes and $patches of the DEF's $rects patches), [dict size $touched] nets to route."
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
foreach name $names {
  set net [$block findNet $name]
  $net destroySWires
  $net clearSpecial
  $net clearGuides
}
utl::info FLW 972 "Round $round: [llength $names] held nets in violations are released: [join $names { }]"
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $dir/congestion_round_$round.rpt
foreach name $names {
  if {![llength [[$block findNet $name] getGuides]]} {
    error "released net $name got no guide"
  }
}
write_guides $dir/guides_round_$round.txt
write_def $dir/route_round_$round.def
set f [open $dir/status_$round.txt w]
puts $f [list released {*}$names]
close $f
