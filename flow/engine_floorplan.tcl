source $::env(FLOW_DIR)/common.tcl

read_views
read_corners
read_verilog $level_dir/synth.v
link_design yvec_engine
read_sdc $::env(SDC)
set_timing_setup
set block [ord::get_db_block]

# NETLIST CLEAN-UP
# ABC's sizing buffers go before the floorplan is sized. Placement and repair buffer again
# where the wires need it.
set buffers_before [llength [get_cells -filter "ref_name =~ sg13g2_buf_*"]]
remove_buffers
set buffers_after [llength [get_cells -filter "ref_name =~ sg13g2_buf_*"]]
puts "ABC buffers removed: [expr {$buffers_before - $buffers_after}], kept: $buffers_after"

# One tie cell for each load, so that no tie net crosses the block.
repair_tie_fanout -separation 5 [lindex $cells_tie_low 0]/[lindex $cells_tie_low 1]
repair_tie_fanout -separation 5 [lindex $cells_tie_high 0]/[lindex $cells_tie_high 1]

# SCAN FLOPS
# The kit's flops become scan flops here. scan_replace crashes once supply pins are connected
# (and so once the grid is built), so it runs ahead of global_connect. Chains are stitched
# after global placement.
set_dft_config -max_length 600 -clock_mixing no_mix
scan_replace

# Until the chains are stitched each scan flop shifts its own output back in, with its scan
# enable on the block's scan_en. No scan pin is then left open and unconstrained.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $cells_scan_flop} { continue }
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
}

connect_supplies

# OUTLINE
# The width takes one SRAM and a 76 um column beside it for the cells that face the pins.
# The height follows from the synthesized area at 54% utilization over the core, counting
# standard cells and macros. With a 90 um column the engine was 696.48 x 1,122.66 um and the
# top 1.347 times as tall as wide; the 76 um column makes the engine taller and narrower at the
# same utilization and brings the top to about 1.40.
set srams {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($tech_dbu * $tech_dbu)}]
  if {[$master getName] == $sram_master} {
    lappend srams $inst
    set sram_area $area
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $srams] != 2} { error "expected two $sram_master instances, found [llength $srams]" }
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($tech_dbu)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($tech_dbu)}]
set macro_area [expr {2 * $sram_area}]

set utilization 0.54
set margin_x [expr {10 * $tech_site_width}]
set margin_y [expr {2 * $tech_site_height}]
set core_width [expr {ceil(($sram_width + 76.0) / $tech_site_width) * $tech_site_width}]
set core_height [expr {($cell_area + $macro_area) / $utilization / $core_width}]
set core_height [expr {ceil($core_height / $tech_site_height) * $tech_site_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $tech_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(TECH_DIR)/tracks.tcl

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($tech_dbu)}]
set core_ly [expr {[$core yMin] / double($tech_dbu)}]
set core_ux [expr {[$core xMax] / double($tech_dbu)}]
set core_uy [expr {[$core yMax] / double($tech_dbu)}]
set start_utilization [expr {($cell_area + $macro_area) / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]

# SRAMS
# RAM A (lanes 0 to 3) lies along the north edge in R0 and RAM B (lanes 4 to 6) along the south
# edge in MX, both against the east edge. Their pin rows then face each other across the logic,
# and the column on the west side stays free for the cells next to the block's pins.
proc sram_named {srams pattern} {
  foreach inst $srams {
    if {[string match $pattern [$inst getName]]} { return $inst }
  }
  error "no SRAM instance matches $pattern"
}
set ram_a [sram_named $srams *u_tap_ram*u_ram_a]
set ram_b [sram_named $srams *u_tap_ram*u_ram_b]
set sram_x [expr {$core_lx + floor(($core_ux - $core_lx - $sram_width) / $tech_site_width) * $tech_site_width}]
place_macro -macro_name [$ram_a getName] -location [list $sram_x [expr {$core_uy - $sram_height}]] -orientation R0 -exact
place_macro -macro_name [$ram_b getName] -location [list $sram_x $core_ly] -orientation MX -exact
foreach inst $srams { $inst setPlacementStatus FIRM }

# Keep-outs. Rows stop 2 um short of each SRAM on every side. In front of the pin row a
# further 8 um stays free of cells, so that every SRAM pin can be reached on Metal2 and Metal3.
set sram_halo 2.0
set pin_keepout 10.0
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
set ram_a_box [$ram_a getBBox]
set ram_b_box [$ram_b getBBox]
set ram_a_bottom [expr {[$ram_a_box yMin] / double($tech_dbu)}]
set ram_b_top [expr {[$ram_b_box yMax] / double($tech_dbu)}]
set sram_left [expr {[$ram_a_box xMin] / double($tech_dbu) - $sram_halo}]
create_blockage -region [list $sram_left [expr {$ram_a_bottom - $pin_keepout}] $core_ux $ram_a_bottom]
create_blockage -region [list $sram_left $ram_b_top $core_ux [expr {$ram_b_top + $pin_keepout}]]

# PINS
# Every pin is on the west edge on Metal3, grouped by interface and centred between the SRAMs.
# Three Metal3 tracks per pin leave room for the first via and a neighbour's wire.
if {[dict get $tech_layer_direction Metal3] != "horizontal"} { error "Metal3 is not horizontal" }
set pin_pitch [expr {3 * 0.42}]
set pin_groups {
  {ctl_*}
  {tap_rsp_*}
  {tap_cmd_*}
  {vec_out_*}
  {clk_core rst_core_n scan_en test_mode}
  {vec_in_*}
  {scan_in* scan_out*}
}
set group_gap [expr {8 * $pin_pitch}]
set ordered_pins {}
foreach group $pin_groups {
  set members {}
  foreach pattern $group {
    foreach port [lsort -dictionary [get_ports $pattern]] {
      set name [get_full_name $port]
      if {[lsearch -exact $ordered_pins $name] < 0 && [lsearch -exact $members $name] < 0} { lappend members $name }
    }
  }
  if {[llength $members] == 0} { error "no port matches the pin group $group" }
  lappend ordered_pins {*}[lsort -dictionary $members] {}
}
set ordered_pins [lrange $ordered_pins 0 end-1]
set all_ports [llength [get_ports *]]
set placed_ports [llength [lsearch -all -not -exact $ordered_pins {}]]
if {$placed_ports != $all_ports} { error "pin groups cover $placed_ports of $all_ports ports" }

set span 0.0
foreach name $ordered_pins {
  set span [expr {$span + ($name == "" ? $group_gap : $pin_pitch)}]
}
set datapath_centre [expr {($ram_b_top + $ram_a_bottom) / 2.0}]
set y [expr {round(($datapath_centre + $span / 2.0) / 0.42) * 0.42}]
foreach name $ordered_pins {
  if {$name == ""} {
    set y [expr {$y - $group_gap}]
    continue
  }
  place_pin -pin_name $name -layer Metal3 -location [list 0.5 $y] -pin_size {1.0 0.24} -force_to_die_boundary
  set y [expr {$y - $pin_pitch}]
}

# RECORD
set report [open $level_dir/reports/floorplan.txt w]
puts $report "die_um [format %.2f $die_width] x [format %.2f $die_height]"
puts $report "core_um [format %.2f [expr {$core_ux - $core_lx}]] x [format %.2f [expr {$core_uy - $core_ly}]]"
puts $report "standard_cell_area_um2 [format %.0f $cell_area]"
puts $report "macro_area_um2 [format %.0f $macro_area]"
puts $report "utilization_at_start [format %.4f $start_utilization]"
puts $report "ram_a [$ram_a getName] [$ram_a getOrient] [$ram_a getLocation]"
puts $report "ram_b [$ram_b getName] [$ram_b getOrient] [$ram_b getLocation]"
close $report

check_macros
finish_stage floorplan $level_dir/02_floorplan.odb
