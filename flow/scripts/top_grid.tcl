# SLOT GRID
# Slots are (column, row), both 0 to 3 from the southwest corner. The vertical band lies between
# columns 1 and 2 and the horizontal band between rows 1 and 2. The notch is columns 2 and 3 of
# rows 2 and 3. All figures here are in database units.
set tile_master [[ord::get_db] findMaster dps_tile]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]

foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}

# Tiles start on a grid that holds both the site and the track pitch of the tile's pins, and
# on every second row, so that a tile flipped about x keeps its rails in step.
foreach mterm [$tile_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    break
  }
}
set pin_pitch [$pin_layer getPitch]
proc greatest_divisor {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set site_width [$site getWidth]
set x_step [expr {$site_width * $pin_pitch / [greatest_divisor $site_width $pin_pitch]}]
set row_height [$site getHeight]
set y_step [expr {2 * $row_height}]

# The core (and the first tile) starts one grid step in from the die on every side, so that
# the outermost cell rails lie inside the die, where pdngen can drop vias on them. With rows
# up to the edge, the vias were removed (PDN-0195) and the cells of those rows had no VSS.
set margin_x $x_step
set margin_y $y_step

# Each gap is rounded down to the grid. place_macro moves a mirrored tile by up to one pin
# pitch to the east to put its pins on the top's tracks, so that pitch is kept in hand
# across, and the core reaches one pitch past the last column.
set channel [ord::microns_to_dbu $::env(TOP_CHANNEL_WIDTH)]
set vertical [ord::microns_to_dbu $::env(TOP_BAND_WIDTH)]
set horizontal [ord::microns_to_dbu $::env(TOP_HORIZONTAL_BAND_WIDTH)]
set column_x [list $margin_x]
set row_y [list $margin_y]
foreach gap_x [list $channel $vertical $channel] gap_y [list $channel $horizontal $channel] {
  set x [expr {[lindex $column_x end] + $tile_width + $gap_x - $pin_pitch}]
  lappend column_x [expr {$x / $x_step * $x_step}]
  set y [expr {[lindex $row_y end] + $tile_height + $gap_y}]
  lappend row_y [expr {$y / $y_step * $y_step}]
}

# CORE AND DIE
# The core's notch corner is where the bands meet columns 2 and 3 and rows 2 and 3.
# The core's east edge is rounded up to the site grid, as the floorplan would
# otherwise round it down and leave a mirrored tile in column 3 past the core.
set core_east [expr {[lindex $column_x 3] + $tile_width + $pin_pitch}]
set core_east [expr {($core_east + $site_width - 1) / $site_width * $site_width}]
set core_north [expr {[lindex $row_y 3] + $tile_height}]
set core_notch_x [lindex $column_x 2]
set core_notch_y [lindex $row_y 2]
set die_width [expr {$core_east + $margin_x}]
set die_height [expr {$core_north + $margin_y}]
set notch_x [expr {$core_notch_x + $margin_x}]
set notch_y [expr {$core_notch_y + $margin_y}]

# BANDS
# A mirrored tile in column 1 may reach one pin pitch into the vertical band.
set vertical_band [list [expr {[lindex $column_x 1] + $tile_width + $pin_pitch}] $core_notch_x]
set horizontal_band [list [expr {[lindex $row_y 1] + $tile_height}] $core_notch_y]
