source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top_procs.tcl

read_views [list $::env(ENGINE_LEF)]
read_corners [dict create slow $::env(ENGINE_LIB_SLOW) fast $::env(ENGINE_LIB_FAST)]
read_db $level_dir/03_pdn.odb
read_sdc $::env(SDC)
set_timing_setup

# The engines tie their scan_out pins low until their chains are stitched, so their timing
# model has no arc to them and the top's scan_out[23:0] have no arrival yet.
set engine_scan_outputs {}
for {set bit 0} {$bit < 24} {incr bit} { lappend engine_scan_outputs "scan_out\[$bit\]" }
check_constraints $engine_scan_outputs

# Signals route on Metal2 to TopMetal1. TopMetal2 carries power only. The placer's congestion
# estimate uses the derates of the global-route stage, which gives their reasons.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4-TopMetal1 0.05

# PORT BUFFERS
# Every switching port gets a buffer. Those of the channel ports (west and east edges) are set
# in the free strip at the die edge, in the order of their pins and spread evenly over the
# rows, and stay there. They are sg13g2_buf_4, which drives the route to the spine. The top
# row of the channel stays empty: its gcell row lies partly over the upper engines and has
# too few tracks for the 26 wires that a row of buffers brings.
# Each input buffer has its pin's antenna diode on its die-edge side, so that the pin's net
# ends within the strip. Past the strip the channel's tracks carry the buffered wires only.
buffer_ports -buffer_cell sg13g2_buf_4
# The supplies are joined before set_dont_touch, because global_connect leaves untouchable
# instances alone.
global_connect
set block [ord::get_db_block]
set die [$block getDieArea]
set lower_top [[[$block findInst u_engine2] getBBox] yMax]
set upper_bottom [[[$block findInst u_engine0] getBBox] yMin]
set site_width [expr {round($tech_site_width * $tech_dbu)}]
set diode_master [[ord::get_db] findMaster $cells_antenna]
set buffer_width [[[ord::get_db] findMaster sg13g2_buf_4] getWidth]
set strips [dict create west [expr {round(90.0 * $tech_dbu)}] east [expr {round(65.0 * $tech_dbu)}]]

foreach side {west east} {
  set strip [dict get $strips $side]

  # Rows of the channel that reach across this side's strip
  set channel_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $lower_top || [$box yMax] > $upper_bottom} { continue }
    if {$side == "west" && ([$box xMin] > [$die xMin] || [$box xMax] < [$die xMin] + $strip)} { continue }
    if {$side == "east" && ([$box xMax] < [$die xMax] || [$box xMin] > [$die xMax] - $strip)} { continue }
    lappend channel_rows [list [$box yMin] $row]
  }
  set channel_rows [lrange [lsearch -all -index 1 -inline -subindices [lsort -integer -index 0 $channel_rows] *] 0 end-1]

  set buffers {}
  foreach bterm [$block getBTerms] {
    if {[lsearch -exact {POWER GROUND} [$bterm getSigType]] >= 0} { continue }
    set box [$bterm getBBox]
    if {$side == "west" && [$box xMin] > [$die xMin] + 1000} { continue }
    if {$side == "east" && [$box xMax] < [$die xMax] - 1000} { continue }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] == "sg13g2_buf_4"} { lappend buffers [list [$box yMin] $inst $bterm] }
    }
  }
  set buffers [lsort -integer -index 0 $buffers]

  set slot 0
  set row_index -1
  set diodes 0
  foreach entry $buffers {
    lassign $entry - inst bterm
    set next_row [expr {$slot * [llength $channel_rows] / [llength $buffers]}]
    if {$next_row != $row_index} {
      set row_index $next_row
      set used 0
    }
    set row [lindex $channel_rows $row_index]
    set row_y [lindex [$row getOrigin] 1]
    set cells [list $inst]
    if {[$bterm getIoType] == "INPUT"} {
      set diode [odb::dbInst_create $block $diode_master "pin_diode_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]"]
      [$diode findITerm A] connect [$bterm getNet]
      set cells [list $diode $inst]
      incr diodes
    }
    foreach cell $cells {
      set width [[$cell getMaster] getWidth]
      if {$side == "west"} {
        set x [expr {[$die xMin] + $used}]
      } else {
        set x [expr {[$die xMax] - $used - $width}]
      }
      $cell setOrient [$row getOrient]
      $cell setLocation $x $row_y
      $cell setPlacementStatus FIRM
      incr used $width
    }
    incr used $site_width
    if {$used > $strip} { error "the $side port buffers overrun the [expr {$strip / $tech_dbu}] um strip in row $row_index" }
    # Only input buffers are kept from resizing. An output buffer must stay free, because repair
    # cannot buffer the wire into a dont_touch load (RSZ-3006).
    if {[$bterm getIoType] == "INPUT"} { set_dont_touch [get_cells [$inst getName]] }
    incr slot
  }
  puts "$side port buffers set at the die edge: [llength $buffers], with $diodes pin diodes"
}
global_connect

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1

# SPARE CELLS
# The port buffer strips get no groups. The ring node's group is clocked by clk_ring, like the
# registers around it.
source $::env(FLOW_DIR)/spares.tcl
set strip_boxes [list [list [$die xMin] [$die yMin] [expr {[$die xMin] + [dict get $strips west]}] [$die yMax]] \
  [list [expr {[$die xMax] - [dict get $strips east]}] [$die yMin] [$die xMax] [$die yMax]]]
insert_spares clk_core $strip_boxes {u_ring_node. clk_ring u_output_merge. clk_core}

source $::env(FLOW_DIR)/reset_tree.tcl
set reset_roots {}
foreach {clock tag} {clk_core core clk_ring ring clk_ft ft} {
  set reset_root [spare_reset_root $clock]
  build_reset_tree $reset_root $tag
  lappend reset_roots [$reset_root getName]
}
build_wide_net_trees $reset_roots

# DESIGN REPAIR
estimate_parasitics -placement
puts "channel nets held from wire-length repair: [repair_design_by_channel -slew_margin 20]"
repair_tie_fanout -separation 5 [lindex $cells_tie_low 0]/[lindex $cells_tie_low 1]
repair_tie_fanout -separation 5 [lindex $cells_tie_high 0]/[lindex $cells_tie_high 1]

# DETAILED PLACEMENT
# Buffers that split a long wire across a channel have no site there.
clear_channels
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

# TIMING
estimate_parasitics -placement
set report $level_dir/reports/place_timing.rpt
set file [open $report w]
puts $file "stage: placement (placement parasitics, 5% OCV, slow corner for setup, engines as timing models)"
puts $file "worst_setup_slack_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $file "total_negative_slack_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
# Paths into and out of the engines are grouped apart: the engines' models come from a block
# without a clock tree yet, so their clock-tree delays are not final.
set engines [get_cells {u_engine0 u_engine1 u_engine2 u_engine3}]
group_path -name into_engines -to $engines
group_path -name from_engines -from $engines
puts $file "worst setup slack of each path group:"
close $file
report_checks -path_delay max -scenes slow -group_path_count 1 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $level_dir/reports/place_hold.rpt
report_design_area

# POWER GRID
foreach net {VDD VSS} {
  check_power_grid -net $net
}

check_spare_reach
check_spares
write_def $level_dir/04_place.def
finish_stage place $level_dir/04_place.odb yvec_engine
