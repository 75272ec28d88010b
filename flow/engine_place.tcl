source $::env(FLOW_DIR)/common.tcl

read_views
read_corners
read_db $level_dir/03_pdn.odb
read_sdc $::env(SDC)
set_timing_setup
check_constraints

# Signals stay on Metal1 to Metal5, the block's own layers. Global routes start on Metal2 and
# Metal1 is left to pin access. Metal2 and Metal3 are derated most, because pin access crowds
# them.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.65 -pad_left 1 -pad_right 1

# SPARE CELLS
# Spare flops add loads to the reset net, so the groups go in before its repair.
source $::env(FLOW_DIR)/spares.tcl
insert_spares clk_core {} {u_issue. clk_core u_finish. clk_core}

source $::env(FLOW_DIR)/reset_tree.tcl
set reset_root [[[ord::get_db_block] findBTerm rst_core_n] getNet]
build_reset_tree $reset_root
build_wide_net_trees [list [$reset_root getName]]

# DESIGN REPAIR
estimate_parasitics -placement
repair_design -slew_margin 20 -max_wire_length $max_wire_length
repair_tie_fanout -separation 5 [lindex $cells_tie_low 0]/[lindex $cells_tie_low 1]
repair_tie_fanout -separation 5 [lindex $cells_tie_high 0]/[lindex $cells_tie_high 1]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

# TIMING
estimate_parasitics -placement
set report $level_dir/reports/place_timing.rpt
set file [open $report w]
puts $file "stage: placement (placement parasitics, 5% OCV, slow corner for setup)"
puts $file "worst_setup_slack_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $file "total_negative_slack_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $file "worst setup slack of each path group:"
close $file
report_checks -path_delay max -scenes slow -group_path_count 1 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $level_dir/reports/place_hold.rpt
report_design_area

# POWER GRID
# The drop is an estimate from default switching activity, fed along the TopMetal1 straps.
# Sign-off feeds the block at the top's TopMetal2 crossings with the workload's activity.
set ir_report $level_dir/reports/place_ir.rpt
file delete $ir_report
tee -file $ir_report -append { report_power -corner slow }
foreach net {VDD VSS} {
  check_power_grid -net $net
  tee -file $ir_report -append "analyze_power_grid -net $net -corner slow -source_type STRAPS"
}

check_spare_reach
check_spares
write_def $level_dir/04_place.def
finish_stage place $level_dir/04_place.odb
