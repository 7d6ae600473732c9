# ============================================================================
# port_place.tcl : port buffers beside their pins
# ============================================================================

# Global placement leaves each port buffer between its pin and its logic,
# up to 148 um from the pin for the command status outputs (run clean_6)
# and 255 um for a scan output. The wire from an output buffer to its port
# then lies outside the Liberty model that write_timing_model writes,
# which put the model's clock-to-output of cmd_out_* up to 46.4 ps under
# the routed block's own timing, and the top sees an input's long wire as
# pin capacitance. Each port whose net holds one buffer and nothing else
# gets that buffer at its pin, so the port's own wire is a few microns and
# the long wire lies inside the block, where repair buffers it. The
# buffer's origin is set on the pin, pulled inside the core's bounding box
# by its own size; the notch holds no row, so detailed placement puts a
# buffer at a notch edge on the nearest row below or beside it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

set moved 0
set kept 0
set farthest 0.0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
    continue
  }
  lassign [$bterm getFirstPinLocation] found px py
  if { !$found } {
    utl::error FLW 970 "Port [$bterm getName] has no placed pin."
  }
  set master [$inst getMaster]
  set x [expr {min(max($px, $core_x0), $core_x1 - [$master getWidth])}]
  set y [expr {min(max($py, $core_y0), $core_y1 - [$master getHeight])}]
  lassign [$inst getLocation] x0 y0
  set distance [expr {double(abs($x - $x0) + abs($y - $y0)) / $dbu}]
  if { $distance < 2.0 } {
    incr kept
    continue
  }
  $inst setLocation $x $y
  incr moved
  set farthest [expr {max($farthest, $distance)}]
}
utl::info FLW 971 [format "Port buffers: %d moved to their pins, the farthest by %.1f um; %d were there." \
  $moved $farthest $kept]
