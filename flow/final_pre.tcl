# ============================================================================
# final_pre.tcl : before the final database is written
# ============================================================================

# Resistance for the M8 and M9 mesh, then the rows on the notch edge,
# whose fill and end cells would otherwise join no VSS rail.
source [file join [file dirname [info script]] layer_rc.tcl]
source [file join [file dirname [info script]] rail_fix.tcl]

# The polygon die's notch obstructions are reserved by the database, and
# the final report's deleteRoutingObstructions stops on them (ODB-1111).
# They are kept, and every other obstruction is still deleted for the
# final DEF.
rename odb::dbObstruction_destroy kmc_obstruction_destroy
proc odb::dbObstruction_destroy { obstruction } {
  if { [$obstruction isSystemReserved] } {
    return
  }
  kmc_obstruction_destroy $obstruction
}
