source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top_procs.tcl

read_views [list $::env(ENGINE_LEF)]
read_corners [dict create slow $::env(ENGINE_LIB_SLOW) fast $::env(ENGINE_LIB_FAST)]
read_db $level_dir/08_diode.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_timing_setup

# FILL
# Plain fill only. Decap cells break the kit's Metal1 spacing rule (M1.b) beside some cells.
filler_placement $cells_fill
global_connect
check_placement -verbose

# HAND-OFF
# The database and the DEF are written before extraction, which drops the router's patches.
check_supplies
check_masters yvec_engine
write_db $level_dir/final.odb
write_def $level_dir/final.def
write_verilog -remove_cells $cells_fill $level_dir/final.v
write_sdc -no_timestamp $level_dir/final.sdc

# EXTRACTION
# The kit has one nominal set of OpenRCX rules. The slow and fast files carry its coupling and
# ground capacitance scaled by 1.12 and 0.88, the spread that sign-off applies to these rules.
# adjust_rc scales the extracted values, not the last adjusted ones.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $level_dir/final_typ.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $level_dir/final_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $level_dir/final_fast.spef

# TIMING WITH EXTRACTED PARASITICS
read_spef -corner slow $level_dir/final_slow.spef
read_spef -corner fast $level_dir/final_fast.spef
proc worst_slack {scene delay} {
  set worst 1e9
  foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
set report $level_dir/reports/final_timing.rpt
set file [open $report w]
puts $file "stage: final (extracted parasitics, propagated clocks, 5% OCV, engines as timing models)"
foreach {scene delay label} {slow max setup fast max setup slow min hold fast min hold} {
  puts $file [format "%-5s %-6s worst %7.3f ns" $scene $label [worst_slack $scene $delay]]
}
puts $file [format "setup tns %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $file [clock_pin_slew]
close $file
report_checks -path_delay max -scenes slow -group_path_count 1 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $level_dir/reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
puts [exec head -6 $report]

source $::env(FLOW_DIR)/spares.tcl; check_spares
puts "FLOW-DONE final"
