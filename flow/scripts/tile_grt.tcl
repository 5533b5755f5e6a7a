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
