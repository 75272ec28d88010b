source $::env(FLOW_DIR)/common.tcl

# One corner per session. With both loaded, write_timing_model gives every view the slow
# corner's clock-to-output, which would hide hold misses at the top.
set corner $::env(CORNER)
read_views
read_liberty $cell_lib($corner)
read_liberty $sram_lib($corner)
read_db $level_dir/04_place.odb
read_sdc $::env(SDC)
source $::env(TECH_DIR)/rc.tcl

# The model leaves out the port drivers and the derates. The top applies its own, and the
# driving cell would otherwise be counted into every input arc.
set_input_transition 0 [delete_from_list [all_inputs] [get_ports clk_core]]
estimate_parasitics -placement

write_timing_model -library_name yvec_engine_$corner -cell_name yvec_engine $level_dir/yvec_engine_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/yvec_engine.lef
}

puts "FLOW-DONE abstract-$corner"
