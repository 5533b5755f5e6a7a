# LAYER ADJUSTMENTS
# With the platform's flat 0.25, global routing filled M2 and M3 in the
# register file and the coefficient store (57% and 54% usage, 25 rounds to
# clear overflow), and detailed routing stalled there. M2 and M3 keep more
# room for pin access, and the longer wires go up to M4 to M6, which were
# 21% to 40% used. These are set here, not for the placer.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.1

# CLOCK ROUTING RULES
# The tree builder gives the root net of every clock gate's subtree a
# double-spacing rule of its own (about 190 rules). With them, each detailed
# routing pass took about ten CPU hours; on a window of the register file
# without them the first pass took a fifth of the time with a fifth of the
# violations. Clock nets are routed at the default width and spacing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 950 "Default routing rule on $cleared clock nets."
