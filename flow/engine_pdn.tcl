source $::env(FLOW_DIR)/common.tcl

read_views
read_db $level_dir/02_floorplan.odb
set block [ord::get_db_block]

# GRID
# Metal1 rails under the rows and vertical TopMetal1 straps, which are the block's supply pins
# and are fed by the top's TopMetal2 straps. Over the logic the TopMetal1 straps drop straight
# to the rails. Horizontal Metal5 straps are laid only over the SRAMs: across the logic they
# block the rail via stacks next to them, which pdngen then fails to repair (PDN-0179), and
# they would take Metal5 tracks from the signals.
#
# Sizes. At an estimated 0.1 W for the block (80 mA at 1.2 V over 0.75 mm2), the Metal1 rails
# between straps 80 um apart drop about 0.1 mV and each rail-to-TopMetal1 via stack carries
# about 35 uA, so the drop stays well inside 1.5% (18 mV). TopMetal1 at 5 um leaves room for
# the top's signals between the straps.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

set top_width 5.0
set top_pitch 80.0
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch \
  -spacing [expr {$top_pitch / 2 - $top_width}] -offset 20.0 -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM's VDD!, VDDARRAY! and VSS! pins run upright on Metal4 and the core grid does not
# reach them. Metal5 straps cross every pin column over the macro and join TopMetal1 above.
# The 10.5 um pitch puts three straps of each net into the VDD! band (the 39 um next to the pin
# edge) and seven into the VDDARRAY! band.
#
# pdngen counts the offset from the placed macro's lower edge whatever its orientation. RAM B
# is mirrored, so its own grid counts back from the pin edge to put every strap where RAM A
# has it. With one offset for both, RAM B's last strap ended 0.02 um short of its pin row,
# and a short between that strap and a data input net outlasted every router iteration.
set sram_height [expr {[[[ord::get_db] findMaster $sram_master] getHeight] / double($tech_dbu)}]
set strap_pitch 10.5
set pin_edge_offset 2.0
set mirrored_offset [expr {fmod($sram_height - $pin_edge_offset, $strap_pitch)}]
foreach {grid orient offset} [list sram_r0 R0 $pin_edge_offset sram_mx MX $mirrored_offset] {
  define_pdn_grid -name $grid -macro -cells $sram_master -orient $orient -voltage_domains CORE -grid_over_boundary
  add_pdn_stripe -grid $grid -layer Metal5 -width 2.0 -pitch $strap_pitch -spacing 3.25 -offset $offset
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen

finish_stage pdn $level_dir/03_pdn.odb
