# ============================================================================
# launch_wait.tcl : launch wait flag from spare cells, metal only
# ============================================================================

# The change is made without timing, so only the database is read. The
# constraints of the base stand unchanged beside the result.
set out $::env(ECO_OUT)
read_db $::env(ECO_IN)/$::env(ECO_DB)
set_cmd_units -time ps -capacitance fF -resistance kohm -distance um

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Existing logic that the flag joins
# ----------------------------------------------------------------------------

# Registers are found by their RTL name, the part before the suffix that
# synthesis appends, with the escapes of the database name taken out.
# M6 and M7 take no new guide, and the router keeps its top layer, since
# lowering it on a routed database stops at the old guides (DRT-0155).
set_global_routing_layer_adjustment M6 1.0
set_global_routing_layer_adjustment M7 1.0
global_route -start_incremental

set registers {
  ready   u_command/cmd_in_ready
  running u_fetch/running
  latched u_ring/copy_latched
  next0   u_ring/copy_next[0]
  next1   u_ring/copy_next[1]
  next2   u_ring/copy_next[2]
  copy19  u_ring/copy_data[19]
}
set found [dict create]
foreach inst [$block getInsts] {
  set base [lindex [split [string map {\\ {}} [$inst getName]] \$] 0]
  foreach {key rtl} $registers {
    if { $base eq $rtl } {
      if { [dict exists $found $key] } {
        error "ECO: two registers named $rtl"
      }
      dict set found $key $inst
    }
  }
}
foreach {key rtl} $registers {
  if { ![dict exists $found $key] } {
    error "ECO: no register $rtl"
  }
}

proc lw_center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc lw_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" } {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

# A net that has a wire or via from V5 up must keep its wire, since M6 and
# above are frozen masks.
set frozen_layers {V5 M6 V6 M7 V7 M8 V8 M9}
proc lw_high_wire { net } {
  global frozen_layers
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return 0
  }
  set layers [lw_wire_layers $wire]
  foreach layer $frozen_layers {
    if { [lsearch -exact $layers $layer] >= 0 } {
      return 1
    }
  }
  return 0
}

proc lw_wire_layers { wire } {
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $op == $odb::dbWireDecoder_VIA } {
      lappend layers [[[$decoder getVia] getTopLayer] getName]
    } elseif { $op == $odb::dbWireDecoder_TECH_VIA } {
      lappend layers [[[$decoder getTechVia] getTopLayer] getName]
    }
    lappend layers [[$decoder getLayer] getName]
  }
  return [lsort -unique $layers]
}

# A signal may reach its loads through a buffer tree. The copy whose net
# has a load nearest to the spare and no wire on the frozen layers is
# tapped, so that the new wire is short and no frozen wire moves.
proc lw_nearest_copy { net point } {
  set best ""
  set best_distance 0
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    set high [lw_high_wire $current]
    foreach iterm [$current getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match BUF* [[$inst getMaster] getName]] } {
        lappend queue [lw_net $inst Y]
      }
      if { $high } {
        continue
      }
      lassign [lw_center $inst] x y
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if { $best == "" || $distance < $best_distance } {
        set best $current
        set best_distance $distance
      }
    }
  }
  if { $best == "" } {
    error "ECO: every copy of [$net getName] has a wire on the frozen layers"
  }
  return $best
}

# A port's own net may reach no logic but its port buffer. Where every
# copy behind that buffer has a wire from V5 up, the port is tapped
# through a spare buffer instead, which keeps a buffer between the port
# and the logic.
proc lw_port_net { port point } {
  set bterm [[ord::get_db_block] findBTerm $port]
  if { $bterm == "NULL" } {
    error "ECO: no port $port"
  }
  set root [$bterm getNet]
  set copy [lw_nearest_copy $root $point]
  if { $copy != $root } {
    return $copy
  }
  set buffer [lw_take buf $point]
  set net [lw_new_net u_command/launch_wait_[string map {\[ _ \] {}} $port]]
  lw_connect $buffer [list A $root Y $net]
  puts "ECO: $port tapped through [$buffer getName], every copy behind its port buffer has a wire on the frozen layers"
  return $net
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A spare is free while every input is still on a tie net of its cluster
proc lw_free { inst } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || ![string match spare_*_tie_*_low [$net getName]] } {
      return 0
    }
  }
  return 1
}

# Clusters of their own stand within the macro halo at a channel mouth or
# the top edge, where the SRAM nets crowd M2 to M5. The detailed router
# cannot route such a net again under M5 once it has been disturbed
# (DRT-0255), so no spare is taken from them.
set lw_halo [expr {round(4 * [[ord::get_db_block] getDbUnitsPerMicron])}]
set lw_macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend lw_macros [$inst getBBox]
  }
}

set lw_crowded [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![regexp {^spare_(\d+)_} [$inst getName] all cluster] } {
    continue
  }
  set box [$inst getBBox]
  foreach macro $lw_macros {
    if { [$box xMin] < [$macro xMax] + $lw_halo && [$box xMax] > [$macro xMin] - $lw_halo &&
         [$box yMin] < [$macro yMax] + $lw_halo && [$box yMax] > [$macro yMin] - $lw_halo } {
      dict set lw_crowded $cluster 1
    }
  }
}
puts "ECO: clusters in the macro halo, not used: [lsort -integer [dict keys $lw_crowded]]"

proc lw_in_halo { inst } {
  global lw_crowded
  regexp {^spare_(\d+)_} [$inst getName] all cluster
  return [dict exists $lw_crowded $cluster]
}

# A spare pin under an M2 wire of a net with wire from V5 up cannot be
# reached: that net may not be routed again, and the router draws no M1.
# Such a spare is not taken.
proc lw_blocked_spares { } {
  set block [ord::get_db_block]
  set clusters [dict create]
  foreach inst [$block getInsts] {
    if { ![regexp {^spare_(\d+)_} [$inst getName] all cluster] } {
      continue
    }
    set box [$inst getBBox]
    if { [dict exists $clusters $cluster] } {
      lassign [dict get $clusters $cluster] x0 y0 x1 y1
      dict set clusters $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                       [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set extents [dict values $clusters]
  set m2 [[[ord::get_db] getTech] findLayer M2]
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set covers {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire == "NULL" || [$net isSpecial] } {
      continue
    }
    set found {}
    $iterator begin $wire
    while { [$iterator getNextPath $path] } {
      while { [$iterator getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] || [$path_shape cget -layer] != $m2 } {
          continue
        }
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        foreach extent $extents {
          lassign $extent x0 y0 x1 y1
          if { [$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1 } {
            lappend found $box
            break
          }
        }
      }
    }
    if { [llength $found] > 0 && [lw_high_wire $net] } {
      lappend covers {*}$found
    }
  }
  set blocked [dict create]
  foreach inst [$block getInsts] {
    if { ![string match spare_* [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in {CLK SE SI} } {
        continue
      }
      set pin [$iterm getBBox]
      foreach box $covers {
        lassign $box x0 y0 x1 y1
        if { [$pin xMax] > $x0 && [$pin xMin] < $x1 && [$pin yMax] > $y0 && [$pin yMin] < $y1 } {
          dict set blocked [$inst getName] 1
        }
      }
    }
  }
  return $blocked
}
set lw_blocked [lw_blocked_spares]
puts "ECO: spares with a pin under a frozen net's M2 wire, not used: [lsort [dict keys $lw_blocked]]"

# The nearest free spare of a kind. A flop must be clocked from the wanted
# port through the tree's buffers alone.
set used {}
proc lw_take { kind point { clock "" } } {
  global used
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp "^spare_\\d+_${kind}_\\d+$" [$inst getName]] || [lsearch -exact $used $inst] >= 0 } {
      continue
    }
    if { ![lw_free $inst] || [lw_in_halo $inst] || [dict exists $::lw_blocked [$inst getName]] } {
      continue
    }
    if { $clock ne "" && ([lw_clock_port $inst] ne $clock || [lw_high_wire [lw_net $inst QN]]) } {
      continue
    }
    lassign [lw_center $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if { $best == "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best == "" } {
    error "ECO: no free spare $kind"
  }
  lappend used $best
  $best setDoNotTouch 0
  puts [format "ECO: %-24s %-22s %6.1f um from its logic" [$best getName] \
    [[$best getMaster] getName] [expr {double($best_distance) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
  return $best
}

proc lw_clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set hops 0 } { $hops < 32 && $net != "NULL" } { incr hops } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

set lw_created [dict create]
proc lw_new_net { name } {
  global lw_created
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net == "NULL" } {
    error "ECO: net $name exists already"
  }
  dict set lw_created $name 1
  return $net
}

# A tie net is dont_touch, so it is released while a pin leaves it and
# held again afterwards.
set touched [dict create]
proc lw_connect { inst pins } {
  global touched
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if { $old != "NULL" } {
      dict set touched [$old getName] $old
      set held [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $held
    }
    $iterm connect $net
    dict set touched [$net getName] $net
  }
}

set ready_flop   [dict get $found ready]
set copy_flop    [dict get $found copy19]
set command_point [lw_center $ready_flop]
set ring_point    [lw_center $copy_flop]

set valid_net     [lw_port_net cmd_in_valid $command_point]
set code_net(0)   [lw_port_net {cmd_in_data[60]} $command_point]
set code_net(1)   [lw_port_net {cmd_in_data[61]} $command_point]
set code_net(2)   [lw_port_net {cmd_in_data[62]} $command_point]
set code_net(3)   [lw_port_net {cmd_in_data[63]} $command_point]
set ready_n_net   [lw_nearest_copy [lw_net $ready_flop QN] $command_point]
set running_n_net [lw_nearest_copy [lw_net [dict get $found running] QN] $command_point]
set reset_net     [lw_nearest_copy [$block findNet reset_command] $command_point]
set start_net     [lw_nearest_copy [lw_net [dict get $found latched] D] $ring_point]
set next_n_net(0) [lw_nearest_copy [lw_net [dict get $found next0] QN] $ring_point]
set next_n_net(1) [lw_nearest_copy [lw_net [dict get $found next1] QN] $ring_point]
set next_n_net(2) [lw_nearest_copy [lw_net [dict get $found next2] QN] $ring_point]
set copy_d_net    [lw_net $copy_flop D]
if { [lw_high_wire $copy_d_net] } {
  error "ECO: the D net of [$copy_flop getName] has a wire on the frozen layers"
}

foreach name {valid_net ready_n_net running_n_net reset_net start_net copy_d_net} {
  puts [format "ECO: %-14s %s" $name [[set $name] getName]]
}

# Command side
set ready_inv   [lw_take inv    $command_point]
set taken_nand  [lw_take nand2  $command_point]
set upper_nor   [lw_take nor3   $command_point]
set code_nand   [lw_take nand2  $command_point]
set launch_nor  [lw_take nor2   $command_point]
set launch_inv  [lw_take inv    $command_point]
set flag_next   [lw_take aoi221 $command_point]
set flag_flop   [lw_take flop   $command_point clk]

# Ring side, at the held copy of status bit 19
set flag_inv    [lw_take inv    $ring_point]
set next_nand   [lw_take nand2  $ring_point]
set select_xor  [lw_take xor2   $ring_point]
set copy_nand   [lw_take nand3  $ring_point]
set old_inv     [lw_take inv    $ring_point]
set bit19_nand  [lw_take nand2  $ring_point]

set ready_net     [lw_new_net u_command/launch_wait_ready]
set taken_n_net   [lw_new_net u_command/launch_wait_taken_n]
set upper_net     [lw_new_net u_command/launch_wait_upper_zero]
set code_n_net    [lw_new_net u_command/launch_wait_code_n]
set launch_net    [lw_new_net u_command/launch_wait_taken_launch]
set launch_n_net  [lw_new_net u_command/launch_wait_taken_launch_n]
set flag_d_net    [lw_new_net u_command/launch_wait_d]
set flag_net      [lw_new_net u_ring/launch_wait_flag]
set next_low_net  [lw_new_net u_ring/launch_wait_next_low]
set select_net    [lw_new_net u_ring/launch_wait_select]
set copy_n_net    [lw_new_net u_ring/launch_wait_copy_n]
set old_n_net     [lw_new_net u_ring/launch_wait_old_n]
set bit19_net     [lw_new_net u_ring/launch_wait_bit19]

# The flop holds QN only, and its QN already drives the next flop of its
# chain, which stays as it is.
set flag_n_net [lw_net $flag_flop QN]

# taken_launch = valid & ready & code 1 (LAUNCH); flag_d = !rst & (launch ? running : flag)
lw_connect $ready_inv  [list A $ready_n_net Y $ready_net]
lw_connect $taken_nand [list A $valid_net B $ready_net Y $taken_n_net]
lw_connect $upper_nor  [list A $code_net(3) B $code_net(2) C $code_net(1) Y $upper_net]
lw_connect $code_nand  [list A $upper_net B $code_net(0) Y $code_n_net]
lw_connect $launch_nor [list A $taken_n_net B $code_n_net Y $launch_net]
lw_connect $launch_inv [list A $launch_net Y $launch_n_net]
lw_connect $flag_next  [list A1 $launch_net A2 $running_n_net B1 $launch_n_net B2 $flag_n_net \
                             C $reset_net Y $flag_d_net]
lw_connect $flag_flop  [list D $flag_d_net]

# Bit 19 of the held copy takes the flag when the status word is the copy
# source (copy_next 0, or 5 to 7), and keeps every other term of the base,
# where that bit is 0.
lw_connect $flag_inv   [list A $flag_n_net Y $flag_net]
lw_connect $next_nand  [list A $next_n_net(1) B $next_n_net(0) Y $next_low_net]
lw_connect $select_xor [list A $next_n_net(2) B $next_low_net Y $select_net]
lw_connect $copy_nand  [list A $start_net B $select_net C $flag_net Y $copy_n_net]
lw_connect $old_inv    [list A $copy_d_net Y $old_n_net]
lw_connect $bit19_nand [list A $old_n_net B $copy_n_net Y $bit19_net]
lw_connect $copy_flop  [list D $bit19_net]

# Tie nets lose the stubs to the pins taken from them, so they are routed
# again as well.
dict for {name net} $touched {
  if { [lw_high_wire $net] } {
    error "ECO: net $name has a wire on the frozen layers"
  }
}

# ----------------------------------------------------------------------------
# Route on M2 to M5
# ----------------------------------------------------------------------------

set destroyed 0
dict for {name net} $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO: [dict size $touched] nets touched, $destroyed wires destroyed"
global_route -end_incremental
dict for {name net} $touched {
  if { [$net getWire] == "NULL" && [llength [$net getGuides]] == 0 &&
       [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    error "ECO: net $name is to be routed and has no guide"
  }
}

# A marker that stays after the route frees its own nets and every net with
# a cell or a wire within 1 um of it that is no clock net and has no wire
# on the frozen layers. The detailed router's later calls in one session
# keep state that the database no longer holds, so the route goes on in a
# session of its own (launch_wait_route.tcl). Each marker is its box and
# the nets that it names; a marker without both is an unparsed report and
# stops the ECO.
proc lw_markers { report } {
  set markers {}
  if { ![file exists $report] } {
    return $markers
  }
  set file [open $report]
  set text [read $file]
  close $file
  set pattern {srcs:([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)}
  foreach {all srcs x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
    set nets {}
    foreach {whole name} [regexp -all -inline {net:(\S+)} $srcs] {
      lappend nets $name
    }
    lappend markers [list $x0 $y0 $x1 $y1 $nets]
  }
  set count [regexp -all {violation type:} $text]
  if { $count != [llength $markers] } {
    error "ECO: $count violations in $report, [llength $markers] parsed"
  }
  return $markers
}

# A net is freed by destroying its wire. The detailed router routes only
# nets with guides, and incremental global routing gives guides only to
# nets whose pins changed, so a freed net gets back the guides that it had
# on the base (lw_drop_guides keeps them), which its base route lies in. A
# net whose guides reach above M5 is not freed, since the router stops on
# them (DRT-0155). A freed net without guides would be left open.
proc lw_guides_of { net } {
  global lw_saved_guides
  set guides [$net getGuides]
  if { [llength $guides] == 0 && [dict exists $lw_saved_guides [$net getName]] } {
    return [lmap saved [dict get $lw_saved_guides [$net getName]] {lindex $saved 0}]
  }
  return [lmap guide $guides {$guide getLayer}]
}

proc lw_release { net } {
  foreach layer [lw_guides_of $net] {
    if { [$layer getRoutingLevel] > 5 } {
      return 0
    }
  }
  odb::dbWire_destroy [$net getWire]
  return 1
}

proc lw_restore_guides { } {
  global touched lw_saved_guides
  dict for {name net} $touched {
    if { [llength [$net getGuides]] > 0 } {
      continue
    }
    if { [dict exists $lw_saved_guides $name] } {
      foreach saved [dict get $lw_saved_guides $name] {
        lassign $saved layer via box congested
        odb::dbGuide_create $net $layer $via $box $congested
      }
    } elseif { [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      error "ECO: net $name is to be routed and has no guide"
    }
  }
}

# A marker's box widened by a margin in um, in database units
proc lw_box { marker margin } {
  global dbu
  lassign $marker x0 y0 x1 y1
  return [list [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
               [expr {round(($x1 + $margin) * $dbu)}] [expr {round(($y1 + $margin) * $dbu)}]]
}

# The nets with a wire or via in one of the boxes and none on the frozen
# layers: nets that only pass by a marker, as well as those of its cells.
# Clock nets keep the base's wires, so that the clock tree stays the base's.
proc lw_nets_over { boxes } {
  set found {}
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if { $wire == "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" } {
      continue
    }
    set hit 0
    $iterator begin $wire
    while { !$hit && [$iterator getNextPath $path] } {
      while { !$hit && [$iterator getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1
          if { [$shape xMax] >= $bx0 && [$shape xMin] <= $bx1 && [$shape yMax] >= $by0 && [$shape yMin] <= $by1 } {
            set hit 1
            break
          }
        }
      }
    }
    if { $hit && ![lw_high_wire $net] } {
      lappend found $net
    }
  }
  return $found
}

# The detailed router follows its layer range, not the guides, so the
# range is cut to M2 to M5 for it. It stops on any guide above its top
# layer (DRT-0155), so the guides of every net that is not routed again
# are dropped first.
set lw_saved_guides [dict create]
proc lw_drop_guides { } {
  global touched lw_saved_guides
  foreach net [[ord::get_db_block] getNets] {
    if { [dict exists $touched [$net getName]] } {
      continue
    }
    set guides [$net getGuides]
    if { [llength $guides] > 0 } {
      dict set lw_saved_guides [$net getName] \
        [lmap guide $guides {list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]}]
      $net clearGuides
    }
  }
}

# From its 17th iteration the router rips up every net of a tile that
# keeps a marker, a clock net with wires above M5 as well, and then cannot
# route that net again within M2 to M5 (DRT-0255). The route stops before
# that, and a marker it leaves goes to the loop below.
set lw_route_iterations 16
set lw_session_routes 1
set lw_unrouted 0
set report $out/6_eco_drc.rpt
for {set round 1} {1} {incr round} {
  file delete $report
  lw_drop_guides
  set_routing_layers -signal M2-M5
  detailed_route -output_drc $report -verbose 1 -droute_end_iter $lw_route_iterations
  set markers [lw_markers $report]
  puts "ECO: route $round left [llength $markers] markers"
  foreach marker $markers {
    lassign $marker x0 y0 x1 y1 nets
    puts "ECO: marker ($x0, $y0) - ($x1, $y1): [join $nets {, }]"
  }
  if { [llength $markers] == 0 } {
    break
  }
  set freed 0
  set margin 1
  global_route -start_incremental
  set boxes [lmap marker $markers {lw_box $marker $margin}]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    foreach inst [$block getInsts] {
      set bbox [$inst getBBox]
      if { [$bbox xMax] < $bx0 || [$bbox xMin] > $bx1 || [$bbox yMax] < $by0 || [$bbox yMin] > $by1 } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] == "NULL" ||
             [lw_high_wire $net] || ![lw_release $net] } {
          continue
        }
        dict set touched [$net getName] $net
        incr freed
      }
    }
  }
  # The nets of each marker are freed too, and every net with wire in the
  # widened box: a net that only passes through has no instance beside it.
  foreach name [lsort -unique [concat {*}[lmap marker $markers {lindex $marker 4}]]] {
    set net [$block findNet $name]
    if { $net == "NULL" || [$net isSpecial] || [$net getWire] == "NULL" || [lw_high_wire $net] ||
         ![lw_release $net] } {
      continue
    }
    dict set touched [$net getName] $net
    incr freed
  }
  foreach net [lw_nets_over $boxes] {
    if { [$net getWire] == "NULL" || ![lw_release $net] } {
      continue
    }
    dict set touched [$net getName] $net
    incr freed
  }
  if { $freed == 0 } {
    error "ECO: [llength $markers] markers and no neighbouring net that may be routed again"
  }
  puts "ECO: $freed neighbouring nets routed again, $margin um around each marker"
  global_route -end_incremental
  lw_restore_guides
  if { $round >= $lw_session_routes } {
    set lw_unrouted [llength $markers]
    break
  }
}

# Every rerouted net must have a wire, and must have stayed under V5. A
# route that left markers is finished in a session of its own
# (launch_wait_route.tcl), since the detailed router's later calls in
# one session keep state that the database no longer holds: their markers
# stay where the wires have gone, and nets freed after the first call are
# not all routed again.
set open 0
dict for {name net} $touched {
  if { $lw_unrouted > 0 } {
    break
  }
  if { [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    puts "ECO: $name has no wire"
    incr open
  }
}
if { $open > 0 } {
  error "ECO: $open rerouted nets have no wire"
}
set high 0
dict for {name net} $touched {
  if { [lw_high_wire $net] } {
    puts "ECO: $name was routed on the frozen layers"
    incr high
  }
}
if { $high > 0 } {
  error "ECO: $high rerouted nets reach V5 or above"
}

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

set file [open $out/6_eco_changes.txt w]
foreach inst $used {
  puts $file "connected [$inst getName] [[$inst getMaster] getName]"
}
foreach name [lsort [dict keys $touched]] {
  puts $file "rerouted $name"
}
close $file

if { $lw_unrouted > 0 } {
  puts "ECO: $lw_unrouted markers after the route, the route goes on in a session of its own"
  write_db $out/6_eco_unrouted.odb
} else {
  write_db $out/6_1_fill.odb
}
