# ============================================================================
# rail_fix.tcl : rows whose top rail lies on the notch edge
# ============================================================================
#
# The notch is blocked on every layer, and a row of the right arm whose top
# edge lies on the notch's bottom edge has its top rail on that edge. Where
# such a row stands alone between two banks, the grid has no M2 rail and
# no via there, so the M1 rail pins of the fill and end cells in it join
# no supply (PSM-0069). Those rows hold fill and end cells only: this step
# removes them, any grid rail piece on that edge and the rows, and fails
# if a logic cell stands in one. Also sourced after a repair round's fill.
# With the core polygon inset at the notch edges no row ends there and the
# step removes nothing. It stays until a routed, filled run shows both
# supplies connected without it.

proc kmc_rail_fix {} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set notch_x [expr {[$die xMax] / 2}]
  set notch_y [expr {[$die yMax] / 2}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] == $notch_y && [$box xMin] >= $notch_x } {
      lappend rows $row
    }
  }
  set cells 0
  set pieces 0
  foreach row $rows {
    set box [$row getBBox]
    set x0 [$box xMin]; set x1 [$box xMax]; set y0 [$box yMin]; set y1 [$box yMax]
    foreach inst [$block getInsts] {
      set ibox [$inst getBBox]
      if { [$ibox xMin] >= $x0 && [$ibox xMax] <= $x1 && [$ibox yMin] >= $y0 && [$ibox yMax] <= $y1 } {
        set master [[$inst getMaster] getName]
        if { ![regexp {^(FILLER|TAPCELL|DECAP)} $master] } {
          error "rail_fix: [$inst getName] ($master) stands in [$row getName]"
        }
        odb::dbInst_destroy $inst
        incr cells
      }
    }
    foreach name {VDD VSS} {
      foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
          if { [$sbox isVia] } {
            continue
          }
          if { [lsearch {M1 M2} [[$sbox getTechLayer] getName]] < 0 } {
            continue
          }
          if { [$sbox yMin] < $notch_y && [$sbox yMax] > $notch_y &&
               [$sbox xMin] >= $x0 && [$sbox xMax] <= $x1 } {
            odb::dbSBox_destroy $sbox
            incr pieces
          }
        }
      }
    }
    puts "rail_fix: removed [$row getName]"
    odb::dbRow_destroy $row
  }
  puts "rail_fix: [llength $rows] rows, $cells fill and end cells, $pieces rail pieces removed"
}
kmc_rail_fix
