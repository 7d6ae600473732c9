# ============================================================================
# final_pre.tcl : spare supplies joined before the final database
# ============================================================================

source [file join [file dirname [info script]] .. flow final_pre.tcl]

# global_connect skips dont_touch instances, so the spare gates and ties,
# placed after the grid was connected, would keep their supply pins on no
# net. They are released for the connection and held again after it.
set spare_held {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_* [$inst getName]] && [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend spare_held $inst
  }
}
global_connect
foreach inst $spare_held {
  $inst setDoNotTouch 1
}
utl::info FLW 955 "Spares: supplies of [llength $spare_held] dont_touch cells connected."
