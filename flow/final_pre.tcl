# ============================================================================
# final_pre.tcl : before the final database is written
# ============================================================================

# Resistance for the M8 and M9 mesh. The core polygon keeps every row
# two rows under the notch edge, so no rail lies on it; the step that
# removed such rows (rail_fix.tcl) removed nothing in run clean_6 and is
# gone.
source [file join [file dirname [info script]] layer_rc.tcl]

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
