# ============================================================================
# sram_trim.tcl : bank clock trim on sign-off's extraction (repair round)
# ============================================================================

# The tree's balance sets the banks' lead on the placement estimate, which
# on the spare-cell base read the banks 9 to 27 ps later, against the
# flops' mean, than sign-off's extraction did (run spare_2). The repair
# round of a configuration whose ECO_STEPS name sram reads that extraction
# at SS and FF, and sizes the buffers that clock one bank alone (delay
# buffers ahead of its gate and the buffers below the gate), one cell a
# step, until the lead of each of the bank's SRAM pins stands at both
# corners at least kmc_trim_margin inside the window of the KMC
# Specification, section 10 (0 to 35 ps), or no single size step brings it
# nearer. A pin's score is the smaller of its two distances to the window's
# edges: its lead at FF above 0 and its lead at SS below 35, since the lead
# falls from SS to FF, and a bank's score is its worst pin's. Every size of
# every such cell is tried on the timer, and the best step is kept if it
# raises the score by more than 0.5 ps, and no step may put an SRAM clock
# pin over kmc_clock_slew (or over its slew before the step, where that is
# higher). Only the trimmed banks' own cells change, so the flops' means
# stay as they are.

source [file join [file dirname [info script]] cts_balance.tcl]

set ::kmc_trim_low    0.0
set ::kmc_trim_high   35.0
set ::kmc_trim_margin 10.0
set ::kmc_trim_sizes  {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}

# Arrival (ps) at a pin for one corner; the first query brings the pin's
# fan-in up to date.
proc kmc_corner_arrival { pin corner } {
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set arrival ""
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp "^\\S+ $corner \\S+ clk \\^ \\(clock prop" [$path tag]] } {
      set arrival [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  if { $arrival == "" } {
    error "SRAM trim: no $corner arrival at [get_full_name $pin]"
  }
  return $arrival
}

proc kmc_pins_mean { pins corner } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [kmc_corner_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The bank's own cells: delay buffers ahead of its gate up to the first
# net that drives anything else, and every buffer below the gate
proc kmc_bank_cells { input } {
  set cells {}
  set iterm $input
  while { 1 } {
    set net [$iterm getNet]
    set driver [kmc_driver $net]
    if { $driver == "NULL" || [llength [$net getITerms]] != 2 } {
      break
    }
    set inst [$driver getInst]
    if { ![kmc_is_buffer [$inst getMaster]] } {
      break
    }
    lappend cells $inst
    set iterm [$inst findITerm A]
  }
  set nets [list [[[$input getInst] findITerm GCLK] getNet]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if { [$load isOutputSignal] } {
        continue
      }
      set inst [$load getInst]
      if { [kmc_is_buffer [$inst getMaster]] } {
        lappend cells $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $cells
}

# The other sizes an LVT buffer of the list may take. The list is not in
# order of speed (BUFx6f was faster than BUFx8 at these loads), so every
# size is tried.
proc kmc_trim_sizes { inst } {
  set name [[$inst getMaster] getName]
  if { ![regexp {^(BUF[^_]+)_ASAP7_75t_L$} $name -> base] || [lsearch $::kmc_trim_sizes $base] < 0 } {
    return {}
  }
  set sizes {}
  foreach size $::kmc_trim_sizes {
    if { $size != $base } {
      lappend sizes ${size}_ASAP7_75t_L
    }
  }
  return $sizes
}

# A bank's score is that of its worst pin, so that a step which moves one
# of its two macros away from the other scores no better than that pin.
proc kmc_bank_state { pins flop_slow flop_fast } {
  set lead_slow [expr {$flop_slow - [kmc_pins_mean $pins slow]}]
  set lead_fast [expr {$flop_fast - [kmc_pins_mean $pins fast]}]
  set score ""
  foreach pin $pins {
    set pin_slow [expr {$flop_slow - [kmc_corner_arrival $pin slow]}]
    set pin_fast [expr {$flop_fast - [kmc_corner_arrival $pin fast]}]
    set pin_score [expr {min($pin_fast - $::kmc_trim_low, $::kmc_trim_high - $pin_slow)}]
    if { $score == "" || $pin_score < $score } {
      set score $pin_score
    }
  }
  set slew 0.0
  foreach pin $pins {
    set value [get_property $pin slew_max]
    if { $value > $slew } {
      set slew $value
    }
  }
  return [list $score $lead_slow $lead_fast $slew]
}

proc kmc_sram_trim { } {
  set block [ord::get_db_block]
  set flops {}
  set srams {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if { [string match */clk [get_full_name $pin]] } {
      lappend srams $pin
    } else {
      lappend flops $pin
    }
  }
  if { [llength $srams] != 16 || [llength $flops] == 0 } {
    error "SRAM trim: [llength $srams] SRAM clock pins and [llength $flops] flops, not 16 and some"
  }
  set flop_slow [kmc_pins_mean $flops slow]
  set flop_fast [kmc_pins_mean $flops fast]
  puts [format "SRAM trim: flops' mean %.1f ps at SS, %.1f ps at FF" $flop_slow $flop_fast]

  set banks {}
  foreach group [kmc_groups $block] {
    lassign $group input kind sinks
    if { $kind != "sram" } {
      continue
    }
    set pins [lmap sink $sinks {sta::find_pin [$sink getName]}]
    lappend banks [list [[$input getInst] getName] $pins [kmc_bank_cells $input]]
  }
  if { [llength $banks] != 8 } {
    error "SRAM trim: [llength $banks] bank gates, not 8"
  }

  set steps 0
  foreach bank $banks {
    lassign $bank name pins cells
    lassign [kmc_bank_state $pins $flop_slow $flop_fast] score lead_slow lead_fast slew_now
    puts [format "SRAM trim: %s before: lead %.1f ps at SS, %.1f at FF, %d own cells" \
      $name $lead_slow $lead_fast [llength $cells]]
    for { set round 1 } { $round <= 12 && $score < $::kmc_trim_margin } { incr round } {
      set best ""
      set best_score $score
      foreach inst $cells {
        set master [[$inst getMaster] getName]
        foreach size [kmc_trim_sizes $inst] {
          replace_cell [$inst getName] $size
          lassign [kmc_bank_state $pins $flop_slow $flop_fast] trial trial_slow trial_fast slew
          replace_cell [$inst getName] $master
          if { $slew <= max($::kmc_clock_slew, $slew_now) && $trial > $best_score + 0.5 } {
            set best [list $inst $size]
            set best_score $trial
          }
        }
      }
      if { $best == "" } {
        break
      }
      lassign $best inst size
      puts [format "SRAM trim: %s: %s %s to %s, score %.1f to %.1f ps" $name [$inst getName] \
        [[$inst getMaster] getName] $size $score $best_score]
      replace_cell [$inst getName] $size
      incr steps
      lassign [kmc_bank_state $pins $flop_slow $flop_fast] score lead_slow lead_fast slew_now
    }
    puts [format "SRAM trim: %s after: lead %.1f ps at SS, %.1f at FF, worst pin's score %.1f ps" \
      $name $lead_slow $lead_fast $score]
  }

  set flop_slow [kmc_pins_mean $flops slow]
  set flop_fast [kmc_pins_mean $flops fast]
  puts [format "SRAM trim: %d size steps; lead of the 16 pins %.1f ps at SS, %.1f at FF; flops' mean %.1f and %.1f ps" \
    $steps [expr {$flop_slow - [kmc_pins_mean $srams slow]}] \
    [expr {$flop_fast - [kmc_pins_mean $srams fast]}] $flop_slow $flop_fast]
}
