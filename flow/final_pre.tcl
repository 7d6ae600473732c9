# ============================================================================
# final_pre.tcl : before the final database is written
# ============================================================================

# Resistance for the M8 and M9 mesh, then the rows on the notch edge,
# whose fill and end cells would otherwise join no VSS rail.
source [file join [file dirname [info script]] layer_rc.tcl]
source [file join [file dirname [info script]] rail_fix.tcl]
