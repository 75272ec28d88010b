r25: release run of release 1.6
===============================

r25 builds commit 0a1e544 from a clean clone with an empty build folder, in
one uninterrupted run from 09:02 to 10:25 UTC on 2026-12-25:
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, then
``signoff run --release`` at each level (the engine's beside the top's
build), and ``make handoff`` and ``make handoff-check`` with
``HANDOFF_THREADS=4``.

Verdicts
--------

::

    SIGNOFF PASS yvec_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record   (--record)
    SIGNOFF PASS yvec_top: 30 passed; not applicable: frozen, rebuilt, faults, record   (--record)
    SIGNOFF PASS yvec_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
    SIGNOFF PASS yvec_top: 31 passed; not applicable: frozen, rebuilt, faults   (--release)
    checks-engine: 10 passed, 1 failed
    checks-top: 10 passed, 1 failed
    handoff-check: PASS (42 of 42 comparisons within tolerance)

The release runs' ``record`` check compares the run's figures with
``runs/signoff.csv`` and passes (16 and 17 items). The file that ``--record``
wrote in the clone equals the committed one of r24, figure for figure. The
only failing project check is the correlation check at both levels: its
global-route slack item (engine 109 endpoints over 225 ps, largest 707 ps,
mean -276 ps; top 75 over, largest 356 ps, mean -170 ps) and, at the top,
Metal5 capacitance at +5.7%. Its margin items pass (+37 and +92 ps).
``make signoff`` therefore ends with exit code 2.

Repeatability
-------------

The engine's GDS and DEF and the top's DEF have the same SHA-256 as in r24,
and so do all sign-off figures. The top's GDS differs from r24's in 1,326 of
its 42,647,456 bytes, and KLayout's layout comparison finds the two layouts
equal (the structures' time stamps, as in r23).

::

    1e0a782db606996dd290bd96e695624707c97cc237a7a2a5bf7d5ad05db9d470  build/yvec_engine/final.gds
    5c5c1042632b9adee79a4c6d091528c770e398c35386f569060ee46a776cc93a  build/yvec_engine/final.def
    eaeff53d53c74efef71bfde50bb8eecfaabe969b35044346aed4cc3969dd2c76  build/yvec_top/final.gds
    8fdfe5664a41848dd159190f8cbb3cc5ed36459f133f8fb1763f61cacfad8b35  build/yvec_top/final.def

The figures of "r24: release 1.6 development build" therefore stand for
r25: timing by mode and corner, flat timing, correlation, wire RC, the top's
clock spread of 0.229 ns, cell counts, IR drop, antennas and spares. Its
``make checks-engine`` ran all 16 cases of ``make engine-order``, and all
passed.

CI
--

``ci: 10 passed, 0 failed`` on a clean clone of 0a1e544 with an empty HOME
and THREADS=4 (489 s), and on c2f0bcb, which records r25 (619 s).

Not run or open
---------------

- The global-route slack target misses at both levels and the top's Metal5
  capacitance misses the RC target (pending rows).
- The top's GDS carries time stamps, so it does not repeat byte for byte.
- ``make correlation-split`` was not run on r25.
