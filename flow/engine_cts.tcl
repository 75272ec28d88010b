source $::env(FLOW_DIR)/common.tcl

read_views
read_corners
read_db $level_dir/05_scan.odb
read_sdc $::env(SDC)
set_timing_setup
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# SRAM CLOCK PINS
# The tree builder would give the two SRAMs a macro tree of their own, balanced only
# coarsely against the registers. Their clock pins are taken off the net here and hung on
# the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $sram_master} { continue }
  set pin [$inst findITerm A_CLK]
  lappend sram_clocks $pin
  $pin disconnect
}

# TREE
# The kit's Liberty allows a fanout of 8 on every net, clock nets too, so clusters hold at
# most 8 sinks. Left to itself the builder puts sg13g2_buf_16 at every level, which takes
# twice the area and clock power of an sg13g2_buf_8 trunk with sg13g2_buf_4 leaves. The
# smaller tree still brings every register within about 0.35 ns of the others. Clock gates
# are sinks of the root tree and get a tree of their own below.
clock_tree_synthesis -buf_list $cells_clock_buffers -root_buf sg13g2_buf_16 \
  -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -dont_use_dummy_load
set_propagated_clock [all_clocks]

# FANOUT SPLIT
# Below a clock gate whose registers stand in a narrow column, the builder drops the empty
# middle levels and leaves a buffer with 16 loads. Such a buffer gets a twin on the same input
# net, which takes the loads on its side, so the depth of the branch stays the same.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "INPUT"} { lappend loads $iterm }
  }
  return $loads
}
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set split_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $cells_clock_buffers [$master getName]] < 0} { continue }
  set net [[$inst findITerm X] getNet]
  if {$net == "NULL"} { continue }
  set loads [net_loads $net]
  if {[llength $loads] <= 8} { continue }
  set input_net [[$inst findITerm A] getNet]
  if {[llength [net_loads $input_net]] + ([llength $loads] - 1) / 8 > 8} {
    error "[$inst getName] drives [llength $loads] loads and its input net has no room for a twin"
  }

  set points [lmap iterm $loads { list $iterm {*}[pin_centre $iterm] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > \
    [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] ? 2 : 1}]
  set points [lsort -integer -index $axis $points]
  set groups [expr {([llength $loads] + 7) / 8}]
  for {set group 1} {$group < $groups} {incr group} {
    set members [lrange $points [expr {$group * [llength $points] / $groups}] \
      [expr {($group + 1) * [llength $points] / $groups - 1}]]
    incr split_count
    set twin [odb::dbInst_create $block $master "clkbuf_split_$split_count"]
    set twin_net [odb::dbNet_create $block "clknet_split_$split_count"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $input_net
    [$twin findITerm X] connect $twin_net
    set x 0
    set y 0
    foreach point $members {
      lassign $point iterm point_x point_y
      $iterm disconnect
      $iterm connect $twin_net
      set x [expr {$x + $point_x}]
      set y [expr {$y + $point_y}]
    }
    $twin setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $twin setPlacementStatus PLACED
  }
  puts "[$inst getName] had [llength $loads] loads: split into $groups buffers"
}
global_connect

# SRAM CLOCKS
# Each SRAM gets a leaf buffer of its own beside its clock pin, driven from the same net as
# the nearest leaf buffer of the registers, so the SRAM is clocked at the depth of the
# capture registers next to it.
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $cells_clock_buffers [[$inst getMaster] getName]] < 0} { continue }
  set net [[$inst findITerm X] getNet]
  if {$net == "NULL"} { continue }
  foreach iterm [net_loads $net] {
    if {[[$iterm getMTerm] getName] == "CLK" && [[$iterm getInst] findITerm SCD] != "NULL"} {
      lappend leaf_buffers [list $inst {*}[pin_centre [$inst findITerm X]]]
      break
    }
  }
}
foreach pin $sram_clocks {
  lassign [pin_centre $pin] x y
  set ranked [lsort -integer -index 0 [lmap leaf $leaf_buffers {
    lassign $leaf inst leaf_x leaf_y
    list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $inst
  }]]
  set sibling ""
  foreach entry $ranked {
    set candidate [lindex $entry 1]
    if {[llength [net_loads [[$candidate findITerm A] getNet]]] < 8} {
      set sibling $candidate
      break
    }
  }
  if {$sibling == ""} { error "no trunk net has room for the clock buffer of [[$pin getInst] getName]" }
  set name [[$pin getInst] getName]
  set buffer [odb::dbInst_create $block [$sibling getMaster] "clkbuf_sram_[string map {. _} $name]"]
  set buffer_net [odb::dbNet_create $block "clknet_sram_[string map {. _} $name]"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect [[$sibling findITerm A] getNet]
  [$buffer findITerm X] connect $buffer_net
  $pin connect $buffer_net
  set offset [expr {20 * $tech_dbu * ([[$pin getInst] getOrient] == "R0" ? -1 : 1)}]
  $buffer setLocation $x [expr {$y + $offset}]
  $buffer setPlacementStatus PLACED
  puts "$name/A_CLK gets [$buffer getName] beside [$sibling getName]"
}
global_connect

# BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival at the registers, which only the built
# tree gives, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_cts
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_check_types -max_fanout -max_slew -max_capacitance -violators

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
set report $level_dir/reports/cts_timing.rpt
set file [open $report w]
puts $file "stage: clock tree (placement parasitics, propagated clocks, 5% OCV)"
close $file
record_slack $report "after the tree, before repair"

# RESET AND DATA FAN-OUT
# The reset's buffer tree is repaired again now that the clock tree has taken its place.
repair_design -slew_margin 20 -max_wire_length $max_wire_length

# TIMING REPAIR
# Setup keeps 0.65 ns. At the 200 worst endpoints the placement estimate read setup up to
# 0.523 ns better than extraction (r19, 0.515 ns in r20), and the margin covers that with about
# 0.1 ns to spare.
set setup_margin 0.65
set hold_margin 0.05
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

# TIMING
estimate_parasitics -placement
record_slack $report "after repair (setup margin $setup_margin ns, hold margin $hold_margin ns)"
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 3 >> $report
puts [exec head -12 $report]
report_design_area
report_cell_usage

source $::env(FLOW_DIR)/spares.tcl; check_spares
finish_stage cts $level_dir/06_cts.odb
