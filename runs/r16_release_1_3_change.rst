r16: release 1.3, the rounding change by metal and via layers (development build)
==================================================================================

Release 1.3 rounds ties to the even neighbour. The RTL change is commit 9564e0d,
and the layout change is a scripted metal-only ECO of the release 1.2 engine
(``eco/``). This record covers the development build r16 in the development
folder, which already held the release 1.2 build of ed4c00c. The uninterrupted
release run of a clean checkout was not made in this session, so release 1.3
is not yet released.

Base
----

The base is the release 1.2 layout, built by the release 1.2 stages from
``eco/base/yvec_accumulate.sv`` in place of the new file. After the change of
file lists, the engine's and the top's synthesis stages ran again (their stamps
name the file paths) and wrote byte-identical netlists, so no later stage ran
again.

SHA-256 of the base's files in r16:

- ``build/yvec_engine/final.gds``:
  ``4517038140bae6dc953b25446484043bb44971a24bd2ff82ea0e1d9d92c11bb4``,
  identical to r15's.
- ``build/yvec_top/final.gds``:
  ``ba7294c8e6aa6d6a9375dc38aac8adf4b3c6722205ea327369612602769edb8e``.
  r15's is ``58617a677ea9a177b67ce908bf177a0a9cfc310dc1e999b22a4968ca784b81d2``.
  The two differ only in stream times (1,320 bytes, all in the BGNLIB record
  and 219 BGNSTR records), since ``flow/top_gds.py`` writes the time, unlike
  the engine's stream.
- ``build/yvec_top/final.def``:
  ``fff752cc9b95e4b9df83e966f84661e65542f74a3442cab2d9a79c751cd17791``,
  identical to r15's.

The changed engine's GDS is
``361d61feb5e0c2e9a326e56a0b41b21d71d8840bac51b74f6bbb72fc9dd36cf7`` and the
top's with it ``b91ea211d4105ff13aa6080c07eaed0b81dd4faf523e9dd807930aaf2782b75c``.

So the base's figures are r15's. The full checksums are printed by
``make signoff`` into ``build/signoff/checksums.txt``.

The function
------------

``make bench-on-base`` runs the new ``saturate`` test on the release 1.2 RTL.
It fails there, as it must::

    ERROR 1189175.050 ns [vectors] band 2 vector 0 (accepted 1188830.000 ns, first 1, samples 00000000000000000000d40000000000): got 2c00d406d40600060006d400fffbfffb, expected one of:
    BENCH FAIL (93 errors)
    bench-on-base: PASS (the bench fails on the release 1.2 RTL)

The first miss is a tie in the ``TAPS_TIES`` traffic at -5.5 on victims 0 and
1, given as -5 (``fffb``) where -6 is expected. The first directed miss is
band 0 vector 53: +0.5 gave ``0001`` and -1.5 gave ``ffff``. With the new RTL
in place of the base file the target fails, since the bench then passes. On the
new RTL all runs pass at both levels. The function checks of both levels (run
by the sign-off command with ``--only design,bench,coverage,mutants``) gave
100% of lines and branches at both levels, mutants 28 of 30 in the engine (4
proved equivalent) and 30 of 30 at the top. The engine's three known survivors
in ``yvec_tap_ram`` remain. A mutant of the new line (``total[11]`` inverted)
was drawn and caught.

The change
----------

``make eco_engine`` took two rounds. Round 1 reconnected 14 spares. The rule
check of the spliced database found one fault, a Metal1 short of the new net
at ``eco_spare_g17_nand_b/Y`` against ``VDD``, so round 2 passed over that
spare and found none. Patch (``reports/patch.txt``):

.. list-table::
   :header-rows: 1

   * - Spare
     - Inputs
     - Output
   * - ``eco_spare_g17_nor_a`` (``nor2_1``)
     - ``total[10]``, ``total[9]``
     - ``eco_even_a_zero_10_9``
   * - ``eco_spare_g17_nor_b`` (``nor2_1``)
     - ``total[8]``, ``total[5]``
     - ``eco_even_a_zero_8_5``
   * - ``eco_spare_g17_inv_a`` (``inv_1``)
     - ``total[6]``
     - ``eco_even_a_zero_6``
   * - ``eco_spare_g17_nand_a`` (``nand2_1``)
     - the two zero detects above
     - ``eco_even_a_nonzero_01``
   * - ``eco_spare_g16_inv_a`` (``inv_1``)
     - ``eco_even_a_nonzero_01``
     - ``eco_even_a_zero_01``
   * - ``eco_spare_g12_nand_a`` (``nand2_1``)
     - ``eco_even_a_zero_01``, ``eco_even_a_zero_6``
     - ``eco_even_a_nonzero``
   * - ``eco_spare_g18_nor_a`` (``nor2_1``)
     - ``total[1]``, ``total[0]``
     - ``eco_even_b_zero_1_0``
   * - ``eco_spare_g18_nor_b`` (``nor2_1``)
     - ``total[3]``, ``total[4]``
     - ``eco_even_b_zero_3_4``
   * - ``eco_spare_g18_aoi`` (``a21oi_1``, A1 and A2 joined)
     - ``total[2]``, ``total[7]``
     - ``eco_even_b_zero_2_7``
   * - ``eco_spare_g18_nand_a`` (``nand2_1``)
     - ``eco_even_b_zero_1_0``, ``eco_even_b_zero_3_4``
     - ``eco_even_b_nonzero_01``
   * - ``eco_spare_g18_inv_a`` (``inv_1``)
     - ``eco_even_b_nonzero_01``
     - ``eco_even_b_zero_01``
   * - ``eco_spare_g18_nand_b`` (``nand2_1``)
     - ``eco_even_b_zero_01``, ``eco_even_b_zero_2_7``
     - ``eco_even_b_nonzero``
   * - ``eco_spare_g18_buffer`` (``buf_4``)
     - ``eco_even_b_nonzero``
     - ``eco_even_b_nonzero_buffered``
   * - ``eco_spare_g17_oai`` (``o21ai_1``)
     - ``eco_even_a_nonzero``, ``eco_even_b_nonzero_buffered``, ``total[11]``
     - ``eco_even_keep_n``, which replaces ``_03988_`` (``total[11]``
       inverted) on ``_24788_/A1``, the finish logic's load

By kind: 4 ``nor2_1``, 1 ``a21oi_1``, 4 ``nand2_1``, 3 ``inv_1``, 1
``o21ai_1`` and 1 ``buf_4``; by group: g17 5, g18 7, g16 1, g12 1. No spare
diode was needed. ``make check-spares`` on the changed engine lists the 14 and
holds the other 556 spares tied and open. The spare tie nets stay fully
extracted (152 of 152 at each corner).

The frozen check of the engine (sign-off run of this build)::

    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=38

The 38 nets are the touched nets: 12 ``total`` bits, 14 new nets, 11 spare tie
nets and the finish net ``_03988_``. Layers Via4 to TopMetal2 and the base
layers are unchanged. The new wiring is on Metal1 to Metal3, and six touched
nets lost Metal4 and Via3 pieces of their base wiring, so Metal1 to Metal4 and
Via1 to Via3 change.

New nets at the slow corner (``reports/changed_paths.txt``), against the spare
gates' 0.6 ns bound:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Routed length (um)
     - Transition (ns)
   * - ``eco_even_a_zero_10_9``
     - ``g17_nor_a``
     - 4.0
     - 0.107
   * - ``eco_even_a_zero_8_5``
     - ``g17_nor_b``
     - 21.5
     - 0.137
   * - ``eco_even_a_zero_6``
     - ``g17_inv_a``
     - 165.1
     - 0.228
   * - ``eco_even_a_nonzero_01``
     - ``g17_nand_a``
     - 145.9
     - 0.267
   * - ``eco_even_a_zero_01``
     - ``g16_inv_a``
     - 364.7
     - 0.433
   * - ``eco_even_a_nonzero``
     - ``g12_nand_a``
     - 199.9
     - 0.404
   * - ``eco_even_b_zero_1_0``
     - ``g18_nor_a``
     - 2.8
     - 0.104
   * - ``eco_even_b_zero_3_4``
     - ``g18_nor_b``
     - 25.3
     - 0.157
   * - ``eco_even_b_zero_2_7``
     - ``g18_aoi``
     - 3.7
     - 0.122
   * - ``eco_even_b_nonzero_01``
     - ``g18_nand_a``
     - 5.8
     - 0.072
   * - ``eco_even_b_zero_01``
     - ``g18_inv_a``
     - 9.6
     - 0.049
   * - ``eco_even_b_nonzero``
     - ``g18_nand_b``
     - 15.4
     - 0.081
   * - ``eco_even_b_nonzero_buffered``
     - ``g18_buffer``
     - 173.7
     - 0.089
   * - ``eco_even_keep_n``
     - ``g17_oai``
     - 57.5
     - 0.288

The lengths are the routed centre lines less the wire widths. Paths through
the change, timed in the stage with extracted parasitics: slow setup +3.756 ns
(``total[8]`` to ``g_victim[0].field[0]``), fast hold +0.274 ns (``total[11]``
to ``g_victim[7].field[0]``).

How the stage got there
-----------------------

The first attempts routed the touched nets in the scratch copy and failed the
rule check of the spliced database. The causes, found one at a time from the
faults' geometry:

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Fix
   * - Shorts at spare output pins
     - other nets' Metal2 over open spare outputs, which the router's pin
       access does not see
     - a spare whose pin has no Via1 landing clear of held Metal2 is passed
       over, and a fault at a used spare's pin passes it over in the next
       round
   * - Shorts and spacing at tie net pins
     - the tie nets, routed again whole, met the held wiring
     - the tie nets keep their wiring but for the branch to a released pin
       (``eco/trim.py``)
   * - Metal Spacing beside held nets, 2 to 5 a run
     - the held wiring lacked the DEF's patch rectangles (31,323 of them),
       since a wire's paths in the database leave them out
     - ``eco/trim.py`` lists the patches, and the scratch session holds them
   * - 12 opens, seen by sign-off's ``parasitics``, ``lvs`` and ``routing``
     - the router keeps a routed net's wiring and leaves its new pin open
     - the ``total`` bits are routed again whole, and the stage fails on a
       touched net without complete parasitics

With the held vias also as their layers' rectangles, the router's own markers
in the scratch copy fell from about 40 to 9. All 9 are false (the spliced
database checks clean), so the stage uses the rule check of the spliced
database only.

Sign-off
--------

The sign-off's figures below are those of ``report.json``.
``signoff run signoff/yvec_engine.toml -j 10`` on the changed engine::

    SIGNOFF PASS yvec_engine: 31 passed; not applicable: rebuilt, levels, faults

``frozen``, ``equiv`` (against ``make eco_synth``, the new RTL's synthesis),
``rtl``, ``gatesim``, ``bench``, ``lvs``, ``drc`` and ``record`` pass. The
``rtl`` note of r15 stands: 29 of 7,478 compare points rest on random cycles.

.. list-table::
   :header-rows: 1

   * - Engine, func
     - slow
     - typ
     - fast
   * - setup r16 (r15)
     - +0.770 (+0.773)
     - +2.363 (+2.366)
     - +3.139 (+3.139)
   * - hold r16 (r15)
     - +0.197 (+0.197)
     - +0.107 (+0.107)
     - +0.064 (+0.064)

Shift mode setup is +19.156, +19.811 and +20.164 ns, as in r15. IR drop is
0.035% (0.42 mV) at 24.89 mW, as in r15.

Project checks on the changed engine (``make checks-engine``): SRAM access,
bench-on-base, both reset checks, the strict antenna deck (0 markers over 31
rules), the spare check and the pin diode layers pass. Scan flush passes
(6 chains). Correlation fails as in r15: 51 of 200 endpoints over 225 ps,
largest 537 ps, every layer within 1.9%.

The top's sign-off ran last, on 469f195, with its database written again from
the base top's DEF (the first run, on a byte copy, stopped at ``frozen``:
"frozen.start is the final layout itself"; the second found the core 3.78 um
inside the base's, since DEF derives it from the rows)::

    SIGNOFF PASS yvec_top: 32 passed; not applicable: rebuilt, faults

``frozen`` passes 21 of 21 items (every layer held, nothing added, removed,
resized, moved or rerouted), and ``levels`` reads the changed engine's passing
report on the same GDS and RTL. The top's bench, with the new function inside
the engines, passes every run.

.. list-table::
   :header-rows: 1

   * - Top
     - slow
     - typ
     - fast
   * - setup, func
     - +0.992
     - +2.888
     - +3.352
   * - setup, shift
     - +2.162
     - +4.261
     - +5.445
   * - hold, func and shift
     - +0.256
     - +0.145
     - +0.076

These equal r15's to the picosecond. IR drop is 0.112% (1.34 mV) at
117.6 mW. The changed engine's Liberty views differ from the base's by at most
1.5 ps in any table value, and the top's own views by at most 1.5 ps.

Project checks at the top (``make checks-top`` on the top with the changed
engine): the reset check, flat timing (slow setup +0.770 ns, boundary +1.170;
fast hold +0.070 ns, boundary +0.143), the strict antenna deck (0 markers over
31 rules), the antenna view probe, the spare check (930 spares tied and open),
the clock spread (0.348 ns against 0.35) and the pin diode layers pass. Scan
flush failed in that run because the top's check started before the changed
engine carried its scan-chain listing, and passed (29 chains) once it did.
Correlation fails as in r15: TopMetal1 R +12.6%, C +4.2%, 6 of 200 endpoints
over 225 ps, largest 336 ps.

``make handoff THREADS=8 HANDOFF_THREADS=4`` collected the views of the
changed engine and of the top with it, and ``make handoff-check`` passed 42 of
42 comparisons within tolerance.

r18, a clean-checkout rehearsal of 469f195
------------------------------------------

The release script was run once on a clean clone of 469f195, with an empty
build folder and an empty HOME, from 05:29:53 to 06:56:21 UTC. It is not the release run:
it started three hours into the session, and documents were committed while it
ran. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ended at 06:50:57 UTC::

    SIGNOFF PASS yvec_engine: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS yvec_top: 31 passed; not applicable: rebuilt, faults, record

``signoff run --release`` gave ``SIGNOFF PASS yvec_engine: 31 passed`` and
``SIGNOFF PASS yvec_top: 32 passed``. ``make handoff`` and ``make handoff-check`` passed (42 of 42).
``make checks-engine`` gave 8 of 9 and ``make checks-top`` 8 of 9, correlation
failing at both as above, so ``make signoff`` ended with status 2, as r15's
did. The ECO stage again took two rounds and passed over the same spare. Its
engine GDS (``361d61fe...``), the base engine GDS (``4517038...``) and the
base top DEF (``fff752cc...``) equal the development build's byte for byte;
the top GDS files differ in their time records only.

Not done in this session
------------------------

- The uninterrupted clean-checkout release run of the release candidate,
  with ``--release`` at both levels, ``make handoff`` and
  ``make handoff-check``.
- ``runs/signoff.csv`` still holds r15's figures. The release run records
  release 1.3's.

Both were made in the release run r19 (record "r19: release run of release 1.3").
