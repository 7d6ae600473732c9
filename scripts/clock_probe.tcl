# ============================================================================
# clock_probe.tcl : global route of a tree database, clock groups at SS
# ============================================================================
#
# Judges a clock tree on global-route parasitics before the flow routes it.
# The database is routed globally with the flow's layer settings, and each
# group of register clock pins (the pins on one driver's net) is reported
# with its mean arrival at SS. The tree's non-default rules can be taken
# off first, to see what they cost.
#
#   PROBE_ODB=build/.../4_cts.odb PROBE_SPEF=/tmp/probe.spef \
#   [PROBE_NDR=keep|gated|none] [PROBE_THREADS=4] \
#   openroad -exit -no_splash -no_init scripts/clock_probe.tcl
#
# PROBE_SPEF receives the parasitics, one file a corner name; the clock
# report reads it with --spef. Output lines: 'MODE' with the flops' mean,
# minimum and maximum, and one 'G' line a group.

set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                  OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                  SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $lib/asap7sc7p5t_$file
  }
}
read_liberty $lib/fakeram_256x128.lib
read_db $::env(PROBE_ODB)
set_thread_count [expr {[info exists ::env(PROBE_THREADS)] ? $::env(PROBE_THREADS) : 4}]

create_clock -name clk      -period 1176  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The flow's global-route settings (platform and flow/grt_pre.tcl)
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.15
set_routing_layers -clock M5-M7
set_routing_layers -signal M2-M7

set block [ord::get_db_block]
set mode [expr {[info exists ::env(PROBE_NDR)] ? $::env(PROBE_NDR) : "keep"}]
set removed 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] == "NULL" } {
    continue
  }
  # gated: every net below a clock gate, the main tree keeps its rule
  set main [regexp {_(clk|clk_regs|ring_clk)$} [$net getName]]
  if { $mode == "none" || ($mode == "gated" && !$main) } {
    $net setNonDefaultRule NULL
    incr removed
  }
}
puts "PROBE non-default rule taken off $removed nets ($mode)"

global_route -allow_congestion
estimate_parasitics -global_routing -spef_file $::env(PROBE_SPEF)

# Groups: register clock pins by the instance that drives their net
set groups [dict create]
set flops {}
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  dict lappend groups [get_full_name [get_cells -of_objects $driver]] $arrival
  if { ![string match */clk [get_full_name $pin]] } {
    lappend flops $arrival
  }
}
set sum 0.0
foreach value $flops {
  set sum [expr {$sum + $value}]
}
set mean [expr {$sum / [llength $flops]}]
puts [format "MODE %s flop mean %.1f min %.1f max %.1f n %d" $mode $mean \
  [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] [llength $flops]]
dict for {driver values} $groups {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set group_mean [expr {$sum / [llength $values]}]
  puts [format "G %-56s n %3d mean %7.1f min %7.1f max %7.1f dev %6.1f" $driver \
    [llength $values] $group_mean [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] [expr {$group_mean - $mean}]]
}
