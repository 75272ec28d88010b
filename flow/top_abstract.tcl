source $::env(FLOW_DIR)/common.tcl

# HAND-OFF VIEWS OF THE TOP
# One corner per session, as for the engine: with several corners loaded, write_timing_model
# gives every view the slow corner's clock-to-output, which would hide hold misses in the chip.
set corner $::env(CORNER)
read_views [list $::env(ENGINE_LEF)]
read_liberty $cell_lib($corner)
read_liberty $sram_lib($corner)
read_liberty $::env(ENGINE_LIB)
read_db $level_dir/final.odb

# The model leaves out the port drivers and the derates, which the chip applies itself, so
# the SDC is read with set_driving_cell turned into a no-op (write_timing_model would count the
# clock port's driving cell into every arc).
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
unset_timing_derate
read_spef $level_dir/final_$corner.spef

write_timing_model -library_name yvec_top_$corner -cell_name yvec_top $level_dir/yvec_top_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/yvec_top.lef
}
puts "FLOW-DONE top-abstract-$corner"
