r19: release run of release 1.3
===============================

Release 1.3 rounds ties to the even neighbour, made as a metal-only change of
the release 1.2 engine with its spare cells. This is its release run, an
uninterrupted build of a clean checkout of commit 076679f with an empty build
folder and an empty HOME. It started at 07:36:45 UTC on 2026-12-24, in the
first minutes of the session, and ended at 08:49:06 UTC. Nothing was committed
while it ran. The development build of the change, its patch and how the ECO
stage got there are in the record of r16.

The run made, in order:

- ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: the base at both levels,
  the change, the top with the changed engine, the sign-off of both levels and
  ``make checks``. It ended at 08:43:02 UTC.
- ``signoff run signoff/yvec_engine.toml --release`` once the engine's side of
  ``make signoff`` was done, and ``signoff run signoff/yvec_top.toml
  --release`` after it.
- ``make handoff THREADS=8 HANDOFF_THREADS=4`` and ``make handoff-check``
  beside the top's release sign-off.

Verdicts
--------

::

    SIGNOFF PASS yvec_engine: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS yvec_top: 31 passed; not applicable: rebuilt, faults, record
    checks-engine: 8 passed, 1 failed
    checks-top: 8 passed, 1 failed
    SIGNOFF PASS yvec_engine: 31 passed; not applicable: rebuilt, levels, faults    (--release)
    SIGNOFF PASS yvec_top: 32 passed; not applicable: rebuilt, faults               (--release)
    handoff-check: PASS (42 of 42 comparisons within tolerance)

``record`` is not applicable while ``--record`` writes ``runs/signoff.csv``,
and it passes in the ``--release`` runs against the figures written. ``frozen``
ran and passed at both levels in both runs. ``make signoff`` exits with status
2 because the correlation check fails at both levels, as in r15. Both are in
``signoff/pending``.

Timing
------

The figures are the sign-off's own (``report.json`` of the ``--release`` runs,
equal to those of ``make signoff``). Its setup figure counts recovery checks
with the setup checks, so the engine's typical func figure and the top's shift
figures are recovery paths. r15's figures are in brackets where they differ.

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
     - +0.770 (+0.773)
     - +2.363 (+2.366)
     - +3.139
     - +0.197
     - +0.107
     - +0.064
   * - engine, shift
     - +19.156
     - +19.811
     - +20.164
     - +0.197
     - +0.107
     - +0.064
   * - top, func
     - +0.992
     - +2.888
     - +3.352
     - +0.256
     - +0.145
     - +0.076
   * - top, shift
     - +2.162
     - +4.261
     - +5.445
     - +0.256
     - +0.145
     - +0.076

The engine's worst setup path (``u_issue.victim[2]`` to
``ctl_pending_set[0]``) lost 3 ps against r15. The path does not pass through
the change, and we did not trace the 3 ps. Flat
timing of the top with the four changed engines (``make checks``): slow setup
+0.770 ns (boundary +1.170 ns), fast hold +0.070 ns (boundary +0.143 ns).

The change
----------

The ECO stage took two rounds, as in r16. Round 1 found one fault, the Metal1
short at ``eco_spare_g17_nand_b/Y``, and round 2 passed over that spare and
found none. ``reports/patch.txt`` and ``reports/changed_paths.txt`` equal
r16's byte for byte, and so does the changed engine's GDS. The patch table is
in the record of r16. Spares used, 14:

.. list-table::
   :header-rows: 1

   * - Kind
     - Count
     - Group
     - Count
   * - ``nor2_1``
     - 4
     - g17
     - 5
   * - ``nand2_1``
     - 4
     - g18
     - 7
   * - ``inv_1``
     - 3
     - g16
     - 1
   * - ``a21oi_1`` (as a NOR), ``o21ai_1``, ``buf_4``
     - 1 each
     - g12
     - 1

No spare diode was needed (0 antenna nets). The spare check lists the 14 and
holds the other 556 engine spares tied and open, and the top's 930.

The frozen check, ``--release`` run::

    engine: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=38
    top:    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=0

The engine's 38 rerouted nets are the touched nets (12 ``total`` bits, 14 new
nets, 11 spare tie nets and the finish net). Its held items (ports, pins,
outline, placement, base layers, clock tree, Via4, Metal5, TopVia1,
TopMetal1, TopVia2 and TopMetal2) show 0 changes. The layers that change are
Metal1 to Metal4 and Via1 to Via3. The top's 21 items, every layer among them,
show 0 changes.

Changed paths, extracted, from ``reports/changed_paths.txt``:

- slow setup +3.756 ns (``total[8]`` to ``g_victim[0].field[0]``)
- fast hold +0.274 ns (``total[11]`` to ``g_victim[7].field[0]``)
- new nets 0.049 to 0.433 ns at the slow corner against 0.6 ns, routed
  lengths 2.8 to 364.7 um. The longest is ``eco_even_a_zero_01``, driven by
  ``g16_inv_a``.

Engine wire length rose from 836,134 um to 838,176 um (+2,042 um), and
``synth_cells`` in ``runs/signoff.csv`` is now that of the new RTL's synthesis
(16,142 against 16,069), which ``equiv`` reads.

Base
----

SHA-256 of the base's final files, from ``build/signoff/checksums.txt``:

.. list-table::
   :header-rows: 1

   * - File
     - r19
     - Against r15
   * - ``yvec_engine/final.gds``
     - ``4517038140bae6dc953b25446484043bb44971a24bd2ff82ea0e1d9d92c11bb4``
     - identical
   * - ``yvec_top/final.gds``
     - ``7fd2701e59b29918971fefe4264cbef6960a1cf8d46e77e232bdf08e7697c5f9``
     - r15 ``58617a677ea9a177b67ce908bf177a0a9cfc310dc1e999b22a4968ca784b81d2``;
       same size, 1,320 bytes differ, all in the stream's time records
   * - ``yvec_top/final.def``
     - ``fff752cc9b95e4b9df83e966f84661e65542f74a3442cab2d9a79c751cd17791``
     - identical

The changed engine's GDS is
``361d61feb5e0c2e9a326e56a0b41b21d71d8840bac51b74f6bbb72fc9dd36cf7`` and the
top's with it
``9854bdfe808e142a99d81851ad16e3a531f7977421222528225155390b9eb12a``.
The base's figures are therefore r15's. The top's sign-off figures of r19
equal r15's as well. Among the slack items behind them, only the shift setup
item (without recovery) moved, at the typical and fast corners (+4.718 and
+5.771 ns against +4.720 and +5.772 ns). Its path ends at an engine's reset
pin, and the top's own layout is unchanged, so the 1 to 2 ps come from the
changed engine's timing views.

Other checks
------------

- Bench on the release 1.2 RTL (``make bench-on-base``): ``BENCH FAIL (93
  errors)``, first miss band 2 vector 0, a tie at -5.5 given as -5
  (``fffb``), so the target passes. The bench passes on the new RTL at both
  levels. Coverage 100% of lines and branches at both levels. Mutants: engine
  28 of 30 (93.3%), control 19 of 20; top 30 of 30 and 20 of 20.
- ``rtl`` at the engine: 2,267 of 2,296 registers' next states proved, the
  other 29 shown by 64 random runs of 20,000 cycles, as in r15.
- IR drop: engine 0.035% (0.42 mV) at 24.89 mW, top 0.112% (1.34 mV) at
  117.6 mW.
- Strict antenna deck: 0 markers at both levels. Antenna view probe, reset
  checks, scan flush (6 and 29 chains), SRAM access, spares, pin diode
  layers and the top's clock spread (0.348 ns against 0.35 ns) pass.
- Correlation fails at both levels, as in r15 and r16. Engine: every layer
  within 1.9%, 51 of 200 endpoints over 225 ps, largest 537 ps, mean
  -131 ps, and no endpoint that met the 0.45 ns margin failed after
  extraction. Top: TopMetal1 R +12.6%, C +4.2%, 6 of 200 endpoints over
  225 ps, largest 336 ps.

CI
--

After the run, ``.ci/run`` on a clean clone with an empty HOME and
``THREADS=4`` ended with ``ci: 9 passed, 0 failed`` on the release commit
076679f (523 s) and on 4839322, the commit of this record (509 s).

Open
----

- The weaknesses of r16 stand: Metal4 and Via3 change because the ``total``
  bits are routed again whole, and the first detect group takes two cells
  from groups g16 and g12.
