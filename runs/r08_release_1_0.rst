r08: release 1.0, clean-checkout make signoff and release bars
==============================================================

A clean clone of commit 1d24c4b, an empty build folder (a fresh folder under
/var/cache), an empty HOME and ``make signoff THREADS=8``. While the top was
still in detailed route, the clone was fast-forwarded to 8ffccb0, which
changes only documents, ``runs/signoff.csv`` (the top's figures recorded
after the ECO) and ``signoff/pending``. No flow input changed, so the build
is that of 1d24c4b, and its sign-off read the files of 8ffccb0.

Build
-----

The engine and the top were built from synthesis to GDS and views in this
run. Every stage repeated the main build of the same commit: the top's
detailed route left the same antenna net after the same diode rounds (68, 6,
3, 2, 1 nets), and the antenna ECO put its two buffers at the same places,
(874.56, 298.62) and (701.28, 1047.06) um, with 0 antenna nets and 0 router
markers after it.

Sign-off
--------

``make signoff`` ended after 100 minutes (``real 100m4.490s``):

- ``SIGNOFF PASS yvec_engine: 30 passed; not applicable: frozen, rebuilt,
  levels, faults``
- ``SIGNOFF PASS yvec_top: 31 passed; not applicable: frozen, rebuilt,
  faults`` (record and levels among the passed)
- ``checks: 7 passed, 2 failed``. SRAM access, scan flush (6 engine and 29
  top chains), the four-state reset check on the RTL and both netlists, and
  flat timing passed. The correlation check failed at both levels, as listed
  in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off of this run)
     - yvec_engine
     - yvec_top
   * - Setup, func, slow / typ / fast
     - +0.417 / +2.362 / +3.173 ns
     - +0.352 / +2.320 / +2.989 ns
   * - Setup, shift, slow / typ / fast
     - +19.264 / +19.869 / +20.198 ns
     - +3.052 / +4.806 / +5.811 ns
   * - Hold, func, slow / typ / fast
     - +0.194 / +0.111 / +0.063 ns
     - +0.220 / +0.130 / +0.077 ns
   * - Hold, shift, fast
     - +0.063 ns
     - +0.077 ns
   * - IR drop, power (typical)
     - 0.035% (0.42 mV), 24.0 mW
     - 0.137% (1.64 mV), 109.4 mW
   * - Cells: logic, placed
     - 15,236 and 18,184
     - 5,113 and 10,797 (66,057 over all levels)
   * - Die
     - 682.08 x 1,149.12 um
     - 1,674.24 x 2,347.38 um, 1.402:1
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - Clock slew, typical
     - 70 ps
     - 54 ps

Project checks of this run:

- Flat timing: slow setup +0.348 ns, boundary +0.973 ns; fast hold +0.063 ns,
  boundary +0.130 ns. Pass.
- Correlation, engine: Metal5 C +5.8%; slack 63 of 200 endpoints over
  225 ps, largest 641 ps, mean -88 ps. Fail.
- Correlation, top: Metal2 C +9.5%, TopMetal1 C -10.2%; slack 9 of 200 over,
  largest 480 ps, mean +31 ps. Fail.

Release bars
------------

``signoff run --release`` on both levels, in the same clean checkout and on
its build, after ``make signoff``:

- ``SIGNOFF PASS yvec_engine: 30 passed; not applicable: frozen, rebuilt,
  levels, faults``
- ``SIGNOFF PASS yvec_top: 31 passed; not applicable: frozen, rebuilt,
  faults``

The same bars had passed on the main build of the same commit before. The
engine's sign-off, in ``make signoff`` and with ``--release``, notes under its
``rtl`` check (final netlist against the RTL) ``not a full proof: 29 of 7478
compare points rest on 20000 random cycles (u_accumulate.word_sum[10],
u_accumulate.word_sum[11], u_accumulate.word_sum[12] and 26 more)``. The top's
sign-off prints no such note.

Hand-off views
--------------

``make handoff`` and then ``make handoff-check`` in the same clean checkout,
after ``make signoff``, rebuilt no stage and wrote both levels' views to
``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - yvec_engine (bytes)
     - yvec_top (bytes)
   * - GDS
     - 20,432,080
     - 38,459,912
   * - LEF abstract
     - 53,558
     - 125,553
   * - netlist, without and with supply pins
     - 2,098,586 and 2,644,266
     - 1,519,366 and 1,843,438
   * - Liberty, slow / typ / fast
     - 264,619 / 264,617 / 264,620
     - 577,475 / 577,461 / 577,455
   * - SPEF, slow / typ / fast
     - 16,950,660 / 16,950,657 / 16,950,660
     - 12,602,458 / 12,605,670 / 12,612,855
   * - SDC, func / shift
     - 141,919 / 141,932
     - 303,560 / 303,619

``make handoff-check`` read the top's views in a fresh session per corner
(the kit's LEFs, both levels' LEFs and the top's Liberty), linked a wrapper
of ``yvec_top`` and compared the port slack of each clock, inputs and outputs
apart, with the flat top timed as the sign-off times it:
``handoff-check: PASS (42 of 42 comparisons within tolerance)``. The largest
difference was 64 ps (slow, setup, ``clk_ft`` outputs) against a tolerance of
100 ps, and the flat session matched the sign-off's worst slack within 5 ps at
every corner. Shift mode, resets, ``scan_en`` and ``test_mode`` have no
func budget and were not compared.

CI
--

``.ci/run`` on a clean checkout of 57d2982 (the commit that records this
run, documents only after 1d24c4b), empty HOME: ``ci: 9 passed, 0 failed``
in 11 minutes.
