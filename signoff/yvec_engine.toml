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

[timing]
max_slew_ns = 0.75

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

# POWER
# The supply enters where the top's TopMetal2 straps cross the engine's TopMetal1 pins, so the
# drop is fed there and not along the whole pins. The points are those of u_engine0, whose
# activity the workload gives, in the engine's own coordinates. They are generated from the
# top's power grid by flow/engine_power_sources.tcl (make engine_power_sources).
[power]
sources.VDD = [
  ["TopMetal1", 64.80, 60.43],
  ["TopMetal1", 64.80, 140.43],
  ["TopMetal1", 64.80, 220.43],
  ["TopMetal1", 64.80, 300.43],
  ["TopMetal1", 64.80, 380.43],
  ["TopMetal1", 64.80, 460.43],
  ["TopMetal1", 64.80, 540.43],
  ["TopMetal1", 64.80, 620.43],
  ["TopMetal1", 64.80, 700.43],
  ["TopMetal1", 64.80, 780.43],
  ["TopMetal1", 64.80, 860.43],
  ["TopMetal1", 64.80, 940.43],
  ["TopMetal1", 64.80, 1020.43],
  ["TopMetal1", 64.80, 1100.43],
  ["TopMetal1", 144.80, 60.43],
  ["TopMetal1", 144.80, 140.43],
  ["TopMetal1", 144.80, 220.43],
  ["TopMetal1", 144.80, 300.43],
  ["TopMetal1", 144.80, 380.43],
  ["TopMetal1", 144.80, 460.43],
  ["TopMetal1", 144.80, 540.43],
  ["TopMetal1", 144.80, 620.43],
  ["TopMetal1", 144.80, 700.43],
  ["TopMetal1", 144.80, 780.43],
  ["TopMetal1", 144.80, 860.43],
  ["TopMetal1", 144.80, 940.43],
  ["TopMetal1", 144.80, 1020.43],
  ["TopMetal1", 144.80, 1100.43],
  ["TopMetal1", 224.80, 60.43],
  ["TopMetal1", 224.80, 140.43],
  ["TopMetal1", 224.80, 220.43],
  ["TopMetal1", 224.80, 300.43],
  ["TopMetal1", 224.80, 380.43],
  ["TopMetal1", 224.80, 460.43],
  ["TopMetal1", 224.80, 540.43],
  ["TopMetal1", 224.80, 620.43],
  ["TopMetal1", 224.80, 700.43],
  ["TopMetal1", 224.80, 780.43],
  ["TopMetal1", 224.80, 860.43],
  ["TopMetal1", 224.80, 940.43],
  ["TopMetal1", 224.80, 1020.43],
  ["TopMetal1", 224.80, 1100.43],
  ["TopMetal1", 304.80, 60.43],
  ["TopMetal1", 304.80, 140.43],
  ["TopMetal1", 304.80, 220.43],
  ["TopMetal1", 304.80, 300.43],
  ["TopMetal1", 304.80, 380.43],
  ["TopMetal1", 304.80, 460.43],
  ["TopMetal1", 304.80, 540.43],
  ["TopMetal1", 304.80, 620.43],
  ["TopMetal1", 304.80, 700.43],
  ["TopMetal1", 304.80, 780.43],
  ["TopMetal1", 304.80, 860.43],
  ["TopMetal1", 304.80, 940.43],
  ["TopMetal1", 304.80, 1020.43],
  ["TopMetal1", 304.80, 1100.43],
  ["TopMetal1", 384.80, 60.43],
  ["TopMetal1", 384.80, 140.43],
  ["TopMetal1", 384.80, 220.43],
  ["TopMetal1", 384.80, 300.43],
  ["TopMetal1", 384.80, 380.43],
  ["TopMetal1", 384.80, 460.43],
  ["TopMetal1", 384.80, 540.43],
  ["TopMetal1", 384.80, 620.43],
  ["TopMetal1", 384.80, 700.43],
  ["TopMetal1", 384.80, 780.43],
  ["TopMetal1", 384.80, 860.43],
  ["TopMetal1", 384.80, 940.43],
  ["TopMetal1", 384.80, 1020.43],
  ["TopMetal1", 384.80, 1100.43],
  ["TopMetal1", 464.80, 60.43],
  ["TopMetal1", 464.80, 140.43],
  ["TopMetal1", 464.80, 220.43],
  ["TopMetal1", 464.80, 300.43],
  ["TopMetal1", 464.80, 380.43],
  ["TopMetal1", 464.80, 460.43],
  ["TopMetal1", 464.80, 540.43],
  ["TopMetal1", 464.80, 620.43],
  ["TopMetal1", 464.80, 700.43],
  ["TopMetal1", 464.80, 780.43],
  ["TopMetal1", 464.80, 860.43],
  ["TopMetal1", 464.80, 940.43],
  ["TopMetal1", 464.80, 1020.43],
  ["TopMetal1", 464.80, 1100.43],
  ["TopMetal1", 544.80, 60.43],
  ["TopMetal1", 544.80, 140.43],
  ["TopMetal1", 544.80, 220.43],
  ["TopMetal1", 544.80, 300.43],
  ["TopMetal1", 544.80, 380.43],
  ["TopMetal1", 544.80, 460.43],
  ["TopMetal1", 544.80, 540.43],
  ["TopMetal1", 544.80, 620.43],
  ["TopMetal1", 544.80, 700.43],
  ["TopMetal1", 544.80, 780.43],
  ["TopMetal1", 544.80, 860.43],
  ["TopMetal1", 544.80, 940.43],
  ["TopMetal1", 544.80, 1020.43],
  ["TopMetal1", 544.80, 1100.43],
  ["TopMetal1", 624.80, 60.43],
  ["TopMetal1", 624.80, 140.43],
  ["TopMetal1", 624.80, 220.43],
  ["TopMetal1", 624.80, 300.43],
  ["TopMetal1", 624.80, 380.43],
  ["TopMetal1", 624.80, 460.43],
  ["TopMetal1", 624.80, 540.43],
  ["TopMetal1", 624.80, 620.43],
  ["TopMetal1", 624.80, 700.43],
  ["TopMetal1", 624.80, 780.43],
  ["TopMetal1", 624.80, 860.43],
  ["TopMetal1", 624.80, 940.43],
  ["TopMetal1", 624.80, 1020.43],
  ["TopMetal1", 624.80, 1100.43],
]
sources.VSS = [
  ["TopMetal1", 24.80, 40.43],
  ["TopMetal1", 24.80, 120.43],
  ["TopMetal1", 24.80, 200.43],
  ["TopMetal1", 24.80, 280.43],
  ["TopMetal1", 24.80, 360.43],
  ["TopMetal1", 24.80, 440.43],
  ["TopMetal1", 24.80, 520.43],
  ["TopMetal1", 24.80, 600.43],
  ["TopMetal1", 24.80, 680.43],
  ["TopMetal1", 24.80, 760.43],
  ["TopMetal1", 24.80, 840.43],
  ["TopMetal1", 24.80, 920.43],
  ["TopMetal1", 24.80, 1000.43],
  ["TopMetal1", 24.80, 1080.43],
  ["TopMetal1", 104.80, 40.43],
  ["TopMetal1", 104.80, 120.43],
  ["TopMetal1", 104.80, 200.43],
  ["TopMetal1", 104.80, 280.43],
  ["TopMetal1", 104.80, 360.43],
  ["TopMetal1", 104.80, 440.43],
  ["TopMetal1", 104.80, 520.43],
  ["TopMetal1", 104.80, 600.43],
  ["TopMetal1", 104.80, 680.43],
  ["TopMetal1", 104.80, 760.43],
  ["TopMetal1", 104.80, 840.43],
  ["TopMetal1", 104.80, 920.43],
  ["TopMetal1", 104.80, 1000.43],
  ["TopMetal1", 104.80, 1080.43],
  ["TopMetal1", 184.80, 40.43],
  ["TopMetal1", 184.80, 120.43],
  ["TopMetal1", 184.80, 200.43],
  ["TopMetal1", 184.80, 280.43],
  ["TopMetal1", 184.80, 360.43],
  ["TopMetal1", 184.80, 440.43],
  ["TopMetal1", 184.80, 520.43],
  ["TopMetal1", 184.80, 600.43],
  ["TopMetal1", 184.80, 680.43],
  ["TopMetal1", 184.80, 760.43],
  ["TopMetal1", 184.80, 840.43],
  ["TopMetal1", 184.80, 920.43],
  ["TopMetal1", 184.80, 1000.43],
  ["TopMetal1", 184.80, 1080.43],
  ["TopMetal1", 264.80, 40.43],
  ["TopMetal1", 264.80, 120.43],
  ["TopMetal1", 264.80, 200.43],
  ["TopMetal1", 264.80, 280.43],
  ["TopMetal1", 264.80, 360.43],
  ["TopMetal1", 264.80, 440.43],
  ["TopMetal1", 264.80, 520.43],
  ["TopMetal1", 264.80, 600.43],
  ["TopMetal1", 264.80, 680.43],
  ["TopMetal1", 264.80, 760.43],
  ["TopMetal1", 264.80, 840.43],
  ["TopMetal1", 264.80, 920.43],
  ["TopMetal1", 264.80, 1000.43],
  ["TopMetal1", 264.80, 1080.43],
  ["TopMetal1", 344.80, 40.43],
  ["TopMetal1", 344.80, 120.43],
  ["TopMetal1", 344.80, 200.43],
  ["TopMetal1", 344.80, 280.43],
  ["TopMetal1", 344.80, 360.43],
  ["TopMetal1", 344.80, 440.43],
  ["TopMetal1", 344.80, 520.43],
  ["TopMetal1", 344.80, 600.43],
  ["TopMetal1", 344.80, 680.43],
  ["TopMetal1", 344.80, 760.43],
  ["TopMetal1", 344.80, 840.43],
  ["TopMetal1", 344.80, 920.43],
  ["TopMetal1", 344.80, 1000.43],
  ["TopMetal1", 344.80, 1080.43],
  ["TopMetal1", 424.80, 40.43],
  ["TopMetal1", 424.80, 120.43],
  ["TopMetal1", 424.80, 200.43],
  ["TopMetal1", 424.80, 280.43],
  ["TopMetal1", 424.80, 360.43],
  ["TopMetal1", 424.80, 440.43],
  ["TopMetal1", 424.80, 520.43],
  ["TopMetal1", 424.80, 600.43],
  ["TopMetal1", 424.80, 680.43],
  ["TopMetal1", 424.80, 760.43],
  ["TopMetal1", 424.80, 840.43],
  ["TopMetal1", 424.80, 920.43],
  ["TopMetal1", 424.80, 1000.43],
  ["TopMetal1", 424.80, 1080.43],
  ["TopMetal1", 504.80, 40.43],
  ["TopMetal1", 504.80, 120.43],
  ["TopMetal1", 504.80, 200.43],
  ["TopMetal1", 504.80, 280.43],
  ["TopMetal1", 504.80, 360.43],
  ["TopMetal1", 504.80, 440.43],
  ["TopMetal1", 504.80, 520.43],
  ["TopMetal1", 504.80, 600.43],
  ["TopMetal1", 504.80, 680.43],
  ["TopMetal1", 504.80, 760.43],
  ["TopMetal1", 504.80, 840.43],
  ["TopMetal1", 504.80, 920.43],
  ["TopMetal1", 504.80, 1000.43],
  ["TopMetal1", 504.80, 1080.43],
  ["TopMetal1", 584.80, 40.43],
  ["TopMetal1", 584.80, 120.43],
  ["TopMetal1", 584.80, 200.43],
  ["TopMetal1", 584.80, 280.43],
  ["TopMetal1", 584.80, 360.43],
  ["TopMetal1", 584.80, 440.43],
  ["TopMetal1", 584.80, 520.43],
  ["TopMetal1", 584.80, 600.43],
  ["TopMetal1", 584.80, 680.43],
  ["TopMetal1", 584.80, 760.43],
  ["TopMetal1", 584.80, 840.43],
  ["TopMetal1", 584.80, 920.43],
  ["TopMetal1", 584.80, 1000.43],
  ["TopMetal1", 584.80, 1080.43],
  ["TopMetal1", 664.80, 40.43],
  ["TopMetal1", 664.80, 120.43],
  ["TopMetal1", 664.80, 200.43],
  ["TopMetal1", 664.80, 280.43],
  ["TopMetal1", 664.80, 360.43],
  ["TopMetal1", 664.80, 440.43],
  ["TopMetal1", 664.80, 520.43],
  ["TopMetal1", 664.80, 600.43],
  ["TopMetal1", 664.80, 680.43],
  ["TopMetal1", 664.80, 760.43],
  ["TopMetal1", 664.80, 840.43],
  ["TopMetal1", 664.80, 920.43],
  ["TopMetal1", 664.80, 1000.43],
  ["TopMetal1", 664.80, 1080.43],
]
