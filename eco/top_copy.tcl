source $::env(FLOW_DIR)/common.tcl

# The top's own layout does not change in release 1.3. Its database is written again from the
# base top's DEF, so that the frozen check compares two databases: it refuses a byte copy as
# the final layout itself. DEF carries no block properties and no dont_touch flags, so the
# first session lists them, with the core area, and the second sets them again.
read_views [list $::env(ENGINE_LEF)]
set out $::env(TOP_ECO_DIR)

switch $::env(PHASE) {
  state {
    read_db $::env(BASE_DIR)/final.odb
    set block [ord::get_db_block]
    set handle [open $out/restore.tcl w]
    puts $handle "odb::dbIntProperty_create \[ord::get_db_block\] spare_groups [[odb::dbIntProperty_find $block spare_groups] getValue]"
    puts $handle "odb::dbStringProperty_create \[ord::get_db_block\] spare_clocks [list [[odb::dbStringProperty_find $block spare_clocks] getValue]]"
    set core [$block getCoreArea]
    puts $handle [list set core_area [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
    puts $handle "set dont_touch_insts [list [lmap inst [$block getInsts] { expr {[$inst isDoNotTouch] ? [$inst getName] : [continue]} }]]"
    puts $handle "set dont_touch_nets [list [lmap net [$block getNets] { expr {[$net isDoNotTouch] ? [$net getName] : [continue]} }]]"
    close $handle
  }
  write {
    read_def $::env(BASE_DIR)/final.def
    set block [ord::get_db_block]
    source $out/restore.tcl
    foreach name $dont_touch_insts { [$block findInst $name] setDoNotTouch 1 }
    foreach name $dont_touch_nets { [$block findNet $name] setDoNotTouch 1 }
    # The core is the base's, which reaches past the rows that DEF would make it.
    $block setCoreArea [odb::new_Rect {*}$core_area]
    set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
    write_db $out/final.odb
    puts "top database written from the base DEF: [llength $dont_touch_insts] dont_touch instances, [llength $dont_touch_nets] dont_touch nets"
  }
  default { error "PHASE is state or write" }
}
puts "FLOW-DONE top_[string map {write copy} $::env(PHASE)]"
