source $::env(FLOW_DIR)/common.tcl

read_views
read_db $level_dir/08_eco.odb
set block [ord::get_db_block]

# FILL
# Plain fill cells only: the decap cells break M1.b next to routed Metal1.
filler_placement $cells_fill
global_connect
check_placement

# HAND-OFF FILES
# The database and the DEF are written ahead of extraction, which drops the router's patches.
check_supplies
check_masters [list $cells_antenna]
write_db $level_dir/final.odb
write_def $level_dir/final.def
write_verilog $level_dir/final.v

# EXTRACTION
# The kit's rules are nominal only. The slow and fast files scale every capacitance by the
# spread of the kit's maximum and minimum rule sets (plus and minus 12%), as sign-off does.
define_process_corner -ext_model_index 0 typ
extract_parasitics -ext_model_file $rcx_rules
write_spef $level_dir/final_typ.spef
set handle [open $level_dir/final_typ.spef]
set nominal [read $handle]
close $handle
if {[string first "*C_UNIT 1 PF" $nominal] < 0} { error "final_typ.spef has no C_UNIT line of 1 PF" }
foreach {corner scale} {slow 1.12 fast 0.88} {
  set handle [open $level_dir/final_$corner.spef w]
  puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $nominal]
  close $handle
}

# TIMING WITH EXTRACTED PARASITICS
define_corners slow typ fast
foreach corner {slow typ fast} {
  read_liberty -corner $corner $cell_lib($corner)
  read_liberty -corner $corner $sram_lib($corner)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_timing_setup
foreach corner {slow typ fast} {
  read_spef -corner $corner $level_dir/final_$corner.spef
}
write_sdc -no_timestamp $level_dir/final.sdc

set report $level_dir/reports/final_timing.rpt
set file [open $report w]
puts $file "stage: final (extracted parasitics, propagated clocks, 5% OCV)"
foreach name {slow typ fast} {
  set scene [sta::find_scene $name]
  puts $file "  $name setup_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]"
  puts $file "  $name setup_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]"
  puts $file "  $name hold_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]"
}
close $file
foreach name {slow typ fast} {
  report_checks -path_delay max -scenes $name -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $report
  report_checks -path_delay min -scenes $name -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec head -10 $report]
report_design_area
report_cell_usage

source $::env(FLOW_DIR)/spares.tcl; check_spares
puts "FLOW-DONE final"
