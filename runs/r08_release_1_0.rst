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
- Correlation, top: Metal2 C +9.3%, TopMetal1 C -10.2%; slack 9 of 200 over,
  largest 480 ps, mean +31 ps. Fail.

Release bars
------------

``signoff run --release`` was run on the main build of the same commit
(engine of bca4fb9, unchanged since; top of 1d24c4b with its ECO at 6
threads), not on the clean-checkout build:

- ``SIGNOFF PASS yvec_engine: 30 passed; not applicable: frozen, rebuilt,
  levels, faults``
- ``SIGNOFF PASS yvec_top: 31 passed; not applicable: frozen, rebuilt,
  faults``

The top's note: ``not a full proof: 29 of 7478 compare points rest on 20000
random cycles (u_accumulate.word_sum[10], ...)``.
