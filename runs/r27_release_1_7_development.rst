r26 and r27: release 1.7 development builds, fan-out trees and layer capacitance
================================================================================

Release 1.7 answers three figures of release 1.6's layout (r24): the top's
correlation count had risen to 75 endpoints over 225 ps, the engine's stood at
109 against release 1.4's 91, and the top's Metal5 capacitance read +5.7%
against the 5% RC target. The function is that of release 1.6; both levels
are laid out anew.

Both runs were built in the development build folder at THREADS=8 on
2026-12-25:

- r26: the flow of e680134 without its new layer figures (fan-out trees at
  placement, the layer capacitance of r19 and r20), both levels from
  synthesis to views, 11:28 to 12:52 UTC. The top's antenna ECO failed once
  (a buffer placed inside a channel's placement blockage) and was run again
  from that stage with the blockage check of e680134. The correlation check
  ran on both levels; r26 was not signed off.
- r27: e680134 (the layer capacitance measured on r26), both levels from the
  technology stage on, with ``scripts/signoff_all.sh`` and ``--record``, from
  12:52 UTC. The engine's sign-off and ``make checks-engine`` ran beside the
  top's build. The top's antenna ECO stage then failed: the two-thirds point
  of ``net7923`` (``m_axis_tdata[79]``'s output buffer, 650 um through the
  east channel) had no free site, so the stage put a buffer beside the gate
  in each of three rounds and each took the long wire onto its own input. The
  stage now puts a diode beside such a gate instead, and the top was built
  again from that stage (``make top_backend``), signed off with ``--record``
  and checked with ``make checks-top`` (to 14:19 UTC).

Verdicts (r27)
--------------

::

    SIGNOFF PASS yvec_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record   (--record)
    SIGNOFF PASS yvec_top: 30 passed; not applicable: frozen, rebuilt, faults, record   (--record)
    checks-engine: 10 passed, 1 failed (correlation: slack)
    checks-top: 11 passed, 0 failed

``--record`` wrote r27's figures into ``runs/signoff.csv``. The handoff views
were not made in r27.

Fan-out trees
-------------

At placement each level builds the fan-out of every signal net with more than
eight loads as a tree (``flow/fanout_tree.tcl``), after the reset trees:

.. list-table::
   :header-rows: 1

   * - Run
     - Engine
     - Top
   * - r26
     - 262 nets (largest 2,275 loads), 1,109 buffers in at most 4 levels,
       1,154 buffers of timing-driven placement removed
     - 58 nets (largest 2,015), 649 buffers in at most 3 levels, 731 removed
   * - r27
     - 262 nets, 1,106 buffers in at most 4 levels, 1,157 removed
     - 58 nets, 652 buffers in at most 3 levels, 734 removed

In r24 the worst top endpoint (``m_axis_tdata[119]_reg/D``) crossed seven
``sg13g2_buf_1`` of the merge's select chain, five of them driving eight
loads, and the 75 endpoints over the target averaged 5.8 ``sg13g2_buf_1`` on
their paths. The engine's arithmetic paths averaged 1.4
buffers against 31 gates, so the chains were never the engine's cause.

Before r26, the resizer's own pre-placement buffering
(``repair_design -pre_placement``) was tried on r24's checkpoints in separate
folders. It buffers every net whose load exceeds four times its driver's
largest input capacitance: 1,589 buffers at the engine (area +6.5%), which
then read 113 endpoints over, largest 801 ps, mean -319 ps; at the top 1,073
buffers, and the global route left one overflowing gcell edge in the spine.
It was not kept.

Correlation
-----------

.. list-table:: Global route minus extraction at the 200 worst endpoints
   :header-rows: 1

   * - Run
     - Engine: over 225 ps, largest, mean, largest optimism
     - Top: over, largest, mean, largest optimism
   * - r21 (release 1.4, listed figure)
     - 91, 752 ps, -257 ps, +28 ps
     - 20, 383 ps, -99 ps, +250 ps
   * - r24 (release 1.6)
     - 109, 707 ps, -276 ps, +37 ps
     - 75, 356 ps, -170 ps, +92 ps
   * - r26 (fan-out trees)
     - 108, 643 ps, -262 ps, +53 ps
     - 1, 238 ps, -13 ps, +205 ps
   * - r27 (fan-out trees, layer figures of r26)
     - 109, 771 ps, -273 ps, +186 ps
     - 0, 189 ps, +1 ps, +122 ps

::

    r27 engine  slack   FAIL  109 endpoints differ by more than 225 ps, largest 771 ps, mean -273 ps (global route minus extraction)
    r27 engine  margin  pass  largest optimism of global route +186 ps at ctl_pending_set[0]_reg/D, against the stage's setup margin of 300 ps
    r27 top     slack   pass  0 endpoints differ by more than 225 ps, largest 189 ps, mean +1 ps (global route minus extraction)
    r27 top     margin  pass  largest optimism of global route +122 ps at u_input_dist.vec_in_backlog[2]_reg/D, against the stage's setup margin of 300 ps

The engine's 200 worst in r27 are 84 tap registers (within 59 ps), 7 control
registers (+117 to +186 ps) and 109 arithmetic registers, all of them over
(-299 to -771 ps); r26's were the same groups, with 108 of the 109 arithmetic
registers over. ``make correlation-split`` on r26's engine charges -27.2 ns to
568 longer nets (median length 43.2 um estimated, 29.5 um routed) and
-23.1 ns to 496 short nets (14.4 against 7.1 um), -254 ps an endpoint. The
largest difference moved from 643 to 771 ps between r26 and r27, which differ
only in the layer figures; the five largest of r27 are all in lane 6. The
engine's count and largest difference are above r21's listed 91 and 752 ps.

The top's 200 in r27 are 83 ``m_axis_tdata`` and 81 ``spare_word`` registers
of the output merge, 15 input entries, 8 backlog counters and 13 others, none
over.

Wire RC
-------

``make rc-measured RC_MEASURED_RUNS=r26 RC_MEASURED_DIRS=build`` wrote
``flow/rc_measured.tcl`` from r26's correlation check. r26's own check, with
the figures of r19 and r20, had read every layer within 5% (the top's Metal5
C +4.1%, measured 0.1973 fF/um to ±4.2%; the engine's Metal4 C -2.7%). r27,
built with r26's figures, reads (figure over measured, minus one):

.. list-table::
   :header-rows: 1

   * - Layer
     - Engine C
     - Top C
   * - Metal2
     - -0.3% (±0.49%)
     - -0.0% (±0.53%)
   * - Metal3
     - -0.6% (±0.68%)
     - -0.6% (±1.3%)
   * - Metal4
     - +0.3% (±1.2%)
     - -0.5% (±0.71%)
   * - Metal5
     - -0.7% (±3.8%)
     - -3.0% (±4.0%), 0.1973 assumed, 0.2035 measured
   * - TopMetal1
     -
     - -0.4% (±2.8%)

Resistance is within 1.9% on every layer of both levels (TopMetal1 R 0.0%).
The RC probe and both margin probes fail the check on their bad inputs, as
they must.

Timing (sign-off figures, r27)
------------------------------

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
     - +0.719
     - +2.875
     - +3.190
     - +0.195
     - +0.111
     - +0.056
   * - engine, shift
     - +19.322
     - +19.900
     - +20.215
     - +0.195
     - +0.111
     - +0.056
   * - top, func
     - +0.922
     - +2.285
     - +3.040
     - +0.243
     - +0.138
     - +0.093
   * - top, shift
     - +2.293
     - +4.395
     - +5.563
     - +0.243
     - +0.138
     - +0.093

The engine's worst setup endpoint is ``u_tap_port.hold_off[1]_reg/D``. Flat
timing (``make flat-timing``): slow setup +0.719 ns (boundary +1.860 ns),
fast hold +0.056 ns (boundary +0.154 ns). r26's final stages read setup
+0.684 ns at the engine and +1.044 ns at the top.

The top's clock stage aligned the branches in one round (2 buffers, 3 hold
cells): spread 0.319 ns before, 0.307 ns after; ``make clock-skew`` on the
final database reads 0.308 ns (2.611 to 2.919 ns) against 0.35 ns (r24:
0.229 ns).

Other figures (r27)
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine
     - Top
   * - Placed cells (``make cell-counts``)
     - 19,394: 15,219 logic, 2,730 buffers, 248 delay cells, 198 diodes, 277
       ties, 570 spares, 152 spare ties
     - 14,319: 5,021 logic, 5,346 buffers, 296 delay cells, 1,229 diodes,
       1,249 ties, 930 spares, 248 spare ties
   * - IR drop
     - 0.037% (0.44 mV) at 25.00 mW
     - 0.122% (1.47 mV) at 118.45 mW
   * - DRC, LVS, router violations, antennas
     - clean, clean, 0, 0; strict deck 0 markers
     - clean, clean, 0, 0; strict deck 0 markers; antenna view probe passes
   * - Antenna ECO of the top
     -
     - 2 buffers and 1 diode in one round
   * - Spares
     - 570 tied and open, farthest cell 160.5 um (180 um allowed)
     - 930 tied and open, farthest cell 121.5 um (140 um allowed)
   * - Pin diode joins above the pin layer, each stated in the LEF
     - 31 of 169 inputs
     - 122 of 364 inputs
   * - Bench, coverage, mutants
     - 32.25 cycles, 45 cycles; 100% lines and branches; 93.3% (control
       90%), the four survivors of r24
     - 100% lines and branches; 100% (control 100%)

Not run or open
---------------

- The handoff views and their check, and the release run from a clean
  checkout, follow the release commit.
- The engine misses the global-route slack target (pending row).
- ``make correlation-split`` was run on r26's engine only.
