source $::env(FLOW_DIR)/common.tcl

read_views
read_db $level_dir/07_grt.odb
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# DETAILED ROUTE
# The router keeps its markers in the database, and a missing category means it did not finish.
proc route {round} {
  detailed_route -output_drc $::level_dir/reports/route_drc_$round.rpt -droute_end_iter 64 -verbose 1
  set category [$::block findMarkerCategory DRC]
  if {$category == "NULL"} { error "detailed_route left no DRC marker category" }
  set count [$category getMarkerCount]
  puts "route round $round: $count router DRC markers"
  return $count
}

set markers [route 1]

# ANTENNAS
# A diode counts for a gate only from the layer that joins it. A few gates whose driver the
# router joined over Metal5 came out about 5% over the ratio on that reading while
# check_antennas passed them, so the first round repairs to a 20% margin.
proc diode_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] == $::cells_antenna} { incr count }
  }
  return $count
}
set round 1
set diodes [diode_count]
repair_antennas $cells_antenna -iterations 1 -ratio_margin 20
if {[diode_count] > $diodes} {
  puts "antenna margin round: [expr {[diode_count] - $diodes}] diodes"
  puts "input pin nets folded again: [fold_pin_net_guides Metal2]"
  global_connect
  check_placement
  incr round
  set markers [route $round]
}

# Diodes go in where the routed wires still break the ratio, and the touched nets are
# routed again. After three more rounds any net left over the ratio stops the stage.
set limit [expr {$round + 3}]
set antennas [check_antennas -report_file $level_dir/reports/antenna_$round.rpt]
while {$antennas > 0 && $round < $limit} {
  puts "antenna round $round: $antennas nets over the ratio"
  repair_antennas $cells_antenna -iterations 5
  puts "input pin nets folded again: [fold_pin_net_guides Metal2]"
  global_connect
  check_placement
  incr round
  set markers [route $round]
  set antennas [check_antennas -report_file $level_dir/reports/antenna_$round.rpt]
}

# LAST MARKERS
# A short against a supply strap can outlast every iteration of the router. The signal nets
# that the markers name lose their wires and are routed again from their guides, once.
if {$markers > 0} {
  set handle [open $level_dir/reports/route_drc_$round.rpt]
  set named [regexp -all -inline {net:(\S+)} [read $handle]]
  close $handle
  set rerouted {}
  foreach {match name} $named {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [lsearch -exact $rerouted $name] >= 0} { continue }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted $name
  }
  puts "nets routed again: [join $rerouted {, }]"
  if {[llength $rerouted] > 0} {
    incr round
    set markers [route $round]
    set antennas [check_antennas -report_file $level_dir/reports/antenna_$round.rpt]
  }
}

set file [open $level_dir/reports/route.txt w]
puts $file "router_drc_markers $markers"
puts $file "antenna_violating_nets $antennas"
puts $file "route_rounds $round"
close $file
puts [exec cat $level_dir/reports/route.txt]
if {$markers > 0} { error "$markers router DRC markers left" }
if {$antennas > 0} { error "$antennas nets still break the antenna rule" }

source $::env(FLOW_DIR)/spares.tcl; check_spares
finish_stage route $level_dir/08_route.odb [list $cells_antenna]
