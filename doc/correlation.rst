Correlation and margins
=======================

The flow estimates wire parasitics at every stage before extraction, and each
level keeps a setup margin at the clock tree and at global route for the
change that the next stage brings. The specification sets two targets for
these estimates. At the 200 worst ``clk_core`` setup endpoints at the slow
corner, global-route slack must lie within 225 ps of extracted slack, and the
wire RC that the flow assumes must lie within 5% of extraction on every signal
layer. This note gives how both are measured, where the slack difference comes
from, what was tried against it, and how the margins follow. Each figure names
its run. ``make correlation LEVEL=...`` prints the figures of a build.

What the check compares
-----------------------

The global-route stage of each level writes the slow-corner setup slack of
every ``clk_core`` endpoint from its last ``estimate_parasitics``, timed in the
stage's own slow and fast scenes with the flow SDC
(``reports/grt_slack.txt``). The check takes the 200 worst endpoints of the
final extraction, timed with the sign-off SDC, and compares them with that
file. Until release 1.3 the check timed the global-route checkpoint itself,
with one Liberty corner and the sign-off SDC. That session had no slow scene,
so the 1.12 capacitance scale of the slow corner never applied to the estimate
while the slow SPEF carries it.

.. list-table:: r19 (release 1.3) measured both ways, global route minus extraction
   :header-rows: 1

   * - Level
     - Old measurement: over 225 ps, largest, mean
     - New measurement: over, largest, mean
     - Largest optimism, old and new
   * - yvec_engine
     - 51, 537 ps, -131 ps
     - 107, 712 ps, -289 ps
     - +321 ps, +20 ps
   * - yvec_top
     - 6, 336 ps, +79 ps
     - 20, 287 ps, -144 ps
     - +336 ps, +99 ps

Timed in the stage's scenes on both sides, with only the parasitics swapped,
the figures come back within 1 ps, so the constraints do not add to the
difference. The engine's optimistic tail of earlier runs (up to 436 ps on the
``ctl_pending`` registers in r10 and r11, +268 to +321 ps on their D pins in
r19) came from the old measurement alone. Those paths are long and set by wire
load, and the old global task timed them at 1.00 times the capacitance against
an extraction at 1.12. Measured the new way their D pins read 10 to 69 ps
pessimistic.

Where the difference comes from
-------------------------------

``make correlation-split`` times each endpoint's extracted worst path again on
global-route parasitics, in the stage's own scenes, and charges every step to
the net it arrives at. Each net falls under one cause: a short net has its pins
in at most two routing cells, a longer net is routed no shorter than its
global route, and a longer detailed route is one that comes out more than 10%
longer. Clock nets form their own group. Negative figures are pessimism of
global route.

.. list-table:: Split over the 200 endpoints, r19, new measurement
   :header-rows: 1

   * - Cause
     - Engine: nets, summed
     - Engine: wire C, estimated and extracted (median)
     - Top: nets, summed
     - Top: wire C (median)
   * - Longer nets, global route not shorter
     - 458, -38.8 ns
     - 7.3 and 5.3 fF
     - 698, -26.1 ns
     - 28.8 and 27.2 fF
   * - Short nets, one or two routing cells
     - 372, -11.4 ns
     - 2.7 and 1.2 fF
     - 257, -11.3 ns
     - 3.1 and 1.8 fF
   * - ``rst_core_n`` input delay
     - 1, -15.7 ns
     - 
     - 
     - 
   * - Longer detailed route
     - 3, +0.02 ns
     - 4.5 and 4.8 fF
     - 4, +0.1 ns
     - 68.8 and 77.8 fF
   * - Clock network
     - 174, +11.1 ns
     - 18.6 and 13.6 fF
     - 114, +10.3 ns
     - 15.5 and 12.9 fF
   * - Total
     - -56.6 ns (-283 ps an endpoint)
     -
     - -27.6 ns (-138 ps)
     -

- The estimator builds one resistor per global-route segment between the
  centres of the 7.2 um routing cells and joins each pin to the centre of its
  own cell by a further leg on the layer above the pin. A net inside one cell
  reads the sum of its legs, and a net across two cells gets a full 7.2 um
  segment as well, however short its route. Both groups above come from that
  construction. On the multiplier lanes' partial products (42 of the engine's
  200 endpoints, -483 ps on average) it accounts for -267 ps on longer nets
  and -210 ps on short nets.
- The engine's input budgets count from the clock arrival of a register near
  the mean (the sign-off rule), and the estimate reads that arrival 109 ps
  late, which costs each of the 144 ``RESET_B`` recovery endpoints among the
  200. The capture clock on the same paths gives back 77 ps.
- The clock nets carry more estimated than extracted capacitance at the same
  length. They route with a non-default rule, for which the estimator scales
  only the resistance. Launch and capture mostly cancel.
- The top's optimism of earlier records, detailed routes of long output-merge
  nets coming out longer than their global routes, shows only as four nets
  now.

On r21, with the changes below in the build, the engine splits into longer
nets -30.4 ns (wire C 7.1 against 5.5 fF at a median length of 50.4 against
34.3 um), short nets -18.4 ns (2.5 against 1.2 fF), port budgets -2.6 ns and
the clock network +2.6 ns, -50.0 ns in all. With the layer figures now
matching extraction, what remains is length that the estimate adds.

Which endpoints are compared
----------------------------

The 200 worst endpoints fall into groups that the estimate treats very
differently, so the count over the target follows the mix of groups more than
any single path. On the engine the groups are:

- The 84 tap registers of the multiplier lanes (``u_mult.tap``), loaded from
  the SRAM outputs. Their slack is set by the macro's clock-to-output and a
  short wire, and global route reads it within about 20 ps.
- The arithmetic registers (``u_mult.partial_low``, ``partial_high`` and
  ``product``, ``scaled``, ``u_accumulate.word_sum``). Their paths run through
  30 to 45 minimum-size gates, each of which sees the estimate's added length,
  and global route reads them 450 to 750 ps pessimistic. Every one of them
  among the 200 is over the target.
- The control registers of the tap port, within about 100 ps.
- The recovery checks at the ``RESET_B`` pins, which enter the 200 only when
  the reset tree is slow. Their difference is the estimate's error summed over
  the tree's stages.

.. list-table:: The engine's 200 worst endpoints by group, global route minus extraction
   :header-rows: 1

   * - Run
     - Tap registers
     - Arithmetic registers
     - Control registers
     - ``RESET_B``
   * - r21
     - 84, none over
     - 84, 83 over
     - 3, none over
     - 29, 8 over (from 1.116 ns)
   * - r22
     - none
     - 57, all over
     - none
     - 143, 100 over (from 0.724 ns)
   * - r24
     - 84, none over
     - 109, all over
     - 7, none over
     - none (from 3.0 ns at placement)

repair_design had built the engine's reset fan-out as chains of up to eleven
``sg13g2_buf_1`` stages, about 400 buffers for 2,320 loads. In r22 the first
of them drove 81 fF, the tree took 3.6 ns against r21's 3.1 ns, and the
recovery checks became the engine's worst endpoints (+0.724 ns). Each of the
weak stages carries the estimate's added wire, 275 ps over one chain. The
top's synchronized resets had the same chains, up to thirteen stages and
4.7 ns from ``u_core_reset_sync`` to a spare flop.

Both levels' placement stages now build their reset trees themselves
(``flow/reset_tree.tcl``): the engine's ``rst_core_n`` and the top's three
synchronized resets. Loads are split into groups of at most eight by
recursive halving, each group gets a buffer at its centre (or at its nearest
load, where the centre falls on a macro), and the levels use
``sg13g2_buf_2``, ``sg13g2_buf_4`` and ``sg13g2_buf_8``. The engine's deepest
load is five stages from the port, and the recovery checks leave the 200
worst at both levels (worst recovery slack at placement 2.95 ns at the
engine and 2.78 ns at the top).

At the engine what remains over are the arithmetic registers, whose number
among the 200 is what the tap and control registers leave. r21's 91
endpoints over were lower than r24's 109 because 21 slow recovery checks
within the target took places among the 200. At the top, 74 of r24's 75
endpoints over are ``m_axis_tdata`` registers behind the output merge's
select fan-out, which repair_design builds as chains of five or six
``sg13g2_buf_1`` (r23: 11 of 115 over, mean -151 ps; r24: 74 of 104 over,
mean -252 ps). On the worst of them the chain accounts for 150 of the 356 ps.

Attempts
--------

Each attempt aims at a named cause, and each was judged first by estimating
r20's global-route checkpoint again in the stage's own scenes against r20's
extraction. An attempt that routes the checkpoint again is compared with the
same checkpoint routed again unchanged (the control), since the stage's own
routes come from an incremental repair that a fresh route does not repeat.

.. list-table:: Re-estimated on r20, global route minus extraction at the 200 worst endpoints
   :header-rows: 1

   * - Attempt and cause aimed at
     - Engine: over, largest, mean, largest optimism
     - Top: over, largest, mean, largest optimism
     - Kept
   * - As built (r20 stage files)
     - 90, 746 ps, -223 ps, +40 ps
     - 33, 416 ps, -167 ps, -37 ps
     -
   * - Control: the checkpoint routed again
     - 86, 746 ps, -198 ps, +155 ps
     - 153, 461 ps, -272 ps, +115 ps
     -
   * - 1. Pin legs: the router's access points as pin positions
       (``pin_access`` ahead of ``global_route``), against the control
     - 75, 733 ps, -195 ps, +169 ps
     - 85, 438 ps, -211 ps, +179 ps
     - yes, both levels
   * - 2. Layer capacitance: each routed layer's capacitance as measured
       resistor by resistor on r19 and r20, in place of the pattern figure
     - 74, 662 ps, -186 ps, +59 ps
     - 9, 333 ps, -107 ps, +23 ps
     - yes, both levels
   * - 3. Engine input budgets: the reference clock arrival taken 109 ps
       earlier (the estimate's error there on r19)
     - 59, 746 ps, -177 ps, +148 ps
     - not made: port budgets are 1% of the top's difference
     - no
   * - 4. Reset trees built from the loads up (full build r24; d33d717 with
       the r22 flow read 120, 687 ps, -313 ps, +120 ps at the engine, and
       the top with the r22 flow and the new engine 98, 455 ps, -223 ps,
       +97 ps)
     - 109, 707 ps, -276 ps, +37 ps
     - 75, 356 ps, -170 ps, +92 ps
     - yes, both levels
   * - 5. Detours: r24's checkpoint routed again with less derating of Metal2
       and Metal3 (0.5 and 0.3, then 0.3 and 0.2), against the control
       (109, 707 ps, -277 ps)
     - 109, 683 ps, -271 ps and 109, 714 ps, -268 ps
     - not made
     - no
   * - 6. Chains on every wide net: trees for every signal net with more
       than 32 loads (full build of the engine, commit b308e6b)
     - 105, 684 ps, -269 ps, +89 ps, with setup at extraction down from
       +0.708 to +0.097 ns
     - not made (the build was stopped)
     - no

- Attempt 1 moves the leg's start to the access point, which lies in the
  same routing cell, so the legs barely shorten. It is kept for its small gain
  at both levels.
- Attempt 2 corrects a real error of the layer figures (see Wire RC below).
  It is the only one that moves the top's figures much.
- Attempt 3 leaves the largest difference where it is and widens the
  optimism that the stage margin must cover. It corrects one constraint for
  an error whose cause is the clock nets' estimate, so the flow does not
  keep it.
- Attempt 4 was judged on a full build, because the tree changes the netlist
  from placement on. It takes the recovery checks out of the 200 and lowers
  the largest difference and the mean, and it leaves more arithmetic
  registers among the 200 (see above).
- Attempt 5 leaves every arithmetic register over, so the added length is not
  a detour around derated layers.
- Attempt 6 gains four endpoints at the engine and costs 0.6 ns of setup: the
  victim decode on the path to the tap port's count crosses four trees of two
  levels each. A tree built by location alone suits nets whose timing is not
  critical, such as the resets, so the flow keeps the trees for the resets
  only.

Examined and out of reach with the installed tools:

- Smaller routing cells, which would shorten every leg and segment. The
  global router sets the cell at 15 track pitches (7.2 um here) and has no
  command to change it. A cell grid written into the database beforehand is
  replaced (tried on r19's checkpoint: 7.2 um again after ``global_route``).
  Changing the tracks themselves would move them off the kit's cell grid.
- The placement estimate in place of the global-route one at this stage. The
  stage's slack would then no longer be a global-route figure, and in r06 it
  read 65 endpoints over with +248 ps of mean optimism.
- The other global router (``-use_cugr``), tried in r06: 98 over at both
  levels.
- A lower capacitance in the global-route stage alone. The estimate would
  then use other layer figures than the ones the RC target judges, which the
  target exists to prevent.
- A mixed estimate merged outside the tools (review finding G3).

What the full build r21 gives with attempts 1 and 2 and the new margins is
in the table below. The engine misses as it did, and the flow's repair does
less (margin 0.3 ns against 0.45 ns), so more of the multiplier-lane paths
sit among the 200 worst. The top improves from 33 to 20 endpoints over. On
r21 the top's new clock stage (after detailed routing) adds seven clock
buffers and four hold cells after the global route, so its slack file no
longer sees the final clock arrivals. ``make correlation-split`` leaves 196
of the top's 200 endpoints unsplit on r21 for that reason, and timed in the
stage's scenes its own worst paths read 9 endpoints over (328 ps, -82 ps)
where the check reads 20. We did not trace that difference.

.. list-table:: Global-route slack against extraction, full builds
   :header-rows: 1

   * - Run
     - Engine: over, largest, mean, largest optimism
     - Top: over, largest, mean, largest optimism
   * - r19, new measurement
     - 107, 712 ps, -289 ps, +20 ps
     - 20, 287 ps, -144 ps, +99 ps
   * - r20 (release 1.3 function, first full build)
     - 90, 746 ps, -223 ps, +40 ps
     - 33, 415 ps, -167 ps, -37 ps
   * - r21 (attempts 1 and 2, new margins)
     - 91, 752 ps, -257 ps, +28 ps
     - 20, 383 ps, -99 ps, +250 ps
   * - r22 (release 1.5 RTL)
     - 157, 759 ps, -323 ps, -144 ps
     - 13, 264 ps, -147 ps, -2 ps
   * - r24 (release 1.6 RTL, attempt 4)
     - 109, 707 ps, -276 ps, +37 ps
     - 75, 356 ps, -170 ps, +92 ps

Wire RC
-------

The check runs the final stage's extraction again on the final database and
traces each resistor to the wire shapes and vias it was computed from. The
SPEF must hold exactly those resistors. Each layer's resistance and
capacitance per micron are fitted on the resistors that contain that layer,
weighted by one over their length, with a 95% interval from the spread between
nets. An item passes when the flow's figure is within 5% and the interval is
below 5%. The former fit of whole nets is printed beside it and no longer
judged. It had no via terms, so the fixed capacitance of each net landed on
Metal2, and TopMetal1, which carries 1 to 2% of a net's resistance, came out
with an uncertainty of about 9%.

.. list-table:: r19 measured both ways (flow's figure over measured, minus one)
   :header-rows: 1

   * - Layer
     - R, old fit
     - R, by resistor
     - C, old fit
     - C, by resistor
   * - engine Metal2
     - +0.3%
     - +2.0% (±0.12%)
     - +1.6%
     - +9.7% (±0.48%)
   * - engine Metal3
     - -0.3%
     - 0.0%
     - -1.9%
     - -2.2% (±0.77%)
   * - engine Metal4
     - +1.6%
     - +1.3% (±0.27%)
     - -1.8%
     - -0.4% (±1.3%)
   * - engine Metal5
     - +0.4%
     - 0.0%
     - -1.6%
     - +7.2% (±4.7%)
   * - top Metal2
     - -0.1%
     - +0.4% (±0.09%)
     - +2.5%
     - +2.1% (±0.53%)
   * - top Metal3
     - +0.1%
     - 0.0%
     - +1.8%
     - +8.2% (±1.3%)
   * - top Metal4
     - +0.3%
     - +0.1% (±0.08%)
     - +0.3%
     - -0.2% (±0.64%)
   * - top Metal5
     - +0.1%
     - 0.0%
     - -1.8%
     - +1.1% (±3.4%)
   * - top TopMetal1
     - +12.6%
     - 0.0% (±0.001%)
     - +4.2%
     - +2.9% (±2.9%)

- TopMetal1 resistance is the kit's 0.0109756 ohm/um in every resistor, and
  the old miss was the fit's.
- Measured this way, three capacitance figures of r19 miss: the engine's
  Metal2 and Metal5 and the top's Metal3. A ratio over the resistors that lie
  on one layer alone, which needs no fit, gives the same values. The pattern
  figures of the tech stage stand for a wire beside neighbours at the measured
  distances, and the routed wire of these layers has less.
- The engine's Metal2 resistance reads 2% low, because the extraction gives
  some long wires less resistance than their length implies (a 400.88 um
  Metal4 wire at 111.3 ohm against 176.4 ohm at the kit's figure). We take the
  extraction as it is.
- The tech stage now takes the capacitance of each routed layer from the mean
  of r19 and r20 (``flow/rc_measured.tcl``, ``make rc-measured``), and keeps
  the kit's resistance. Metal5 is the least steady layer: the engine's read
  0.1123 fF/um in r19 and 0.1248 in r20, and the top's 0.2115 and 0.1992,
  since few nets use it.

On r21, the first build with these figures, every layer of both levels
passes. The engine is within 1.9% (Metal2 C +0.4%, Metal5 C -1.8% ±4.3%), and
the top within 1.1% (Metal3 C -0.2%, Metal5 C +0.7% ±3.6%, TopMetal1 R 0.0%
and C +1.1%). The old fit still reads TopMetal1 R +12.3% and the top's Metal3
C -8.3% on r21.

``make rc-probe`` tests the measurement with a known error on the extracted
side. It raises the TopMetal1 part of every TopMetal1 resistor of the top's
SPEF by 10% in a copy, runs the check on it and passes only if TopMetal1 R
reads the factor within its interval, the interval is below 5%, no other
reading moves and the check fails. On r19 it read 0.0120731 against
0.0109756 ohm/um, a ratio of 1.1000 within ±0.00045%, and the old fit had
read +1.2% on the same copy. On r21 the ratio was again 1.1000, within
±0.00057%, with none of the other nine readings moving.

Setup margin per stage
----------------------

Repair at the clock tree and at global route aims at a setup margin above
zero. Each margin covers the largest optimism of that stage's estimate at the
200 worst endpoints of the extraction, with about 0.1 ns to spare for the next
build, rounded up to 0.05 ns. The clock tree stage repairs on placement
parasitics, so its optimism is measured on its checkpoint with a placement
estimate in the stage's scenes.

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Largest optimism (runs)
     - Margin before
     - Margin now
   * - engine, clock tree
     - +523 ps (r19), +515 ps (r20)
     - 0.75 ns
     - 0.65 ns
   * - engine, global route
     - +20 ps (r19), +40 ps (r20), +169 ps (attempt 1 on r20)
     - 0.45 ns
     - 0.3 ns
   * - top, clock tree
     - +286 ps (r19), +507 ps (r20)
     - 0.6 ns
     - 0.65 ns
   * - top, global route
     - +99 ps (r19), none (r20), +179 ps (attempt 1 on r20)
     - 0.7 ns
     - 0.3 ns

The check's margin item fails when the largest optimism at global route
exceeds the stage's margin. ``make margin-probe`` raises the global-route
slack of the worst extracted endpoint in a copy of the stage's file to 0.1 ns
past the margin and passes only if the item then fails. On r19 the raised
``ctl_pending_set[0]_reg/D`` read +250 ps against 150 ps and failed it. On r21
the engine's largest optimism is +28 ps and the top's +250 ps
(``m_axis_tdata[91]_reg/D``), both against 0.3 ns. The top's figure is above
what r19 and r20 showed, and part of it is the clock stage, which moves clock
arrivals after global route (see below).

Open
----

- Global-route slack misses the 225 ps target at both levels. The cause is
  the estimator's construction on 7.2 um routing cells, which the installed
  tools do not let us change. Every arithmetic register of the engine among
  the 200 reads more than 225 ps pessimistic.
- The engine's count of r24 (109) is above r21's 91, and the top's (75) is
  above r22's 13. Both follow from which groups of endpoints fill the 200
  (see Which endpoints are compared).
- The output merge's select fan-out at the top is still built by
  repair_design as chains of ``sg13g2_buf_1``. A tree built by location would
  shorten them, and attempt 6 shows what such trees cost on critical data
  nets, so it was not made for this net alone.
