# Placed cells of a level's database by kind, as the README and the run records count them.
source $::env(TECH_DIR)/cells.tcl
source [file dirname [info script]]/../flow/spare_plan.tcl
read_db $::env(ODB)
set counts [dict create placed 0 logic 0 spares 0 spare_ties 0 buffers 0 delay_cells 0 diodes 0 ties 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || $master in $cells_fill || $master in $cells_decap} { continue }
  dict incr counts placed
  set spare [string match "${spare_prefix}*" [$inst getName]]
  if {$spare && $master in $cells_tie} {
    dict incr counts spare_ties
  } elseif {$spare} {
    dict incr counts spares
  } elseif {[string match sg13g2_dlygate* $master]} {
    dict incr counts delay_cells
  } elseif {[string match sg13g2_buf_* $master]} {
    dict incr counts buffers
  } elseif {$master in $cells_antenna} {
    dict incr counts diodes
  } elseif {$master in $cells_tie} {
    dict incr counts ties
  } else {
    dict incr counts logic
  }
}
dict for {kind count} $counts { puts [format "%-12s %6d" $kind $count] }
