r05: both levels rebuilt with the kit's wire RC and signed off
==============================================================

Commits 2374352 (engine), 8118a34 and 7584dcf (top), b2cfe1e (figures
recorded). Thread count 8 throughout. Figures below are from the runs named.

Engine
------

Rebuilt from synthesis with the wire and via RC derived from the kit's
extraction rules (r03), in 7 minutes, and signed off whole with ``--record``:
``SIGNOFF PASS yvec_engine: 28 passed``. A second build of the same commit in a
clean checkout gave byte-identical ``final.def``, ``final.v``, ``final.gds``,
LEF and Liberty views (the SPEF files differ only in their date line), and its
sign-off again read ``SIGNOFF PASS`` (29 passed, record among them).

Setup margin at each stage, func mode, slow corner, flow reports of this build:

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup slack
     - Drift to the next stage
   * - placement
     - +0.458 ns
     - -0.175 ns (tree, before repair)
   * - clock tree, after repair (margin 0.3 ns)
     - +0.365 ns
     - -0.690 ns (global-route parasitics, before repair)
   * - global route, after repair (margin 0.1 ns)
     - +0.063 ns
     - +0.452 ns (extraction)
   * - extraction (final)
     - +0.515 ns
     - sign-off reads the same +0.515 ns

Top
---

The first top sign-off (on the top built before this session's engine, flow of
256ab1e) failed only ``clocks``: ``slew/func/typ_1p20V_25C: 202.38 ps (at most
150), tap_cmd_valid[3]_reg/CLK; 7 of 1998 pins over``, besides ``levels`` (the
engine's last run on record had failed) and ``record`` (no top row yet).
Diagnosis from the routed database: two tree nets, ``clknet_5_10_0`` and
``clknet_5_24_0`` of ``clk_core``, each drove four port registers 450 to
730 um from their ``sg13g2_buf_8``. Fix (8118a34): clock pins more than 150 um
from their driver hang on a chain of repeaters at most 250 um apart.

The clean-checkout ``make signoff`` of 8118a34 (40 minutes end to end) then
read ``163.03 ps (at most 150), u_ring_node.engine_status[3]_reg/CLK; 1 of
1998 pins over``: that net joined registers 1,150 um apart, and one chain
stood at their centre. Fix (7584dcf): far loads are grouped within 150 um and
each group gets its own chain (20 groups in this build). The flow's reports
now give the worst clock-pin slew at each stage: 0.073 ns after the tree,
0.079 ns at global route, 0.080 ns after extraction, slow corner.

Sign-off of the top of 7584dcf with ``--record``: ``SIGNOFF PASS yvec_top: 30
passed`` (levels among them).

Setup margin at each stage, func mode, slow corner, flow reports of 7584dcf:

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup slack
     - Drift to the next stage
   * - placement
     - +1.319 ns
     - -0.467 ns (tree)
   * - clock tree, after repair (margin 0.3 ns)
     - +0.852 ns
     - -0.535 ns (global-route parasitics, before repair)
   * - global route, after repair (margin 1.0 ns)
     - +1.001 ns
     - -0.845 ns (extraction)
   * - extraction (final)
     - +0.156 ns
     - sign-off reads +0.156 ns

The top's global-route margin is 1.0 ns because its long spine buses carry
22 to 36% more capacitance per micron once extracted than the layer figures
that the estimate uses (project correlation check below); with 0.1 ns the
worst output-merge path went from +0.69 ns at global route to -0.17 ns after
extraction.

Project checks (``make checks`` on these builds)
------------------------------------------------

- Scan flush: engine 6 chains, top 29 chains, all pass.
- Four-state reset check: RTL, engine netlist, top netlist, all pass.
- Flat timing (both final netlists, each engine copy with its own SPEF): slow
  setup +0.154 ns (``u_output_merge.landing_valid[3]_reg`` to
  ``m_axis_tdata[84]_reg``), boundary +0.764 ns; fast hold +0.078 ns, boundary
  +0.151 ns (``scan_in[19]`` into engine 3). Pass.
- Correlation, engine: R and C within 5% on Metal2 to Metal5; slack at global
  route against extraction misses (66 of 200 endpoints over 225 ps, largest
  646 ps). Fail, as in r03.
- Correlation, top: R within 1% on Metal2 to TopMetal1; C off by -12.9%
  (Metal2), -22.2%, -27.8%, -36.0% (Metal5) and +27.7% (TopMetal1); slack at
  global route against extraction misses (197 of 200 endpoints over 225 ps,
  largest 1,382 ps, global route optimistic). Fail. The layer capacitances
  are calibrated on the engine's wiring; the top's parallel buses see more
  coupling. Not fixed in this run.

Clean checkout
--------------

``make signoff`` on a clean checkout of b2cfe1e (empty build folder, empty
HOME, THREADS=8) built both levels to GDS and views, signed them off and ran
the project's checks in 41 minutes: ``SIGNOFF PASS yvec_engine: 29 passed``,
``SIGNOFF PASS yvec_top: 31 passed`` (record and levels among them), then
``checks: 6 passed, 2 failed`` (the two correlation checks above). The script
exits non-zero because of those two checks. CI (``.ci/run``) on a clean
checkout of the same commit: ``ci: 8 passed, 0 failed`` in 5.6 minutes.
