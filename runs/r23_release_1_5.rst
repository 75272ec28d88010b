r23: release run of release 1.5
===============================

r23 builds commit d44dd4e from a clean clone with an empty build folder, in
one uninterrupted run from 03:21 to 04:51 UTC on 2026-12-25:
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
    checks-engine: 9 passed, 1 failed
    checks-top: 10 passed, 1 failed
    handoff-check: PASS (42 of 42 comparisons within tolerance)

The release runs' ``record`` check compares the run's figures with
``runs/signoff.csv`` and passes (16 and 17 items). The file that ``--record``
wrote in the clone equals the committed one of r22, figure for figure. The
only failing project check is again the correlation check's global-route
slack item at both levels (engine 157 endpoints over 225 ps, largest 759 ps,
mean -323 ps; top 13 over, largest 264 ps, mean -147 ps), and its margin
items pass (-144 and -2 ps). ``make signoff`` therefore ends with exit code 2.

Repeatability
-------------

The engine's GDS and DEF and the top's DEF have the same SHA-256 as in r22,
and so do all sign-off figures. The top's GDS differs from r22's in 1,320 of
its 42,623,204 bytes, and KLayout's layout comparison finds the two layouts
equal. The bytes are the structures' time stamps: ``flow/top_gds.py`` writes
them, where ``flow/engine_gds.py`` switches them off.

::

    1e9ff11eee6254577e3dd2a76547a207ba156f74da5492550fec857110f35943  build/yvec_engine/final.gds
    95b23c60825a8bfb8e5ea658521c6973dc3f11cb77c04358dcec3c0fda4f61ed  build/yvec_engine/final.def
    a36313aaf173a54ab65dafdd2c7ba9962371cd0c5dcc789e4bccf241f9d61aab  build/yvec_top/final.gds
    a51c54c88cbc7dab0c6cbb0ef2b9c03d2565341ced9d4ec84eac17e486019b63  build/yvec_top/final.def

The figures of "r22: release 1.5 development build" therefore stand for
r23: timing by mode and corner, flat timing, correlation, wire RC, the top's
clock spread of 0.267 ns, cell counts, IR drop, antennas and spares.

CI
--

``ci: 9 passed, 0 failed`` on a clean clone of bb28bd4, which records r23,
with an empty HOME and THREADS=4 (470 s).

Not run or open
---------------

- The global-route slack target misses at both levels (pending rows).
- The top's GDS carries time stamps, so it does not repeat byte for byte.
- ``make correlation-split`` was not run on r23.
