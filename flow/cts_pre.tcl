# ============================================================================
# cts_pre.tcl : scan buffers, clock gates and wire estimate before the tree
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
# to M7, so the builder and the repair that follows use M5 instead.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Clock gates beside their registers
# ----------------------------------------------------------------------------

# Placement leaves a gate near its enable logic, up to 160 um from the
# registers it clocks, so its subtree starts late and long. Each gate with
# two or more registers goes to their centroid before the tree is built,
# and its enable path takes the distance instead. The bank gates, whose
# loads are SRAM clock pins, stay at the banks.
set moved 0
set farthest 0.0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if { $net == "NULL" } {
    continue
  }
  set x_sum 0
  set y_sum 0
  set count 0
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if { [$iterm isOutputSignal] || ![[$sink getMaster] isSequential] } {
      continue
    }
    lassign [$sink getLocation] x y
    incr x_sum $x
    incr y_sum $y
    incr count
  }
  if { $count < 2 } {
    continue
  }
  set x [expr {$x_sum / $count}]
  set y [expr {$y_sum / $count}]
  lassign [$inst getLocation] x0 y0
  set distance [expr {double(abs($x - $x0) + abs($y - $y0)) / $dbu}]
  if { $distance > 5.0 } {
    $inst setLocation $x $y
    incr moved
    set farthest [expr {max($farthest, $distance)}]
  }
}
detailed_placement
utl::info FLW 952 [format "Clock gates: %d moved beside their registers, the farthest by %.1f um." \
  $moved $farthest]
