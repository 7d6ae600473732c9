# ============================================================================
# views.tcl : hand-off views of the routed block, one session a view
# ============================================================================
#
# VIEW_KIND=model: the corner's parasitics, its Liberty timing model and,
# at TT, the netlist. VIEW_KIND=sdc: the mode's constraints at TT.

set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)
set out    $::env(VIEW_DIR)
set kind   $::env(VIEW_KIND)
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
# Parasitics
# ----------------------------------------------------------------------------

# A model session extracts its corner; a constraints session reads the TT
# parasitics that the TT model session wrote, since the constraints take
# the registers' mean clock arrival as the port delays' reference.
if { $kind == "model" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $out/kmc_$corner.spef
}
read_spef $out/kmc_$corner.spef

# ----------------------------------------------------------------------------
# Constraints of the mode, read as sign-off reads them
# ----------------------------------------------------------------------------

# The mode's files are those sign-off names for it, with SIGNOFF_MODE set.
# A constraints session keeps them whole. A model session leaves out the
# ports' driving cell, because write_timing_model would add that cell's
# delay to every arc and the top adds its own drivers, and the outputs'
# load, which stays on the port under each load of the model's tables:
# with the 4 fF of the SDC left on, the clock-to-output of cmd_out_* read
# 3 to 4.6 ps over the block's own at SS in run clean_8 (the model at
# 1.44 fF equalled the block at 5.76 fF).
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
foreach file $::env(VIEW_SDC) {
  set text [read [open $file]]
  if { $kind == "model" } {
    regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
    regsub -all -line {^\s*set_load\s.*$} $text {} text
  }
  eval $text
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

if { $kind == "sdc" } {
  write_sdc -no_timestamp $out/kmc_$mode.written.sdc
  exit
}

write_timing_model -library_name kmc_$corner -cell_name kmc $out/kmc_$corner.lib

# The netlist leaves out the cells without a signal pin (fill, decap,
# taps), as the netlist that sign-off reads does.
if { $corner == "TT" } {
  set block [ord::get_db_block]
  set physical {}
  foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { !$signals } {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $out/kmc.v
}
