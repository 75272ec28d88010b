include = "signoff/yvec_top.limits.toml"
design = "designs/yvec_top.json"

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
