r14 and r15: release 1.2, the top's clock spread, and the clean-checkout release runs
=====================================================================================

Two uninterrupted release runs were started from clean checkouts, each with an
empty build folder (a fresh folder under /var/cache) and an empty HOME:

- r14 on commit 7e3a4b5, the candidate that the development build r13 had
  checked. It passed sign-off and ``--release`` at both levels, but its clock
  spread missed the target, and its hand-off step was started wrongly and
  stopped (below). It is not the release.
- r15 on commit ed4c00c, which adds the top's clock tree change of this record
  after a development build had shown it. This is release 1.2.

Between them, the third attempt at the top's clock spread was built in the
development folder from the top's tree stage on.

r14 (commit 7e3a4b5)
--------------------

The run started at 22:14:55 UTC. ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` built both levels and ended at 23:23:09 UTC::

    SIGNOFF PASS yvec_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS yvec_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``signoff run --release`` then gave ``SIGNOFF PASS yvec_engine: 29 passed``
and ``SIGNOFF PASS yvec_top: 30 passed`` (not applicable: lock, frozen,
rebuilt, levels at the engine, faults), and ``lock`` had no copy of the
locked limits to compare with where that clone stood. Every figure equals
that of the r13 development build of the same commits (the flow repeats
exactly at 8 threads): setup +0.773 ns and +0.852 ns (func, slow), hold
+0.064 ns and +0.066 ns (func, fast) for the engine and the top.
``make checks-engine`` gave 7 of 8 and ``make checks-top`` 7 of 9: correlation
failed at both levels, and the top's clock spread was 0.706 ns against
0.35 ns.

The run's script started ``make handoff`` with ``THREADS=4``. The thread count
is part of every stage's stamp, so make began to build the engine again at
4 threads in the release folder. The run was stopped there, and
``make handoff-check`` did not run. The hand-off targets take
``HANDOFF_THREADS`` for their own tools and must be called with the build's
``THREADS``, as r15 did.

The top's clock spread, third attempt (development build)
---------------------------------------------------------

r13 found the limiting cause in the register tree ``clk_core_root_regs``: it
held the 125 ungated registers in the middle of the spine and the 122
``clk_core`` spare flops on the grid over the spine's whole height. Read again
at the tree stage of 7e3a4b5, branch by branch (``scripts/clock_skew.tcl`` on
``06_cts.odb`` with placement parasitics, slow corner), the tree had two
faults, not one:

- The register tree spread by 0.54 ns (2.938 to 3.474 ns) because of the
  spares. Every other branch spread by 0.04 ns or less in itself.
- The branches stood apart. The tree builder balances each branch (the
  register tree and the tree below each of the nine clock gates) by a chain of
  ``delaybuf_*`` cells ahead of it, about 0.1 ns each, but its estimate of a
  gated tree is coarse: the branches' mean arrivals ran from 2.81 ns
  (``g_landing[0]``) to 3.20 ns (the register tree). The repeater chains that
  the flow adds for far clock gates come on top of the builder's delay
  buffers: in the first trial below, ``u_main_gate`` and ``u_spare_gate`` each
  had 8 delay buffers and 2 repeaters ahead of them, and their registers came
  0.35 to 0.40 ns after the engines' edge.

Commit ed4c00c changes ``flow/top_cts.tcl`` at both causes:

- The ``clk_core`` spare flops' clock pins move, before the tree is built, to
  a net ``clk_core_spares`` behind one ``sg13g2_buf_8``
  (``clk_core_spare_buffer``) beside the trunk buffer. The tree builder gives
  them a tree of their own, 122 sinks over the spine, which spread by 0.134 ns
  at the tree stage, and the register tree kept 126 sinks.
- ``flow/branch_align.tcl`` runs after the repeater chains. It brings each
  branch's middle arrival to the engines' edge at the slow corner: a late
  branch loses a delay buffer above it where some branch below is late by at
  least that buffer's delay and no engine pin is below, and a branch early by
  more than 0.06 ns gains an ``sg13g2_buf_16`` ahead of it. The engines' own
  clock paths are not touched.

Trials at the tree stage, from the same scanned database (``05_scan.odb`` of
7e3a4b5), 3 threads outside make:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Spread (ns)
     - Hold buffers at the tree stage
   * - as in r13 (tree stage of 9f9fd79)
     - 0.681 (2.793 to 3.474)
     - 182
   * - spares on their own tree
     - 0.591 (2.853 to 3.444)
     - 185
   * - and alignment, a delay buffer removed only where every branch below is late
     - 0.317
     - 347
   * - and alignment, a delay buffer removed where some branch below is late
     - 0.243
     - 404
   * - the same, a buffer added only to a branch early by over 0.06 ns (ed4c00c)
     - 0.243 (2.926 to 3.169)
     - 290

The alignment of ed4c00c removed 10 delay buffers and added 6 buffers in 13
rounds. The hold buffers rose because the input ports' budgets count from the
register nearest the mean clock arrival: the registers of ``g_entry[0]`` and
``g_entry[1]``, which take ``s_axis_tdata`` through one buffer, had stood
before the mean at the fast corner and now stand at it, and hold repair (margin
0.1 ns) put a cell ahead of each of their 262 data pins. On the second
alignment trial ``g_entry[0].data[24]`` had 0.008 ns of hold slack at the fast
corner before its delay cell.

The development build ran ``make top_backend THREADS=8`` from the tree stage
on with ed4c00c, on the engine of r14. Routed and extracted
(``make clock-skew``)::

    registers 1416 (engines excluded), rising edge, late arrival (ns)
      min 2.777  max 3.126  spread 0.348  mean 2.924
    clock skew PASS: spread 0.348 ns, target 0.350 ns

The target is met by 0.002 ns. Routing moved the branches against the tree
stage's estimate by up to 0.21 ns: ``g_landing[2]``, whose clock gate is fed
over long wires, came earliest (2.777 ns, against 3.000 ns at the tree stage),
and the spare flops latest (``eco_spare_g51_flop_a`` at 3.126 ns). The
alignment is judged on placement parasitics, so this margin is what the
routing leaves, not a figure that the flow holds.

The development build's sign-off passed every item of timing, clocks
(``clk_core`` port skew within 0.5 ns), crossings and parasitics. It could not
judge ``lvs``, ``levels`` and ``drc`` there, because the engine had not been
signed off in that folder when the top's run started: without the engine's
report, sign-off checks the engine's GDS flat inside the top and reads its pin
shapes as off the grid. ``make checks-top`` gave 8 of 9, with only correlation
failing. Setup +0.992 ns (func, slow), hold +0.076 ns (func, fast), 210 delay
cells (188 in r13).

r15 (commit ed4c00c): the release run of 1.2
--------------------------------------------

The run cloned commit ed4c00c to a place where sign-off's ``lock`` item finds
the copy of the locked limits that it compares with, with an empty build
folder and an empty HOME (``env -i`` with PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE
only). It ran, without a stop or a change of the candidate:

1. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, from 00:11:29 to
   01:19:40 UTC. The engine's sign-off and ``make checks-engine`` ran beside
   the top's build.
2. ``signoff run --release -j 3`` at the engine once its checks had ended, and
   at the top (``-j 6``) after step 1, beside
3. ``make handoff THREADS=8 HANDOFF_THREADS=4`` and then
   ``make handoff-check THREADS=8 HANDOFF_THREADS=4``.

The run ended at 01:25:16 UTC. Sign-off's figures were written to
``runs/signoff.csv`` and committed as ee80cf0. The engine's ``final.gds``
equals r14's byte for byte, and the top's ``final.def`` equals the development
build's.

Verdicts::

    make signoff:  SIGNOFF PASS yvec_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                   SIGNOFF PASS yvec_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    --release:     SIGNOFF PASS yvec_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   SIGNOFF PASS yvec_top: 31 passed; not applicable: frozen, rebuilt, faults
    handoff-check: PASS (42 of 42 comparisons within tolerance)
    checks-engine: 7 passed, 1 failed (correlation)
    checks-top:    8 passed, 1 failed (correlation)

``make signoff`` exits with status 2 because two project checks fail; both are
listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off of this run)
     - yvec_engine
     - yvec_top
   * - Setup, func: slow, typical, fast
     - +0.773, +2.366, +3.139 ns
     - +0.992, +2.888, +3.352 ns
   * - Setup, shift: slow, typical, fast
     - +19.156, +19.811, +20.164 ns
     - +2.162, +4.261, +5.445 ns
   * - Hold, func: slow, typical, fast
     - +0.197, +0.107, +0.064 ns
     - +0.256, +0.145, +0.076 ns
   * - Hold, shift: slow, typical, fast
     - +0.197, +0.107, +0.064 ns
     - +0.256, +0.145, +0.076 ns
   * - Die
     - 682.08 x 1,149.12 um (783,792 um2)
     - 1,674.24 x 2,347.38 um (3,930,077 um2)
   * - Power, IR drop
     - 24.89 mW, 0.035% (0.42 mV)
     - 117.6 mW, 0.112% (1.34 mV)
   * - Clock-pin slew (typical), ``clk_core`` port skew (slow)
     - 73 ps, 0.215 ns
     - 49 ps, 0.124 ns
   * - Mutants caught (control)
     - 93.3% (95%)
     - 100% (100%)
   * - Strict antenna deck on the final GDS
     - PASS (0 markers over 31 rules)
     - PASS (0 markers over 31 rules)

The setup and hold figures are sign-off's per mode and corner
(``setup_slack_<mode>_<corner>_ns`` in its report).

.. list-table::
   :header-rows: 1

   * - Cells (``final.odb``, ``make cell-counts``)
     - yvec_engine count
     - area um2
     - yvec_top count
     - area um2
   * - logic
     - 15,236
     - 267,174
     - 5,113
     - 156,356
   * - spares
     - 570
     - 9,239
     - 930
     - 15,074
   * - spare ties
     - 152
     - 1,103
     - 248
     - 1,800
   * - buffers
     - 2,863
     - 33,467
     - 5,501
     - 90,943
   * - delay cells
     - 289
     - 4,719
     - 210
     - 3,429
   * - diodes
     - 175
     - 953
     - 1,173
     - 6,385
   * - ties
     - 277
     - 2,010
     - 1,249
     - 9,065
   * - placed
     - 19,562
     - 318,665
     - 14,424
     - 283,052

Spares (``make checks``, check-spares): the engine has 38 complete groups of
15 cells, and its farthest cell from a complete group is 161.9 um
(``hold5681``) against the 180 um reach; the top has 62 groups, farthest
120.7 um (``wire10491``) against 140 um, with the 268 cells of the port buffer
strips left out. Every spare flop is on its domain's synchronized reset
(the check holds it). Spare tie nets fully annotated in each SPEF corner
(``make spare-ties``): 152 of 152 in the engine, 248 of 248 at the top.

The top's clock spread (``make clock-skew``, slow corner, extracted): 0.348 ns
against 0.35 ns, 2.777 to 3.126 ns over 1,416 registers, mean 2.924 ns; the
engines' edge is 3.035 ns. The five worst setup paths at the slow corner,
against earlier runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Slack (ns)
     - Skew (ns)
   * - r11 (release 1.1)
     - +0.832, +0.904, +0.963, +0.997, +1.027
     - -0.630, -0.631, -0.631, -0.363, -0.638
   * - r12
     - +0.876, +0.940, +0.960, +0.976, +0.980
     - -0.503, -0.510, -0.511, -0.504, -0.501
   * - r14 (as r13)
     - +0.852, +0.899, +0.911, +0.918, +0.918
     - -0.765, -0.766, -0.617, -0.767, -0.766
   * - r15
     - +0.992, +0.999, +1.066, +1.100, +1.136
     - -0.326, -0.321, -0.321, -0.327, -0.320

All five r15 paths start at ``u_output_merge.landing_valid[3]_reg`` (clock at
2.994 ns) and end at ``m_axis_tdata`` registers behind ``u_main_gate``
(2.667 to 2.674 ns).

Project checks (within ``make signoff``):

- Passed: SRAM access, scan flush (6 engine and 29 top chains), the four-state
  reset check on the RTL and both netlists, the strict antenna deck at both
  levels, the antenna view probe, the spare check at both levels, the pin
  diode join layers (29 of 167 engine inputs and 133 of 364 top inputs join
  above the pin's layer, each stated in the LEF), the top's clock skew, and
  flat timing: setup +0.773 ns at the slow corner (boundary +1.170 ns), hold
  +0.070 ns at the fast corner (boundary +0.143 ns).
- Failed: correlation at both levels. Engine: every layer within 1.9%, 50 of
  200 endpoints over 225 ps (largest 537 ps), no endpoint that met the 0.45 ns
  global-route margin fails after extraction. Top: TopMetal1 R +12.6% and
  C +4.2% against extraction (27,545 um routed on it; r13 +16.5% and +8.5%),
  every other layer within 2.5%, 6 of 200 endpoints over 225 ps (largest
  336 ps), the margin item passes.

The hand-off views: ``make handoff`` wrote both levels' GDS, LEF, netlists,
Liberty per corner, SPEF per corner and SDC per mode under
``build/handoff/``, and ``make handoff-check`` timed the top's views against
the flat top within tolerance in all 42 comparisons.

CI (``.ci/run`` on a clean clone of ed4c00c, empty HOME, ``THREADS=4``):
``ci: 9 passed, 0 failed``.

Not run or not met
------------------

- Correlation at both levels (above, and in ``signoff/pending``).
- The top's clock spread meets its target by 0.002 ns only. The alignment
  reads placement parasitics, and routing moved the branches by up to
  0.21 ns against it.
- The first release run's hand-off step (r14), stopped as described above.

.. image:: r15_top_final.png
   :width: 300
   :alt: routed top of release 1.2, spine between the four engines

.. image:: r15_engine_final.png
   :width: 300
   :alt: routed engine of release 1.2
