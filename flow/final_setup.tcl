# OUTLINE OBSTRUCTIONS
# OpenDB blocks the L's notch with system obstructions, which cannot be
# deleted, and the final step deletes every obstruction before writing the
# DEF. Only the others are deleted, so the step runs on a polygon die.
rename odb::dbObstruction_destroy odb::dbObstruction_destroy_any
proc odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    odb::dbObstruction_destroy_any $obstruction
  }
}
