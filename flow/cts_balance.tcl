# ============================================================================
# cts_balance.tcl : sink group balance on the built clock tree
# ============================================================================

# The tree builder hangs the 135 clock gates on a tree of their own and
# balances it against the register tree only coarsely, so gated groups
# land up to 50 ps from the flops' mean. Each group is moved here as a
# whole. A group is the flops below one clock gate or below one tree buffer
# that drives registers only, or
# the SRAM pins below one bank gate, which lead the flops by
# kmc_sram_lead. The target is the group mean at kmc_target_rank of the
# ordered flop groups. Groups later than that are hung one level higher
# once, and then every early group gets delay buffers ahead of its driver,
# one a pass. Raising groups again made the upper nets heavier and the
# tree oscillated. The flops are balanced first and the bank gates after
# them, since every raise shifts its neighbours.

set ::kmc_sram_lead   22.0
set ::kmc_sram_step   12.0
set ::kmc_balance_tol 6.0
set ::kmc_target_rank 0.75
set ::kmc_delay_cell  BUFx2_ASAP7_75t_L
set ::kmc_leaf_sizes  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::kmc_net_sizes   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set ::kmc_clock_slew  70.0
set ::kmc_leaf_reach  30.0

proc kmc_slow_arrival { pin } {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set arrival ""
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ slow \S+ clk \^ \(clock prop} [$path tag]] } {
      set arrival [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $arrival
}

proc kmc_is_buffer { master } {
  return [regexp {^(BUF|CKINV|INV|HB)} [$master getName]]
}

proc kmc_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Register clock pins below a net, through buffers and gates
proc kmc_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set name   [$master getName]
    if { [string match ICG* $name] } {
      lappend sinks {*}[kmc_sinks [[$inst findITerm GCLK] getNet]]
    } elseif { [$master isBlock] || [$master isSequential] } {
      lappend sinks $iterm
    } elseif { [kmc_is_buffer $master] } {
      foreach term [$inst getITerms] {
        if { [$term isOutputSignal] && [$term getNet] != "NULL" } {
          lappend sinks {*}[kmc_sinks [$term getNet]]
        }
      }
    }
  }
  return $sinks
}

# Gate groups and leaf buffer groups on the clk tree
proc kmc_groups { block } {
  set groups {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [string match ICG* [$master getName]] } {
      set sinks [kmc_sinks [[$inst findITerm GCLK] getNet]]
      set masters [lmap sink $sinks {[[$sink getInst] getMaster] getName}]
      set kind [expr {[lsearch -glob $masters fakeram*] >= 0 ? "sram" : "flops"}]
      lappend groups [list [$inst findITerm CLK] $kind $sinks]
      continue
    }
    if { ![kmc_is_buffer $master] || ![regexp {^clkbuf_.*_clk_regs$} [$inst getName]] } {
      continue
    }
    set output [$inst findITerm Y]
    set direct 1
    foreach iterm [[$output getNet] getITerms] {
      set load [$iterm getInst]
      if { $iterm != $output && ([string match ICG* [[$load getMaster] getName]] ||
           [regexp {^(clkbuf|delaybuf)} [$load getName]]) } {
        set direct 0
      }
    }
    if { $direct } {
      lappend groups [list [$inst findITerm A] flops [kmc_sinks [$output getNet]]]
    }
  }
  return $groups
}

# The builder hangs a few registers on trunk nets, up to 100 um from their
# driver, where they come early and their clock pins see the trunk's slew.
# Each such register is moved to the nearest leaf net of its tree, if one
# is within kmc_leaf_reach (um).
proc kmc_trunk_sinks { } {
  set block [ord::get_db_block]
  set leaves {}
  set trunks {}
  foreach inst [$block getInsts] {
    if { ![regexp {^clkbuf_(.*)_(clk_regs|ring_clk)$} [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set drives 0
    set registers {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set load   [$iterm getInst]
      set master [$load getMaster]
      if { [string match ICG* [$master getName]] } {
        incr drives
      } elseif { [kmc_is_buffer $master] } {
        set output [$load findITerm Y]
        if { $output != "NULL" && [$output getNet] != "NULL" &&
             [llength [[$output getNet] getITerms]] > 1 } {
          incr drives
        }
      } elseif { [$master isSequential] } {
        lappend registers $iterm
      }
    }
    regexp {_(clk_regs|ring_clk)$} [$inst getName] -> tree
    if { $drives == 0 && [string match clkbuf_leaf_* [$inst getName]] } {
      lappend leaves [list $tree $inst $net]
    } elseif { $drives > 0 && [llength $registers] > 0 } {
      lappend trunks [list $tree $registers]
    }
  }
  set moves {}
  set far {}
  set moved 0
  set buffered 0
  set dbu [$block getDbUnitsPerMicron]
  foreach trunk $trunks {
    lassign $trunk tree registers
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      set best_distance 0
      foreach leaf $leaves {
        lassign $leaf leaf_tree leaf_inst leaf_net
        if { $leaf_tree != $tree } {
          continue
        }
        lassign [$leaf_inst getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if { $best == "" || $distance < $best_distance } {
          set best $leaf_net
          set best_distance $distance
        }
      }
      if { $best != "" && $best_distance <= $::kmc_leaf_reach * $dbu } {
        lappend moves [list $iterm $best]
      } else {
        lappend far [list $iterm $tree $x $y]
      }
    }
  }

  # No leaf within reach: in run eco_3 a broadcast register among gated
  # groups went to a leaf 70 um away, and its clock pin broke the slew
  # limit. It gets a leaf buffer of its own at the register. The buffers
  # go in before any pin is moved, since the resizer refuses to work on
  # parasitics that a moved pin has made stale (EST-0104).
  foreach entry $far {
    lassign $entry iterm tree x y
    incr buffered
    set inst [$iterm getInst]
    insert_buffer -buffer_cell [lindex $::kmc_leaf_sizes 0] \
      -load_pins [list [$inst getName]/[[$iterm getMTerm] getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_trunk_${buffered}_$tree -net_name clknet_trunk_${buffered}_$tree
  }
  foreach entry $moves {
    lassign $entry iterm best
    $iterm disconnect
    $iterm connect $best
    incr moved
  }
  utl::info FLW 942 "Clock trunks: $moved registers moved to leaf nets, $buffered given a leaf buffer."
}

# Worst slew at SS (ps) over the loads of an instance's output net
proc kmc_load_slew { inst } {
  set worst 0.0
  set output [$inst findITerm Y]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    return $worst
  }
  foreach iterm [[$output getNet] getITerms] {
    if { $iterm == $output } {
      continue
    }
    set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
    if { [string is double -strict $slew] && $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

# A raised group hangs on a net nearer the root, so that net's driver takes
# its load: after the raise, 20 gates and 5 leaf buffers hung on one BUFx8
# in run eco_3, at 120 ps of slew at their clock pins (SS), and their
# groups stayed late. Every tree buffer whose loads see more than
# kmc_clock_slew at SS is moved up a size, a step a round.
proc kmc_size_drivers { } {
  global kmc_net_sizes kmc_clock_slew
  set block [ord::get_db_block]
  set total 0
  for { set round 1 } { $round <= 4 } { incr round } {
    set resized 0
    foreach inst [$block getInsts] {
      if { ![regexp {^(clkbuf|delaybuf|clkbalance)_} [$inst getName]] } {
        continue
      }
      set size [lsearch $kmc_net_sizes [[$inst getMaster] getName]]
      if { $size < 0 || $size == [llength $kmc_net_sizes] - 1 } {
        continue
      }
      if { [kmc_load_slew $inst] > $kmc_clock_slew } {
        replace_cell [$inst getName] [lindex $kmc_net_sizes [expr {$size + 1}]]
        incr resized
      }
    }
    estimate_parasitics -placement
    incr total $resized
    if { $resized == 0 } {
      break
    }
  }
  utl::info FLW 943 "Clock tree drivers: $total size steps for slews over $kmc_clock_slew ps at SS."
}

proc kmc_mean { sinks } {
  set sum 0.0
  set count 0
  foreach iterm $sinks {
    set pin [sta::find_pin [$iterm getName]]
    set arrival [kmc_slow_arrival $pin]
    if { $arrival != "" } {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# One delay buffer ahead of a group's input pin, at its cell
proc kmc_delay_ahead { input name } {
  set inst [$input getInst]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $::kmc_delay_cell \
    -load_pins [list [$inst getName]/[[$input getMTerm] getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
}

proc kmc_balance { kinds passes } {
  global kmc_sram_lead kmc_sram_step kmc_balance_tol kmc_delay_cell kmc_target_rank kmc_leaf_sizes
  set block [ord::get_db_block]
  set groups [kmc_groups $block]

  set counter 0
  set dbu [$block getDbUnitsPerMicron]
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    sta::worst_slack_cmd max
    set means {}
    foreach group $groups {
      lassign $group input kind sinks
      lappend means [kmc_mean $sinks]
    }

    if { $pass == 1 && $kinds == "sram" } {
      set flops {}
      foreach group $groups {
        if { [lindex $group 1] == "flops" } {
          lappend flops {*}[lindex $group 2]
        }
      }
      set target [kmc_mean $flops]
      utl::info FLW 940 [format "Clock balance of sram: flop mean %.1f ps at SS." $target]
    } elseif { $pass == 1 } {
      set ordered {}
      foreach group $groups mean $means {
        if { [lindex $group 1] == "flops" && $mean != "" } {
          lappend ordered $mean
        }
      }
      set ordered [lsort -real $ordered]
      set target [lindex $ordered [expr {int($kmc_target_rank * ([llength $ordered] - 1))}]]
      utl::info FLW 940 [format "Clock balance of %s: %d groups, target %.1f ps at SS." \
        $kinds [llength $groups] $target]
    }

    # The banks' own mean, for their spread about it
    set bank_sum 0.0
    set bank_count 0
    foreach group $groups mean $means {
      if { [lindex $group 1] == "sram" && $mean != "" } {
        set bank_sum [expr {$bank_sum + $mean}]
        incr bank_count
      }
    }
    set bank_mean [expr {$bank_count ? $bank_sum / $bank_count : ""}]

    set late {}
    set early {}
    set far {}
    foreach group $groups mean $means {
      lassign $group input kind sinks
      if { $mean == "" } {
        continue
      }
      set goal [expr {$kind == "sram" ? $target - $kmc_sram_lead : $target}]
      set error [expr {$mean - $goal}]
      if { [lsearch $kinds $kind] < 0 } {
        continue
      }
      if { $error > $kmc_balance_tol && $pass == 1 } {
        lappend late $input
      } elseif { $kind == "sram" && ($error < -$kmc_sram_step ||
                                     $bank_mean - $mean > $kmc_sram_step / 2.0) } {
        lappend far $input
      } elseif { $error < -$kmc_balance_tol } {
        lappend early $input
      }
    }

    # Bank gates: a gate early by more than kmc_sram_step, or early by
    # more than half of it against the banks' own mean, gets a delay
    # buffer ahead of it. The second rule holds the 16 SRAM pins' spread:
    # in run clean_6 bank 4, nearest the root, stood 11.4 ps before the
    # banks' mean at the tree step, within the lead's tolerance, and 12.9
    # ps before it at FF at sign-off. One delay buffer rounds a bank to the
    # nearer step. The SRAM pins' own drivers are resized for the rest,
    # since one delay buffer moves them by more than their window.
    if { $kinds == "sram" } {
      foreach input $far {
        kmc_delay_ahead $input clkbalance_sram_[incr counter]
      }
      set resized 0
      foreach input [concat $late $early] {
        set step [expr {[lsearch $late $input] >= 0 ? 1 : -1}]
        set gate [$input getInst]
        foreach sink [kmc_sinks [[$gate findITerm GCLK] getNet]] {
          set driver [[kmc_driver [$sink getNet]] getInst]
          set size [lsearch $kmc_leaf_sizes [[$driver getMaster] getName]]
          set size [expr {$size + $step}]
          if { $size >= 0 && $size < [llength $kmc_leaf_sizes] } {
            replace_cell [$driver getName] [lindex $kmc_leaf_sizes $size]
            incr resized
          }
        }
      }
      estimate_parasitics -placement
      utl::info FLW 941 "Clock balance pass $pass: [llength $far] bank gates delayed, $resized SRAM drivers resized."
      if { $resized + [llength $far] == 0 } {
        break
      }
      continue
    }

    # Late: hang the driver one level higher
    set raised 0
    foreach input $late {
      set parent [kmc_driver [$input getNet]]
      if { $parent == "NULL" || ![kmc_is_buffer [[$parent getInst] getMaster]] } {
        continue
      }
      set upper [[[$parent getInst] findITerm A] getNet]
      $input disconnect
      $input connect $upper
      incr raised
    }
    estimate_parasitics -placement
    if { $raised > 0 } {
      kmc_size_drivers
    }

    # Early: one more delay buffer ahead of the driver
    foreach input $early {
      kmc_delay_ahead $input clkbalance_[incr counter]
    }
    estimate_parasitics -placement
    utl::info FLW 941 "Clock balance pass $pass: $raised raised, [llength $early] delayed."
    if { $raised + [llength $early] == 0 } {
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Anchored bank balance (KMC_SRAM_LEAD_PS)
# ----------------------------------------------------------------------------

# The balance above measures each bank's early side against the banks' own
# mean, which rises with every delay buffer it adds, and treats a late bank
# on its first pass only. On the spare-cell base's tree (run spare_2) it
# added 11 delay buffers in six passes without settling, each about 30 ps
# at SS where it counts on 12, and left every bank after the flops' mean
# (lead -9.4 ps at SS on the placement estimate, against its aim of 22).
# A configuration that names KMC_SRAM_LEAD_PS balances each bank against
# one goal instead: the flops' mean at SS less that lead. A bank later
# than the goal by more than kmc_balance_tol first loses a delay buffer
# ahead of its gate where that buffer's delay is under twice its error,
# and otherwise its SRAM pins' drivers go up a size; an earlier bank's
# drivers go down a size, or it gets a delay buffer where it is early by
# more than half of one. A bank that would reverse its last move keeps
# the better of the two, so a bank never oscillates between two sizes.
# The delay buffers that the builder leaves ahead of a gate are not
# touched: only those named clkbalance_sram_*.
set ::kmc_sram_delay_ps 30.0

# Delay buffer ahead of a bank gate that this balance may take out, or NULL
proc kmc_sram_delay_ahead { input } {
  set driver [kmc_driver [$input getNet]]
  if { $driver == "NULL" } {
    return NULL
  }
  set inst [$driver getInst]
  if { ![string match *clkbalance_sram_* [$inst getName]] ||
       [llength [[$input getNet] getITerms]] != 2 } {
    return NULL
  }
  return $inst
}

# A buffer's own delay at SS (ps)
proc kmc_cell_delay { inst } {
  set in  [kmc_slow_arrival [sta::find_pin [$inst getName]/A]]
  set out [kmc_slow_arrival [sta::find_pin [$inst getName]/Y]]
  if { $in == "" || $out == "" } {
    return ""
  }
  return [expr {$out - $in}]
}

proc kmc_sram_drivers { input } {
  set drivers {}
  foreach sink [kmc_sinks [[[$input getInst] findITerm GCLK] getNet]] {
    lappend drivers [[kmc_driver [$sink getNet]] getInst]
  }
  return [lsort -unique $drivers]
}

# One size step on every SRAM pin driver of a bank; 0 if none can move
proc kmc_sram_resize { input step } {
  set resized 0
  foreach driver [kmc_sram_drivers $input] {
    set size [expr {[lsearch $::kmc_leaf_sizes [[$driver getMaster] getName]] + $step}]
    if { $size >= 0 && $size < [llength $::kmc_leaf_sizes] } {
      replace_cell [$driver getName] [lindex $::kmc_leaf_sizes $size]
      incr resized
    }
  }
  return $resized
}

proc kmc_balance_sram_anchored { lead passes } {
  global kmc_balance_tol kmc_sram_delay_ps
  set block [ord::get_db_block]
  set groups {}
  set flops {}
  foreach group [kmc_groups $block] {
    if { [lindex $group 1] == "sram" } {
      lappend groups $group
    } else {
      lappend flops {*}[lindex $group 2]
    }
  }
  sta::worst_slack_cmd max
  set target [kmc_mean $flops]
  set goal [expr {$target - $lead}]
  utl::info FLW 945 [format "Anchored bank balance: %d banks, flop mean %.1f ps, goal %.1f ps at SS." \
    [llength $groups] $target $goal]

  set counter 0
  set last [dict create]
  set stopped [dict create]
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    sta::worst_slack_cmd max
    set moves 0
    foreach group $groups {
      lassign $group input kind sinks
      set name [[$input getInst] getName]
      set error [expr {[kmc_mean $sinks] - $goal}]
      if { [dict exists $stopped $name] || abs($error) <= $kmc_balance_tol } {
        continue
      }
      set direction [expr {$error > 0 ? -1 : 1}]
      if { [dict exists $last $name] && [lindex [dict get $last $name] 0] == -$direction } {
        # Reversal: keep the nearer of this state and the one before it
        lassign [dict get $last $name] previous previous_error undo
        if { abs($previous_error) < abs($error) } {
          eval $undo
          estimate_parasitics -placement
        }
        dict set stopped $name 1
        continue
      }
      set delay_inst [kmc_sram_delay_ahead $input]
      set undo ""
      if { $direction < 0 && $delay_inst != "NULL" &&
           [kmc_cell_delay $delay_inst] < 2.0 * $error } {
        # Late: take out a delay buffer that the balance added
        set upper [[$delay_inst findITerm A] getNet]
        kmc_bypass $delay_inst $upper
        set undo [list kmc_delay_ahead $input clkbalance_sram_undo_[incr counter]]
      } elseif { $direction < 0 } {
        if { [kmc_sram_resize $input 1] == 0 } {
          dict set stopped $name 1
          continue
        }
        set undo [list kmc_sram_resize $input -1]
      } elseif { -$error > $kmc_sram_delay_ps / 2.0 } {
        # Early by more than half a delay buffer
        kmc_delay_ahead $input clkbalance_sram_[incr counter]
        set undo [list kmc_bypass_ahead $input]
      } else {
        if { [kmc_sram_resize $input -1] == 0 } {
          dict set stopped $name 1
          continue
        }
        set undo [list kmc_sram_resize $input 1]
      }
      dict set last $name [list $direction $error $undo]
      incr moves
    }
    estimate_parasitics -placement
    utl::info FLW 946 "Anchored bank balance pass $pass: $moves banks moved."
    if { $moves == 0 } {
      break
    }
  }
  sta::worst_slack_cmd max
  foreach group $groups {
    lassign $group input kind sinks
    utl::info FLW 947 [format "Bank gate %s: lead %.1f ps at SS on the placement estimate." \
      [[$input getInst] getName] [expr {$target - [kmc_mean $sinks]}]]
  }
}

# Takes out the delay buffer just put ahead of a bank gate
proc kmc_bypass_ahead { input } {
  set inst [kmc_sram_delay_ahead $input]
  if { $inst != "NULL" } {
    kmc_bypass $inst [[$inst findITerm A] getNet]
  }
}

# ----------------------------------------------------------------------------
# Latency trim
# ----------------------------------------------------------------------------

set ::kmc_root_cell BUFx12f_ASAP7_75t_L
set ::kmc_root_loads 6

# The builder pads both branches at the root (the register tree and the
# gate tree) with buffers to balance them against each other, so the
# flops' mean follows the slower branch. A grade that must keep another
# build's latency takes out the root's buffers a level at a time on every
# branch together, which moves every sink by the same delay and keeps the
# balance, while the flops' mean at SS stands more than half a stage over
# the target. One strong buffer at the pin then drives the branches, since
# the port's own driver is weak (BUFx4 in the SDC) and a level taken out
# without it gained 1 ps instead of 14 on the grade's first tree.
proc kmc_flop_mean { root } {
  set flops {}
  foreach iterm [kmc_sinks $root] {
    if { [[[$iterm getInst] getMaster] isSequential] } {
      lappend flops $iterm
    }
  }
  sta::worst_slack_cmd max
  return [kmc_mean $flops]
}

proc kmc_driver_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Loads of a buffer's output net move to the net at its input
proc kmc_bypass { inst root } {
  set output [[kmc_driver_of $inst] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $root
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc kmc_latency_trim { target } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm clk]
  set root [$port getNet]
  lassign [$port getFirstPinLocation] found pin_x pin_y
  set levels 0
  set mean [kmc_flop_mean $root]
  set start $mean
  while { $mean - $target > 12.5 } {
    set trim [$block findInst clkroot_trim]
    set buffers {}
    set loads 0
    foreach iterm [$root getITerms] {
      set inst [$iterm getInst]
      if { $inst == $trim } {
        continue
      }
      if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
        set buffers {}
        break
      }
      lappend buffers $inst
      incr loads [expr {[llength [[[kmc_driver_of $inst] getNet] getITerms]] - 1}]
    }
    if { $trim != "NULL" } {
      foreach iterm [[[kmc_driver_of $trim] getNet] getITerms] {
        set inst [$iterm getInst]
        if { $inst == $trim } {
          continue
        }
        if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
          set buffers {}
          break
        }
        lappend buffers $inst
        incr loads [expr {[llength [[[kmc_driver_of $inst] getNet] getITerms]] - 1}]
      }
    }
    if { [llength $buffers] == 0 || $loads > $::kmc_root_loads } {
      break
    }

    if { $trim != "NULL" } {
      kmc_bypass $trim $root
    }
    foreach inst $buffers {
      kmc_bypass $inst $root
    }
    set trim [odb::dbInst_create $block [[ord::get_db] findMaster $::kmc_root_cell] clkroot_trim]
    $trim setLocation [expr {$pin_x - 3 * $dbu}] [expr {$pin_y - 3 * $dbu}]
    $trim setPlacementStatus PLACED
    set net [odb::dbNet_create $block clkroot_trim_net]
    $net setSigType CLOCK
    foreach iterm [$root getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    [$trim findITerm A] connect $root
    [$trim findITerm Y] connect $net
    detailed_placement
    estimate_parasitics -placement
    incr levels
    set mean [kmc_flop_mean $root]
  }
  utl::info FLW 944 [format "Clock latency: %d root levels taken out, flops' mean %.1f ps at SS from %.1f, target %.1f." \
    $levels $mean $start $target]
}
