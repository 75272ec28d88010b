include = "signoff/yvec_top.limits.toml"
design = "designs/yvec_top.json"
# Tool time-outs are four times the default: the top's GDS holds four engines, and drc
# reads all of it.
patience = 4

[files]
synth = "build/yvec_top/synth.v"
odb = "build/yvec_top/final.odb"
gds = "build/yvec_top/final.gds"

# The routed engine's views. CI's early run takes the same folder, where it holds the placed
# engine's views.
[vars]
engine = "build/yvec_engine"

[[macro]]
name = "yvec_engine"
lef = "$engine/yvec_engine.lef"
gds = "$engine/final.gds"
lib = { slow = "$engine/yvec_engine_slow.lib", typical = "$engine/yvec_engine_typ.lib", fast = "$engine/yvec_engine_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/yvec_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yvec_top_shift.sdc"]

[timing]
max_slew_ns = 0.75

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
reason = "the ring node's own reset synchronizer on clk_ring asserts as soon as the core pin falls and sets CORE_RESET_FLAG, and releases two ring cycles after the pin rises. The flag and the synchronizer's output are each sampled by one clk_ring flop, and only those flops feed the replies, CONTROL and the queue"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n", "rst_ft_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through a two-stage reset synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_reg", "u_ring_node.acknowledge_reg", "u_ring_node.flush_done_reg"]
reason = "request (clk_ring to clk_core) and acknowledge (clk_core to clk_ring) of the four-phase command handshake, and the ring side's flush done after a core reset (clk_ring to clk_core), each through a two-stage synchronizer"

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
  ["TopMetal2", 2.00, 58.69],
  ["TopMetal2", 1672.24, 58.69],
  ["TopMetal2", 2.00, 138.69],
  ["TopMetal2", 1672.24, 138.69],
  ["TopMetal2", 2.00, 218.69],
  ["TopMetal2", 1672.24, 218.69],
  ["TopMetal2", 2.00, 298.69],
  ["TopMetal2", 1672.24, 298.69],
  ["TopMetal2", 2.00, 378.69],
  ["TopMetal2", 1672.24, 378.69],
  ["TopMetal2", 2.00, 458.69],
  ["TopMetal2", 1672.24, 458.69],
  ["TopMetal2", 2.00, 538.69],
  ["TopMetal2", 1672.24, 538.69],
  ["TopMetal2", 2.00, 618.69],
  ["TopMetal2", 1672.24, 618.69],
  ["TopMetal2", 2.00, 698.69],
  ["TopMetal2", 1672.24, 698.69],
  ["TopMetal2", 2.00, 778.69],
  ["TopMetal2", 1672.24, 778.69],
  ["TopMetal2", 2.00, 858.69],
  ["TopMetal2", 1672.24, 858.69],
  ["TopMetal2", 2.00, 938.69],
  ["TopMetal2", 1672.24, 938.69],
  ["TopMetal2", 2.00, 1018.69],
  ["TopMetal2", 1672.24, 1018.69],
  ["TopMetal2", 2.00, 1098.69],
  ["TopMetal2", 1672.24, 1098.69],
  ["TopMetal2", 2.00, 1178.69],
  ["TopMetal2", 1672.24, 1178.69],
  ["TopMetal2", 2.00, 1258.69],
  ["TopMetal2", 1672.24, 1258.69],
  ["TopMetal2", 2.00, 1338.69],
  ["TopMetal2", 1672.24, 1338.69],
  ["TopMetal2", 2.00, 1418.69],
  ["TopMetal2", 1672.24, 1418.69],
  ["TopMetal2", 2.00, 1498.69],
  ["TopMetal2", 1672.24, 1498.69],
  ["TopMetal2", 2.00, 1578.69],
  ["TopMetal2", 1672.24, 1578.69],
  ["TopMetal2", 2.00, 1658.69],
  ["TopMetal2", 1672.24, 1658.69],
  ["TopMetal2", 2.00, 1738.69],
  ["TopMetal2", 1672.24, 1738.69],
  ["TopMetal2", 2.00, 1818.69],
  ["TopMetal2", 1672.24, 1818.69],
  ["TopMetal2", 2.00, 1898.69],
  ["TopMetal2", 1672.24, 1898.69],
  ["TopMetal2", 2.00, 1978.69],
  ["TopMetal2", 1672.24, 1978.69],
  ["TopMetal2", 2.00, 2058.69],
  ["TopMetal2", 1672.24, 2058.69],
  ["TopMetal2", 2.00, 2138.69],
  ["TopMetal2", 1672.24, 2138.69],
  ["TopMetal2", 2.00, 2218.69],
  ["TopMetal2", 1672.24, 2218.69],
  ["TopMetal2", 2.00, 2298.69],
  ["TopMetal2", 1672.24, 2298.69],
]
sources.VSS = [
  ["TopMetal2", 2.00, 38.69],
  ["TopMetal2", 1672.24, 38.69],
  ["TopMetal2", 2.00, 118.69],
  ["TopMetal2", 1672.24, 118.69],
  ["TopMetal2", 2.00, 198.69],
  ["TopMetal2", 1672.24, 198.69],
  ["TopMetal2", 2.00, 278.69],
  ["TopMetal2", 1672.24, 278.69],
  ["TopMetal2", 2.00, 358.69],
  ["TopMetal2", 1672.24, 358.69],
  ["TopMetal2", 2.00, 438.69],
  ["TopMetal2", 1672.24, 438.69],
  ["TopMetal2", 2.00, 518.69],
  ["TopMetal2", 1672.24, 518.69],
  ["TopMetal2", 2.00, 598.69],
  ["TopMetal2", 1672.24, 598.69],
  ["TopMetal2", 2.00, 678.69],
  ["TopMetal2", 1672.24, 678.69],
  ["TopMetal2", 2.00, 758.69],
  ["TopMetal2", 1672.24, 758.69],
  ["TopMetal2", 2.00, 838.69],
  ["TopMetal2", 1672.24, 838.69],
  ["TopMetal2", 2.00, 918.69],
  ["TopMetal2", 1672.24, 918.69],
  ["TopMetal2", 2.00, 998.69],
  ["TopMetal2", 1672.24, 998.69],
  ["TopMetal2", 2.00, 1078.69],
  ["TopMetal2", 1672.24, 1078.69],
  ["TopMetal2", 2.00, 1158.69],
  ["TopMetal2", 1672.24, 1158.69],
  ["TopMetal2", 2.00, 1238.69],
  ["TopMetal2", 1672.24, 1238.69],
  ["TopMetal2", 2.00, 1318.69],
  ["TopMetal2", 1672.24, 1318.69],
  ["TopMetal2", 2.00, 1398.69],
  ["TopMetal2", 1672.24, 1398.69],
  ["TopMetal2", 2.00, 1478.69],
  ["TopMetal2", 1672.24, 1478.69],
  ["TopMetal2", 2.00, 1558.69],
  ["TopMetal2", 1672.24, 1558.69],
  ["TopMetal2", 2.00, 1638.69],
  ["TopMetal2", 1672.24, 1638.69],
  ["TopMetal2", 2.00, 1718.69],
  ["TopMetal2", 1672.24, 1718.69],
  ["TopMetal2", 2.00, 1798.69],
  ["TopMetal2", 1672.24, 1798.69],
  ["TopMetal2", 2.00, 1878.69],
  ["TopMetal2", 1672.24, 1878.69],
  ["TopMetal2", 2.00, 1958.69],
  ["TopMetal2", 1672.24, 1958.69],
  ["TopMetal2", 2.00, 2038.69],
  ["TopMetal2", 1672.24, 2038.69],
  ["TopMetal2", 2.00, 2118.69],
  ["TopMetal2", 1672.24, 2118.69],
  ["TopMetal2", 2.00, 2198.69],
  ["TopMetal2", 1672.24, 2198.69],
  ["TopMetal2", 2.00, 2278.69],
  ["TopMetal2", 1672.24, 2278.69],
]
