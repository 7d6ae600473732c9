# ============================================================================
# resize_pre.tcl : placement fixes before the resizer (PRE_RESIZE_TCL)
# ============================================================================

source [file join [file dirname [info script]] reset_place.tcl]
source [file join [file dirname [info script]] port_place.tcl]
