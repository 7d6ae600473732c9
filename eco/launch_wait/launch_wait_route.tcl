# ============================================================================
# launch_wait_route.tcl : the launch wait ECO's last detailed route, in a
# session of its own
# ============================================================================

# launch_wait.tcl leaves 6_eco_unrouted.odb when four routes in its session
# left markers. The detailed router's later calls in one session keep
# state that the database no longer holds, so the route is finished here,
# on the database alone. A net without wire gets back the guides that it
# had on the base, inside which its base route lies, and every other net
# loses its guides, so that only those nets are routed. The route must end
# with no marker, every net with two pins or more must have a wire, and no
# net may have a wire from V5 up that it did not have on the base.
set out $::env(ECO_OUT)
read_db $out/6_eco_unrouted.odb
set block [ord::get_db_block]
set tech  [$block getTech]

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_IN)/$::env(ECO_DB)
set base [[$base_db getChip] getBlock]

set frozen_layers {V5 M6 V6 M7 V7 M8 V8 M9}
proc lw_high_wire { net } {
  global frozen_layers
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $op == $odb::dbWireDecoder_VIA } {
      set layer [[[$decoder getVia] getTopLayer] getName]
    } elseif { $op == $odb::dbWireDecoder_TECH_VIA } {
      set layer [[[$decoder getTechVia] getTopLayer] getName]
    } else {
      set layer [[$decoder getLayer] getName]
    }
    if { [lsearch -exact $frozen_layers $layer] >= 0 } {
      return 1
    }
  }
  return 0
}

# A net's wire and via shapes on the frozen layers, as text
proc lw_frozen_shapes { net } {
  global frozen_layers
  set shapes {}
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $shapes
  }
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $iterator begin $wire
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      set layer [[$path_shape cget -layer] getName]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via != "NULL" } {
          set layer "[$via getName]:$layer"
        }
      }
      set top [lindex [split $layer :] end]
      if { [lsearch -exact $frozen_layers $top] >= 0 || [string match *56* $layer] } {
        lappend shapes "$layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
  return [lsort $shapes]
}

proc lw_pins { net } {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

set unwired {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    $net clearGuides
    continue
  }
  if { [lw_pins $net] < 2 } {
    continue
  }
  lappend unwired [$net getName]
  if { [llength [$net getGuides]] > 0 } {
    continue
  }
  set base_net [$base findNet [$net getName]]
  if { $base_net == "NULL" || [llength [$base_net getGuides]] == 0 } {
    error "ECO: net [$net getName] has no wire and no guide on the base"
  }
  foreach guide [$base_net getGuides] {
    set layer [$tech findLayer [[$guide getLayer] getName]]
    if { [$layer getRoutingLevel] > 5 } {
      error "ECO: net [$net getName] has a base guide above M5"
    }
    set via [$guide getViaLayer]
    if { $via != "NULL" } {
      set via [$tech findLayer [$via getName]]
    }
    odb::dbGuide_create $net $layer $via [$guide getBox] [$guide isCongested]
  }
}
puts "ECO: [llength $unwired] nets without wire routed in this session"

set report $out/6_eco_drc.rpt
file delete $report
set_routing_layers -signal M2-M5
detailed_route -output_drc $report -verbose 1 -droute_end_iter 16

set markers 0
if { [file exists $report] } {
  set file [open $report]
  set markers [regexp -all {violation type:} [read $file]]
  close $file
}
puts "ECO: the route left $markers markers"
if { $markers > 0 } {
  error "ECO: $markers markers after the route in a session of its own ($report)"
}

set open 0
set high 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  if { [$net getWire] == "NULL" && [lw_pins $net] > 1 } {
    puts "ECO: [$net getName] has no wire"
    incr open
  }
  if { [lw_high_wire $net] } {
    set base_net [$base findNet [$net getName]]
    if { $base_net == "NULL" || ![lw_high_wire $base_net] } {
      puts "ECO: [$net getName] has a wire from V5 up that it had not on the base"
      incr high
    }
  }
}
# Every net that has wire on the frozen layers on the base keeps each of
# those shapes
set moved 0
foreach base_net [$base getNets] {
  if { [$base_net isSpecial] || ![lw_high_wire $base_net] } {
    continue
  }
  set net [$block findNet [$base_net getName]]
  if { $net == "NULL" || [lw_frozen_shapes $net] ne [lw_frozen_shapes $base_net] } {
    puts "ECO: [$base_net getName] changed on the frozen layers"
    incr moved
  }
}
if { $open > 0 || $high > 0 || $moved > 0 } {
  error "ECO: $open nets without wire, $high nets newly on the frozen layers, $moved frozen nets changed there"
}

set file [open $out/6_eco_changes.txt a]
foreach name $unwired {
  puts $file "rerouted $name"
}
close $file

write_db $out/6_1_fill.odb
