source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top_procs.tcl
source $::env(FLOW_DIR)/branch_align.tcl

read_views [list $::env(ENGINE_LEF)]
read_corners [dict create slow $::env(ENGINE_LIB_SLOW) fast $::env(ENGINE_LIB_FAST)]
read_db $level_dir/05_scan.odb
read_sdc $::env(SDC)
set_timing_setup
set block [ord::get_db_block]

# CLOCK TRUNK
# clk_core enters on the west edge, 700 um of channel away from its sinks, and no cell can
# stand in the channel. Its port buffer sits in the west buffer strip and drives the channel
# to a trunk buffer at the spine's edge, and the tree grows from there. Left to the tree
# builder, the trunk and the delay buffers in it land in the channel and cannot be legalized.
set engine_boxes [lmap name {u_engine0 u_engine1 u_engine2 u_engine3} {[$block findInst $name] getBBox}]
set spine_west [tcl::mathfunc::max {*}[lmap box $engine_boxes {
  expr {[$box xMax] < [[$block getDieArea] xMax] / 2 ? [$box xMax] : 0}}]]
set spine_east [tcl::mathfunc::min {*}[lmap box $engine_boxes {
  expr {[$box xMin] > [[$block getDieArea] xMax] / 2 ? [$box xMin] : [[$block getDieArea] xMax]}}]]
set trunk_offset [expr {round(6.0 * $tech_dbu)}]
set trunks 0
foreach clock {clk_core clk_ring clk_ft} {
  set port [$block findBTerm $clock]
  set pin_box [$port getBBox]
  if {[$pin_box xMin] >= $spine_west && [$pin_box xMax] <= $spine_east} { continue }
  set west [expr {[$pin_box xMax] < $spine_west}]
  set pin_x [expr {$west ? [$pin_box xMin] : [$pin_box xMax]}]
  set edge_x [expr {$west ? $spine_west + $trunk_offset : $spine_east - $trunk_offset}]

  set port_net [$port getNet]
  set root_net [odb::dbNet_create $block ${clock}_root]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  set trunk_net [odb::dbNet_create $block ${clock}_trunk]
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${clock}_port_buffer]
  set trunk_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] ${clock}_trunk_buffer]
  [$port_buffer findITerm A] connect $port_net
  [$port_buffer findITerm X] connect $trunk_net
  [$trunk_buffer findITerm A] connect $trunk_net
  [$trunk_buffer findITerm X] connect $root_net
  $port_buffer setLocation $pin_x [$pin_box yMin]
  $trunk_buffer setLocation $edge_x [$pin_box yMin]
  foreach inst [list $port_buffer $trunk_buffer] { $inst setPlacementStatus PLACED }
  incr trunks
}
global_connect
detailed_placement
puts "clock trunks built: $trunks"

# SPARE FLOP TREE
# The spare flops stand on the spare grid over the whole spine, while the ungated registers
# stand in its middle. On the register tree they stretch it over the die's height and make
# its latest leaves late. They move to a net of their own behind one buffer beside the root,
# so the tree builder gives them a tree of their own and balances its latency with the rest.
set spare_root [$block findNet clk_core_root]
if {$spare_root == "NULL"} { error "no clk_core_root net" }
set spare_net [odb::dbNet_create $block clk_core_spares]
$spare_net setSigType CLOCK
set spare_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clk_core_spare_buffer]
[$spare_buffer findITerm A] connect $spare_root
[$spare_buffer findITerm X] connect $spare_net
set moved 0
foreach iterm [$spare_root getITerms] {
  set inst [$iterm getInst]
  if {![string match eco_spare_g*_flop_* [$inst getName]] || [[$iterm getMTerm] getName] != "CLK"} { continue }
  $iterm disconnect
  $iterm connect $spare_net
  incr moved
}
set trunk_box [[$block findInst clk_core_trunk_buffer] getBBox]
$spare_buffer setLocation [$trunk_box xMin] [expr {[$trunk_box yMax] + round(2 * $tech_dbu)}]
$spare_buffer setPlacementStatus PLACED
global_connect
detailed_placement
puts "spare flops on their own clk_core tree: $moved"

# CLOCK TREES
# The Liberty fanout limit of 8 holds on clock nets too, so leaf clusters take at most 8
# sinks. The engines' clk_core pins are sinks with the insertion delay that their timing
# model gives, and the tree builder delays the top's registers to match it. The registers at
# the engine ports then see the same edge as the engines' own registers. Leaf buffers are
# sg13g2_buf_8: with sg13g2_buf_4 two clock pins reached 160 ps of slew at the typical
# corner, over the 150 ps that sign-off allows.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cells_clock_buffers -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_8 -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 50 -distance_between_buffers 100 -dont_use_dummy_load -repair_clock_nets

# WIDE CLOCK NETS
# Where a gated group stands in a narrow strip, the builder skips the short middle levels and
# one buffer drives 16 leaf buffers. Each extra group of 8 loads, taken in order along the
# strip, moves to a copy of that buffer on the same input, so the branch keeps its depth.
set copies 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $cells_clock_buffers [[$inst getMaster] getName]] < 0} { continue }
  set output_net [[$inst findITerm X] getNet]
  if {$output_net == "NULL" || [$output_net getSigType] != "CLOCK" || [llength [input_loads $output_net]] <= 8} { continue }
  set input_net [[$inst findITerm A] getNet]
  set loads {}
  foreach iterm [input_loads $output_net] {
    set box [$iterm getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set spread_x [expr {[tcl::mathfunc::max {*}[lmap load $loads {lindex $load 1}]] - [tcl::mathfunc::min {*}[lmap load $loads {lindex $load 1}]]}]
  set spread_y [expr {[tcl::mathfunc::max {*}[lmap load $loads {lindex $load 2}]] - [tcl::mathfunc::min {*}[lmap load $loads {lindex $load 2}]]}]
  set loads [lsort -integer -index [expr {$spread_y > $spread_x ? 2 : 1}] $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  if {[llength [input_loads $input_net]] + $groups - 1 > 8} {
    error "[$inst getName] drives [llength $loads] loads and its input net has no room for copies"
  }
  for {set group 1} {$group < $groups} {incr group} {
    incr copies
    set copy [odb::dbInst_create $block [$inst getMaster] clkbuf_copy_$copies]
    set copy_net [odb::dbNet_create $block clknet_copy_$copies]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm X] connect $copy_net
    set members [lrange $loads [expr {$group * [llength $loads] / $groups}] [expr {($group + 1) * [llength $loads] / $groups - 1}]]
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
}
puts "clock buffers copied to keep a fanout of 8: $copies"

# LONG CLOCK NETS
# The builder leaves a few branch nets whose register loads stand far from their driver: on
# the first routed top, clknet_5_10_0 and clknet_5_24_0 of clk_core reached four port
# registers each 450 to 730 um away, and those pins read 202 ps of clock slew at the typical
# corner, over the 150 ps that sign-off allows. Register and clock-gate clock pins more than
# 150 um from their driver move to chains of sg13g2_buf_8 repeaters, at most 250 um apart, on
# the line to each load group's centre; the last repeater stands at that centre. The tree's
# branch nets between buffers keep their wires. With one chain for all far loads of a net, the
# second routed top still read 163 ps at one register, whose net joined loads 1,150 um apart.
# Chains hung below the branch driver clocked their registers two to four buffers late, and
# release 1.1 lost 0.63 ns of setup slack to it on the path from last_grant[1] of the output
# merge to the spare words.

# The far loads' chain replaces tree levels instead of adding to them. It starts on the
# branch net from which the chain's repeaters bring the loads to the same number of cells
# as the other registers of their branch, so they keep the builder's balance. The branch net
# must keep a fanout of 8, and a chain never passes a clock gate. Where no branch net
# qualifies, the chain starts on the highest one found and the loads come late.
proc parent_net {net} {
  set driver [net_driver $net]
  if {$driver == "NULL" || [[[$driver getInst] getMaster] getName] ni $::cells_clock_buffers} { return NULL }
  return [[[$driver getInst] findITerm A] getNet]
}

proc cells_above {net} {
  set cells 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver == "NULL"} { break }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[[$inst getMaster] getName] in $::cells_clock_gates ? "CLK" : "A"}]]
    if {$input == "NULL" || [$input getNet] == "NULL"} { break }
    incr cells
    set net [$input getNet]
  }
  return $cells
}

# The most common number of cells above the registers below a net, leaving out the far loads.
# A net without other registers below it takes the count from its parent.
proc sink_depth {net skip} {
  set counts {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [input_loads $current] {
      if {$iterm in $skip} { continue }
      set master [[[$iterm getInst] getMaster] getName]
      if {$master in $::cells_clock_buffers || $master in $::cells_clock_gates} {
        set output [[$iterm getInst] findITerm [expr {$master in $::cells_clock_gates ? "GCLK" : "X"}]]
        if {[$output getNet] != "NULL"} { lappend pending [$output getNet] }
      } elseif {[[$iterm getMTerm] getName] == "CLK"} {
        dict incr counts [cells_above $current]
      }
    }
  }
  if {[dict size $counts] == 0} {
    set parent [parent_net $net]
    if {$parent == "NULL"} { return [cells_above $net] }
    return [sink_depth $parent $skip]
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
}

# A clock gate's registers stand below it, and the gate's clock pin is balanced for them.
proc cells_below {iterm above} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ni $::cells_clock_gates} { return 0 }
  return [expr {[sink_depth [[$inst findITerm GCLK] getNet] {}] - $above}]
}

proc chain_start {net depth x y} {
  set found {}
  for {set branch $net} {$branch != "NULL"} {set branch [parent_net $branch]} {
    lassign [pin_centre [net_driver $branch]] driver_x driver_y
    set length [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set count [expr {$depth - [cells_above $branch]}]
    set needed [expr {max(1, int(ceil($length / $::repeater_step)))}]
    if {$branch != $net && [llength [input_loads $branch]] >= 8} { continue }
    set found [list $branch [expr {max($count, $needed)}] $length]
    if {$count >= $needed} { break }
  }
  if {$found == {}} { error "no branch above [$net getName] can take a repeater chain" }
  return $found
}

set far_reach [expr {150 * $tech_dbu}]
set repeater_step [expr {250.0 * $tech_dbu}]
set repeaters 0
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} { continue }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "OUTPUT"} { set driver $iterm }
  }
  if {$driver == "NULL"} { continue }
  lassign [pin_centre $driver] driver_x driver_y
  set far {}
  foreach iterm [input_loads $net] {
    if {[[$iterm getMTerm] getName] != "CLK"} { continue }
    lassign [pin_centre $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_reach} {
      lappend far [list $iterm $x $y [cells_below $iterm [cells_above $net]]]
    }
  }
  if {[llength $far] == 0} { continue }
  # Far loads on opposite sides of the driver would pull one chain to a centre that serves
  # neither, so they form groups, each within 150 um of its first member, and each group gets
  # a chain of its own. Clock gates and registers go in separate groups.
  set groups {}
  foreach load $far {
    lassign $load iterm x y below
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex [lindex $groups $index] 0] seed seed_x seed_y seed_below
      if {$below == $seed_below && abs($x - $seed_x) + abs($y - $seed_y) <= $far_reach} {
        lset groups $index [concat [lindex $groups $index] [list $load]]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend groups [list $load] }
  }
  foreach group $groups {
    set centre_x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    set depth [expr {[sink_depth $net [lmap load $far {lindex $load 0}]] - [lindex $group 0 3]}]
    lassign [chain_start $net $depth $centre_x $centre_y] branch count length
    lassign [pin_centre [net_driver $branch]] start_x start_y
    set feed $branch
    for {set step 1} {$step <= $count} {incr step} {
      incr repeaters
      set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_repeater_$repeaters]
      set repeater_net [odb::dbNet_create $block clknet_repeater_$repeaters]
      $repeater_net setSigType CLOCK
      [$repeater findITerm A] connect $feed
      [$repeater findITerm X] connect $repeater_net
      set x [expr {round($start_x + ($centre_x - $start_x) * double($step) / $count)}]
      set y [expr {round($start_y + ($centre_y - $start_y) * double($step) / $count)}]
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      set feed $repeater_net
    }
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $feed
    }
    lappend long_nets [format "%s (%d loads, %.0f um, %d repeaters from %s, registers %d cells deep, neighbours %d)" \
      [$net getName] [llength $group] [expr {$length / $tech_dbu}] $count [$branch getName] \
      [expr {[cells_above $feed] + [lindex $group 0 3]}] [expr {$depth + [lindex $group 0 3]}]]
  }
}
puts "load groups given repeaters: [llength $long_nets]"
foreach line $long_nets { puts "  $line" }
global_connect
clear_channels
detailed_placement

# Port budgets count from the registers' mean clock arrival, so the constraints are read
# again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_skew -setup -digits 3 > $level_dir/reports/cts_skew.rpt
report_clock_skew -hold -digits 3 >> $level_dir/reports/cts_skew.rpt

# ENGINE ALIGNMENT
align_clock_branches
read_sdc $::env(SDC)
estimate_parasitics -placement
set file [open $level_dir/reports/cts_latency.rpt w]
puts $file [format "%-6s %-10s %-10s %-10s %-10s %s" corner registers pin insertion engine difference]
foreach {corner lib kind edge} [list slow $::env(ENGINE_LIB_SLOW) max arrival_max_rise fast $::env(ENGINE_LIB_FAST) min arrival_min_rise] {
  set pins [get_pins {u_engine0/clk_core u_engine1/clk_core u_engine2/clk_core u_engine3/clk_core}]
  set pin_mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin $edge}]] / 4.0}]
  set insertion [insertion_delay $lib $kind]
  set registers [mean_clock_arrival clk_core $corner]
  puts $file [format "%-6s %-10.3f %-10.3f %-10.3f %-10.3f %.3f" $corner $registers $pin_mean $insertion \
    [expr {$pin_mean + $insertion}] [expr {$pin_mean + $insertion - $registers}]]
}
close $file
puts [exec cat $level_dir/reports/cts_latency.rpt]

proc slack_line {label} {
  return [format "%-28s setup %7.3f ns  tns %9.3f ns  hold %7.3f ns" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
set summary [list [slack_line "tree built"]]

# CLOCK NET FANOUT
check_clock_fanout

# TIMING REPAIR
# Setup keeps 0.65 ns. At the 200 worst endpoints the placement estimate read setup up to
# 0.507 ns better than extraction (r20, 0.286 ns in r19), and the margin covers that with about
# 0.1 ns to spare. Hold is repaired at the fast corner with a margin that covers the change to
# extracted parasitics.
# The wire from each pin to its port buffer is kept as it is. Hold repair would otherwise put
# its delay cells at the pin, in the full buffer strip at the die edge, rather than in the
# spine before the register.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} { $net setDoNotTouch 1 }
}
puts "channel nets held from wire-length repair: [repair_design_by_channel -slew_margin 30 -cap_margin 20]"
repair_timing -setup -setup_margin 0.65 -skip_buffer_removal
lappend summary [slack_line "setup repaired"]
repair_timing -hold -hold_margin 0.1 -skip_buffer_removal
lappend summary [slack_line "hold repaired"]
global_connect

# LEGALIZE
clear_channels
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

# REPORTS
estimate_parasitics -placement
lappend summary [slack_line "legalized"]
lappend summary [clock_pin_slew]
set report $level_dir/reports/cts_timing.rpt
set file [open $report w]
puts $file "stage: clock tree (placement parasitics, propagated clocks, 5% OCV)"
puts $file [join $summary "\n"]
close $file
report_checks -path_delay max -scenes slow -group_path_count 1 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $level_dir/reports/cts_hold.rpt
report_cts -out_file $level_dir/reports/cts_tree.rpt
report_design_area
puts [join $summary "\n"]

source $::env(FLOW_DIR)/spares.tcl; check_spares
finish_stage cts $level_dir/06_cts.odb yvec_engine
