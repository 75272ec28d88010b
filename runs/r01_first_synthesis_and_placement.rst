r01: first synthesis and placement
==================================

Run ``make BUILD=build/runs/r01 THREADS=4 engine top`` and
``make ... engine_synth LANES=5`` and ``LANES=6`` at commit 60f2338, on the
full design.

Cell counts at first synthesis
------------------------------

Buffers and ties are counted apart, as ``synth_stat.txt`` gives them.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells without buffers and ties
     - Flops
     - Cell area (um2, macros included)
   * - yvec_engine, LANES 7
     - 15,236
     - 2,272
     - 383,596
   * - yvec_engine, LANES 6
     - 13,801
     - 2,143
     - 363,163
   * - yvec_engine, LANES 5
     - 12,082
     - 2,010
     - 341,308
   * - yvec_top, engines as black boxes
     - 5,113
     - 1,998
     - 130,626

The engine estimate is 17,000 cells. Seven lanes comes nearest, so ``LANES``
stays at 7, which is also the only value that meets the 34-cycle sample
period. All three values elaborate and synthesize, as the design review's R6
asks. The top's own logic is well below its 12,000-cell estimate. The ring
node is about 1,500 cells and the output merge, with one landing register per
engine, about 2,300.

Synthesis maps adders to parallel-prefix carry trees. An earlier run of the
same flow during its development, with Yosys' default adder mapping, missed
placement timing on the engine by 0.51 ns (the adder tree and accumulator
stages), and the prefix adders met it with 11% more cells.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Utilization at start
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
   * - yvec_engine
     - 696.48 x 1,122.66
     - 53.98%
     - +0.433
     - 0
     - +0.398
   * - yvec_top
     - 1,643.04 x 2,294.46
     - 87.3% (engines counted)
     - -2.257
     - -8.739
     - -3.640

The engine meets its period at placement with 0.43 ns to spare, which is the
margin carried into the clock tree.

All four failing setup paths of the top end at the engines' ``rst_core_n``
pins, and all failing hold paths start at the engines' outputs. The top's own
paths have +0.97 ns. The engine's timing model was written from the placed
engine before it has a clock tree, so the model carries a clock network delay
of 3.86 ns and a setup time of 4.15 ns on ``rst_core_n``::

     7.275 ^ u_engine3/clk_core (yvec_engine)
    -3.860    3.415   macro clock tree delay
    -4.151   -0.737   library setup time
                      -2.257   slack (VIOLATED)

and a clock-to-output of -3.69 ns, which gives the hold misses. These paths
are judged again on views written from the engine after its clock tree.

Static IR drop in the engine, with default activity and the supply fed along
the TopMetal1 straps, is 0.14% on VDD and 0.12% on VSS. This is an estimate:
sign-off feeds the engine at the TopMetal2 crossings with the workload's
activity.

The pictures ``r01_engine_place.png`` and ``r01_top_place.png`` are written by
``flow/layout_image.py`` from the placed databases.

Not run: clock tree, routing, extraction, sign-off.
