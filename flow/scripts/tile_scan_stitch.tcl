source $::env(TILE_SCRIPTS)/tile_scan_twin.tcl

# Chains are stitched by location once the cells are placed. The flops behind
# one clock gate stay together as a group, so that a chain crosses between
# gated and free clock branches once a group and not at every flop: each
# crossing is a shift path across the branches' skew that needs hold buffers.
# Groups and free flops are cut into strips of equal flop count from west to
# east, one chain a strip. Each chain runs north through the west half of its
# strip and back south through the east half, so both of its ends lie near
# the south edge and its scan pins.
set chain_count $::env(TILE_SCAN_CHAINS)
set band_height 2.7
set sync_first_stage {(^|[./])meta(\[|_reg|\.|$)}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Clock root of a flop: back through buffers, inverters and clock gates to a port.
proc clock_root { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_iterm $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set clock_input [$inst findITerm CLK]
    if { $clock_input == "NULL" } {
      set clock_input [$inst findITerm A]
    }
    if { $clock_input == "NULL" } {
      return ""
    }
    set net [$clock_input getNet]
  }
  return ""
}

proc center { inst dbu } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# Serpentine order over bands of rows, south to north or north to south, of
# items given as {x y payload}.
proc band_order { items band_height northward } {
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    set band [expr { int($y / $band_height) }]
    set along [expr { $band % 2 ? -$x : $x }]
    lappend keyed [list [expr { $northward ? $band : -$band }] $along $payload]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# The clock gate that drives a flop's clock pin directly, or "" for a flop on
# the free branch.
proc clock_gate_of { flop } {
  set driver [driver_iterm [[$flop findITerm CLK] getNet]]
  if { $driver != "NULL" && [regexp {^ICG} [[[$driver getInst] getMaster] getName]] } {
    return [[$driver getInst] getName]
  }
  return ""
}

# A group as {x y flops}: its centroid and its flops in serpentine order.
proc make_group { flops dbu band_height northward } {
  set sx 0.0
  set sy 0.0
  set items {}
  foreach flop $flops {
    lassign [center $flop $dbu] x y
    set sx [expr { $sx + $x }]
    set sy [expr { $sy + $y }]
    lappend items [list $x $y $flop]
  }
  set n [llength $flops]
  return [list [expr { $sx / $n }] [expr { $sy / $n }] \
    [band_order $items $band_height $northward]]
}

# SCAN FLOPS AND THEIR CLOCK
set gated [dict create]
set free {}
set flop_count 0
foreach inst [$block getInsts] {
  if { [is_scan_master [$inst getMaster]] } {
    set root [clock_root [$inst findITerm CLK]]
    if { $root != "clk" } {
      utl::error FLW 931 "[$inst getName] is clocked from '$root', not clk."
    }
    set gate [clock_gate_of $inst]
    if { $gate == "" } {
      lappend free $inst
    } else {
      dict lappend gated $gate $inst
    }
    incr flop_count
  }
}

# GROUPS, WEST TO EAST: one a clock gate, one a free flop
set groups {}
dict for { gate flops } $gated {
  lappend groups [make_group $flops $dbu $band_height 1]
}
foreach flop $free {
  lappend groups [make_group [list $flop] $dbu $band_height 1]
}
set groups [lsort -real -index 0 $groups]
utl::info FLW 934 "Scan: $flop_count flops, [dict size $gated] clock gate groups, [llength $free] free flops."

# ORDER
# Groups fill the chains in turn until each holds its share of the flops.
set chains {}
set next 0
set taken 0
for { set k 0 } { $k < $chain_count } { incr k } {
  set share [expr { ($k + 1) * $flop_count / $chain_count }]
  set strip {}
  while { $next < [llength $groups] && ($k == $chain_count - 1 || $taken < $share) } {
    set group [lindex $groups $next]
    lappend strip $group
    incr taken [llength [lindex $group 2]]
    incr next
  }
  set half [expr { [llength $strip] / 2 }]
  set chain {}
  foreach part [list [lrange $strip 0 [expr { $half - 1 }]] [lrange $strip $half end]] \
    northward { 1 0 } {
    foreach group [band_order $part $band_height $northward] {
      set flops $group
      if { !$northward } {
        set flops [lreverse $flops]
      }
      set chain [concat $chain $flops]
    }
  }
  # A chain never ends on a synchronizer's first stage.
  set end [expr { [llength $chain] - 1 }]
  while { $end > 0 && [regexp $sync_first_stage [[lindex $chain end] getName]] } {
    incr end -1
    set chain [concat [lrange $chain 0 $end-1] [lrange $chain $end+1 end] [lindex $chain $end]]
  }
  lappend chains $chain
}

# STITCH
for { set k 0 } { $k < $chain_count } { incr k } {
  set chain [lindex $chains $k]

  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in connect $net
  }
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }

  # scan_out is tied low in the RTL. Find the tie behind any port buffer and
  # hand its load to the last flop of the chain.
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set load $scan_out
  set tied_net [$scan_out getNet]
  set driver [driver_iterm $tied_net]
  while { $driver != "NULL" && [is_buffer [$driver getInst]] } {
    set load [[$driver getInst] findITerm A]
    set tied_net [$load getNet]
    set driver [driver_iterm $tied_net]
  }
  if { $driver == "NULL" || ![regexp {^TIE} [[[$driver getInst] getMaster] getName]] } {
    utl::error FLW 932 "scan_out\[$k\] is not tied off."
  }
  $load disconnect
  $load connect $net
  if { [llength [$tied_net getITerms]] + [llength [$tied_net getBTerms]] == 1 } {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $tied_net
  }
  utl::info FLW 933 "Scan chain $k: [llength $chain] flops, from [[lindex $chain 0] getName]\
    to [[lindex $chain end] getName]"
}
