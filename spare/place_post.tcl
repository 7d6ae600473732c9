# ============================================================================
# place_post.tcl : spare clusters, then the scan stitch
# ============================================================================

# The first reset register goes beside the rst pin before the spares are
# placed, so that the cover sees it where it will stay. The spare flops
# are placed before the stitch, so that they join the chains of their own
# clock like any other scan flop.
source [file join [file dirname [info script]] .. flow reset_place.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] .. flow scan_stitch.tcl]
