# NOTCH OBSTRUCTIONS
# The rectilinear die reserves the notch with obstructions of its own on every
# layer. The flow's final step deletes all obstructions before it writes the
# DEF, and stops on these (ODB-1111), so only the others are deleted.
rename odb::dbObstruction_destroy ::top_destroy_obstruction
proc odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    ::top_destroy_obstruction $obstruction
  }
}
