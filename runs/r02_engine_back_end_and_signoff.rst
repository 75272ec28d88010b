r02: engine back end and first full sign-off
============================================

``make engine_backend`` from the placed engine of r01, then
``signoff run signoff/yvec_engine.toml --record``, on the flow of commit
bd6ec5a. The verdict was SIGNOFF FAIL on ``record`` alone: the pending row
that waited for the first recorded figures was left in, and the run
reported "nothing fails under the pending row yvec_engine:record: remove the
row". Every other check passed. The row was removed and the figures committed
in ``runs/signoff.csv``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Worst hold (ns)
     - Overflow
     - Router markers
     - Cells
   * - scan stitching
     - +0.421
     - -0.491 (ideal clock)
     - -
     - -
     - +326 port buffers
   * - clock tree, repaired
     - +0.477
     - +0.050 (fast)
     - -
     - -
     - 18,010
   * - global route, before repair
     - -0.148
     - +0.010 (fast)
     - 0
     - -
     - -
   * - global route, repaired
     - +0.058
     - +0.097 (fast)
     - 0
     - -
     - 18,114
   * - detailed route and extraction
     - +0.650
     - +0.046 (fast)
     - -
     - 0
     - 18,119

Six chains of 379, 379, 379, 379, 378 and 378 flops are stitched by location
on ``clk_core``. The first clock tree used ``sg13g2_buf_16`` at every level. A
``buf_8`` trunk with ``buf_4`` leaves halved the tree's area (24,322 to
12,871 um2), and each SRAM clock pin now has a leaf buffer of its own, which
puts the macros within about 0.06 ns of the registers' mean arrival.

Setup is repaired with 0.3 ns of margin after the clock tree and 0.1 ns at
global route. Setup fell by 0.63 ns from the clock tree to global route and
rose by 0.59 ns from global route to extraction, so global-route slack is
pessimistic here. The cause is the wire RC of the technology set-up, which was
copied from the platform: the project's correlation check measured wire
resistance 45 to 478% above extraction on Metal2 to Metal5 and vias at 2 ohm
against about 20. The first run ended with +0.011 ns of hold at the fast corner
on the SRAM data pins. A global-route hold margin of 0.1 ns instead of 0.05
gave +0.046 ns for 79 hold buffers instead of 14.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - +0.681 / +2.295 / +3.174 ns
   * - Hold slack, func, slow / typical / fast
     - +0.166 / +0.090 / +0.046 ns
   * - Setup slack, shift, slow
     - +19.24 ns
   * - Clock skew, port skew, clock slew (typical)
     - 0.340 ns, 0.220 ns, 63 ps
   * - Static IR drop, VDD (limit 1.5%)
     - 0.037% (0.44 mV) at 23.8 mW
   * - Router violations, DRC, LVS
     - 0, clean, clean
   * - Coverage, lines and branches
     - 100%, 98.9%
   * - Mutants, all and control
     - 93.3%, 95%
   * - Utilization, cell area
     - 58.0%, 299,536 um2

Checks not applicable: ``levels`` (the engine has no hardened block below
it), ``goals`` and ``faults`` (none listed at this level), ``frozen`` and
``rebuilt``. The drc check did not run the density rules. The ``rtl`` check
rests 29 of 7,478 compare points (accumulator word sums) on 20,000 random
cycles instead of a proof.

Not checked here: flat timing with the top, and the wire RC and global-route
slack correlation, which fails (see above) until the technology set-up derives
its RC from the kit's extraction rules.

The picture ``r02_engine_final.png`` is written by
``flow/engine_image_final.py`` from the final engine.
