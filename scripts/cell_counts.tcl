# Placed cells of a level's database by kind, as the README and the run records count them.
source $::env(TECH_DIR)/cells.tcl
source [file dirname [info script]]/../flow/spare_plan.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kinds {placed logic spares spare_ties buffers delay_cells diodes ties}
set counts [dict create]
set areas [dict create]
foreach kind $kinds {
  dict set counts $kind 0
  dict set areas $kind 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || $name in $cells_fill || $name in $cells_decap} { continue }
  set spare [string match "${spare_prefix}*" [$inst getName]]
  if {$spare && $name in $cells_tie} {
    set kind spare_ties
  } elseif {$spare} {
    set kind spares
  } elseif {[string match sg13g2_dlygate* $name]} {
    set kind delay_cells
  } elseif {[string match sg13g2_buf_* $name]} {
    set kind buffers
  } elseif {$name in $cells_antenna} {
    set kind diodes
  } elseif {$name in $cells_tie} {
    set kind ties
  } else {
    set kind logic
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  foreach counted [list placed $kind] {
    dict incr counts $counted
    dict set areas $counted [expr {[dict get $areas $counted] + $area}]
  }
}
puts [format "%-12s %6s %12s" kind cells area_um2]
foreach kind $kinds { puts [format "%-12s %6d %12.1f" $kind [dict get $counts $kind] [dict get $areas $kind]] }
