r20 and r21: release 1.4 development builds, correlation at its causes
=====================================================================

Release 1.4 builds the release 1.3 function whole and works on the two
correlation targets that release 1.3 missed. These are the development
builds, made in the development build folder and restarted from the stage
that changed. The release run from a clean checkout is still to be made.

- r20, the flow of commit d41cf67 (the metal-only change retired, the global-route stage
  writing its own slack file, the check rewritten): both levels from synthesis
  to GDS, 14:47 to 15:40 UTC on 2026-12-24. Not signed off, used for the
  correlation measurements.
- r21, the flow of commits 363bddd (engine) and cf9964b (top): the tech stage with the measured layer
  capacitance, pin access at global route, the new margins, and the top's
  clock stage. The engine was built from the floorplan on (15:39 to 15:58),
  the top from placement on (16:46 to 17:40). Both levels signed off, and
  ``make checks-engine`` and ``make checks-top`` ran on it.

Verdicts (r21)
--------------

::

    SIGNOFF PASS yvec_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS yvec_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record   (--record)
    SIGNOFF FAIL yvec_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
    checks-engine: 9 passed, 1 failed (correlation)
    checks-top: 10 passed, 1 failed (correlation)
    handoff-check: PASS (42 of 42 comparisons within tolerance)

The top's first run failed only ``record``, against the figures of r19 in
``runs/signoff.csv`` (``excepted_endpoints`` 2,152 against 2,142). Both levels
were then signed off again with ``--record``, which wrote r21's figures there.

::

    SIGNOFF PASS yvec_top: 30 passed; not applicable: frozen, rebuilt, faults, record   (--record)

Timing (r21, sign-off figures)
------------------------------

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
     - +0.718
     - +2.546
     - +3.181
     - +0.243
     - +0.126
     - +0.067
   * - engine, shift
     - +19.277
     - +19.878
     - +20.206
     - +0.243
     - +0.126
     - +0.067
   * - top, func
     - +0.905
     - +2.575
     - +3.176
     - +0.216
     - +0.125
     - +0.076
   * - top, shift
     - +0.857
     - +3.471
     - +4.962
     - +0.216
     - +0.125
     - +0.076

Flat timing (``make flat-timing``): slow setup +0.718 ns (boundary
+1.404 ns), fast hold +0.078 ns (boundary +0.124 ns). The engine's setup is
0.052 ns lower than in r19 (+0.770 ns): its global-route margin is now 0.3 ns
against 0.45 ns, so repair stops earlier. The top's worst setup is +0.857 ns
(shift, a recovery path) against +0.992 ns in r19, for the same reason (0.3
against 0.7 ns) and because the clock stage's buffer ahead of the register
tree delays launches there. The top's fast hold is +0.076 ns, as in r19.

Correlation
-----------

The check now reads the slack that the global-route stage writes from its last
estimate (``reports/grt_slack.txt``). r19 was measured again that way before
anything else changed (``/tmp`` copies of r19's checkpoints, the same
procedure the stage runs):

.. list-table:: Global route minus extraction at the 200 worst endpoints
   :header-rows: 1

   * - Run and measurement
     - Engine: over 225 ps, largest, mean, largest optimism
     - Top: over, largest, mean, largest optimism
   * - r19, old measurement
     - 51, 537 ps, -131 ps, +321 ps
     - 6, 336 ps, +79 ps, +336 ps
   * - r19, new measurement
     - 107, 712 ps, -289 ps, +20 ps
     - 20, 287 ps, -144 ps, +99 ps
   * - r20
     - 90, 746 ps, -223 ps, +40 ps
     - 33, 415 ps, -167 ps, -37 ps
   * - r21
     - 91, 752 ps, -257 ps, +28 ps
     - 20, 383 ps, -99 ps, +250 ps

::

    slack            FAIL  91 endpoints differ by more than 225 ps, largest 752 ps, mean -257 ps (global route minus extraction)
    margin           pass  largest optimism of global route +28 ps at g_lane[4].u_mult.tap[1]_reg/D, against the stage's setup margin of 300 ps
    slack            FAIL  20 endpoints differ by more than 225 ps, largest 383 ps, mean -99 ps (global route minus extraction)
    margin           pass  largest optimism of global route +250 ps at m_axis_tdata[91]_reg/D, against the stage's setup margin of 300 ps

The split by net (``make correlation-split``) on r19 and r21, the attempts
and the reasons why other candidates are out of reach are in "Correlation and
margins". In short, every cause that remains is the estimator's construction
on 7.2 um routing cells: a leg from each pin to its cell's centre and a full
segment between cell centres, which the installed global router does not let
us change. Three attempts were made at the engine and two at the top, each
judged first on r20's checkpoints:

.. list-table:: Re-estimated on r20's global-route checkpoints
   :header-rows: 1

   * - Attempt
     - Engine
     - Top
     - Kept
   * - Control, routed again unchanged
     - 86, 746 ps, -198 ps
     - 153, 461 ps, -272 ps
     -
   * - Pin access points as pin positions
     - 75, 733 ps, -195 ps
     - 85, 438 ps, -211 ps
     - yes
   * - Layer capacitance measured on r19 and r20 (against r20 as built)
     - 74, 662 ps, -186 ps
     - 9, 333 ps, -107 ps
     - yes
   * - Engine input budgets 109 ps earlier (against r20 as built)
     - 59, 746 ps, -177 ps
     - not made
     - no

Wire RC now passes at both levels in r21 (engine within 1.9%, top within
1.1%, TopMetal1 R 0.0%). By the new measurement r19 itself missed on three
capacitance figures (engine Metal2 +9.7% and Metal5 +7.2%, top Metal3 +8.2%),
which the tech stage now takes from the measured values.

Probes:

::

    TopMetal1 R: 0.0109756 ohm/um on the real SPEF, 0.0120732 on the scaled one, ratio 1.1000 against 1.1000, uncertainty ±0.00057%
    other readings that moved by more than 0.01%: 0 of 9
    rc probe yvec_top: PASS (TopMetal1 R x1.1, 91 s)
    margin           FAIL  largest optimism of global route +400 ps at g_lane[1].u_mult.partial_high[20]_reg/D, against the stage's setup margin of 300 ps
    margin probe yvec_engine: PASS (the margin item fails on the raised copy, 47 s)
    margin probe yvec_top: PASS (the margin item fails on the raised copy, 44 s)

Clock spread of the top
-----------------------

The new clock stage extracts the routed top and aligns the branches of
``clk_core`` on those parasitics, then repairs hold:

::

    spread_before 0.297
    spread_aligned 0.235
    align_rounds 2
    buffers_inserted 7
    hold_cells 4
    router_drc_markers 0
    routed                 setup slow   0.847 fast   3.190  hold slow   0.239 fast   0.076 ns
    hold repaired          setup slow   0.843 fast   3.179  hold slow   0.222 fast   0.080 ns

``make clock-skew`` on the final database reads 0.237 ns (2.774 to 3.011 ns),
a margin of 0.113 ns against the 0.35 ns target (r19: 0.348 ns, r20 without
the stage: 0.237 ns). The widest branch is now the spare flip-flops' own tree
(2.776 to 2.993 ns), which no buffer ahead of it can narrow.

Other figures (r21)
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine
     - Top
   * - Placed cells (``make cell-counts``)
     - 19,543: 15,322 logic, 2,792 buffers, 247 delay cells, 183 diodes, 277
       ties, 570 spares, 152 spare ties
     - 14,566: 5,113 logic, 5,521 buffers, 298 delay cells, 1,207 diodes,
       1,249 ties, 930 spares, 248 spare ties
   * - Die area
     - 783,792 um2 (682.08 x 1,149.12 um), utilization at start 53.9%
     - 3,930,077 um2 (1,674.24 x 2,347.38 um), channels 49.1 um
   * - IR drop
     - 0.043% (0.51 mV) at 24.65 mW
     - 0.114% (1.37 mV) at 116.96 mW
   * - DRC, LVS, router violations, antennas
     - clean, clean, 0, 0; strict deck 0 markers
     - clean, clean, 0, 0; strict deck 0 markers; antenna view probe passes
   * - Spares
     - 570 tied and open, farthest cell 158.8 um (180 um allowed)
     - 930 tied and open, farthest cell 120.3 um (140 um allowed)
   * - Scan flush, reset checks, SRAM access, bench on the 1.2 RTL
     - 6 chains; rtl and netlist pass; pass; fails as it must (93 errors)
     - 29 chains; netlist passes
   * - Bench, coverage, mutants
     - pass; 100% lines and branches; 93.3% (control 95%)
     - pass; 100% lines and branches; 100% (control 100%)

CI
--

``ci: 9 passed, 0 failed`` on a clean clone with an empty HOME and THREADS=4,
on commit c184bac (469 s) and on e9ea75b (546 s).

Not run or open
---------------

- The release run from a clean checkout of the release commit.
- The global-route slack target misses at both levels (pending rows).
- On r21's top, ``make correlation-split`` leaves 196 of 200 endpoints
  unsplit, because the clock stage's cells on their clock paths do not exist at
  global route, and the split's own worst paths read 9 endpoints over where the
  check reads 20. That difference was not traced.
- The engine's sign-off with ``--record`` and the top's first ``--record`` run
  were started side by side; the top's read the engine's sign-off folder while
  it was being rewritten and its ``lvs`` item stopped with "nothing shows that
  this macro is clean". That run was stopped and made again alone.
