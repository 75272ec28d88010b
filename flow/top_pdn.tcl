source $::env(FLOW_DIR)/common.tcl

read_views [list $::env(ENGINE_LEF)]
read_db $level_dir/02_floorplan.odb

# GRID
# The spine has Metal1 rails, vertical TopMetal1 straps and horizontal TopMetal2 straps. The
# TopMetal2 straps run across the whole die, carry power only, and feed the engines through
# their TopMetal1 pins. The chip's grid joins them at their ends on the east and west edges.
#
# Sizes. For an estimated 0.5 W (0.1 W for each engine and for the spine) the die draws
# 0.42 A. A 10 um TopMetal2 strap across the 1.64 mm die is 2.4 ohm. With 28 straps of each
# net, 80 um apart and fed at both ends, each carries 15 mA and drops about 4.5 mV at its
# middle, well inside the 1.5% (18 mV) that the top may use. TopMetal1 straps in the spine at
# a 60 um pitch keep the rails' own drop negligible.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

set spine_strap_width 4.0
set spine_strap_pitch 60.0
add_pdn_stripe -grid core -layer TopMetal1 -width $spine_strap_width -pitch $spine_strap_pitch \
  -spacing [expr {$spine_strap_pitch / 2 - $spine_strap_width}] -offset 10.0

# The straps come in pairs (VDD, then VSS 20 um above) on an 80 um pitch, placed so that one
# pair runs through the middle of the channels between the engines. Otherwise the rails in the
# channels would have no strap above them.
set feed_width 10.0
set feed_pitch 80.0
set feed_spacing 10.0
set engine_height [expr {[[[[ord::get_db_block] findInst u_engine0] getMaster] getHeight] / double($tech_dbu)}]
set channel_middle [expr {$engine_height + 13 * $tech_site_height / 2.0}]
set pair_bottom [expr {$channel_middle - $feed_width - $feed_spacing / 2.0}]
set feed_offset [expr {$pair_bottom - floor($pair_bottom / $feed_pitch) * $feed_pitch}]
add_pdn_stripe -grid core -layer TopMetal2 -width $feed_width -pitch $feed_pitch \
  -spacing $feed_spacing -offset $feed_offset -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ENGINES
# Each engine's TopMetal1 supply pins join the TopMetal2 straps that cross them.
define_pdn_grid -name engine -macro -cells yvec_engine -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid engine -layers {TopMetal1 TopMetal2}

pdngen

finish_stage pdn $level_dir/03_pdn.odb yvec_engine
