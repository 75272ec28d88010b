# SPARE CELL PLAN
# Instance names of spare cells start with this prefix, which no design instance uses.
set spare_prefix eco_spare_

# Contents of one group, by role. Each instance is named <prefix>g<NN>_<role>. The tie cells
# that hold a group's inputs are named <prefix>g<NN>_tie<K> and count as ties.
set spare_group {
  inv_a    sg13g2_inv_1
  inv_b    sg13g2_inv_1
  nand_a   sg13g2_nand2_1
  nand_b   sg13g2_nand2_1
  nor_a    sg13g2_nor2_1
  nor_b    sg13g2_nor2_1
  aoi      sg13g2_a21oi_1
  oai      sg13g2_o21ai_1
  mux      sg13g2_mux2_1
  xor      sg13g2_xor2_1
  buffer   sg13g2_buf_4
  flop_a   sg13g2_sdfrbpq_1
  flop_b   sg13g2_sdfrbpq_1
  diode_a  sg13g2_antennanp
  diode_b  sg13g2_antennanp
}

# Groups stand on a square grid of this pitch over the rows where a level's logic stands, and
# every standard cell in those rows must lie within the reach (Manhattan distance, um) of the
# centre of a complete group. The reach is the wire that the weakest spare gate drives to 0.6 ns
# on the level's densest layer, less the span of a group, and the pitch leaves 20 um for a
# group to stand off its point (specification, ECO provision).
array set spare_reach_um {yvec_engine 180 yvec_top 140}
array set spare_pitch_um {yvec_engine 160 yvec_top 120}

# Reset of each clock domain, as its ordinary registers take it: an input port or the reset
# synchronizer whose output, after the test_mode bypass, clears them
array set spare_reset_source {
  yvec_engine {clk_core rst_core_n}
  yvec_top {clk_core u_core_reset_sync clk_ring u_ring_reset_sync clk_ft u_ft_reset_sync}
}
