# ============================================================================
# path_classes.tcl : failing setup paths at SS grouped by unit
# ============================================================================
#
# Environment: CLASS_ODB, CLASS_SDC (files in reading order), CLASS_OUT
# (folder), optional CLASS_SPEF (else placement estimate) and CLASS_LIMIT
# (slack in ps below which an endpoint is counted, default 0).

set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $lib/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $lib/fakeram_256x128.lib
read_db $::env(CLASS_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source [file join [file dirname [info script]] .. flow layer_rc.tcl]

# Clock tree built only when the database has one
set ::clock_tree_built [expr {[llength [get_cells -hierarchical -quiet clkbuf_*]] > 0}]
foreach file $::env(CLASS_SDC) {
  source $file
}
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
if { [info exists ::env(CLASS_SPEF)] } {
  read_spef $::env(CLASS_SPEF)
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Endpoints by start and end unit
# ----------------------------------------------------------------------------

set limit [expr {[info exists ::env(CLASS_LIMIT)] ? $::env(CLASS_LIMIT) : 0}]
set out $::env(CLASS_OUT)
file mkdir $out

proc unit_of {pin} {
  set name [get_full_name $pin]
  if { [string first / $name] < 0 } {
    return "port [regsub {\[\d+\]$} $name {}]"
  }
  set parts [split $name /]
  set unit [lindex $parts 0]
  set register [regsub {(\[\d+\])*(\$.*)?$} [lindex $parts end-1] {}]
  if { [llength $parts] == 2 } {
    return "$unit/top"
  }
  return "$unit/$register"
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
             -slack_max $limit]
set classes [dict create]
foreach path $paths {
  set start [unit_of [get_property $path startpoint]]
  set end   [unit_of [get_property $path endpoint]]
  set slack [get_property $path slack]
  set key "$start -> $end"
  if { ![dict exists $classes $key] } {
    set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    dict set classes $key [list 0 $slack $ends]
  }
  lassign [dict get $classes $key] count worst ends
  dict set classes $key [list [incr count] [expr {min($worst, $slack)}] $ends]
}

set table [open $out/classes.txt w]
puts $table [format "%-70s %9s %10s" class endpoints "worst ps"]
set order [lsort -real -index 1 [lmap {key value} $classes {list $key [lindex $value 1]}]]
foreach entry $order {
  lassign [dict get $classes [lindex $entry 0]] count worst
  puts $table [format "%-70s %9d %10.1f" [lindex $entry 0] $count $worst]
}
close $table

# Worst path of each class, with the loads and slews that set its delay
set detail [open $out/class_paths.txt w]
close $detail
foreach entry $order {
  lassign [dict get $classes [lindex $entry 0]] count worst ends
  lassign $ends start end
  report_checks -path_delay max -from $start -to $end -fields {slew cap fanout} -digits 1 \
    >> $out/class_paths.txt
}

report_tns
report_wns
puts "classes: [dict size $classes], endpoints: [llength $paths]"
