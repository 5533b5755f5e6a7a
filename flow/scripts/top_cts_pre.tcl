# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M4 and above. Estimate them as M5 (19 ohm/um) so insertion delay is not overstated.
set_wire_rc -clock -layer M5

# TRUNK AND BRANCHES
source [file join [file dirname [info script]] top_clock_trunk.tcl]
