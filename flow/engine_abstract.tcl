source $::env(FLOW_DIR)/common.tcl

# One corner per session. With both loaded, write_timing_model gives every view the slow
# corner's clock-to-output, which would hide hold misses at the top.
set corner $::env(CORNER)
read_views
read_liberty $cell_lib($corner)
read_liberty $sram_lib($corner)

# The hand-off views come from the routed engine with its extracted parasitics. Until the
# back end has run, the top starts from views of the placed engine.
set stage placed
if {[info exists ::env(VIEW_STAGE)]} { set stage $::env(VIEW_STAGE) }
switch $stage {
  placed { read_db $level_dir/04_place.odb }
  final { read_db $level_dir/final.odb }
  default { error "VIEW_STAGE is placed or final, not $stage" }
}

# The model leaves out the port drivers and the derates, which the top applies itself.
# write_timing_model would count the clock port's driving cell into every arc, and neither
# set_input_transition nor set_drive removes a driving cell, so the SDC is read with
# set_driving_cell turned into a no-op.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built [expr {$stage == "final"}]
read_sdc $::env(SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
unset_timing_derate

if {$stage == "final"} {
  read_spef $level_dir/final_$corner.spef
} else {
  source $::env(TECH_DIR)/rc_yvec_engine.tcl
  estimate_parasitics -placement
}

write_timing_model -library_name yvec_engine_$corner -cell_name yvec_engine $level_dir/yvec_engine_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/yvec_engine.lef
}

puts "FLOW-DONE abstract-$corner"
