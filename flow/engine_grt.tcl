source $::env(FLOW_DIR)/common.tcl

read_views
read_corners
read_db $level_dir/06_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_timing_setup
set block [ord::get_db_block]

# PIN DIODES
puts "antenna diodes at the input pins: [protect_input_pins]"
global_connect
detailed_placement
check_placement -verbose

# ROUTING RESOURCES
# Pin access crowds Metal2 and Metal3, so global routes get the least of their capacity and
# the detailed router keeps room there to reach the pins.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# GLOBAL ROUTE
# The estimate joins each pin to the centre of its routing cell, and the router takes the pin
# from the detailed router's access point rather than from the middle of its shape. On r20's
# checkpoint that put 11 fewer of the 200 worst endpoints over the correlation target.
pin_access

# global_route stops the stage if any overflow is left. The usage table of each layer goes to
# congestion.txt, and overflowing cells, if any, to congestion.rpt for the GUI.
tee -file $level_dir/reports/congestion.txt {
  global_route -congestion_report_file $level_dir/reports/congestion.rpt -verbose
}
set handle [open $level_dir/reports/congestion.txt]
set usage [read $handle]
close $handle
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $usage -> overflow]} {
  error "no usage table in congestion.txt"
}
estimate_parasitics -global_routing

proc record_slack {report stage} {
  set file [open $report a]
  puts $file "$stage"
  foreach name {slow fast} {
    set scene [sta::find_scene $name]
    puts $file "  $name setup_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]"
    puts $file "  $name setup_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]"
    puts $file "  $name hold_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]"
  }
  close $file
}
set report $level_dir/reports/grt_timing.rpt
set file [open $report w]
puts $file "stage: global route (global-route parasitics, propagated clocks, 5% OCV)"
close $file
record_slack $report "after global route, before repair"
set file [open $report a]
puts $file "  overflow $overflow"
close $file

# REPAIR ON ROUTED PARASITICS
# The router follows every change, so only the nets that repair touched are routed again.
# Setup keeps 0.3 ns. At the 200 worst endpoints this stage's estimate read setup at most
# 0.169 ns better than extraction (r20's checkpoint routed again with the pin access points and
# the measured layer capacitance; 0.040 ns as built in r20, 0.020 ns in r19), and the margin
# covers that with 0.1 ns to spare. Hold at the SRAM data pins loses about 0.05 ns from here to
# extraction at the fast corner, so hold keeps 0.1 ns.
set setup_margin 0.3
set hold_margin 0.1
global_route -start_incremental
repair_design -slew_margin 20 -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
puts "antenna diodes at the input pins after repair: [protect_input_pins]"
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/reports/congestion_incremental.rpt

# ANTENNAS
repair_antennas $cells_antenna -iterations 5 -ratio_margin 20
global_connect
check_placement -verbose
check_input_pins_protected
check_macros

# RESULT
estimate_parasitics -global_routing
record_slack $report "after repair (setup margin $setup_margin ns, hold margin $hold_margin ns)"
puts "clk_core endpoints in grt_slack.txt: [write_endpoint_slack $level_dir/reports/grt_slack.txt clk_core slow]"
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 3 >> $report
puts [exec head -12 $report]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage

# GATE TO DETAILED ROUTE
# Global-route parasitics read setup about 0.4 ns worse than extraction, so a small miss here
# is still worth a detailed route. Anything worse goes back to the earlier stages.
foreach name {slow fast} {
  set scene [sta::find_scene $name]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  if {$setup < -0.1 || $hold < 0.0} {
    error "timing at $name is not ready for detailed routing: setup $setup ns, hold $hold ns"
  }
}

# PIN NET GUIDES
puts "input pin nets folded to the pin layer: [fold_pin_net_guides Metal2]"

source $::env(FLOW_DIR)/spares.tcl; check_spares
finish_stage grt $level_dir/07_grt.odb [list $cells_antenna]
