r13: spare flop resets, spare tie nets and the top's clock spread (development build)
====================================================================================

This run built the fixes for the faults that r12 found in the spare holding,
in the development build folder. It is not a release run. The engine was built
from its floorplan stage on with ``make engine_backend THREADS=8`` from commit
fe9a89a, starting at 16:26 UTC, because ``flow/spares.tcl`` and
``flow/spare_plan.tcl`` changed. Its sign-off (``-j 4``) and
``make checks-engine`` ran beside the top. The top was built three times from
the same placed and scanned database: once with the tree stage of 614b89b, and
again from the tree stage on with 9f9fd79, which restores the tree stage of
r12. The figures below are from the 9f9fd79 build unless a line says
otherwise. Cell counts come from ``make cell-counts``, spare tie counts from
``make spare-ties``.

Spare flop resets
-----------------

In r12 the spare flops took the reset net of the nearest register of their
clock. At the top that was wrong for 17 of 62 groups, as read back from r12's
``final.odb``: g44 took the raw ``rst_core_n`` of the stages of
``u_core_reset_sync`` and ``u_ring_node.u_core_reset_sync``, 15 groups took
copies of ``engine_reset_n`` (the engines' reset, which the ring node's core
side also uses), and the ``clk_ring`` group took
``u_ring_node.u_port.flag_set_n``. Sign-off's crossings item failed on g44.

``flow/spares.tcl`` now finds each domain's reset by query from the source
that the specification names under ECO provision (the engine's port
``rst_core_n``, or the last stage of ``u_core_reset_sync``,
``u_ring_reset_sync`` or ``u_ft_reset_sync`` followed forward through the
``test_mode`` bypass), and takes the copy in its buffer tree whose nearest
ordinary register is closest to the group. ``check_spares`` holds every spare
flop's ``RESET_B`` to that buffer tree. On r12's top ``final.odb`` it failed::

    eco_spare_g44_flop_a/RESET_B is on net11817, not on the reset of clk_core through buffers
    eco_spare_g44_flop_b/RESET_B is on net11817, not on the reset of clk_core through buffers
    ...
    CHECK FAILED: spare cells damaged: 840 faults

Of the 840 faults, 34 are flop reset pins in 17 groups and the rest are the tie
rule below, which r12 was not built to. On r12's engine it found no reset
fault. On the r13 placed and routed databases of both levels it passes at every
stage. Sign-off's crossings item passes at the top (7 of 7).

Spare tie nets
--------------

In r12 the top's ``eco_spare_g56_tie2_lo`` had all three inputs of
``eco_spare_g56_aoi`` (``sg13g2_a21oi_1``) on it. The router joined them on
Metal2 over the cell, and pin ``A1`` became a junction of four wires (to
``B1``, to ``A2``, down to ``eco_spare_g56_oai/B1`` and up to the tie) on one
``Via1_YY``. Extraction split the net there. In all three SPEF corners the
resistors of ``A1``, ``A2``, ``B1`` and ``eco_spare_g56_oai/B1`` formed a tree
of their own, with no path to ``eco_spare_g56_tie2/L_LO``.

The tie loads of a group are now dealt out over its four ties in turn, so no
spare cell has two inputs on one tie net, and ``check_spares`` holds that rule.
``scripts/spare_tie_spef.py`` counts the tie nets whose resistor network joins
every load to the tie.

.. list-table::
   :header-rows: 1

   * - Level
     - r12 (same net for a cell's inputs)
     - r13
   * - ``yvec_engine``
     - 152 of 152
     - 152 of 152
   * - ``yvec_top``
     - 247 of 248
     - 248 of 248

The engine was clean by chance. Every r12 engine group had the same
arrangement, three inputs of one ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1`` and
``sg13g2_mux2_1`` each on one tie net, and its router did not happen to make a
pin the junction. Sign-off's parasitics item passes at both levels.

The top's clock spread
----------------------

Two attempts were made. Neither met 0.35 ns.

.. list-table::
   :header-rows: 1

   * - Build
     - Tree stage (placement parasitics)
     - Routed (``make clock-skew``)
   * - r12, chain start by cell count
     - 0.521 ns
     - 0.514 ns
   * - r12's database, chain start by delay (614b89b)
     - 0.305 ns
     - not routed
   * - r13, chain start by delay (614b89b)
     - 0.548 ns
     - 0.792 ns
   * - r13, late register-tree leaves moved, one round
     - 0.531 ns
     - not routed
   * - r13, late register-tree leaves moved, three rounds
     - 0.729 ns
     - not routed
   * - r13, chain start by cell count (9f9fd79)
     - 0.681 ns
     - 0.706 ns

- The first attempt chose each far-register chain's start and repeater count
  by the slow-corner arrival at the registers it serves. On r12's database it
  brought ``g_landing[3]`` from 3.462 to 3.051 ns and the spread to 0.305 ns.
  On the r13 database the gated groups came to 2.94 to 3.05 ns, but the latest
  leaves of the register tree stayed at 3.48 ns. Routed, the spread was
  0.792 ns, and sign-off's port skew failed at the slow corner
  (``m_axis_tvalid_reg`` at 3.457 ns against a mean of 2.906 ns, 0.551 ns over
  the 0.5 ns limit).
- The second attempt moved each late leaf of the register tree (more than
  0.1 ns after the engines' edge) to a chain from a higher branch net, chosen
  by the same estimate. Each moved leaf came to about 3.0 ns, but each chain
  loaded a net high in the tree and delayed the leaves that stayed below it. A
  second and third round found 25 new late leaves each. The attempt did not
  converge and was dropped.
- The cause that limits both is the register tree, ``clk_core_root_regs``. It
  holds the top's 125 ungated registers and 122 spare flops. The spare flops
  stand on the 120 um grid over every row, from the die's bottom to its top,
  while the ungated registers stand in the spine. The tree builder gives the
  tree 23 to 25 levels and some leaves a detour far down the spine. Its own
  spread at the tree stage was 0.42 ns in r12 and 0.53 ns in r13 (2.938 to
  3.474 ns), above the target by itself. The trial without spares in r12 gave
  0.329 ns for the whole top. A fix must keep the spare flops out of the
  functional register tree, for example a tree of their own balanced to the
  engines' edge, or groups only where registers of their clock stand.

The tree stage of r12 is restored, because it is the best routed figure and
sign-off's port skew passed with it.

Engine
------

- Sign-off: ``SIGNOFF FAIL yvec_engine: 29 passed; failed: record``. ``record``
  compares with r11 in ``runs/signoff.csv``: cell area 318,665 against
  308,440 um2, wire length 836,134 against 818,870 um and power 24.89 against
  24.19 mW, all from the spares. A ``--record`` release run writes the new
  figures.
- Setup +0.773 ns (func, slow), +2.366 (typical), +3.139 (fast); hold +0.197
  (slow), +0.107 (typical), +0.064 ns (fast). Shift mode: setup +19.156 ns
  (slow), hold +0.064 ns (fast).
- IR drop 0.035% (0.42 mV) at 24.89 mW. DRC, LVS and router violations 0.
- ``make checks-engine``: 7 passed, 1 failed (correlation, 50 of 200 endpoints
  over 225 ps, largest 537 ps). The strict antenna deck passes (0 markers over
  31 rules), and so do scan flush, both four-state reset checks, the spare
  check and the pin-diode layers.

.. list-table::
   :header-rows: 1

   * - Cells (``final.odb``)
     - yvec_engine count
     - area um2
   * - logic
     - 15,236
     - 267,174
   * - spares
     - 570
     - 9,239
   * - spare ties
     - 152
     - 1,103
   * - buffers
     - 2,863
     - 33,467
   * - delay cells
     - 289
     - 4,719
   * - diodes
     - 175
     - 953
   * - ties
     - 277
     - 2,010
   * - placed
     - 19,562
     - 318,665

The spares and their ties come to 10,342 um2, 3.9% of the engine's logic area.
Groups: 38. The farthest cell from a complete group is 158.7 um at placement
and 161.9 um on ``final.odb`` (``hold5681``), against the 180 um reach.

Top
---

The first top build (tree stage of 614b89b) ran to GDS and views with 0 router
markers and 0 antenna nets, and its sign-off ran with ``-j 8``::

    SIGNOFF FAIL yvec_top (not signed off): 28 passed; failed: clocks, levels, record

- ``crossings`` (7 of 7) and ``parasitics`` (3 of 3) pass: the two faults of
  r12's spare holding are gone.
- ``clocks`` fails on port skew at the slow corner: ``m_axis_tvalid_reg/CLK``
  at 3.457 ns against the port registers' mean of 2.906 ns, 0.551 ns against
  0.5 ns (2 of 405 port registers over). This comes from that build's tree
  stage, which 9f9fd79 takes back.
- ``levels`` fails because the engine's report fails on ``record``, and
  ``record`` fails on the spares' cell area, power and wire length.
- Setup +0.878 ns (func, slow), +2.295 (typical), +2.986 (fast); hold +0.264
  (slow), +0.143 (typical), +0.067 ns (fast). Shift: setup +2.200 ns (slow),
  hold +0.067 ns (fast). IR drop 0.110% (1.32 mV) at 116.2 mW. DRC and router
  violations 0, LVS clean, 14,298 placed cells, 5,113 logic cells.
- Spare tie nets: 248 of 248 fully annotated in each SPEF corner.
- Clock spread 0.792 ns routed (above). Its five worst setup paths, all from
  ``u_output_merge.last_grant[0]_reg`` to ``m_axis_tdata``, had slack +0.878
  to +0.902 ns with skew -0.904 to -0.907 ns.

The second top build ran from the tree stage on with 9f9fd79, the tree stage of
r12. Detailed routing left 0 router markers and 0 antenna nets after 4 repair
rounds, and the strict antenna ECO found nothing to repair.

- Clock spread 0.706 ns routed (1,416 registers, 2.763 to 3.469 ns). The
  latest are spare flops of the register tree (``eco_spare_g39``, ``g33``,
  ``g36``, 24 buffers deep), and the earliest are the registers behind the
  gate of ``u_output_merge.g_landing[0]``, whose repeater chain starts high.
  The register tree was 2.938 to 3.474 ns at the tree stage, as in the first
  build.
- Five worst setup paths (slow, func), against r11 and r12:

  .. list-table::
     :header-rows: 1

     * - Run
       - Slack (ns)
       - Skew (ns)
     * - r11
       - +0.832 to +0.838
       - -0.630, -0.631, -0.631, -0.363, -0.638
     * - r12
       - +0.876, +0.940, +0.960, +0.976, +0.980
       - -0.503, -0.510, -0.511, -0.504, -0.501
     * - r13
       - +0.852, +0.899, +0.911, +0.918, +0.918
       - -0.765, -0.766, -0.617, -0.767, -0.766

  Four start at ``u_output_merge.last_grant[1]_reg``, launched at 3.446 ns, and
  one at ``landing_valid[3]_reg``. All end at ``m_axis_tdata`` registers
  captured at about 2.68 ns.
- Spare tie nets: 248 of 248 fully annotated in each SPEF corner.

.. list-table::
   :header-rows: 1

   * - Cells (``final.odb``)
     - yvec_top count
     - area um2
   * - logic
     - 5,113
     - 156,354
   * - spares
     - 930
     - 15,074
   * - spare ties
     - 248
     - 1,800
   * - buffers
     - 5,295
     - 85,992
   * - delay cells
     - 188
     - 3,070
   * - diodes
     - 1,200
     - 6,532
   * - ties
     - 1,249
     - 9,065
   * - placed
     - 14,223
     - 277,886

The spares and their ties come to 16,874 um2, 10.8% of the top's logic area,
and 1,178 cells against 5,113 logic cells. Delay cells fell from 510 (r12) to
188.

Sign-off of the second build (``-j 8``)::

    SIGNOFF FAIL yvec_top (not signed off): 29 passed; failed: levels, record

- Every check passes but ``levels`` (the engine's report fails on ``record``)
  and ``record`` (cell area, power and wire length against r11, from the
  spares). A ``--record`` release run writes the new figures, so this build is
  the release candidate's development check. ``clocks`` passes (port skew
  0.460 ns against 0.5 ns, clock slew 105 ps), and so do ``crossings`` and
  ``parasitics``.
- Setup +0.852 ns (func, slow), +2.374 (typical), +3.051 (fast); hold +0.245
  (slow), +0.136 (typical), +0.066 ns (fast). Shift: setup +2.020 ns (slow),
  hold +0.066 ns (fast). IR drop 0.110% (1.31 mV) at 115.8 mW. DRC, LVS and
  router violations clean.
- Flat timing (``make flat-timing``): PASS, with 0 partly annotated nets.
  Slow setup +0.773 ns (boundary +0.846), fast hold +0.066 ns (boundary
  +0.121).
- Correlation (``make correlation LEVEL=yvec_top``): fails. TopMetal1 R
  +16.5% and C +8.5% (26,551 um routed on that layer; r12 +12.4% and +2.2%),
  every other layer within 3.2%. The slack item has 5 of 200 endpoints over
  225 ps (largest 330 ps, ``m_axis_tuser_reg``), and the margin item passes.
- ``make checks-top``: 7 passed, 2 failed (clock skew and correlation, above).
  The strict antenna deck passes on the top's final GDS (0 markers over 31
  rules), and so do scan flush (29 chains), the four-state reset check, flat
  timing, the antenna view probe, the spare check (62 complete groups,
  farthest cell 121.1 um against 140 um, 268 port buffer strip cells left out)
  and the pin-diode layers (228 of 364 inputs join at the pin layer, 136 are
  stated in the LEF).

Not run or not met
------------------

- No clean-checkout release run was made. The fixes of items 1 and 2 and the
  restored tree stage are on main, and the release run comes next.
- The top's clock spread target (above).
- The engine's correlation check, as in r11 and r12.

.. image:: r13_top_final.png
   :width: 300
   :alt: routed top of the second build, spine between the four engines

.. image:: r13_engine_final.png
   :width: 300
   :alt: routed engine of r13
