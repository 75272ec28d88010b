source $::env(FLOW_DIR)/common.tcl

read_views [list $::env(ENGINE_LEF)]
read_corners [dict create slow $::env(ENGINE_LIB_SLOW) fast $::env(ENGINE_LIB_FAST)]
read_db $level_dir/08_clock.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_timing_setup
set block [ord::get_db_block]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# ANTENNA ECO
# A gate that diode repair left over the ratio takes the end of a long Metal2 run. A buffer
# two thirds of the way from the driver to that gate splits the run, so that each part meets
# the ratio on its own gates. It goes into the nearest free site, and only the two nets are
# routed again.
proc violating_pins {report} {
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set pins {}
  set pin_name ""
  foreach line $lines {
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} { continue }
    if {[string match *VIOLATED* $line] && [lsearch -exact $pins $pin_name] < 0} { lappend pins $pin_name }
  }
  return $pins
}

proc free_site {block master x y} {
  set width [$master getWidth]
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $y) > 40000} { continue }
    lappend candidates $row
  }
  set busy [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {abs([$box yMin] - $y) > 40000 || abs([$box xMin] - $x) > 60000} { continue }
    dict lappend busy [$box yMin] [list [$box xMin] [$box xMax]]
  }
  # The channels' placement blockages and the engines may hold rows too, and no cell may go
  # there.
  set blocked {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set best ""
  set best_distance 0
  foreach row $candidates {
    set box [$row getBBox]
    set row_y [$box yMin]
    for {set step -100} {$step <= 100} {incr step} {
      set spot_x [expr {[$box xMin] + (($x - [$box xMin]) / $site + $step) * $site}]
      if {$spot_x < [$box xMin] || $spot_x + $width > [$box xMax]} { continue }
      set free 1
      if {[dict exists $busy $row_y]} {
        foreach span [dict get $busy $row_y] {
          if {$spot_x - $site < [lindex $span 1] && $spot_x + $width + $site > [lindex $span 0]} { set free 0; break }
        }
      }
      foreach area $blocked {
        lassign $area x_min y_min x_max y_max
        if {$spot_x < $x_max && $spot_x + $width > $x_min && $row_y < $y_max && [$box yMax] > $y_min} { set free 0; break }
      }
      if {!$free} { continue }
      set distance [expr {abs($spot_x - $x) + abs($row_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $spot_x $row_y [$row getOrient]]
        set best_distance $distance
      }
    }
  }
  return $best
}

set eco_buffer sg13g2_buf_2
set buffer_master [[ord::get_db] findMaster $eco_buffer]
set diode_master [[ord::get_db] findMaster $cells_antenna]
set count 0
set diodes 0
set round 0
set markers 0

# Rerouting can lift another net over the ratio, so the ECO repeats up to three times.
while {1} {
  set report $level_dir/reports/eco_antennas_$round.rpt
  set violations [check_antennas -report_file $report]
  set pins [violating_pins $report]
  if {$violations > 0 && [llength $pins] == 0} { error "no violating pin read from $report" }
  if {$violations == 0 || $round == 3} { break }
  incr round

  global_route -start_incremental
  foreach pin_name $pins {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {\\ {}} $pin_name]] }
    if {$iterm eq "NULL"} { error "antenna report names $pin_name, not found" }
    set net [$iterm getNet]
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} { set driver $candidate }
    }
    if {$driver eq "NULL"} { error "no driver on [$net getName]" }
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$iterm getAvgXY] found pin_x pin_y
    set target_x [expr {round($driver_x + 2.0 * ($pin_x - $driver_x) / 3.0)}]
    set target_y [expr {round($driver_y + 2.0 * ($pin_y - $driver_y) / 3.0)}]
    # Where the two-thirds point has no free site within reach (over an engine or a channel's
    # placement blockage), a buffer beside the gate would only move the long wire to its own
    # input, so the gate gets a diode beside it instead.
    set spot [free_site $block $buffer_master $target_x $target_y]
    if {$spot eq ""} {
      set spot [free_site $block $diode_master $pin_x $pin_y]
      if {$spot eq ""} { error "no free site for a diode beside $pin_name" }
      lassign $spot spot_x spot_y orient
      incr diodes
      set diode [odb::dbInst_create $block $diode_master antenna_eco_diode_$diodes]
      [$diode findITerm A] connect $net
      $diode setOrient $orient
      $diode setLocation $spot_x $spot_y
      $diode setPlacementStatus PLACED
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      puts "round $round: diode [$diode getName] at [expr {$spot_x / 1000.0}] [expr {$spot_y / 1000.0}] beside $pin_name"
      continue
    }
    lassign $spot spot_x spot_y orient
    incr count
    set name antenna_eco_$count
    insert_buffer -buffer_cell $eco_buffer -load_pins [get_pins [$iterm getName]] \
      -location [list [expr {$spot_x / 1000.0}] [expr {$spot_y / 1000.0}]] -buffer_name $name -net_name ${name}_net
    set buffer NULL
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} { set buffer [$candidate getInst] }
    }
    if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $eco_buffer} { error "no buffer in front of $pin_name" }
    $buffer setOrient $orient
    $buffer setLocation $spot_x $spot_y
    $buffer setPlacementStatus PLACED
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts "round $round: buffer [$buffer getName] at [expr {$spot_x / 1000.0}] [expr {$spot_y / 1000.0}] before $pin_name"
  }
  global_connect
  global_route -end_incremental
  check_placement -verbose

  detailed_route -output_drc $level_dir/reports/eco_drc_$round.rpt -verbose 1
  set category [$block findMarkerCategory DRC]
  set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
}

# RECORD
set file [open $level_dir/reports/eco.txt w]
puts $file "antenna_buffers $count"
puts $file "antenna_diodes $diodes"
puts $file "eco_rounds $round"
puts $file "router_drc_markers $markers"
puts $file "antenna_nets $violations"
close $file
puts [exec cat $level_dir/reports/eco.txt]
if {$markers > 0} { error "the ECO route left $markers DRC markers" }
if {$violations > 0} { error "the ECO left $violations nets with antenna violations" }

finish_stage eco $level_dir/08_eco.odb [list yvec_engine $eco_buffer]
