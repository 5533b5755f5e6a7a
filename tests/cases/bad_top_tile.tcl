read_db $::env(GOOD_ODB)

# Move tile 2, at slot (2,0), two steps of the tile grid to the west. Its pins stay on their
# tracks, and the plain channel to tile 3 grows past 12 um.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "dps_tile" && [regexp {^g_tile\\?\[2\\?\]\.u_tile$} [$inst getName]] } {
    set tile $inst
  }
}
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr { $x - [ord::microns_to_dbu 0.864] }] $y
$tile setPlacementStatus FIRM

write_db $::env(BAD_ODB)
