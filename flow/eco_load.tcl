# ============================================================================
# eco_load.tcl : libraries, routed database, constraints and parasitics for
# a repair round on the routed database (sourced by eco.tcl, vt_swap.tcl)
# ============================================================================
#
# ECO_IN and ECO_DB name the database, KMC_SDC_FILE the constraints (the
# mode's SDC ahead of the flow SDC, as sign-off reads them), ECO_SPEF_SLOW
# and ECO_SPEF_FAST the sign-off run's own extraction. Without those two
# the platform's extraction rules stand in, the same for both corners.

set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set in  $::env(ECO_IN)
set out $::env(ECO_OUT)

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
if { [info exists ::env(ECO_DB)] } {
  read_db $in/$::env(ECO_DB)
} else {
  read_db $in/6_final.odb
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]

set ::clock_tree_built 1
foreach file $::env(KMC_SDC_FILE) {
  puts "KMC: constraints $file"
  source $file
}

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
