read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ENGINE
# The points are those of u_engine0, whose activity the workload gives. u_engine1 (MY) sees
# the same strap rows. The lower engines see them shifted, since the engine height plus the
# channel is no multiple of the 80 um strap pitch.
set engine [$block findInst u_engine0]
if {$engine == "NULL"} { error "no u_engine0 in $::env(TOP_ODB)" }
if {[$engine getOrient] != "R0"} { error "u_engine0 is [$engine getOrient], not R0" }
set engine_box [$engine getBBox]
set origin_x [$engine_box xMin]
set origin_y [$engine_box yMin]

proc microns {value} { return [format %.2f [expr {$value / double($::dbu)}]] }

# CROSSINGS
# Each TopMetal2 strap of a net that spans the engine, against each TopMetal1 pin shape of
# the same net, in the engine's own coordinates.
set lines {}
foreach net_name {VDD VSS} {
  set rows {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] != "TopMetal2"} { continue }
      if {[$shape xMin] > $origin_x || [$shape xMax] < [$engine_box xMax]} { continue }
      set centre [expr {([$shape yMin] + [$shape yMax]) / 2 - $origin_y}]
      if {$centre > 0 && $centre < [$engine_box yMax] - $origin_y} { lappend rows $centre }
    }
  }
  set columns {}
  foreach mterm [[$engine getMaster] getMTerms] {
    if {[$mterm getName] != $net_name} { continue }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] != "TopMetal1"} { continue }
        lappend columns [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  if {[llength $rows] == 0 || [llength $columns] == 0} { error "$net_name: no straps or no pins" }
  set points {}
  foreach column [lsort -integer -index 0 $columns] {
    lassign $column x low high
    foreach y [lsort -integer -unique $rows] {
      set point "\[\"TopMetal1\", [microns $x], [microns $y]\]"
      if {$y > $low && $y < $high && [lsearch -exact $points $point] < 0} { lappend points $point }
    }
  }
  lappend lines "sources.$net_name = \[" "  [join $points ",\n  "]," "\]"
  puts "$net_name: [llength $points] crossings of [llength [lsort -unique $rows]] straps and [llength $columns] pin shapes"
}

set file [open $::env(OUT) w]
puts $file [join $lines "\n"]
close $file
