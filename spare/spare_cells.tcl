# ============================================================================
# spare_cells.tcl : spare cell clusters placed by register cover
# ============================================================================

# ORFS sources hooks inside a proc, so the script keeps its state in a
# namespace of its own.
namespace eval ::kmc_spare {

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------

# Every gate of release 1.1's command error ECO is one of these, or one of
# them with an inverter, and one cluster holds that ECO's command side. The tie cells sit in the middle of the row, so
# that no tie net spans the whole cluster.
set gate_kinds {
  inv_0     INVx1_ASAP7_75t_L
  inv_1     INVx1_ASAP7_75t_L
  inv_2     INVx1_ASAP7_75t_L
  nand2_0   NAND2x1_ASAP7_75t_L
  nand3_0   NAND3x1_ASAP7_75t_L
  nor2_0    NOR2x1_ASAP7_75t_L
  nor3_0    NOR3x1_ASAP7_75t_L
  aoi21_0   AOI21x1_ASAP7_75t_L
  aoi22_0   AOI22x1_ASAP7_75t_L
  oai21_0   OAI21x1_ASAP7_75t_L
  aoi221_0  AOI221x1_ASAP7_75t_L
  tie_0     TIELOx1_ASAP7_75t_L
  tie_1     TIELOx1_ASAP7_75t_L
  oai22_0   OAI22x1_ASAP7_75t_L
  aoi211_0  AOI211x1_ASAP7_75t_L
  aoi221_1  AOI221x1_ASAP7_75t_L
  xor2_0    XOR2x1_ASAP7_75t_L
  buf_0     BUFx4_ASAP7_75t_L
  nor2_1    NOR2x1_ASAP7_75t_L
  nand2_1   NAND2x1_ASAP7_75t_L
  nand2_2   NAND2x1_ASAP7_75t_L
  inv_3     INVx1_ASAP7_75t_L
  inv_4     INVx1_ASAP7_75t_L
  inv_5     INVx1_ASAP7_75t_L
}
set flop_master SDFHx1_ASAP7_75t_L

# Inputs of the first half of the row are tied by tie_0, the rest by tie_1
set first_half {inv_0 inv_1 inv_2 nand2_0 nand3_0 nor2_0 nor3_0 aoi21_0 aoi22_0 oai21_0 aoi221_0}

# Reach of each clock, from the detour that a fix at SS can afford. The
# cover aims short of it by a margin, since legalization and repair still
# move registers, and a cluster stands in the free row segment nearest to
# its place rather than on it.
set margin_reach [expr {round($::env(KMC_SPARE_MARGIN_UM) * $dbu)}]
set reach [dict create \
  clk      [expr {round($::env(KMC_SPARE_REACH_CLK_UM) * $dbu) - $margin_reach}] \
  ring_clk [expr {round($::env(KMC_SPARE_REACH_RING_UM) * $dbu) - $margin_reach}]]

# ----------------------------------------------------------------------------
# Registers by clock
# ----------------------------------------------------------------------------

proc kmc_spare_center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Forward from each clock port through buffers, inverters and clock gates
# to the registers' clock pins
set registers [dict create]
foreach clock {clk ring_clk} {
  set points {}
  set queue [list [[$block findBTerm $clock] getNet]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      if { [regexp {^(SDF|DFF|DHL|DLL)} $master] } {
        lappend points [kmc_spare_center $inst]
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  dict set registers $clock $points
  utl::info FLW 950 "Spares: [llength $points] $clock registers to cover."
}

# ----------------------------------------------------------------------------
# Places allowed for a cluster
# ----------------------------------------------------------------------------

# Logic rows only: no point within the macro halo, in a channel between
# two macros of an arm, or near the notch edges, where the bank
# multiplexer and pin-side logic are densest.
set halo    [expr {round(4 * $dbu)}]
set margin  [expr {round(10 * $dbu)}]
set notch_x [expr {round($::env(KMC_NOTCH_X) * $dbu)}]
set notch_y [expr {round($::env(KMC_NOTCH_Y) * $dbu)}]

set keepouts {}
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# A channel is the gap between two macros side by side with an overlap in y
set channel_width [expr {round(20 * $dbu)}]
foreach left $macros {
  foreach right $macros {
    lassign $left  lx0 ly0 lx1 ly1
    lassign $right rx0 ry0 rx1 ry1
    set gap [expr {$rx0 - $lx1}]
    set y0 [expr {max($ly0, $ry0)}]
    set y1 [expr {min($ly1, $ry1)}]
    if { $gap > 0 && $gap <= $channel_width && $y1 > $y0 } {
      lappend keepouts [list [expr {$lx1 - $halo}] [expr {$y0 - $halo}] \
                             [expr {$rx0 + $halo}] [expr {$y1 + $halo}]]
    }
  }
}
lappend keepouts [list [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
                       [expr {$notch_x + $margin}] [[$block getDieArea] yMax]]
lappend keepouts [list [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
                       [[$block getDieArea] xMax] [expr {$notch_y + $margin}]]

proc kmc_spare_allowed { x0 y0 x1 y1 } {
  variable keepouts
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if { $x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0 } {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Row segments free of fixed cells
# ----------------------------------------------------------------------------

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set fixed_by_row [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" &&
       [$inst getPlacementStatus] ne "COVER" } {
    continue
  }
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend fixed_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}

proc kmc_spare_free { row x0 x1 } {
  variable fixed_by_row
  set box [$row getBBox]
  if { $x0 < [$box xMin] || $x1 > [$box xMax] } {
    return 0
  }
  if { [dict exists $fixed_by_row [$box yMin]] } {
    foreach span [dict get $fixed_by_row [$box yMin]] {
      lassign $span s0 s1
      if { $x0 < $s1 && $x1 > $s0 } {
        return 0
      }
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Greedy cover
# ----------------------------------------------------------------------------

# Candidates lie on a 4 um grid of row origins. Each round takes the
# candidate that reaches the most registers not yet reached, the first in
# row and column order on a tie, so the result repeats exactly.
set step [expr {round(4 * $dbu)}]
set candidates {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { ([$box yMin] / $row_height) % 15 != 0 } {
    continue
  }
  for { set x [expr {[$box xMin] + $step}] } { $x < [$box xMax] - $step } { incr x $step } {
    set y [expr {[$box yMin] + $row_height / 2}]
    if { [kmc_spare_allowed [expr {$x - $step}] [$box yMin] [expr {$x + $step}] [$box yMax]] } {
      lappend candidates [list $x $y]
    }
  }
}

proc kmc_spare_reached { point targets limit } {
  lassign $point x y
  set reached {}
  set index 0
  foreach target $targets {
    lassign $target tx ty
    if { abs($tx - $x) + abs($ty - $y) <= $limit } {
      lappend reached $index
    }
    incr index
  }
  return $reached
}

proc kmc_spare_cover { targets candidates existing limit } {
  set open [dict create]
  for { set index 0 } { $index < [llength $targets] } { incr index } {
    dict set open $index 1
  }
  foreach point $existing {
    foreach index [kmc_spare_reached $point $targets $limit] {
      dict unset open $index
    }
  }
  set reach_lists {}
  foreach point $candidates {
    lappend reach_lists [kmc_spare_reached $point $targets $limit]
  }
  set chosen {}
  while { [dict size $open] > 0 } {
    set best -1
    set best_count 0
    for { set index 0 } { $index < [llength $candidates] } { incr index } {
      set count 0
      foreach target [lindex $reach_lists $index] {
        if { [dict exists $open $target] } {
          incr count
        }
      }
      if { $count > $best_count } {
        set best $index
        set best_count $count
      }
    }
    if { $best < 0 } {
      break
    }
    lappend chosen [lindex $candidates $best]
    foreach target [lindex $reach_lists $best] {
      dict unset open $target
    }
  }

  # A register that no allowed place reaches, such as a pin-side register
  # at the top edge above the left-arm banks, gets a cluster of its own in
  # the nearest free row segment, wherever that is.
  while { [dict size $open] > 0 } {
    set index [lindex [lsort -integer [dict keys $open]] 0]
    set point [lindex $targets $index]
    lappend chosen [list {*}$point edge]
    foreach target [kmc_spare_reached $point $targets $limit] {
      dict unset open $target
    }
  }
  return $chosen
}

# ring_clk first, whose clusters carry clk flops as well and so count
# for the clk cover
set ring_points [kmc_spare_cover [dict get $registers ring_clk] $candidates {} [dict get $reach ring_clk]]
set clk_points  [kmc_spare_cover [dict get $registers clk] $candidates $ring_points [dict get $reach clk]]

set clusters {}
foreach point $ring_points {
  lappend clusters [list $point {ring_clk ring_clk clk clk}]
}
foreach point $clk_points {
  lappend clusters [list $point {clk clk}]
}

# ----------------------------------------------------------------------------
# Cells of each cluster
# ----------------------------------------------------------------------------

proc kmc_spare_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 952 "Spares: no cell $name."
  }
  return $master
}

set clock_nets [dict create \
  clk      [[$block findBTerm clk] getNet] \
  ring_clk [[$block findBTerm ring_clk] getNet]]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each cluster is one row segment at the nearest free place to its point.
# A register that no allowed place reaches may sit in a channel between
# two banks, which is narrower than a cluster, so its own cluster is
# searched for up to 150 rows away, where the channel opens.
proc kmc_spare_place { point width strict } {
  variable block
  variable site_width
  variable row_height
  lassign $point x y
  set rows [expr {$strict ? 10 : 150}]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dy [expr {abs([$box yMin] + $row_height / 2 - $y)}]
    if { $dy > $rows * $row_height } {
      continue
    }
    for { set shift 0 } { $shift <= 400 } { incr shift } {
      foreach sign {1 -1} {
        set x0 [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $site_width + $sign * $shift) * $site_width}]
        set x1 [expr {$x0 + $width}]
        if { ![kmc_spare_free $row $x0 $x1] || ($strict && ![kmc_spare_allowed $x0 [$box yMin] $x1 [$box yMax]]) } {
          continue
        }
        set distance [expr {abs($x0 + $width / 2 - $x) + $dy}]
        if { $best == "" || $distance < [lindex $best 0] } {
          set best [list $distance $row $x0]
        }
        break
      }
    }
  }
  if { $best == "" } {
    utl::error FLW 953 "Spares: no free row segment near [expr {$x / 1000.0}] [expr {$y / 1000.0}]."
  }
  return [lrange $best 1 2]
}

set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $report [format "%-8s %-9s %-9s %-6s %-6s %s" cluster x_um y_um cells place flops]

set index 0
foreach cluster $clusters {
  lassign $cluster point domains
  set prefix "spare_$index"
  set cells {}
  set half [expr {[llength $domains] / 2}]
  set flop_number 0
  foreach domain [lrange $domains 0 [expr {$half - 1}]] {
    lappend cells [list flop_$flop_number $flop_master $domain]
    incr flop_number
  }
  foreach {kind master} $gate_kinds {
    lappend cells [list $kind $master ""]
  }
  foreach domain [lrange $domains $half end] {
    lappend cells [list flop_$flop_number $flop_master $domain]
    incr flop_number
  }

  set width 0
  foreach cell $cells {
    incr width [[kmc_spare_master [lindex $cell 1]] getWidth]
  }
  lassign [kmc_spare_place [lrange $point 0 1] $width [expr {[llength $point] == 2}]] row x
  set x0 $x
  set y [[$row getBBox] yMin]
  set orient [$row getOrient]
  dict lappend fixed_by_row $y [list $x [expr {$x + $width}]]

  set insts [dict create]
  foreach cell $cells {
    lassign $cell kind master domain
    set inst [odb::dbInst_create $block [kmc_spare_master $master] ${prefix}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict set insts $kind [list $inst $domain]
    incr x [[$inst getMaster] getWidth]
  }

  # Ties
  set tie_nets [dict create]
  foreach tie {tie_0 tie_1} {
    set net [odb::dbNet_create $block ${prefix}_${tie}_low]
    $net setSigType SIGNAL
    [[lindex [dict get $insts $tie] 0] findITerm L] connect $net
    dict set tie_nets $tie $net
  }

  dict for {kind entry} $insts {
    lassign $entry inst domain
    set tie [expr {$kind in $first_half || $kind eq "flop_0" ? "tie_0" : "tie_1"}]
    set low [dict get $tie_nets $tie]
    if { [string match flop_* $kind] } {
      # QN gets a net of its own, which the stitch takes as the next
      # flop's scan input. SI loops back to it until the stitch.
      set q_net [odb::dbNet_create $block ${prefix}_${kind}_qn]
      [$inst findITerm QN] connect $q_net
      [$inst findITerm D] connect $low
      [$inst findITerm CLK] connect [dict get $clock_nets $domain]
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm SI] connect $q_net
      continue
    }
    if { [string match tie_* $kind] } {
      $inst setDoNotTouch 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $low
      }
    }
    $inst setDoNotTouch 1
  }

  # Repairs must not buffer or split a tie net
  dict for {tie net} $tie_nets {
    $net setDoNotTouch 1
  }

  puts $report [format "%-8s %-9.3f %-9.3f %-6d %-6s %s" $prefix \
    [expr {double($x0) / $dbu}] [expr {double($y) / $dbu}] \
    [llength $cells] [expr {[llength $point] == 2 ? "logic" : "edge"}] [lrange $domains 0 end]]
  incr index
}
close $report

utl::info FLW 954 "Spares: [llength $clusters] clusters, [llength $ring_points] of them with ring_clk flops,\
  covered at [expr {[dict get $reach clk] / $dbu}] um for clk and [expr {[dict get $reach ring_clk] / $dbu}] um for ring_clk."

}
