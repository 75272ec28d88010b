r24: release 1.6 development build, switch order and reset trees
=================================================================

Release 1.6 takes one RTL mend into the engine (commit d33d717): a switch that
repeats or replaces a pending one keeps the pending set's count. It also
answers why the engine's correlation count rose from 91 endpoints over in r21
to 157 in r22, and builds the reset trees of both levels at placement. The
RTL change adds logic to the tap port's count, so both levels are laid out
anew. No ECO or metal-only change was made.

r24 was built in the development build folder at THREADS=8 on 2026-12-25:

- The engine from the flow of 45853e1, from placement to views in a separate
  folder from 06:15 to 06:27 UTC, on the synthesis, floorplan and power grid
  of the build folder, and copied into the build folder, where
  ``make engine_backend`` then found no stage to rerun. Its placement stage
  ran again with the flow of dd99ab1 and wrote the same database byte for
  byte, so no later stage ran again.
- The top from the flow of dd99ab1, from placement to views, 07:14 to
  07:50 UTC, on the synthesis, floorplan and power grid made at 06:32 UTC
  from the same inputs.
- The engine's sign-off (``--record``) and ``make checks-engine`` ran on that
  engine from 06:32 to 06:53 UTC; the top's sign-off (``--record``) and
  ``make checks-top`` from 08:26 to 08:48 UTC.

Before it, the top was built once with the flow of 45853e1 (reset tree at the
engine only) and signed off in part. It read 98 endpoints over at the top, 43
of them recovery checks, which led to dd99ab1. The engine and part of the top
were also built with the trees of b308e6b, which were not kept (see below).

Verdicts
--------

::

    SIGNOFF PASS yvec_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record   (--record)
    SIGNOFF PASS yvec_top: 30 passed; not applicable: frozen, rebuilt, faults, record   (--record)
    checks-engine: 10 passed, 1 failed (correlation)
    checks-top: 10 passed, 1 failed (correlation: slack, and Metal5 C at +5.7%)

``--record`` wrote r24's figures into ``runs/signoff.csv``. The handoff views
were not made in r24.

Function
--------

The new tests fail on the tap port of release 1.5 (d44dd4e) and pass on
d33d717:

.. list-table::
   :header-rows: 1

   * - Test
     - d44dd4e tap port
     - d33d717
   * - ``+test=switch_order``, 20 repeated and replacing switch cases
     - fail: 8 cases, 16 vector errors, 20 status errors
     - pass
   * - ``make engine-order``, 12 repeat and replace cases, 3 controls
     - fail: 12 of 15 cases (controls pass)
     - pass, 15 of 15

In the first repeated case of band 0, a symbol start accepted after the first
switch read ``DONE`` kept set 7 on d44dd4e, where set 0 was due. The engine's
sign-off draw left a new control mutant alive (``switch_now`` inverted as the
condition of the ``hold_off`` load). A 16th case of ``make engine-order`` puts
a symbol start into the backlog in the switch's own cycle and fails on the
mutant, applied to a copy of the tap port; the top's bench cannot place a beat
that exactly. Both benches pass every run, cover 100% of lines and branches,
and catch 93.3% of mutants at the engine (90% in control) and 100% at the top.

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
     - +0.708
     - +2.833
     - +3.177
     - +0.206
     - +0.117
     - +0.066
   * - engine, shift
     - +19.279
     - +19.877
     - +20.202
     - +0.206
     - +0.117
     - +0.066
   * - top, func
     - +0.898
     - +2.273
     - +3.018
     - +0.285
     - +0.158
     - +0.081
   * - top, shift
     - +2.222
     - +4.360
     - +5.535
     - +0.285
     - +0.158
     - +0.081

Flat timing (``make flat-timing``): slow setup +0.708 ns (boundary
+2.239 ns), fast hold +0.066 ns (boundary +0.109 ns). The engine's worst setup
is now a data path (``g_lane[0].u_mult.partial_high[19]_reg/D``); in r22 it
was the recovery check at +0.724 ns. The top's shift setup rose from +1.611 to
+2.222 ns.

Correlation
-----------

::

    slack            FAIL  109 endpoints differ by more than 225 ps, largest 707 ps, mean -276 ps (global route minus extraction)
    margin           pass  largest optimism of global route +37 ps at g_lane[4].u_mult.tap[2]_reg/D, against the stage's setup margin of 300 ps; 0 endpoints fail after extraction
    slack            FAIL  75 endpoints differ by more than 225 ps, largest 356 ps, mean -170 ps (global route minus extraction)
    margin           pass  largest optimism of global route +92 ps at u_input_dist.g_entry[0].u_gate.u_cell/GATE, against the stage's setup margin of 300 ps; 0 endpoints fail after extraction
    Metal5 C         FAIL  0.2054 fF/um assumed, 0.1943 measured ±4.1% (+5.7%)

.. list-table:: Global route minus extraction at the 200 worst endpoints
   :header-rows: 1

   * - Build
     - Engine: over 225 ps, largest, mean, largest optimism
     - Top: over, largest, mean, largest optimism
   * - r21 (release 1.4)
     - 91, 752 ps, -257 ps, +28 ps
     - 20, 383 ps, -99 ps, +250 ps
   * - r22 (release 1.5)
     - 157, 759 ps, -323 ps, -144 ps
     - 13, 264 ps, -147 ps, -2 ps
   * - d33d717 with the r22 flow (engine only)
     - 120, 687 ps, -313 ps, +120 ps
     -
   * - 45853e1 (reset tree at the engine)
     - 109, 707 ps, -276 ps, +37 ps
     - 98, 455 ps, -223 ps, +97 ps
   * - b308e6b (trees for every net over 32 loads, engine only)
     - 105, 684 ps, -269 ps, +89 ps; setup +0.097 ns
     -
   * - r24 (dd99ab1, reset trees at both levels)
     - 109, 707 ps, -276 ps, +37 ps
     - 75, 356 ps, -170 ps, +92 ps

Why r22 read 157 where r21 read 91: the 200 worst endpoints changed. r21's
were 171 D pins (84 tap registers within 20 ps, 87 arithmetic registers over)
and 29 ``RESET_B`` recovery pins from 1.116 ns, 21 of them within 225 ps.
r22's were 143 recovery pins at 0.724 ns and up, the engine's worst slack,
100 of them over (mean -245 ps), and 57 arithmetic registers, all over. The
reset tree that repair_design built had chains of up to eleven
``sg13g2_buf_1``, and in r22 its first buffer drove 81 fF with a 0.52 ns
slew, so the tree took 3.6 ns against 3.1 ns in r21. On one recovery path the
chain alone reads 275 ps more at global route than extracted.

The placement stage now builds the reset trees itself. At the engine the
recovery slack at placement rises from 0.78 to 2.95 ns and the recovery
checks leave the 200, which now hold 84 tap registers and 7 control registers
within the target and 109 arithmetic registers, every one of them over. The
count is therefore what the accurate groups leave, and r21's 91 was lower
because slow recovery checks within the target took places among the 200.
The largest difference fell from 759 to 707 ps and the mean from -323 to
-276 ps. Routing r24's engine checkpoint again with less derating of Metal2
and Metal3 left the count at 109, so detours do not add to it.

At the top the trees took 48 recovery checks out of the 200. Of the 75 over,
74 are ``m_axis_tdata`` registers behind the output merge's select fan-out,
built by repair_design as chains of five or six ``sg13g2_buf_1``. On the worst
(``m_axis_tdata[119]_reg/D``, 1.478 ns extracted and 1.123 ns at global
route) the chain accounts for 150 of the 356 ps. In r23, 11 of the 115 such registers among the
200 were over (mean -151 ps).

Trees for every signal net over 32 loads (b308e6b) would shorten those chains
too. On the engine they gained four endpoints and cost 0.6 ns of setup at
``u_tap_port.hold_off[1]_reg/D``, whose path from ``u_issue.victim[2]``
crosses four such trees, so that flow was reverted before the top finished.

Wire RC passes at the engine (Metal2 to Metal5 within 2.0%). At the top,
Metal5 capacitance reads +5.7% against the 5% target: 0.2054 fF/um assumed,
0.1943 measured to ±4.1% over 98 mm in 1,204 nets, against 0.2115 in r19 and
0.1992 in r20, from which the flow's figure comes. The other layers of the top
are within 1.2%, TopMetal1 R 0.0%. The RC probe and both margin probes fail
the check on their bad inputs, as they must.

Clock spread of the top
-----------------------

::

    spread_before 0.297
    spread_aligned 0.229
    align_rounds 1
    buffers_inserted 3
    hold_cells 2
    routed                 setup slow   0.876 fast   3.012  hold slow   0.291 fast   0.083 ns
    hold repaired          setup slow   0.898 fast   3.018  hold slow   0.285 fast   0.081 ns

``make clock-skew`` on the final database reads 0.229 ns (2.778 to
3.007 ns) against the 0.35 ns target (r22: 0.267 ns).

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine
     - Top
   * - Placed cells (``make cell-counts``)
     - 19,350: 15,219 logic, 2,735 buffers, 210 delay cells, 187 diodes, 277
       ties, 570 spares, 152 spare ties
     - 14,429: 5,021 logic, 5,433 buffers, 287 delay cells, 1,261 diodes,
       1,249 ties, 930 spares, 248 spare ties
   * - Reset trees at placement
     - ``rst_core_n``: 2,320 loads, 332 buffers in 3 levels (402 removed)
     - 283, 189 and 320 loads, 41, 27 and 45 buffers in 2 levels
   * - Die area
     - 783,792 um2 (682.08 x 1,149.12 um), utilization at start 53.8%
     - 3,930,077 um2 (1,674.24 x 2,347.38 um), channels 49.1 um
   * - IR drop
     - 0.033% (0.39 mV) at 24.71 mW
     - 0.143% (1.71 mV) at 117.47 mW
   * - DRC, LVS, router violations, antennas
     - clean, clean, 0, 0; strict deck 0 markers
     - clean, clean, 0, 0; strict deck 0 markers; antenna view probe passes
   * - Spares
     - 570 tied and open, farthest cell 163.3 um (180 um allowed)
     - 930 tied and open, farthest cell 122.0 um (140 um allowed)
   * - Pin diode joins above the pin layer, each stated in the LEF
     - 40 of 169 inputs
     - 116 of 364 inputs
   * - Scan flush, reset checks, SRAM access, switch order at the ports, bench
       on the 1.2 RTL
     - 6 chains; rtl and netlist pass; pass; 15 of 15 cases (16 from 336025b);
       fails as it must (93 errors)
     - 29 chains; netlist passes

Not run or open
---------------

- The handoff views and their check, and the release run from a clean
  checkout.
- The global-route slack target misses at both levels, and the top's Metal5
  capacitance misses the RC target (pending rows).
- The engine-order case added in 336025b ran after the engine's
  ``make checks-engine`` of r24, on its own.
- ``make correlation-split`` was not run on r24.
