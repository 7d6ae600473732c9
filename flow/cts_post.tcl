# ============================================================================
# cts_post.tcl : tree balance, gate sizing and timing repair
# ============================================================================

# ----------------------------------------------------------------------------
# Sink group balance
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] cts_balance.tcl]
kmc_trunk_sinks
estimate_parasitics -placement
kmc_balance flops 6
# A configuration that names KMC_SRAM_LEAD_PS balances each bank against
# that lead alone (cts_balance.tcl); the releases' trees keep the balance
# against the banks' own mean.
if { [info exists ::env(KMC_SRAM_LEAD_PS)] } {
  kmc_balance_sram_anchored $::env(KMC_SRAM_LEAD_PS) 8
} else {
  kmc_balance sram 6
}

# A grade that must keep another build's latency names the flops' mean
# that build had at this step.
if { [info exists ::env(KMC_CLOCK_MEAN_PS)] } {
  kmc_latency_trim $::env(KMC_CLOCK_MEAN_PS)
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Clock gates sized for their load
# ----------------------------------------------------------------------------

# The tree builder buffers every gated net, so most gates stay at x1. A
# gate whose output slew is over 30 ps is moved up a size until it is not.
set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5p33DC ICGx6p67DC ICGx8DC}
foreach inst [get_cells -hierarchical *u_icg] {
  set name [get_full_name $inst]
  set size [lsearch $gate_sizes [regsub {_ASAP7_75t_L$} [get_property $inst ref_name] ""]]
  while { $size >= 0 && $size < [llength $gate_sizes] - 1 &&
          [get_property [get_pins $name/GCLK] slew_max] > 30 } {
    incr size
    replace_cell $name [lindex $gate_sizes $size]_ASAP7_75t_L
    estimate_parasitics -placement
  }
}

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair on the built tree
# ----------------------------------------------------------------------------

# Port delays count from the registers' mean arrival, which needs the
# built tree, so the SDC is read again here.
set ::clock_tree_built 1
puts "KMC: constraints $::env(KMC_SDC_FILE)"
source $::env(KMC_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
