Yeoville-VEC design review
==========================

The plan was reviewed against the requirements before design work started, by
working concrete cases through it and recomputing its budgets. Only faults shown
with a failing case were recorded. A second review of the fixed plan added S1 to
S5, the review of the spare-cell plan of release 1.2 added E1 to E5, and the
review of the release 1.3 plan (rounding half to even as a metal-only change)
added F1 to F5, and the review of the release 1.4 plan (the correlation targets
at their causes, on a full build) added G1 to G6. Each
finding led to a change of the plan, and no requirement was eased. A later
change of the architecture gets the same review and adds its rows here.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The history shifted under the last victim. Vector n starts at edge 3 and
       issues its slots in cycles 3 to 34, and slot (victim 7, lag 3) reaches
       the line-and-lag select in cycle 36. Vector n+1 shifts the history at
       edge 35 at the fastest rate, or 37 at the 34-cycle rate, so victim 7
       takes samples one lag off and the wrong own sample.
     - high
     - The select is made in the issue cycle, and the selected samples and the
       own sample travel beside the SRAM access. Holding the shift instead
       would cost 39 cycles a vector.
     - ``test=backtoback``
   * - R2
     - A ring frame could not carry the outcome of a tap access. A word spends
       40 ns in the node, but a tap read takes 125 to 420 ns through the
       synchronizers, the tap bus, the wait for a free slot and the SRAM, so
       read data, refusals and lost writes had no way back.
     - high
     - The node answers in place only with what the ring side knows. Outcomes
       and read data come later in an outcome entry with the command's sequence
       number (see S3).
     - ``test=taps``
   * - R3
     - The live set had two owners. After a core reset alone the engines hold
       set 0 while the node still holds set 5, so writes to set 0 are accepted
       while it is live. A ring reset alone is the mirror case.
     - high
     - The engine owns the live and pending sets and refuses a write when it
       executes. A core reset clears the pending switch and sets
       ``CORE_RESET_FLAG`` on the ring side (see S2 for the live set).
     - ``test=core_reset``, ``test=ring_reset``
   * - R4
     - The crossing did not survive a reset of one side. A ring reset 10 ns
       after a request rose clears the command register while the core's first
       synchronizer stage holds 1, and the core executes an all-zero command. A
       core reset seen through a plain synchronizer lets the node answer
       ``QUEUED`` for up to 80 ns.
     - medium
     - The command and outcome data registers have no reset, so a command can
       be dropped but not changed. ``rst_core_n`` sets ``CORE_RESET_FLAG``
       asynchronously, and the queue is flushed when it rises.
     - ``test=core_reset``, ``test=ring_reset``
   * - R5
     - A ring reset in mid-frame turned a data word into a header. With only
       ``valid`` and ``data``, the first word after the release is taken as a
       header whose hop count is tap data, so a random command runs here or
       further down the ring.
     - medium
     - Ports ``ring_in_sof`` and ``ring_out_sof`` mark the first word of a
       frame. After a ring reset the node waits for one (see S5).
     - ``test=ring_reset``, ``test=frames``
   * - R6
     - ``LANES`` at 5 or 6 did not fit the memory map. A set needs 48 or 40
       words, so eight sets need 384 or 320 of 256 words. ``tap[1:0]`` cannot
       count 6 or 5 words, and a word mixes lags.
     - medium
     - Each lane takes its line and lag from the tap numbering. At 5 or 6 lanes
       a set is 64 words and four sets exist. The RTL elaborates and
       synthesizes at 5, 6 and 7.
     - synthesis at ``LANES`` 5, 6 and 7 (run record)
   * - R7
     - Output backpressure lost results. With ``m_axis_tready`` low for 80
       cycles and input at the sample rate, an engine finishes vector n+1 while
       its one-vector output register still holds vector n.
     - medium
     - An engine starts a vector only when its output buffer has room for the
       result, counting the vectors in its pipeline.
     - ``test=stalls``
   * - R8
     - A switch could overtake posted writes. Four writes to set 3 are queued
       and the switch request crosses on its own path. Set 3 goes live first,
       and the writes, already reported as accepted, are refused.
     - medium
     - Switch requests travel in the same in-order queue as tap accesses.
     - ``test=taps``
   * - R9
     - ``s_axis_tready`` could not depend on the band. A flip-flop cannot know
       the ``s_axis_tid`` offered in the same cycle, and a combinational path
       from ``s_axis_tid`` to the spine and back leaves 0.875 ns for 1.6 mm of
       wire.
     - low
     - ``s_axis_tready`` means only that the skid buffer has room. The
       resulting head-of-line blocking is specified.
     - ``test=hol``
   * - R10
     - Bands can switch one symbol apart. Band 0's first vector of a symbol
       arrives before the switch request reaches its engine and bands 1 to 3
       arrive after it, so band 0 switches a symbol later.
     - low
     - Specified per band. Each engine switches at its own band's next symbol
       start, and ``ENGINE_STATUS`` gives each band's live set.
     - ``test=taps``, ``test=switch_order``
   * - R11
     - The top's IR-drop figure could not fail. Fed on every point of its
       TopMetal2 straps, the top shows no drop along them, whatever their width
       and pitch.
     - low
     - The top is fed at the die-edge ends of its TopMetal2 straps and the
       engine at the TopMetal2 crossings over its TopMetal1 pins, through
       ``power.sources``.
     - ``signoff`` ir check at both levels with ``power.sources``
   * - S1
     - An asynchronous core reset can corrupt the tap SRAMs, whose contents must
       survive it. The issue counter, the live set and the write control clear
       in mid-cycle, and the SRAM pins change inside the macro's setup and hold
       window. Static timing does not check the data paths that an
       asynchronous assertion starts, and an RTL memory model keeps its
       contents, so simulation cannot see it.
     - high
     - The engines get a core reset that is asserted and released synchronously
       to ``clk_core``, and the registers at the SRAM pins have no asynchronous
       reset.
     - ``make reset-paths`` (in CI): in functional mode no path leads from
       ``rst_core_n`` to an SRAM input pin or an engine reset pin without a
       register between, with asynchronous clear arcs timed. It fails on a
       netlist whose RAM A enable register is cleared by ``rst_core_n``.
       ``test=core_reset`` (taps loaded before a core reset survive it).
   * - S2
     - A core reset made set 0 live, even when it was half loaded or never
       written, with random SRAM contents after power-up.
     - high
     - After a core reset no set is live. Taps read as zero with unchanged
       timing until the first switch, and every set that is not pending can be
       written.
     - ``test=core_reset``
   * - S3
     - A single status register lost the outcomes of queued commands. The
       outcome of a second command overwrote the first before the processor
       read it.
     - medium
     - One outcome entry per outstanding command, held until it is retired.
       Unretired entries count as occupancy, and a command that finds its entry
       in use is refused as ``BUSY``.
     - ``test=taps``
   * - S4
     - A reset of the core alone could execute a command again. The ring side
       still holds its request high after the core has acknowledged, and the
       core, coming out of reset, sees a new request.
     - medium
     - After a reset of either side, each side stays closed until it has seen
       the other side's handshake signal low through its synchronizer. After a
       core reset the core side also waits until the ring side reports its
       flush done, so a request raised before the flush is never taken.
     - ``test=core_reset``, ``test=core_pulse``
   * - S5
     - After a ring reset, the forwarded tail of a frame could be taken as a
       frame further down the ring.
     - medium
     - After a ring reset the node drops every word until one with ``sof``. An
       unfinished frame is dropped without execution when a new ``sof``
       arrives.
     - ``test=ring_reset``, ``test=frames``
   * - E1
     - A spare flip-flop with its clock pin tied cannot be clocked by a metal
       change. Every clock leaf drives eight sinks, the Liberty fanout limit,
       so joining the flop to the nearest leaf makes nine, and a spare buffer
       as a sub-leaf leaves the flop unbalanced. The reset nets are full too.
     - high
     - Spare flops are ordinary sinks of the clock and reset trees, balanced
       with the other registers, with their data and scan inputs tied. They are
       not ``dont_touch``. An ECO rewires only their data and output.
     - Sign-off of both levels with the spares in the trees
   * - E2
     - A metal-only ECO has no legal antenna repair. Diodes go on free sites,
       fill leaves none, and no new cell may be added, while the strict deck
       marked 72 gates on the routed top of run r11 before its antenna ECO.
     - high
     - Each spare group holds two ``sg13g2_antennanp``, placed before fill.
     - Floorplan check (spare section)
   * - E3
     - The scan scripts would count the spares. The scan flush counts every
       scan flip-flop of the netlist against the chains, and the engine's
       stitching stops on a flop that ``clk_core`` does not clock.
     - medium
     - One list of spare instances, found by the ``eco_spare_`` prefix, which
       stitching and the scan flush leave out and report.
     - ``make scan-flush`` at both levels, floorplan check
   * - E4
     - A fixed reach contradicted a small count at the top. A 100 um reach over
       the 300 x 2,340 um spine needs at least 36 groups, over 6% of the top's
       5,113 logic cells, and the die-edge port buffer strips have no room for
       a group.
     - medium
     - The reach is derived per level from the transition limit and the wire
       RC, over the rows where logic stands, with the strips left out and
       stated. The counts are stated per level against the logic cells.
     - Floorplan check (reach)
   * - E5
     - The antenna fix would have stopped at the engine. The top's own input
       pins use the same pin-diode procedure, and a level's own strict deck
       never sees a parent's wire on its pins.
     - medium
     - The fix is made in the procedure that both levels share, and a check
       of the routed net layers holds that each input pin's diode joins the
       pin at or below the pin's lowest layer.
     - ``make pin-diode-layers`` at both levels
   * - F1
     - The gate lacked the range condition. At +32767.5 the total's bits 10:0
       are zero and the shifted total is 32768, out of range, and its old bit
       0 gives 32767. Clearing bit 0 on the tie alone gives 32766. Synthesis
       keeps no in-range net by name.
     - high
     - The tie gates only the in-range data input of the bit-0 saturation,
       at the finish logic's load of ``total[11]``, so the range select stays
       as it is. The patch finds that load by tracing the cone of each load
       of ``total[11]`` to the eight ``field[0]`` D pins.
     - ``test=saturate`` cases +32767.5 and +32768.5, in the bench at both
       levels and in gate simulation of the changed layout; ``equiv`` against
       the new RTL
   * - F2
     - A two-input spare gate could not drive a long new net. ``nor2_1`` and
       ``a21oi_1`` reach 0.6 ns at about 44 fF, and 180 um of Metal3 is
       52 fF.
     - medium
     - Every new net is budgeted against 0.6 ns with its loads and routed
       length, and the one net between the two groups is driven by a group's
       ``buf_4``. The eight ``field[0]`` D pins keep their own buffers, since
       the change gates the finish logic's input.
     - Transition of each new net in the change's record (the ECO stage stops
       above 0.6 ns); sign-off's ``electrical`` check
   * - F3
     - The top would have been signed off against the release 1.2 engine RTL,
       or its synthesis stamp would have rebuilt the base top.
     - high
     - The RTL holds the new function. The layout stages read the release 1.2
       file kept under ``eco/base`` in its place, and both levels' sign-off
       reads the new RTL.
     - Top bench and ``levels`` in the release run r19; base GDS checksums
       and figures against r15
   * - F4
     - Incremental routing moves neighbouring wires and clock trunks, which
       would break the frozen layers and shift clock arrivals.
     - medium
     - Every net that the change does not touch is held as special wiring in
       a scratch copy, only the touched nets are routed, and their wiring is
       spliced back. Nets that lose a pin keep their wiring but for the cut
       branch. The ``total`` bits, which gain pins, are routed again whole.
     - ``frozen`` figures ``nets_rerouted`` and ``cells_moved`` and its layer
       list, in the release run r19
   * - F5
     - The spare and pin-diode checks read only the base database, so the
       changed engine would never be checked.
     - low
     - The project's database checks read the changed engine, and the spare
       check lists the spares that the change uses.
     - ``make check-spares LEVEL=yvec_engine`` on the changed engine
   * - G1
     - The check's global-route slack was not the flow's. Its global task read
       one Liberty file without corners, so the slow scene's capacitance scale
       of 1.12 in the level's RC file never applied, and it timed with the
       sign-off SDC. Every figure compared an estimate that the flow never
       repairs on with an extraction at 1.12 times the capacitance.
     - high
     - The global-route stage writes the slow setup slack of every
       ``clk_core`` endpoint from its last estimate, in its own scenes and
       flow SDC (``reports/grt_slack.txt``), and the check reads that file.
       r19 was measured again before any cause was named.
     - ``make correlation`` on r19 with both measurements side by side
       (``doc/correlation.rst``), and on r20 and r21
   * - G2
     - A scale on the flow's side cannot test an RC measurement, since the
       reading follows it exactly, and no net of the top is dominated by
       TopMetal1 (about 26 ohm over the die height against 320 ohm a net).
     - high
     - Each layer is measured on the resistors that extraction makes of its
       own shapes, with an interval from the spread between nets. The known
       error goes into a copy of the extracted parasitics, on the TopMetal1
       resistors only.
     - ``make rc-probe``: TopMetal1 resistors times 1.10 read 1.1000 within
       0.0005%, no other layer moves, and the check fails (r19, r21)
   * - G3
     - A mixed estimate written to SPEF and read back cannot drive the flow's
       repair, since ``estimate_parasitics`` has only ``-placement`` and
       ``-global_routing`` and the resizer estimates every net it changes from
       its own source.
     - high
     - An attempt counts only if the global-route repair acts on it with the
       installed tools. Candidates out of reach are recorded with the reason.
     - The attempts in ``doc/correlation.rst`` and the run records r20 and
       r21
   * - G4
     - The margin item counted only endpoints that fail after extraction, so
       it could not fail on a layout that signs off. An optimism of 600 ps
       against a 0.45 ns margin passed.
     - high
     - The item fails when the largest optimism of global route at the 200
       worst endpoints exceeds the stage's setup margin, and the margins are
       derived from that figure.
     - ``make margin-probe``: one endpoint raised 0.1 ns past the margin fails
       the item (r19, r21)
   * - G5
     - The README of release 1.3 opened with "signed off" while the
       correlation targets failed at both levels.
     - high
     - Until every target holds, the README's opening paragraph says that
       the design is not signed off and names each missed target with its
       best figure.
     - README of release 1.4
   * - G6
     - The RC miss was described for both levels, where only the top missed
       by the old measurement. A clock alignment after routing changes cells,
       which then need routing and hold repair.
     - low
     - The wording names the top. The alignment on extracted parasitics is a
       stage after detailed routing, which routes its own changes and repairs
       hold before the antenna stages.
     - Clock spread and fast hold of the top in r21

Found sound
-----------

The same reviews recomputed these budgets and found no failing case. The figures
are derived in "Yeoville-VEC specification", section Sizes and margins.

- The accumulator width holds the largest possible sum.
- The memory holds eight sets at 7 lanes.
- An engine's 32 or 33 cycles per vector fit the 34-cycle sample period.
- The latency stays within 49 cycles.
- The SRAM read path has positive slack at the slow corner.
- The engine area at 54% utilization matches the floorplan.
- The channels, the spine and the engine edge have the tracks and pin places
  they need.
- The port budgets leave room for the paths inside the block.
- The feed-through's path along the spine fits its 10 ns period.
- The scan chains stay within 600 flip-flops.
