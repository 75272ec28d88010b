include = "signoff/yvec_engine.limits.toml"
design = "designs/yvec_engine.json"

[files]
synth = "build/yvec_engine/synth.v"
odb = "build/yvec_engine/final.odb"
gds = "build/yvec_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/yvec_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yvec_engine_shift.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement, so the RTL's scan ports are only connected in the layout"
