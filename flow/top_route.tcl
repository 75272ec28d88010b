source $::env(FLOW_DIR)/common.tcl

read_views [list $::env(ENGINE_LEF)]
read_corners [dict create slow $::env(ENGINE_LIB_SLOW) fast $::env(ENGINE_LIB_FAST)]
read_db $level_dir/07_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_timing_setup

# DETAILED ROUTE
# The router reads the global-route guides kept in the database. TopMetal2 stays power only.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
detailed_route -output_drc $level_dir/reports/route_drc.rpt -drc_report_iter_step 4 \
  -save_guide_updates -verbose 1

proc marker_count {report} {
  if {![file exists $report]} { error "the router wrote no marker report $report" }
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# ANTENNAS
# Each round of repair reruns the router on the nets that took diodes. One repair iteration a
# round, as the repair asks for on a detailed route.
set antenna_rounds 0
while {[check_antennas -report_file $level_dir/reports/route_antennas.rpt] > 0 && $antenna_rounds < 5} {
  incr antenna_rounds
  repair_antennas $cells_antenna -iterations 1 -ratio_margin 10
  puts "input pin nets folded again: [fold_pin_net_guides Metal2]"
  global_connect
  detailed_route -output_drc $level_dir/reports/route_drc.rpt -drc_report_iter_step 4 \
    -save_guide_updates -verbose 1
}
set antenna_nets [check_antennas -report_file $level_dir/reports/route_antennas.rpt]
set markers [marker_count $level_dir/reports/route_drc.rpt]

# RECORD
# The routed database is kept whatever the checks below find, for the diagnosis.
write_db $level_dir/08_route.attempt.odb
report_wire_length -net * -detailed_route -summary
set file [open $level_dir/reports/route.txt w]
puts $file "router_drc_markers $markers"
puts $file "antenna_nets $antenna_nets"
puts $file "antenna_repair_rounds $antenna_rounds"
close $file
puts [exec cat $level_dir/reports/route.txt]
if {$markers > 0} { error "detailed route left $markers DRC markers" }
# A few nets can stay over the ratio when the router joins every new diode on Metal3 while the
# gate takes a long Metal2 run (a feed-through register's D pin in runs r06 and r07). Up to two
# are listed and left to the antenna ECO stage; more stop the stage.
if {$antenna_nets > 2} { error "detailed route left $antenna_nets nets with antenna violations" }
if {$antenna_nets > 0} {
  set handle [open $level_dir/reports/route_antennas.rpt]
  set left [lsort -unique [regexp -all -inline -line {^Net: \S+} [read $handle]]]
  close $handle
  set file [open $level_dir/reports/route.txt a]
  puts $file "antenna_nets_left [join $left {, }]"
  close $file
  puts "WARNING: $antenna_nets nets left over the antenna ratio: [join $left {, }]"
}

source $::env(FLOW_DIR)/spares.tcl; check_spares
finish_stage route $level_dir/08_route.odb yvec_engine
