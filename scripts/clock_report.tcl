# ============================================================================
# clock_report.tcl : clock tree and cell mix figures
# ============================================================================

# Targets
set insertion_max   350
set core_skew_max   80
set flop_late_max   30
set sram_lead_min   0
set sram_lead_max   35
set sram_spread_max 12
set hold_area_max   10
set slvt_share_max  32
set cells_plan      47000
set cells_band      10
set placed_util_max 70

set corner $::env(CLOCK_CORNER)
if { $corner != "none" } {
  set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                    OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                    SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      read_liberty $lib/asap7sc7p5t_$file
    }
  }
  read_liberty $lib/fakeram_256x128.lib
}

read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set misses 0

proc row { item corner value target verdict } {
  global misses
  if { $verdict == "FAIL" } {
    incr misses
  }
  puts [format "%-24s  %-6s  %10s  %-16s  %s" $item $corner $value $target $verdict]
}

proc judge { value low high } {
  expr {$value >= $low && $value <= $high ? "pass" : "FAIL"}
}

# ----------------------------------------------------------------------------
# Cell mix, without a corner
# ----------------------------------------------------------------------------

if { $corner == "none" } {
  set cells 0
  set slvt 0
  set cell_area 0.0
  set hold_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if { [$master isBlock] } {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if { [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if { [string match *_ASAP7_75t_SL $name] } {
      incr slvt
    }
    # repair_timing -hold names its buffers hold<n>
    if { [regexp {^hold[0-9]+$} [$inst getName]] } {
      set hold_area [expr {$hold_area + $area}]
    }
  }

  # L outline: the die box without its top-right quadrant
  set die [$block getDieArea]
  set l_area [expr {0.75 * [$die dx] * [$die dy] / $dbu / $dbu}]

  set low  [expr {$cells_plan * (100 - $cells_band) / 100}]
  set high [expr {$cells_plan * (100 + $cells_band) / 100}]
  row "placed cells" - $cells "$low to $high" [judge $cells $low $high]
  set value [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
  row "utilization of L %" - [format %.1f $value] "at most $placed_util_max" \
    [judge $value 0 $placed_util_max]
  set value [expr {100.0 * $hold_area / $cell_area}]
  row "hold buffer area %" - [format %.2f $value] "under $hold_area_max" \
    [expr {$value < $hold_area_max ? "pass" : "FAIL"}]
  set value [expr {100.0 * $slvt / $cells}]
  row "SLVT cells %" - [format %.1f $value] "at most $slvt_share_max" \
    [judge $value 0 $slvt_share_max]
  exit [expr {$misses > 0}]
}

# ----------------------------------------------------------------------------
# Clock tree at one corner
# ----------------------------------------------------------------------------

set clock_items {
  "core insertion ps" "at most $insertion_max"
  "core skew ps"      "at most $core_skew_max"
  "flop late spread ps" "at most $flop_late_max"
  "SRAM lead ps"      "$sram_lead_min to $sram_lead_max"
  "SRAM spread ps"    "at most $sram_spread_max"
}

# Before the tree the clk port drives the sinks itself
set port_loads [llength [[[$block findBTerm clk] getNet] getITerms]]
if { $port_loads > 32 } {
  foreach {item target} $clock_items {
    row $item $corner - [subst $target] "FAIL not measurable, no tree ($port_loads loads on clk)"
  }
  exit 1
}

create_clock -name clk      -period 1176  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
set_propagated_clock [all_clocks]

if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) != "" } {
  read_spef $::env(CLOCK_SPEF)
} else {
  # The flow estimates clock wires on M5, as routed, not at the platform's
  # 51 ohm/um (flow/cts_pre.tcl).
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Sink groups
set groups [dict create flops {} sram {} ring {}]
foreach pin [all_registers -clock clk -clock_pins] {
  set key [expr {[string match */clk [get_full_name $pin]] ? "sram" : "flops"}]
  dict lappend groups $key [get_property $pin arrival_max_rise]
}
foreach pin [all_registers -clock ring_clk -clock_pins] {
  dict lappend groups ring [get_property $pin arrival_max_rise]
}

proc stats { values } {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set values [lsort -real $values]
  list [llength $values] [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]
}

foreach {key label count} {flops "core flops" 0 sram "SRAM clk pins" 16 ring "ring_clk flops" 0} {
  set values [dict get $groups $key]
  if { [llength $values] == 0 || ($count > 0 && [llength $values] != $count) } {
    row "$label" $corner [llength $values] "sinks" "FAIL wrong sink count"
    continue
  }
  lassign [stats $values] number low mean high
  dict set summary $key [list $low $mean $high]
  puts [format "%-24s  %-6s  %10s  %s" $label $corner $number \
    [format "min %.1f  mean %.1f  max %.1f  skew %.1f ps" $low $mean $high [expr {$high - $low}]]]
}

lassign [dict get $summary flops] flop_low flop_mean flop_high
lassign [dict get $summary sram]  sram_low sram_mean sram_high
set core_low  [expr {min($flop_low, $sram_low)}]
set core_high [expr {max($flop_high, $sram_high)}]
set late      [expr {$flop_high - $flop_mean}]
set lead      [expr {$flop_mean - $sram_mean}]
set sram_early [expr {$sram_mean - $sram_low}]

row "core insertion ps" $corner [format %.1f $core_high] "at most $insertion_max" \
  [judge $core_high 0 $insertion_max]
row "core skew ps" $corner [format %.1f [expr {$core_high - $core_low}]] \
  "at most $core_skew_max" [judge [expr {$core_high - $core_low}] 0 $core_skew_max]
row "flop late spread ps" $corner [format %.1f $late] "at most $flop_late_max" \
  [judge $late 0 $flop_late_max]
row "SRAM lead ps" $corner [format %.1f $lead] "$sram_lead_min to $sram_lead_max" \
  [judge $lead $sram_lead_min $sram_lead_max]
row "SRAM spread ps" $corner [format %.1f $sram_early] "at most $sram_spread_max" \
  [judge $sram_early 0 $sram_spread_max]

# ----------------------------------------------------------------------------
# Sink groups at one corner
# ----------------------------------------------------------------------------

proc group_fail { message } {
  puts "CLOCK GROUPS FAIL: $message"
  exit 1
}

# Register clock pins below a net, each with its clock gate and its driver
proc tree_sinks { net gate } {
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [[$iterm getInst] getName]
    }
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if { [string match ICG* [$master getName]] } {
      if { $gate != "" } {
        group_fail "clock gate [$inst getName] is below clock gate $gate"
      }
      lappend sinks {*}[tree_sinks [[$inst findITerm GCLK] getNet] [$inst getName]]
    } elseif { [$master isBlock] || [$master isSequential] } {
      lappend sinks [list $gate $driver $iterm]
    } elseif { [regexp {^(BUF|CKINV|INV|HB)} [$master getName]] } {
      foreach term [$inst getITerms] {
        if { [$term isOutputSignal] && [$term getNet] != "NULL" } {
          lappend sinks {*}[tree_sinks [$term getNet] $gate]
        }
      }
    }
  }
  return $sinks
}

# Every group pin must be a register clock pin of its clock with an arrival
proc sink_arrivals { clock iterms } {
  global clock_pins
  if { ![info exists clock_pins($clock)] } {
    set clock_pins($clock) [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
      dict set clock_pins($clock) [get_full_name $pin] 1
    }
  }
  set known $clock_pins($clock)
  set arrivals {}
  foreach iterm $iterms {
    set pin [sta::find_pin [$iterm getName]]
    if { $pin == "NULL" || $pin == "" || ![dict exists $known [get_full_name $pin]] } {
      group_fail "pin [$iterm getName] is not a $clock register clock pin"
    }
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
      group_fail "pin [$iterm getName] has no $clock arrival"
    }
    lappend arrivals $arrival
  }
  return $arrivals
}

# Gate, leaf and bank groups on clk, one group for ring_clk
set members [dict create]
foreach sink [tree_sinks [[$block findBTerm clk] getNet] ""] {
  lassign $sink gate driver iterm
  if { $gate != "" } {
    dict lappend members [list gate $gate] $iterm
  } else {
    dict lappend members [list leaf [expr {$driver == "" ? "clk" : $driver}]] $iterm
  }
}
foreach sink [tree_sinks [[$block findBTerm ring_clk] getNet] ""] {
  dict lappend members {ring ring_clk} [lindex $sink 2]
}

set group_rows {}
set flop_pins 0
set sram_pins 0
foreach key [dict keys $members] {
  lassign $key kind name
  set iterms [dict get $members $key]
  set rams [llength [lsearch -all [lmap iterm $iterms {[[$iterm getInst] getMaster] isBlock}] 1]]
  if { $kind == "gate" && $rams > 0 } {
    if { $rams != [llength $iterms] } {
      group_fail "bank gate $name drives $rams SRAM pins and [expr {[llength $iterms] - $rams}] flops"
    }
    set kind bank
  } elseif { $rams > 0 } {
    group_fail "SRAM pins on $name are not below a bank gate"
  }
  if { $kind == "bank" } {
    incr sram_pins $rams
  } elseif { $kind != "ring" } {
    incr flop_pins [llength $iterms]
  }
  set clock [expr {$kind == "ring" ? "ring_clk" : "clk"}]
  lappend group_rows [list $kind $name {*}[stats [sink_arrivals $clock $iterms]]]
}
set group_rows [lsort -dictionary -index 1 $group_rows]
set group_rows [concat {*}[lmap kind {gate bank leaf ring} {lsearch -all -inline -index 0 $group_rows $kind}]]

# The groups must hold exactly the sinks counted above
foreach {key count} [list flops $flop_pins sram $sram_pins ring [llength [dict get $members {ring ring_clk}]]] {
  if { $count != [llength [dict get $groups $key]] } {
    group_fail "groups hold $count $key sinks of [llength [dict get $groups $key]]"
  }
}

# Table rows: the domains first, then every group
proc group_line { corner kind name number low mean high reference } {
  set offset [expr {$reference == "" ? "" : [format %.1f [expr {$mean - $reference}]]}]
  if { [regexp {[,"]} $name] } {
    set name "\"[string map {\" \"\"} $name]\""
  }
  format "%s,%s,%s,%d,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f,%s" $corner $kind $name $number \
    $low $mean $high [expr {$high - $low}] [expr {$mean - $low}] [expr {$high - $mean}] $offset
}

set table [open $::env(CLOCK_GROUPS).part w]
set core_values [concat [dict get $groups flops] [dict get $groups sram]]
puts $table [group_line $corner core clk {*}[stats $core_values] $flop_mean]
puts $table [group_line $corner flops clk {*}[stats [dict get $groups flops]] $flop_mean]
puts $table [group_line $corner sram clk {*}[stats [dict get $groups sram]] $flop_mean]
foreach group $group_rows {
  lassign $group kind name number low mean high
  puts $table [group_line $corner $kind $name $number $low $mean $high \
    [expr {$kind == "ring" ? "" : $flop_mean}]]
}
close $table

# Summary: the core domain, then the worst groups by skew and by offset
set summary_file [open $::env(CLOCK_SUMMARY).part w]
puts $summary_file [format "%-12s  %-6s  %9.1f  %6.1f  %9.1f  %9.1f  %9.1f  %10.1f  %10.1f" \
  clk $corner $core_high [expr {$core_high - $core_low}] $flop_mean $sram_mean $lead \
  [expr {$flop_high - $flop_mean}] [expr {$sram_mean - $sram_low}]]

# The ring group is a domain of its own and is left out of the ranking.
# Bank gates are ranked by skew only, since they lead the flops by design.
set ranked {}
foreach group $group_rows {
  lassign $group kind name number low mean high
  if { $kind != "ring" } {
    set offset [expr {$mean - $flop_mean}]
    lappend ranked [list $kind $name $number $mean [expr {$high - $low}] $offset [expr {abs($offset)}]]
  }
}
set flop_groups [lsearch -all -inline -regexp -index 0 $ranked {^(gate|leaf)$}]
foreach {label order} [list "by skew" [lsort -real -decreasing -index 4 $ranked] \
                           "by offset" [lsort -real -decreasing -index 6 $flop_groups]] {
  foreach group [lrange $order 0 4] {
    lassign $group kind name number mean skew offset
    puts $summary_file [format "%-12s  %-6s  %-4s  %5d  %7.1f  %6.1f  %7.1f  %s" $label $corner \
      $kind $number $mean $skew $offset $name]
  }
}
close $summary_file

file rename -force $::env(CLOCK_GROUPS).part $::env(CLOCK_GROUPS)
file rename -force $::env(CLOCK_SUMMARY).part $::env(CLOCK_SUMMARY)
exit [expr {$misses > 0}]
