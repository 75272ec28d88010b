r28: release run of release 1.7
===============================

r28 builds commit a8e0075 from a clean clone with an empty build folder, in
one uninterrupted run from 14:20 to 15:52 UTC on 2026-12-25:
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (to 15:44 UTC), then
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
    checks-top: 11 passed, 0 failed
    handoff-check: PASS (42 of 42 comparisons within tolerance)

The engine's release run passes its ``record`` check (16 of 16 items), and
the top's (17 of 17).
The file that ``--record`` wrote in the clone equals the committed one of
r27, figure for figure. The only failing project check is the engine's
correlation check, at its global-route slack item (109 endpoints over 225 ps,
largest 771 ps, mean -273 ps); its margin item passes (+186 ps). At the top
the correlation check passes (no endpoint over, largest 189 ps; Metal5 C
-3.0%). ``make signoff`` therefore ends with exit code 2.

Repeatability
-------------

The engine's GDS and DEF and the top's DEF have the same SHA-256 as in r27,
and so do all sign-off figures and both levels' correlation figures. The top's
GDS differs from r27's in 1,326 of its 43,615,544 bytes, and KLayout's
layout comparison finds the two layouts equal (the structures' time stamps,
as in r23 and r25).

::

    76a9dfe80632303d5f0a3f0d7dc52a103bd5b69d0b6c399152c731734fa56295  build/yvec_engine/final.gds
    4171a2487d9035f407fc797713deda8b901168fade1500faadf90a3447a662dd  build/yvec_engine/final.def
    bada111fbb8c953e7f24151ab5aa80f4cb01db24f685e82cebf9f695e5969474  build/yvec_top/final.gds
    309cd73c16880112018c06781e22a98f7bbae588a1034b028893ebd46e018122  build/yvec_top/final.def

The figures of "r26 and r27: release 1.7 development builds" therefore stand
for r28: timing by mode and corner, flat timing, correlation, wire RC, the
top's clock spread of 0.308 ns, cell counts, IR drop, antennas and spares.

CI
--

``ci: 10 passed, 0 failed`` on a clean clone of e680134 (473 s) and of the
release commit a8e0075 (470 s), and on 0bd06c2, which records r28 (491 s),
each with an empty HOME and THREADS=4.

Not run or open
---------------

- The engine misses the global-route slack target (pending row).
- The top's GDS carries time stamps, so it does not repeat byte for byte.
- ``make correlation-split`` was not run on r28.
