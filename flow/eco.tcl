# ============================================================================
# eco.tcl : timing repair round on the routed database
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries, layout, constraints and parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] eco_load.tcl]
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Unchanged cells are locked, so that only new and resized cells move.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}
remove_fillers
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Each instance's master before the repair, to find what it added or resized
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

set_routing_layers -signal M2-M7 -clock M5-M7
global_route -start_incremental

# Inputs that meet logic with no buffer (ECO_PORT_BUFFERS, port names) get
# one, as every other port has.
if { [info exists ::env(ECO_PORT_BUFFERS)] } {
  foreach port $::env(ECO_PORT_BUFFERS) {
    # Without explicit names insert_buffer crashes in the name maker here.
    set net  [[$block findBTerm $port] getNet]
    set base eco_[string trim [regsub -all {[][]} $port _] _]

    # The buffer stands at its loads, since the port's own wire is long:
    # placed at the port, it drove that wire over the slew limit.
    set x 0
    set y 0
    set loads [$net getITerms]
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set scale [expr {double([$block getDbUnitsPerMicron]) * [llength $loads]}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] \
      -location [list [expr {$x / $scale}] [expr {$y / $scale}]] \
      -buffer_name ${base}_buffer -net_name $base
    puts "ECO: buffer on port $port"
  }
}

# Loads whose slew comes from a long routed wire: on the eco_3 database
# repair_design found two such nets and changed neither (a 57-load net of
# 89 um left nine loads at 327 ps at FF). On each signal net with a load
# over share_fix of the limit (the Liberty default_max_transition, 320 ps),
# the loads over share_take of it get a buffer of their own at their centre,
# driven by the net, unless the net is under the limit and those loads have
# less than min_slack (ps) of setup slack. Clock nets are left to the tree.
proc kmc_split_wire_slews { limit share_fix share_take min_slack } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  set checked 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    set driver ""
    set loads {}
    set worst 0.0
    set clock 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        continue
      }
      set pin [sta::find_pin [$iterm getName]]
      if { $pin == "NULL" } {
        error "ECO: no timing pin for [$iterm getName]"
      }
      if { [get_property $pin is_clock] } {
        set clock 1
        break
      }
      set slew [get_property $pin slew_max]
      if { ![string is double -strict $slew] } {
        continue
      }
      incr checked
      if { $slew > $worst } {
        set worst $slew
      }
      if { $slew > $share_take * $limit } {
        lappend loads $iterm
      }
    }
    if { $clock || $driver == "" || $worst <= $share_fix * $limit } {
      continue
    }
    # The buffer delays the loads it takes. Under the limit itself, a net
    # whose taken loads have less than min_slack of setup slack is kept:
    # in trial eco_4 the reset net (309.6 ps) was split and one reset path
    # into the scalar register file then missed by 1.4 ps at sign-off.
    set slack_min ""
    foreach iterm $loads {
      set slack [get_property [sta::find_pin [$iterm getName]] slack_max]
      if { [string is double -strict $slack] && ($slack_min == "" || $slack < $slack_min) } {
        set slack_min $slack
      }
    }
    if { $worst <= $limit && $slack_min != "" && $slack_min < $min_slack } {
      puts [format "ECO: net %s kept, worst slew %.1f ps under the limit, setup slack %.1f ps" \
        [$net getName] $worst $slack_min]
      continue
    }
    set x 0.0
    set y 0.0
    set names {}
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set scale [expr {double($dbu) * [llength $loads]}]
    incr split
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $names \
      -location [list [expr {$x / $scale}] [expr {$y / $scale}]] \
      -buffer_name eco_split_$split -net_name eco_split_net_$split
    puts [format "ECO: net %s split, %d of its loads over %.0f ps (worst %.1f ps)" \
      [$net getName] [llength $loads] [expr {$share_take * $limit}] $worst]
  }
  if { $checked == 0 } {
    error "ECO: no load slews read"
  }
  puts "ECO: $split nets split for wire slews ($checked load pins read)"
}

# Slew first, since long slews also cost setup, then setup and hold.
# ECO_STEPS can leave some out (after a threshold-voltage swap only the
# slew repair is left) or add the bank trim (sram) ahead of them.
set steps {design setup hold}
if { [info exists ::env(ECO_STEPS)] } {
  set steps $::env(ECO_STEPS)
}
# A configuration whose steps name sram trims its banks' clock lead first
# (sram_trim.tcl), so that the repairs after it see the final tree.
if { "sram" in $steps } {
  source [file join [file dirname [info script]] sram_trim.tcl]
  kmc_sram_trim
}
if { "design" in $steps } {
  repair_design -slew_margin 10
  kmc_split_wire_slews 320.0 0.9 0.8 50.0
}
# The setup margin covers the estimate of the rerouted nets: in trial
# eco_4 the round read +5.7 ps on a reset path through a split net that
# the sign-off extraction then read at -1.4 ps.
if { "setup" in $steps } {
  repair_timing -setup -setup_margin 10
}
if { "hold" in $steps } {
  repair_timing -hold -hold_margin 5
}
# A resized cell may have grown over its neighbour: it is free to move.
# Locked, it kept its place in run clean_4's first repair round and
# overlapped the cell beside it (a placement and LVS short at sign-off).
foreach inst $locked {
  if { [dict get $before [$inst getName]] != [[$inst getMaster] getName] } {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net on an added or resized instance are destroyed, so that
# the router takes them again from their new pins.
set touched [dict create]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] == [[$inst getMaster] getName] } {
    continue
  }
  lappend changed $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: [dict size $touched] nets on added or resized instances, $destroyed wires destroyed"
report_worst_slack -max
report_worst_slack -min

# With ECO_ROUTE=held the touched nets are routed in a session of their own
# (held_route.py), with every other wire held as it is. This one stops
# here and leaves the open database, the touched nets and the added or
# resized cells.
if { [info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) == "held" } {
  global_connect
  write_db $out/6_eco_open.odb
  write_def $out/6_eco_open.def
  set file [open $out/6_eco_nets.txt w]
  puts $file [join [dict keys $touched] "\n"]
  close $file
  set file [open $out/6_eco_cells.txt w]
  puts $file [join $changed "\n"]
  close $file

  # The held route reads LEF and DEF, since pin access on this database
  # crashes there.
  set lefs [list [[[ord::get_db] getTech] getName]]
  foreach lib [[ord::get_db] getLibs] {
    lappend lefs [$lib getName]
  }
  set file [open $out/6_eco_lefs.txt w]
  foreach name $lefs {
    set path $::env(FLOW_HOME)/platforms/asap7/lef/$name.lef
    if { ![file exists $path] } {
      error "ECO: no LEF for $name"
    }
    puts $file $path
  }
  close $file
  exit
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

detailed_route -output_drc $out/6_eco_drc.rpt -verbose 1
source [file join [file dirname [info script]] eco_fill.tcl]

write_db $out/6_1_fill.odb
write_sdc -no_timestamp $out/6_1_fill.sdc
