# ============================================================================
# views.tcl : hand-off views of the routed block, one corner
# ============================================================================

set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)
set out    $::env(VIEW_DIR)
set lib    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $lib/fakeram_256x128.lib

read_db $::env(VIEW_ODB)

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/kmc_$corner.spef
read_spef $out/kmc_$corner.spef

# The models are written without the ports' driving cell, because
# write_timing_model would add that cell's delay to every arc and the top
# adds its own drivers.
set ::clock_tree_built 1
foreach file $::env(VIEW_SDC) {
  set text [read [open $file]]
  regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
  eval $text
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

if { $corner == "TT" } {
  write_sdc -no_timestamp $out/kmc_$mode.sdc
}
if { $mode != "func" } {
  exit
}

write_timing_model -library_name kmc_$corner -cell_name kmc $out/kmc_$corner.lib
if { $corner == "TT" } {
  write_verilog $out/kmc.v
}
