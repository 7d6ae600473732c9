# ============================================================================
# reset_place.tcl : first reset register beside the rst pin
# ============================================================================

# Global placement pulls the register towards its leaves in the middle of
# the die. It is set beside the pin instead, so that the port's path ends
# there and each leaf takes a whole cycle from it. Detailed placement
# legalizes it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set registers {}
foreach inst [$block getInsts] {
  if { [string match reset_first* [$inst getName]] && [[$inst getMaster] isSequential] } {
    lappend registers $inst
  }
}
if { [llength $registers] != 1 } {
  utl::error FLW 960 "Expected one reset_first register, found [llength $registers]."
}
set register [lindex $registers 0]

lassign [[$block findBTerm rst] getFirstPinLocation] found x y
set row_height [[$register getMaster] getHeight]
$register setLocation $x [expr {$y - 4 * $row_height}]
utl::info FLW 961 [format "Reset: %s placed beside rst at (%.2f, %.2f)." [$register getName] \
  [expr {double($x) / $dbu}] [expr {double($y - 4 * $row_height) / $dbu}]]
