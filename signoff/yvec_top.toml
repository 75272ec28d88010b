include = "signoff/yvec_top.limits.toml"
design = "designs/yvec_top.json"
# Tool time-outs are four times the default: the top's GDS holds four engines, and drc
# reads all of it.
patience = 4

[files]
synth = "build/yvec_top/synth.v"
odb = "build/yvec_top/final.odb"
gds = "build/yvec_top/final.gds"

[[macro]]
name = "yvec_engine"
lef = "build/yvec_engine/yvec_engine.lef"
gds = "build/yvec_engine/final.gds"
lib = { slow = "build/yvec_engine/yvec_engine_slow.lib", typical = "build/yvec_engine/yvec_engine_typ.lib", fast = "build/yvec_engine/yvec_engine_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/yvec_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yvec_top_shift.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "ft_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n", "rst_ft_n"]
modes = ["shift"]
reason = "in shift mode test_mode bypasses the reset synchronizers, so each pin reaches the registers of its domain directly and the tester holds it inactive while the chains shift"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_ring_node.u_core_reset_sync.stage1_reg", "u_ring_node.u_core_reset_sync.stage2_reg"]
modes = ["func"]
reason = "the core-in-reset flag comes from the ring node's own reset synchronizer on clk_ring, which asserts as soon as the core pin falls (setting CORE_RESET_FLAG and CORE_IN_RESET) and releases two ring cycles after it"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n", "rst_ft_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through a two-stage reset synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_reg", "u_ring_node.acknowledge_reg"]
reason = "request (clk_ring to clk_core) and acknowledge (clk_core to clk_ring) of the four-phase command handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_command*", "u_ring_node.acknowledge_outcome*"]
reason = "command and outcome data registers, loaded on the edge that raises the request or acknowledge and held until the handshake is over. The other side takes them only once its synchronizer shows that edge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement, so the RTL's scan ports are only connected in the layout"

# The supply enters the block where the chip's grid joins the TopMetal2 straps: at both die
# edges of every strap. Fed along the whole of each strap, the top would show no drop. The
# points are generated from the power grid by flow/top_power_sources.tcl (make
# top_power_sources).
[power]
mode = "func"
sources.VDD = [
  ["TopMetal2", 2.00, 32.23],
  ["TopMetal2", 1701.04, 32.23],
  ["TopMetal2", 2.00, 112.23],
  ["TopMetal2", 1701.04, 112.23],
  ["TopMetal2", 2.00, 192.23],
  ["TopMetal2", 1701.04, 192.23],
  ["TopMetal2", 2.00, 272.23],
  ["TopMetal2", 1701.04, 272.23],
  ["TopMetal2", 2.00, 352.23],
  ["TopMetal2", 1701.04, 352.23],
  ["TopMetal2", 2.00, 432.23],
  ["TopMetal2", 1701.04, 432.23],
  ["TopMetal2", 2.00, 512.23],
  ["TopMetal2", 1701.04, 512.23],
  ["TopMetal2", 2.00, 592.23],
  ["TopMetal2", 1701.04, 592.23],
  ["TopMetal2", 2.00, 672.23],
  ["TopMetal2", 1701.04, 672.23],
  ["TopMetal2", 2.00, 752.23],
  ["TopMetal2", 1701.04, 752.23],
  ["TopMetal2", 2.00, 832.23],
  ["TopMetal2", 1701.04, 832.23],
  ["TopMetal2", 2.00, 912.23],
  ["TopMetal2", 1701.04, 912.23],
  ["TopMetal2", 2.00, 992.23],
  ["TopMetal2", 1701.04, 992.23],
  ["TopMetal2", 2.00, 1072.23],
  ["TopMetal2", 1701.04, 1072.23],
  ["TopMetal2", 2.00, 1152.23],
  ["TopMetal2", 1701.04, 1152.23],
  ["TopMetal2", 2.00, 1232.23],
  ["TopMetal2", 1701.04, 1232.23],
  ["TopMetal2", 2.00, 1312.23],
  ["TopMetal2", 1701.04, 1312.23],
  ["TopMetal2", 2.00, 1392.23],
  ["TopMetal2", 1701.04, 1392.23],
  ["TopMetal2", 2.00, 1472.23],
  ["TopMetal2", 1701.04, 1472.23],
  ["TopMetal2", 2.00, 1552.23],
  ["TopMetal2", 1701.04, 1552.23],
  ["TopMetal2", 2.00, 1632.23],
  ["TopMetal2", 1701.04, 1632.23],
  ["TopMetal2", 2.00, 1712.23],
  ["TopMetal2", 1701.04, 1712.23],
  ["TopMetal2", 2.00, 1792.23],
  ["TopMetal2", 1701.04, 1792.23],
  ["TopMetal2", 2.00, 1872.23],
  ["TopMetal2", 1701.04, 1872.23],
  ["TopMetal2", 2.00, 1952.23],
  ["TopMetal2", 1701.04, 1952.23],
  ["TopMetal2", 2.00, 2032.23],
  ["TopMetal2", 1701.04, 2032.23],
  ["TopMetal2", 2.00, 2112.23],
  ["TopMetal2", 1701.04, 2112.23],
  ["TopMetal2", 2.00, 2192.23],
  ["TopMetal2", 1701.04, 2192.23],
  ["TopMetal2", 2.00, 2272.23],
  ["TopMetal2", 1701.04, 2272.23],
]
sources.VSS = [
  ["TopMetal2", 2.00, 12.23],
  ["TopMetal2", 1701.04, 12.23],
  ["TopMetal2", 2.00, 92.23],
  ["TopMetal2", 1701.04, 92.23],
  ["TopMetal2", 2.00, 172.23],
  ["TopMetal2", 1701.04, 172.23],
  ["TopMetal2", 2.00, 252.23],
  ["TopMetal2", 1701.04, 252.23],
  ["TopMetal2", 2.00, 332.23],
  ["TopMetal2", 1701.04, 332.23],
  ["TopMetal2", 2.00, 412.23],
  ["TopMetal2", 1701.04, 412.23],
  ["TopMetal2", 2.00, 492.23],
  ["TopMetal2", 1701.04, 492.23],
  ["TopMetal2", 2.00, 572.23],
  ["TopMetal2", 1701.04, 572.23],
  ["TopMetal2", 2.00, 652.23],
  ["TopMetal2", 1701.04, 652.23],
  ["TopMetal2", 2.00, 732.23],
  ["TopMetal2", 1701.04, 732.23],
  ["TopMetal2", 2.00, 812.23],
  ["TopMetal2", 1701.04, 812.23],
  ["TopMetal2", 2.00, 892.23],
  ["TopMetal2", 1701.04, 892.23],
  ["TopMetal2", 2.00, 972.23],
  ["TopMetal2", 1701.04, 972.23],
  ["TopMetal2", 2.00, 1052.23],
  ["TopMetal2", 1701.04, 1052.23],
  ["TopMetal2", 2.00, 1132.23],
  ["TopMetal2", 1701.04, 1132.23],
  ["TopMetal2", 2.00, 1212.23],
  ["TopMetal2", 1701.04, 1212.23],
  ["TopMetal2", 2.00, 1292.23],
  ["TopMetal2", 1701.04, 1292.23],
  ["TopMetal2", 2.00, 1372.23],
  ["TopMetal2", 1701.04, 1372.23],
  ["TopMetal2", 2.00, 1452.23],
  ["TopMetal2", 1701.04, 1452.23],
  ["TopMetal2", 2.00, 1532.23],
  ["TopMetal2", 1701.04, 1532.23],
  ["TopMetal2", 2.00, 1612.23],
  ["TopMetal2", 1701.04, 1612.23],
  ["TopMetal2", 2.00, 1692.23],
  ["TopMetal2", 1701.04, 1692.23],
  ["TopMetal2", 2.00, 1772.23],
  ["TopMetal2", 1701.04, 1772.23],
  ["TopMetal2", 2.00, 1852.23],
  ["TopMetal2", 1701.04, 1852.23],
  ["TopMetal2", 2.00, 1932.23],
  ["TopMetal2", 1701.04, 1932.23],
  ["TopMetal2", 2.00, 2012.23],
  ["TopMetal2", 1701.04, 2012.23],
  ["TopMetal2", 2.00, 2092.23],
  ["TopMetal2", 1701.04, 2092.23],
  ["TopMetal2", 2.00, 2172.23],
  ["TopMetal2", 1701.04, 2172.23],
  ["TopMetal2", 2.00, 2252.23],
  ["TopMetal2", 1701.04, 2252.23],
]
