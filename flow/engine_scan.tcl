source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/spares.tcl

read_views
read_corners
read_db $level_dir/04_place.odb
read_sdc $::env(SDC)
set_timing_setup
set block [ord::get_db_block]

# CHAIN MEMBERS
# Placement repair may have sized a scan flop up, so every flop with a scan data pin counts.
# Spare flops keep their scan inputs tied and stay out of the chains.
set chain_count 6
set chain_limit 600
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] == "NULL"} { continue }
  if {[spare_is_spare $inst]} {
    incr spare_flops
    continue
  }
  lappend flops $inst
}
puts "spare flops left out of the chains: $spare_flops"
proc flop_names {cells} {
  set names {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[get_property $cell ref_name] != $::sram_master && ![string match ${::spare_prefix}* $name]} { lappend names $name }
  }
  return $names
}
set registers [flop_names [all_registers -edge_triggered -cells]]
if {[llength $registers] != [llength $flops]} {
  error "[llength $registers] registers but [llength $flops] scan flops: some flop was not replaced"
}
set core_clocked [flop_names [all_registers -edge_triggered -cells -clock [get_clocks clk_core]]]
if {[llength $core_clocked] != [llength $flops]} {
  error "only [llength $core_clocked] of [llength $flops] scan flops are clocked by clk_core"
}
if {[llength $flops] > $chain_count * $chain_limit} {
  error "[llength $flops] flops do not fit into $chain_count chains of $chain_limit"
}

# ORDER BY LOCATION
# The flops are cut into six horizontal strips of equal count, north to south. Each strip is
# walked as a snake over an even number of sub-rows about one flop pitch tall, so that both
# ends of every chain lie at the west edge next to the scan pins.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set points {}
foreach inst $flops {
  lappend points [list $inst {*}[centre $inst]]
}
set points [lsort -integer -decreasing -index 2 $points]

set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {[llength $points] / $chain_count + ($chain < [llength $points] % $chain_count)}]
  set strip [lrange $points $start [expr {$start + $size - 1}]]
  incr start $size

  set xs [lsort -integer [lmap point $strip { lindex $point 1 }]]
  set ys [lsort -integer [lmap point $strip { lindex $point 2 }]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set pitch [expr {sqrt(double($width) * $height / $size)}]
  set rows [expr {max(2, 2 * round($height / $pitch / 2.0))}]

  set order {}
  for {set row 0} {$row < $rows} {incr row} {
    set first [expr {$row * $size / $rows}]
    set last [expr {($row + 1) * $size / $rows - 1}]
    set members [lsort -integer -index 1 [lrange $strip $first $last]]
    if {$row % 2} { set members [lreverse $members] }
    lappend order {*}[lmap point $members { lindex $point 0 }]
  }
  lappend chains $order
}

# Flop names come from flat synthesis, so a synchronizer's first stage has stage1 in its name.
# A chain that would end on one ends a flop later instead.
set checked {}
foreach order $chains {
  if {[string match *stage1* [[lindex $order end] getName]]} {
    if {[string match *stage1* [[lindex $order end-1] getName]]} {
      error "chain ends on two synchronizer stages [[lindex $order end] getName]"
    }
    set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
  }
  lappend checked $order
}
set chains $checked

# STITCH
# Each scan_out port loses the tie cell that held it low and joins the last flop's output.
# buffer_ports then separates every port from the logic.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm == "NULL"} { error "no port $name" }
  return [$bterm getNet]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$bterm getNet]
  foreach iterm [$tie_net getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $cells_tie [[$inst getMaster] getName]] < 0} {
      error "scan_out\[$chain\] is driven by [$inst getName], not by a tie cell"
    }
    odb::dbInst_destroy $inst
  }
  $bterm connect $previous
  odb::dbNet_destroy $tie_net
}

# PORT BUFFERS
# Every port but the clock gets its own buffer at the pin, as sign-off requires of a port
# that switches.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
global_connect

# REPAIR AND LEGALIZE
# The ends of the chains run up to a strip height to the pins.
estimate_parasitics -placement
repair_design -slew_margin 20 -max_wire_length $max_wire_length
detailed_placement
check_placement -verbose
check_macros

# CHAIN LISTING
set listing [open $level_dir/reports/scan_chains.txt w]
puts $listing [format "%-6s %-9s %-7s %-40s %s" chain clock length first last]
set order_file [open $level_dir/reports/scan_order.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  puts $listing [format "%-6d %-9s %-7d %-40s %s" $chain clk_core [llength $order] \
    [string map {\\ {}} [[lindex $order 0] getName]] [string map {\\ {}} [[lindex $order end] getName]]]
  set position 0
  foreach inst $order {
    puts $order_file "$chain [incr position] [string map {\\ {}} [$inst getName]]"
  }
}
close $listing
close $order_file
puts [exec cat $level_dir/reports/scan_chains.txt]

# TIMING
estimate_parasitics -placement
check_constraints
set report [open $level_dir/reports/scan_timing.rpt w]
puts $report "stage: scan (placement parasitics, ideal clocks)"
puts $report "worst_setup_slack_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $report "total_negative_slack_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $report "worst_hold_slack_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $report
puts [exec cat $level_dir/reports/scan_timing.rpt]
report_design_area

check_spares
finish_stage scan $level_dir/05_scan.odb
