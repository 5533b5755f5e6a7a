set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# LONG WIRES
# Band nets get repeaters along their length before any setup repair.
repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN)

# SETUP REPAIR
# The global placer is not timing driven at the top (RSZ-2008), so setup is
# repaired here with ideal clocks once the cells are legal. Hold waits for the
# tree.
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# SUPPLY
# Buffers added by repair come without supply connections, and the flow joins
# them only at the final report.
global_connect
