Runs
====

One row per run that decided something. Slack figures are at the slow corner
(setup) and the fast corner (hold) with 5% OCV, from the flow's own reports.
A dash means the stage did not produce the figure. Records of each run are in
this folder under the run's name.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC markers
     - Area (um2)
   * - r01
     - 60f2338
     - yvec_engine
     - placement
     - +0.433
     - 0
     - +0.398
     - -
     - -
     - 422,224 (56%)
   * - r01
     - 60f2338
     - yvec_top
     - placement
     - -2.257
     - -8.739
     - -3.640
     - -
     - -
     - 3,321,038 (88%, engines counted)
   * - r02
     - bd6ec5a
     - yvec_engine
     - sign-off (OPEN but for record)
     - +0.681
     - 0
     - +0.046
     - 0
     - 0
     - 299,536 cells (58%)
   * - r03
     - 36005c0
     - yvec_engine
     - extraction (correlation run)
     - +0.515
     - 0
     - -
     - 0
     - 0
     - -
   * - r04
     - 596d87c
     - yvec_top
     - detailed route
     - +0.469 (global route)
     - 0
     - +0.100 (global route)
     - 0
     - 0
     - 3,907,557 die (84% at start, engines counted)
   * - r05
     - 2374352
     - yvec_engine
     - sign-off: PASS
     - +0.515
     - 0
     - +0.089
     - 0
     - 0
     - 299,772 cells (58%)
   * - r05
     - 7584dcf
     - yvec_top
     - sign-off: PASS
     - +0.156
     - 0
     - +0.079
     - 0
     - 0
     - 3,907,557 die (85.6%, engines counted)
   * - r06
     - 0a773e3, 76 um column
     - yvec_engine
     - extraction (analysis run)
     - +0.257
     - 0
     - +0.054
     - 0
     - 0
     - 783,792 die (53.8% at start)
   * - r06
     - 0a773e3, 76 um column
     - yvec_top
     - detailed route: 1 antenna net left (analysis continued)
     - +0.326
     - 0
     - +0.068
     - 0
     - 0
     - 3,930,077 die
   * - r07
     - bca4fb9
     - yvec_engine
     - sign-off: PASS
     - +0.417
     - 0
     - +0.063
     - 0
     - 0
     - 783,792 die (53.8% at start)
   * - r07
     - bca4fb9
     - yvec_top
     - sign-off: FAIL on antenna (1 net), then antenna ECO (1d24c4b)
     - +0.348
     - 0
     - +0.077
     - 0
     - 0
     - 3,930,077 die
   * - r08
     - 1d24c4b (release run, read with 8ffccb0)
     - yvec_engine
     - sign-off: PASS, clean checkout
     - +0.417
     - 0
     - +0.063
     - 0
     - 0
     - 783,792 die (53.8% at start)
   * - r08
     - 1d24c4b (release run, read with 8ffccb0)
     - yvec_top
     - sign-off: PASS, clean checkout
     - +0.352
     - 0
     - +0.077
     - 0
     - 0
     - 3,930,077 die
   * - r09
     - 1d24c4b (layout read, nothing built)
     - yvec_top
     - strict antenna deck: 244 markers, 25 gate inputs over
     - -
     - -
     - -
     - -
     - -
     - 3,930,077 die
   * - r10
     - 0768747 (development build)
     - yvec_engine
     - sign-off: FAIL on record only
     - +0.694
     - 0
     - +0.058
     - 0
     - 0
     - 783,792 die (53.8% at start)
   * - r10
     - c77e54f (development build)
     - yvec_top
     - sign-off: FAIL on record and levels only
     - +0.689
     - 0
     - +0.071
     - 0
     - 0
     - 3,930,077 die
   * - r11
     - ab0ee87 (release run, clean checkout; figures recorded as fd074a6)
     - yvec_engine
     - sign-off: PASS, and PASS with --release
     - +0.780
     - 0
     - +0.056
     - 0
     - 0
     - 783,792 die (53.8% at start)
   * - r11
     - ab0ee87 (release run, clean checkout; figures recorded as fd074a6)
     - yvec_top
     - sign-off: PASS, and PASS with --release; strict antenna deck 5 gates over
     - +0.832
     - 0
     - +0.081
     - 0
     - 0
     - 3,930,077 die
   * - r12
     - 5d536ae (development build, not a release run)
     - yvec_engine
     - sign-off: all but ``record`` (spares changed cell area and power)
     - +0.761
     - 0
     - +0.068
     - 0
     - 0
     - 783,792 die; 318,380 cells
   * - r12
     - 5d536ae (development build, not a release run)
     - yvec_top
     - routed, views written; strict antenna deck on the routed top 0 markers
     - +0.876
     - 0
     - +0.042 (flat, fast)
     - 0
     - 0
     - 3,930,077 die
   * - r13
     - fe9a89a (development build, not a release run)
     - yvec_engine
     - sign-off: all but ``record`` (spares changed cell area, power and wire length)
     - +0.773
     - 0
     - +0.064
     - 0
     - 0
     - 783,792 die; 318,665 cells
   * - r13
     - 614b89b (development build)
     - yvec_top
     - sign-off: clocks (port skew 0.551 ns), levels, record fail; clock spread 0.792 ns
     - +0.878
     - 0
     - +0.067
     - 0
     - 0
     - 3,930,077 die
   * - r13
     - 9f9fd79 (development build)
     - yvec_top
     - sign-off: all but ``levels`` and ``record``; flat timing passes; clock spread 0.706 ns
     - +0.852
     - 0
     - +0.066
     - 0
     - 0
     - 3,930,077 die; 277,886 cells
   * - r14
     - 7e3a4b5 (clean-checkout release run, stopped at hand-off)
     - yvec_engine
     - sign-off and ``--release`` pass; hand-off started at the wrong thread count and stopped
     - +0.773
     - 0
     - +0.064
     - 0
     - 0
     - 783,792 die; 318,665 cells
   * - r14
     - 7e3a4b5 (clean-checkout release run, stopped at hand-off)
     - yvec_top
     - sign-off and ``--release`` pass; clock spread 0.706 ns
     - +0.852
     - 0
     - +0.066
     - 0
     - 0
     - 3,930,077 die; 277,886 cells
   * - r15 dev
     - ed4c00c (development build from the top's tree stage)
     - yvec_top
     - clock spread 0.348 ns; checks-top 8 of 9 (correlation)
     - +0.992
     - 0
     - +0.076
     - 0
     - 0
     - 3,930,077 die; 283,052 cells
   * - r15
     - ed4c00c (clean-checkout release run, release 1.2)
     - yvec_engine
     - sign-off and ``--release`` pass; checks 7 of 8 (correlation)
     - +0.773
     - 0
     - +0.064
     - 0
     - 0
     - 783,792 die; 318,665 cells
   * - r15
     - ed4c00c (clean-checkout release run, release 1.2)
     - yvec_top
     - sign-off and ``--release`` pass; handoff-check passes; clock spread 0.348 ns; checks 8 of 9 (correlation)
     - +0.992
     - 0
     - +0.076
     - 0
     - 0
     - 3,930,077 die; 283,052 cells
   * - r16
     - 6bb60f3 to 469f195 (development build, release 1.3 change)
     - yvec_engine
     - metal-only change in two rounds; sign-off passes with frozen (0 cells added, removed, moved or resized, 38 nets rerouted); checks 7 of 9 then scan flush passes (correlation)
     - +0.770
     - 0
     - +0.067
     - 0
     - 0
     - 783,792 die; 318,665 cells
   * - r16
     - 469f195 (development build, release 1.3 change)
     - yvec_top
     - base layout with the changed engine; sign-off passes with frozen (nothing changed) and levels; checks 8 of 9 with scan flush rerun (correlation)
     - +0.992
     - 0
     - +0.076
     - 0
     - 0
     - 3,930,077 die; 283,052 cells
   * - r18
     - 469f195 (clean-checkout rehearsal, not the release run)
     - yvec_engine
     - sign-off and ``--release`` pass; checks 8 of 9 (correlation); change GDS identical to r16's
     - +0.770
     - 0
     - +0.064
     - 0
     - 0
     - 783,792 die; 318,665 cells
   * - r18
     - 469f195 (clean-checkout rehearsal, not the release run)
     - yvec_top
     - sign-off and ``--release`` pass; handoff-check 42 of 42; checks 8 of 9 (correlation)
     - +0.992
     - 0
     - +0.076
     - 0
     - 0
     - 3,930,077 die; 283,052 cells
   * - r19
     - 076679f (release run of release 1.3)
     - yvec_engine
     - sign-off and ``--release`` pass with frozen (0 cells changed, 38 touched nets rerouted); checks 8 of 9 (correlation)
     - +0.770
     - 0
     - +0.064
     - 0
     - 0
     - 783,792 die; 318,665 cells
   * - r19
     - 076679f (release run of release 1.3)
     - yvec_top
     - sign-off and ``--release`` pass with frozen (nothing changed); handoff-check 42 of 42; checks 8 of 9 (correlation)
     - +0.992
     - 0
     - +0.076
     - 0
     - 0
     - 3,930,077 die; 283,052 cells
   * - r20
     - d41cf67 (development, release 1.4)
     - yvec_engine
     - GDS; correlation measured (90 of 200 over, 746 ps)
     - +0.908
     - 0
     - +0.077
     - 0
     - 0
     - 783,792 die
   * - r20
     - d41cf67 (development, release 1.4)
     - yvec_top
     - GDS; correlation measured (33 of 200 over, 415 ps); clock spread 0.237 ns
     - +1.049
     - 0
     - +0.045
     - 0
     - 0
     - 3,930,077 die
   * - r21
     - 363bddd (development, release 1.4)
     - yvec_engine
     - sign-off pass; checks 9 of 10 (correlation: 91 over, 752 ps)
     - +0.718
     - 0
     - +0.066
     - 0
     - 0
     - 783,792 die; 317,095 cells
   * - r21
     - cf9964b (development, release 1.4)
     - yvec_top
     - sign-off pass; handoff-check 42 of 42; checks 10 of 11 (correlation: 20 over, 383 ps); clock spread 0.237 ns
     - +0.857
     - 0
     - +0.076
     - 0
     - 0
     - 3,930,077 die; 287,289 cells
   * - r22
     - 5585f72 (development, release 1.5)
     - yvec_engine
     - sign-off pass; checks 9 of 10 (correlation: 157 over, 759 ps)
     - +0.724
     - 0
     - +0.045
     - 0
     - 0
     - 783,792 die; 316,119 cells
   * - r22
     - 5585f72 (development, release 1.5)
     - yvec_top
     - sign-off pass; checks 10 of 11 (correlation: 13 over, 264 ps); clock spread 0.267 ns
     - +0.935
     - 0
     - +0.083
     - 0
     - 0
     - 3,930,077 die; 290,776 cells
   * - r23
     - d44dd4e (release 1.5)
     - yvec_engine
     - release run; sign-off pass, --release pass; checks 9 of 10 (correlation: 157 over, 759 ps)
     - +0.724
     - 0
     - +0.045
     - 0
     - 0
     - 783,792 die; 316,119 cells
   * - r23
     - d44dd4e (release 1.5)
     - yvec_top
     - release run; sign-off pass, --release pass; handoff-check 42 of 42; checks 10 of 11 (correlation: 13 over, 264 ps); clock spread 0.267 ns
     - +0.935
     - 0
     - +0.083
     - 0
     - 0
     - 3,930,077 die; 290,776 cells
   * - r24
     - 45853e1 (development, release 1.6)
     - yvec_engine
     - sign-off pass; checks 10 of 11 (correlation: 109 over, 707 ps)
     - +0.708
     - 0
     - +0.066
     - 0
     - 0
     - 783,792 die; 316,319 cells
   * - r24
     - dd99ab1 (development, release 1.6)
     - yvec_top
     - sign-off pass; checks 10 of 11 (correlation: 75 over, 356 ps; Metal5 C +5.7%); clock spread 0.229 ns
     - +0.898
     - 0
     - +0.081
     - 0
     - 0
     - 3,930,077 die; 285,761 cells
   * - r25
     - 0a1e544 (release 1.6)
     - yvec_engine
     - release run; sign-off pass, --release pass; checks 10 of 11 (correlation: 109 over, 707 ps)
     - +0.708
     - 0
     - +0.066
     - 0
     - 0
     - 783,792 die; 316,319 cells
   * - r25
     - 0a1e544 (release 1.6)
     - yvec_top
     - release run; sign-off pass, --release pass; handoff-check 42 of 42; checks 10 of 11 (correlation: 75 over, 356 ps; Metal5 C +5.7%); clock spread 0.229 ns
     - +0.898
     - 0
     - +0.081
     - 0
     - 0
     - 3,930,077 die; 285,761 cells
   * - r26
     - e680134 flow, layer figures of r19 and r20 (development, release 1.7)
     - yvec_engine
     - final; correlation 108 over, 643 ps, RC within 2.7%; not signed off
     - +0.684
     - 0
     - +0.062
     - 0
     - 0
     - 783,792 die
   * - r26
     - e680134 flow, layer figures of r19 and r20 (development, release 1.7)
     - yvec_top
     - final; correlation 1 over, 238 ps, Metal5 C +4.1%; not signed off
     - +1.044
     - 0
     - +0.086
     - 0
     - 0
     - 3,930,077 die
   * - r27
     - e680134 (development, release 1.7)
     - yvec_engine
     - sign-off pass; checks 10 of 11 (correlation: 109 over, 771 ps)
     - +0.719
     - 0
     - +0.056
     - 0
     - 0
     - 783,792 die; 319,850 cells
   * - r27
     - e680134 and the top's antenna ECO diode (development, release 1.7)
     - yvec_top
     - sign-off pass; checks 11 of 11; clock spread 0.308 ns
     - +0.922
     - 0
     - +0.093
     - 0
     - 0
     - 3,930,077 die; 286,530 cells
   * - r28
     - a8e0075 (release 1.7)
     - yvec_engine
     - release run; sign-off pass, --release pass; checks 10 of 11 (correlation: 109 over, 771 ps)
     - +0.719
     - 0
     - +0.056
     - 0
     - 0
     - 783,792 die; 319,850 cells
   * - r28
     - a8e0075 (release 1.7)
     - yvec_top
     - release run; sign-off pass, --release pass; handoff-check 42 of 42; checks 11 of 11; clock spread 0.308 ns
     - +0.922
     - 0
     - +0.093
     - 0
     - 0
     - 3,930,077 die; 286,530 cells
