# ============================================================================
# eco.tcl : timing repair round on the routed database
# ============================================================================

set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set in  $::env(ECO_IN)
set out $::env(ECO_OUT)

# ----------------------------------------------------------------------------
# Libraries, layout and parasitics
# ----------------------------------------------------------------------------

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach file [glob $lib/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] {
        read_liberty -corner $corner $file
      }
    }
  }
  read_liberty -corner $corner $lib/fakeram_256x128.lib
}
# ECO_DB names the routed database within ECO_IN (default 6_final.odb)
if { [info exists ::env(ECO_DB)] } {
  read_db $in/$::env(ECO_DB)
} else {
  read_db $in/6_final.odb
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]

# KMC_SDC_FILE may list the mode's SDC ahead of the flow SDC, as sign-off
# reads them, so that the repair sees the mode that missed.
set ::clock_tree_built 1
foreach file $::env(KMC_SDC_FILE) {
  source $file
}

# Parasitics: the sign-off run's own extraction, one file for each corner,
# where ECO_SPEF_SLOW and ECO_SPEF_FAST name them; otherwise the platform's
# rules, the same for both corners.
if { [info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)] } {
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_FAST)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $out/6_eco_in.spef
  read_spef -corner slow $out/6_eco_in.spef
  read_spef -corner fast $out/6_eco_in.spef
}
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
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] \
      -buffer_name ${base}_buffer -net_name $base
    puts "ECO: buffer on port $port"
  }
}

# Slew first, since long slews also cost setup, then setup and hold.
repair_design -slew_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net on an added or resized instance are destroyed, so that
# the router takes them again from their new pins.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] == [[$inst getMaster] getName] } {
    continue
  }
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
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

detailed_route -output_drc $out/6_eco_drc.rpt -verbose 1
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L \
  DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
global_connect
source [file join [file dirname [info script]] rail_fix.tcl]

write_db $out/6_1_fill.odb
write_sdc -no_timestamp $out/6_1_fill.sdc
