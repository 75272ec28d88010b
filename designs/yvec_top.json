{
  "top": "yvec_top",
  "files": ["rtl/common/*.sv", "rtl/engine/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "clk_ring", "period_ns": 40, "target_ns": 40},
    {"port": "clk_ft", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ring_n", "active": "low", "sync": false},
    {"port": "rst_ft_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "yvec_tb",
    "files": ["tb/yvec_tb_pkg.sv", "tb/yvec_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=backtoback", "+test=stalls +seed=1", "+test=stalls +seed=2", "+test=taps", "+test=core_reset +then=core_pulse", "+test=ring_reset", "+test=ft", "+test=saturate", "+test=hol +then=switch_order", "+test=golden", "+test=frames"]
  },
  "spec": "doc/specification.rst",
  "model": "model/yvec_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "yvec_engine"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/yvec_top_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
