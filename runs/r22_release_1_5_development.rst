r22: release 1.5 development build, three RTL mends at both levels
==================================================================

Release 1.5 takes three RTL mends into both levels (commit 5585f72): the
switch order against vectors that wait inside the block, a command executed
after a short core reset, and reply bits loaded from asynchronous sources. The
change cannot be made by an ECO, because it adds registers and an engine port,
so both levels are laid out anew with the flow of release 1.4 unchanged.

r22 is one build of both levels from an empty build folder, flow inputs of
commit 5585f72: the engine from 01:50 to 02:15 UTC on 2026-12-25 and the top
from 02:15 to 02:53. The engine's sign-off started from the testbench of
723e64d, and the testbench file became that of af08680 while it ran (the
follow-on runs of the top's list, which the engine's runs do not use). The
top's sign-off ran at af08680. ``make checks-engine`` and ``make checks-top``
followed each sign-off. The release run from a clean checkout followed as r23
("r23: release run of release 1.5").

Verdicts
--------

::

    SIGNOFF PASS yvec_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record   (--record)
    SIGNOFF PASS yvec_top: 30 passed; not applicable: frozen, rebuilt, faults, record   (--record)
    checks-engine: 9 passed, 1 failed (correlation)
    checks-top: 10 passed, 1 failed (correlation)

``--record`` wrote r22's figures into ``runs/signoff.csv``. The handoff views
were not made in r22.

Function
--------

The new tests fail on the RTL before the mends (22e9430) and pass on
5585f72, run with the testbench of af08680:

.. list-table::
   :header-rows: 1

   * - Run
     - 22e9430
     - 5585f72
   * - ``+test=core_reset +then=core_pulse``
     - fail, 6 errors (band 3 reads ENGINE_STATUS ``000c`` after a 2.0 ns pulse
       40.3 ns after the reply edge)
     - pass, 219 pulse trials
   * - ``+test=hol +then=switch_order``
     - fail, 136 errors (the symbol-start vector of a burst takes the new set)
     - pass, 36 burst and 16 stall cases

Both levels' benches pass every run, cover 100% of lines and branches, and
catch 93.3% of mutants at the engine (95% in control) and 100% at the top.
Three engine survivors remain, as in r21 (RAM A enables and lane compare).

Timing (sign-off figures)
-------------------------

The sign-off's setup figure counts recovery checks with setup checks.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - engine, func
     - +0.724
     - +2.311
     - +3.207
     - +0.187
     - +0.093
     - +0.045
   * - engine, shift
     - +19.415
     - +19.943
     - +20.232
     - +0.187
     - +0.093
     - +0.045
   * - top, func
     - +0.935
     - +2.411
     - +3.122
     - +0.281
     - +0.160
     - +0.083
   * - top, shift
     - +1.611
     - +3.949
     - +5.275
     - +0.281
     - +0.160
     - +0.083

Flat timing (``make flat-timing``): slow setup +0.759 ns (boundary
+1.393 ns), fast hold +0.045 ns (boundary +0.107 ns). Against r21, the
engine's setup is within 6 ps (+0.724 against +0.718 ns) and its fast hold is
22 ps lower (+0.045 against +0.067 ns), at the same path (the write data
register into RAM A). The top's worst setup rose from +0.857 to +0.935 ns.
The new registers of the input distribution (``vec_in_backlog``) lead the
top's fast setup list at +3.075 ns, far from any limit.

Correlation
-----------

::

    slack            FAIL  157 endpoints differ by more than 225 ps, largest 759 ps, mean -323 ps (global route minus extraction)
    margin           pass  largest optimism of global route -144 ps at history[478]_reg/RESET_B, against the stage's setup margin of 300 ps; 0 endpoints fail after extraction
    slack            FAIL  13 endpoints differ by more than 225 ps, largest 264 ps, mean -147 ps (global route minus extraction)
    margin           pass  largest optimism of global route -2 ps at u_input_dist.vec_in_backlog[4]_reg/D, against the stage's setup margin of 300 ps; 0 endpoints fail after extraction

.. list-table:: Global route minus extraction at the 200 worst endpoints
   :header-rows: 1

   * - Run
     - Engine: over 225 ps, largest, mean, largest optimism
     - Top: over, largest, mean, largest optimism
   * - r21
     - 91, 752 ps, -257 ps, +28 ps
     - 20, 383 ps, -99 ps, +250 ps
   * - r22
     - 157, 759 ps, -323 ps, -144 ps
     - 13, 264 ps, -147 ps, -2 ps

Global route stays pessimistic at both levels, and the cause is the one that
"Correlation and margins" traces: the estimator's construction on 7.2 um
routing cells. The engine reads more endpoints over than in r21. Its worst
differences are again in the multiplier lanes (``g_lane[5]`` and ``g_lane[6]``
partial products, 0.36 ns at global route and 1.12 ns extracted). At the top
the largest difference fell from 383 to 264 ps. No attempt at the cause was
made in r22.

``make correlation-split LEVEL=yvec_engine``, run on r22 after the
sign-off, puts the difference where it put r21's:

::

    own worst paths: 118 differ by more than 225 ps, largest 759 ps, mean -300 ps, largest optimism -112 ps
    | longer net, global route not shorter | 479 | 74% | -43840 | 14.6 / 12.9 | 6.5 / 4.9 | 50.4 / 30.8 |
    | short net, one or two gcells | 324 | 19% | -11135 | 7.8 / 6.3 | 2.5 / 1.3 | 14.4 / 7.9 |
    | port delays and other required time | 2 | 17% | -10293 | - / - | - / - | - / - |
    | clock network | 172 | -13% | +7983 | 40.2 / 36.1 | 20.0 / 15.7 | 151.2 / 97.2 |

The median longer net is estimated at 50.4 um and routed at 30.8 um, which is
the estimator's construction again. The split was not run on the top.

Wire RC passes at both levels. Engine: Metal2 to Metal5 R within 1.9% and C
within 2.0%. Top: Metal2 to Metal5 R within 0.5% and C within 2.3%, TopMetal1
R 0.0% and C -1.6%. The RC probe (TopMetal1 R x1.1) and both margin probes
fail the check on their bad inputs, as they must.

Clock spread of the top
-----------------------

::

    spread_before 0.308
    spread_aligned 0.263
    align_rounds 1
    buffers_inserted 3
    hold_cells 6
    routed                 setup slow   0.934 fast   3.107  hold slow   0.253 fast   0.083 ns
    hold repaired          setup slow   0.934 fast   3.122  hold slow   0.286 fast   0.082 ns

``make clock-skew`` on the final database reads 0.267 ns (2.613 to
2.880 ns), a margin of 0.083 ns against the 0.35 ns target (r21: 0.237 ns).

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine
     - Top
   * - Placed cells (``make cell-counts``)
     - 19,399: 15,228 logic, 2,782 buffers, 213 delay cells, 177 diodes, 277
       ties, 570 spares, 152 spare ties
     - 14,607: 5,156 logic, 5,465 buffers, 359 delay cells, 1,200 diodes,
       1,249 ties, 930 spares, 248 spare ties
   * - Die area
     - 783,792 um2 (682.08 x 1,149.12 um), utilization at start 53.9%
     - 3,930,077 um2 (1,674.24 x 2,347.38 um), channels 49.1 um
   * - IR drop
     - 0.036% (0.43 mV) at 24.60 mW
     - 0.112% (1.35 mV) at 116.79 mW
   * - DRC, LVS, router violations, antennas
     - clean, clean, 0, 0; strict deck 0 markers
     - clean, clean, 0, 0; strict deck 0 markers; antenna view probe passes
   * - Spares
     - 570 tied and open, farthest cell 161.8 um (180 um allowed)
     - 930 tied and open, farthest cell 119.9 um (140 um allowed)
   * - Pin diode joins above the pin layer, each stated in the LEF
     - 38 of 169 inputs
     - 125 of 364 inputs
   * - Scan flush, reset checks, SRAM access, bench on the 1.2 RTL
     - 6 chains; rtl and netlist pass; pass; fails as it must (93 errors)
     - 29 chains; netlist passes

CI
--

``ci: 9 passed, 0 failed`` on a clean clone of af08680 with an empty HOME and
THREADS=4 (500 s). The first CI of 2a15243 failed the top's ``design`` check
with "bench/runs: 14 runs (at most 12)", which af08680 answers with the
follow-on runs.

Not run or open
---------------

- The handoff views and their check, which the release run r23 made.
- The global-route slack target misses at both levels (pending rows).
- ``make correlation-split`` was run on r22's engine only. It does not say
  why the engine reads 157 endpoints over where r21 read 91 with the same
  flow, and that was not traced further.
- A weakness of the testbench: its check that ``m_axis_tvalid`` and
  ``s_axis_tready`` are low right after ``rst_core_n`` falls can fail falsely
  when the pin falls in the same time step as a ``clk_core`` edge. An early
  draft of ``core_pulse`` hit it. The tests in the lists keep their pulse
  edges off the clock grid, and ``core_reset`` places its falls at random
  times, so it can hit this rarely.
- By reasoning, not simulation: after a core reset the command receiver stays
  closed until it sees the ring side's flush done. If ``clk_core`` stopped
  while the flag was set and was cleared, the receiver would stay closed until
  the next core reset. The interface requires ``clk_core`` to run during and
  after a core reset, so functional mode cannot reach this.
