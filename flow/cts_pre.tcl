# ============================================================================
# cts_pre.tcl : scan input buffers and clock wire estimate before the tree
# ============================================================================

# ----------------------------------------------------------------------------
# Scan input buffers
# ----------------------------------------------------------------------------

# The flow buffers the ports before global placement, when the scan inputs
# still have no load; the chains are stitched after it (scan_stitch.tcl).
# Each scan input that reaches logic with no buffer gets one here, at its
# pin, so that every input meets a buffer first. The tree step's detailed
# placement legalizes it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set buffered 0
for { set index 0 } { $index < 9 } { incr index } {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    utl::error FLW 950 "No scan input scan_in\[$index\]."
  }
  set net [$bterm getNet]
  set direct {}
  foreach iterm [$net getITerms] {
    if { ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
      lappend direct [$iterm getName]
    }
  }
  if { [llength $direct] == 0 } {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name scan_in_buffer_$index -net_name scan_in_net_$index
  incr buffered
}
utl::info FLW 951 "Scan inputs: $buffered port buffers inserted."

# ----------------------------------------------------------------------------
# Clock wire estimate
# ----------------------------------------------------------------------------

# The platform's clock estimate is 51 ohm/um. The tree is routed on M5
# and M6, so the builder and the repair that follows use M5 instead.
set_wire_rc -clock -layer M5
