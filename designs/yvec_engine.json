{
  "top": "yvec_engine",
  "files": ["rtl/common/*.sv", "rtl/engine/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.5, "target_ns": 7.5}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "bench": {
    "top": "yvec_tb",
    "files": ["rtl/top/*.sv", "tb/yvec_tb_pkg.sv", "tb/yvec_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_engine0",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=backtoback", "+test=stalls +seed=1", "+test=taps", "+test=core_reset", "+test=saturate", "+test=hol", "+test=golden", "+test=switch_order", "+test=core_pulse"]
  },
  "spec": "doc/specification.rst",
  "model": "model/yvec_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/yvec_engine_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
