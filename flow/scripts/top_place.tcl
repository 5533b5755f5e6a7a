set block [ord::get_db_block]

# GUIDES RELEASED
# The regions guide the global placer only. The detailed placer treats every region as a
# fence, which keeps port, repair and clock buffers out of the bands, so the regions go once
# the cells have their places. Each group's share of cells inside its region is reported.
foreach group [$block getGroups] {
  set region [$group getRegion]
  set boxes [$region getBoundaries]
  set members [$group getInsts]
  set inside 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    foreach box $boxes {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        incr inside
        break
      }
    }
    $group removeInst $inst
  }
  puts [format "%-20s %6d of %6d cells inside their region" [$group getName] $inside [llength $members]]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# TILE LANES
# Each tile's own stage cells, tagged at the floorplan, go into the lane beside the tile's
# bus edge, at the nearest point to where the global placer left them. Detailed placement
# legalizes them there.
set lane [ord::microns_to_dbu $::env(TOP_LANE_WIDTH)]
set moved 0
set distance 0
foreach inst [$block getInsts] {
  set tag [odb::dbStringProperty_find $inst tile_lane]
  if {$tag eq "NULL"} {
    continue
  }
  set tile [$block findInst [$tag getValue]]
  set box [$tile getBBox]
  set master [$inst getMaster]
  if {[$tile getOrient] in {MX R180}} {
    set y_low [$box yMax]
    set y_high [expr {[$box yMax] + $lane - [$master getHeight]}]
  } else {
    set y_low [expr {[$box yMin] - $lane}]
    set y_high [expr {[$box yMin] - [$master getHeight]}]
  }
  set x_high [expr {[$box xMax] - [$master getWidth]}]
  lassign [$inst getLocation] x y
  set new_x [expr {min(max($x, [$box xMin]), $x_high)}]
  set new_y [expr {min(max($y, $y_low), $y_high)}]
  if {$new_x != $x || $new_y != $y} {
    $inst setLocation $new_x $new_y
    incr moved
    incr distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
  }
}
if {$moved > 0} {
  puts [format "%d tile stage cells moved into their lanes, %.1f um on average" $moved \
    [expr {[ord::dbu_to_microns $distance] / $moved}]]
}

# SCAN CHAINS
# Stitched once every cell has its place, lanes included.
source [file join [file dirname [info script]] scan_stitch.tcl]
