source [file join [file dirname [info script]] top_grid.tcl]
set block [ord::get_db_block]

# NOTCH KEEP-OUT
# With the L outline, initialize_floorplan makes rows only inside the L and reserves the
# notch with a placement blockage and an obstruction on every layer. Stop here if they are
# missing, because nothing else keeps wires out of the notch.
proc in_notch {box notch_x notch_y} {
  return [expr {[$box xMin] >= $notch_x && [$box yMin] >= $notch_y}]
}
set notch_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$obstruction isSystemReserved] && [in_notch $box $notch_x $notch_y]} {
    lappend notch_layers [[$box getTechLayer] getName]
  }
}
set notch_blockages 0
foreach blockage [$block getBlockages] {
  if {[in_notch [$blockage getBBox] $notch_x $notch_y]} {
    incr notch_blockages
  }
}
if {$notch_blockages == 0 || [lsearch $notch_layers M9] < 0} {
  utl::error FLW 901 "The notch of saola_dps is not reserved."
}
puts "Notch reserved by the rectilinear die: $notch_blockages placement blockage(s),\
routing obstructions on [llength $notch_layers] layers ([lindex $notch_layers 0] to [lindex $notch_layers end])"

# PORT ORDER
# Ports are spread evenly over their stretch of edge, in the order given, on the layer's
# tracks. Each pin is the layer's minimum area long, from the edge inwards.
proc place_edge_pins {ports layer side edge from to} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [$tech_layer getWidth]
  set dbu [ord::microns_to_dbu 1.0]
  set length [expr {int(ceil([$tech_layer getArea] * $dbu * $dbu / $width / 2.0)) * 2}]
  set track_grid [[ord::get_db_block] findTrackGrid $tech_layer]
  if {$side in {west east}} {
    lassign [$track_grid getGridPatternY 0] origin count step
    set size [list [ord::dbu_to_microns $length] [ord::dbu_to_microns $width]]
  } else {
    lassign [$track_grid getGridPatternX 0] origin count step
    set size [list [ord::dbu_to_microns $width] [ord::dbu_to_microns $length]]
  }
  set inward [dict get {west 1 south 1 east -1 north -1} $side]
  set depth [expr {$edge + $inward * $length / 2}]
  set spacing [expr {($to - $from) / ([llength $ports] + 1) / $step * $step}]
  set position [expr {$from + $spacing}]
  foreach port $ports {
    set track [expr {$origin + ($position - $origin + $step / 2) / $step * $step}]
    if {$side in {west east}} {
      set location [list [ord::dbu_to_microns $depth] [ord::dbu_to_microns $track]]
    } else {
      set location [list [ord::dbu_to_microns $track] [ord::dbu_to_microns $depth]]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    set position [expr {$position + $spacing}]
  }
  puts "[llength $ports] pins on the $side-facing edge at [ord::dbu_to_microns $edge] um,\
[ord::dbu_to_microns $spacing] um apart on $layer"
}

proc ports_in_order {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend names [$bterm getName]
  }
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
  }
  return $ports
}

# SOURCE STREAM
# The east-facing edge of the notch, from the crossing northwards.
place_edge_pins [ports_in_order {src_valid src_ready src_data*}] M4 east \
  $notch_x $notch_y $die_height

# VOLTAGE STREAM
# The north-facing edge of the notch, from the crossing eastwards.
place_edge_pins [ports_in_order {volt_valid volt_ready volt_data*}] M5 north \
  $notch_y $notch_x $die_width

# CONFIGURATION RING
# The west edge, where the horizontal band meets it.
place_edge_pins [ports_in_order {ring_in_data* ring_in_strobe ring_clk ring_rst_n ring_out_strobe ring_out_data*}] M4 west \
  0 {*}$horizontal_band

# STEP HANDSHAKE, CLOCK AND SCAN
# The south edge, where the vertical band meets it, with clk in the middle.
place_edge_pins [ports_in_order {scan_in* rst_n step_start clk step_done scan_en scan_out*}] M5 south \
  0 {*}$vertical_band

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "Port [$bterm getName] has no edge in the floorplan"
    incr unplaced
  }
}
if {$unplaced > 0} {
  utl::error FLW 902 "$unplaced ports of saola_dps are not placed."
}

# SCAN FLOPS
# The swap is the tile's own script. It runs before the power grid and placement.
source [file join [file dirname [info script]] tile_scan_swap.tcl]
