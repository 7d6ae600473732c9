# ============================================================================
# eco_fill.tcl : fill and supplies after a repair round
# ============================================================================

# Fill comes in every flavor, as in the flow, since the filler beside a
# cell follows its implant.
set fill {}
foreach flavor {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fill
global_connect
