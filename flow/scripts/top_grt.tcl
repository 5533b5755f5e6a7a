# CLOCK ROUTING RULES
# The tree builder gives the root net of every clock gate's subtree and of the
# trunk's taps a double-spacing rule of its own. The tile's detailed routing
# ran about ten times slower with them, and the top's global route with them
# took 23 minutes against 12 without. Clock nets are routed at the default
# width and spacing, as in the tile.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 958 "Default routing rule on $cleared clock nets of the top."

# HOLD MARGIN
# Extracted, the routed top's registers saw the clock 12 ps earlier than the
# global route's estimate (median; 4 to 36 ps), unevenly across branches, and
# hold slack at the worst endpoints fell by up to 35 ps. The repair after
# global route keeps TOP_GRT_HOLD_MARGIN in hand, and the ECO on the routed
# database repairs the rest on the extracted parasitics.
set ::env(HOLD_SLACK_MARGIN) $::env(TOP_GRT_HOLD_MARGIN)
