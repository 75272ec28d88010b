source $::env(FLOW_DIR)/common.tcl

read_views [list $::env(ENGINE_LEF)]
read_corners [dict create slow $::env(ENGINE_LIB_SLOW) fast $::env(ENGINE_LIB_FAST)]
read_verilog $level_dir/synth.v
link_design yvec_top
read_sdc $::env(SDC)
set_timing_setup
set block [ord::get_db_block]

# NETLIST CLEAN-UP
set buffers_before [llength [get_cells -filter "ref_name =~ sg13g2_buf_*"]]
remove_buffers
set buffers_after [llength [get_cells -filter "ref_name =~ sg13g2_buf_*"]]
puts "ABC buffers removed: [expr {$buffers_before - $buffers_after}], kept: $buffers_after"
repair_tie_fanout -separation 5 [lindex $cells_tie_low 0]/[lindex $cells_tie_low 1]
repair_tie_fanout -separation 5 [lindex $cells_tie_high 0]/[lindex $cells_tie_high 1]

# SCAN FLOPS
# As in the engine: scan_replace runs ahead of global_connect, which it does not survive, and
# every scan flop shifts its own output until the chains are stitched.
set_dft_config -max_length 600 -clock_mixing no_mix
scan_replace
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $cells_scan_flop} { continue }
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
}
connect_supplies

# OUTLINE
# Two columns of engines either side of the spine, with a 13-row channel (49 um) between the
# upper and the lower engine of each column. The engines touch the die edges, so the die is
# exactly two engines and a channel tall, close to 1.4 times its width. Strips of rows above
# and below the engines would hold no logic and would be cut off from the supply straps.
set engines {}
foreach name {u_engine0 u_engine1 u_engine2 u_engine3} {
  set inst [$block findInst $name]
  if {$inst == "NULL" || [[$inst getMaster] getName] != "yvec_engine"} { error "no engine instance $name" }
  lappend engines $inst
}
set engine_master [[lindex $engines 0] getMaster]
set engine_width [expr {[$engine_master getWidth] / double($tech_dbu)}]
set engine_height [expr {[$engine_master getHeight] / double($tech_dbu)}]

# The spine is sized by its vertical wiring, not by its cells (under 30% of it). Global
# routing of a 250 um spine found about 870 nets across its middle against about 630
# tracks, and the overflow spilled over the engines. At 310 um and the derates of the
# global-route stage the spine routes with margin. The die is then 1,674.24 x 2,347.38 um,
# 1.402 times as tall as wide (r08).
set spine_width [expr {round(310.0 / $tech_site_width) * $tech_site_width}]
set channel [expr {13 * $tech_site_height}]
set die_width [expr {2 * $engine_width + $spine_width}]
set die_height [expr {2 * $engine_height + $channel}]
initialize_floorplan -site $tech_site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(TECH_DIR)/tracks.tcl

# ENGINES
# East engines (u_engine0 north, u_engine2 south) are R0 and west engines (u_engine1 north,
# u_engine3 south) MY, so that every engine's pin edge faces the spine.
set lower_y 0.0
set upper_y [expr {$lower_y + $engine_height + $channel}]
set east_x [expr {$engine_width + $spine_width}]
set placements [list \
  u_engine0 $east_x $upper_y R0 \
  u_engine1 0 $upper_y MY \
  u_engine2 $east_x $lower_y R0 \
  u_engine3 0 $lower_y MY]
foreach {name x y orientation} $placements {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Keep-outs. Rows stop 2 um from every engine, and 5 um in front of its pin edge so that the
# spine can reach all of its Metal3 pins.
cut_rows -halo_width_x 5.0 -halo_width_y 2.0

# The first and last rows of the spine go too. Their rails would straddle the die edge and
# put supply metal outside the block.
set die_box [$block getDieArea]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [$die_box yMin] || [$box yMax] == [$die_box yMax]} { odb::dbRow_destroy $row }
}

# The channels carry routing only. Their rows stay free of cells except a strip at the die
# edge for the port buffers, which the placement stage sets there (about 135 buffers of 8
# sites on each side, in 10 of the 11 rows that the engines' halos leave). The west strip is
# 90 um wide, because each of its input buffers has a 3-site pin diode beside it.
set west_strip 90.0
set east_strip 65.0
set channel_low [expr {$lower_y + $engine_height}]
set channel_high $upper_y
create_blockage -region [list $west_strip $channel_low $engine_width $channel_high]
create_blockage -region [list $east_x $channel_low [expr {$die_width - $east_strip}] $channel_high]

# PINS
# Samples enter on the west edge and leave on the east edge in the channels. About 135 pins
# share each 49 um channel, so they use both horizontal signal layers (Metal3 and Metal5).
# The north and south pins sit at the spine's ends on Metal2 and Metal4, two tracks apart on
# each layer. Every pin is 0.2 um wide, the minimum width of its layer, so that the router's
# wire joins it without a step (a 0.24 um pin left a spacing marker at its end).
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {[lsearch -exact $names $name] < 0} { lappend names $name }
    }
  }
  if {[llength $names] == 0} { error "no port matches $patterns" }
  return [lsort -dictionary $names]
}

proc place_edge_pins {names edge layers centre pitch grid} {
  global die_width die_height tech_layer_direction
  set wanted [expr {$edge == "west" || $edge == "east" ? "horizontal" : "vertical"}]
  foreach layer $layers {
    if {[dict get $tech_layer_direction $layer] != $wanted} { error "$layer is not $wanted for the $edge edge" }
  }
  set count [llength $names]
  set rows [expr {($count + [llength $layers] - 1) / [llength $layers]}]
  set start [expr {round(($centre - ($rows - 1) * $pitch / 2.0) / $grid) * $grid}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set offset [expr {$start + round(($index / [llength $layers]) * $pitch / $grid) * $grid}]
    switch $edge {
      west  { set location [list 0.5 $offset]; set size {1.0 0.2} }
      east  { set location [list [expr {$die_width - 0.5}] $offset]; set size {1.0 0.2} }
      south { set location [list $offset 0.5]; set size {0.2 1.0} }
      north { set location [list $offset [expr {$die_height - 0.5}]]; set size {0.2 1.0} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set spine_centre [expr {round(($engine_width + $spine_width / 2.0) / $tech_site_width) * $tech_site_width}]
set spine_pitch [expr {2 * $tech_site_width}]

set west_pins [ports_matching {s_axis_* clk_core rst_core_n}]
set east_pins [ports_matching {m_axis_*}]
set north_pins [concat [ports_matching {ring_in_*}] [ports_matching {clk_ring rst_ring_n}] \
  [ports_matching {ring_out_*}] [ports_matching {ft_out_*}]]
set south_pins [concat [ports_matching {ft_in_*}] [ports_matching {clk_ft rst_ft_n scan_en test_mode}] \
  [ports_matching {scan_in*}] [ports_matching {scan_out*}]]
# The channel pins spread over the 10 rows of the buffer strip that the placement stage uses
# (the lowest 10 of the 11), so that each row of port buffers sits level with its own pins.
# At their minimum width two pins of one layer may stand on neighbouring 0.42 um tracks. At
# 0.24 um the pin placer kept them two tracks apart, and the outer pins ended past the
# channel, along the engines' outer edges, where global routing overflowed.
set strip_span [expr {10 * $tech_site_height}]
set strip_bottom [expr {ceil(($channel_low + 2.0) / $tech_site_height) * $tech_site_height}]
set strip_centre [expr {$strip_bottom + $strip_span / 2.0}]
foreach {side pins} [list west $west_pins east $east_pins] {
  set pitch [expr {$strip_span / (([llength $pins] + 1) / 2)}]
  place_edge_pins $pins $side {Metal3 Metal5} $strip_centre $pitch 0.42
}
place_edge_pins $north_pins north {Metal2 Metal4} $spine_centre $spine_pitch $tech_site_width
place_edge_pins $south_pins south {Metal2 Metal4} $spine_centre $spine_pitch $tech_site_width

set placed [expr {[llength $west_pins] + [llength $east_pins] + [llength $north_pins] + [llength $south_pins]}]
if {$placed != [llength [get_ports *]]} { error "pin groups cover $placed of [llength [get_ports *]] ports" }

# RECORD
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($tech_dbu * $tech_dbu)}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set report [open $level_dir/reports/floorplan.txt w]
puts $report "die_um [format %.2f $die_width] x [format %.2f $die_height]"
puts $report "aspect_height_to_width [format %.3f [expr {$die_height / $die_width}]]"
puts $report "spine_um [format %.2f $spine_width]"
puts $report "channel_um [format %.2f $channel]"
puts $report "standard_cell_area_um2 [format %.0f $cell_area]"
puts $report "engine_area_um2 [format %.0f $macro_area]"
puts $report "utilization_at_start [format %.4f [expr {($cell_area + $macro_area) / ($die_width * $die_height)}]]"
foreach inst $engines {
  puts $report "[$inst getName] [$inst getOrient] [$inst getLocation]"
}
close $report

check_macros
finish_stage floorplan $level_dir/02_floorplan.odb yvec_engine
