Correlation and margins
=======================

The flow estimates wire parasitics at every stage before extraction, and each
level keeps a setup margin at the clock tree and at global route for the
change that the next stage brings. The specification sets two targets for
these estimates, both measured on the final routed levels. At the 200 worst
``clk_core`` setup endpoints at the slow corner, global-route slack must lie
within 225 ps of extracted slack. The wire RC that the flow assumes must lie
within 5% of extraction on every signal layer. This note gives how both are
measured, where the slack difference comes from, what the flow does against
it and how the stage margins follow. Each figure names its run; the run
records give the story of each change. ``make correlation LEVEL=...`` prints
the figures of a build.

What the check compares
-----------------------

The global-route stage of each level writes the slow-corner setup slack of
every ``clk_core`` endpoint from its last ``estimate_parasitics``, timed in the
stage's own slow and fast scenes with the flow SDC
(``reports/grt_slack.txt``). The check takes the 200 worst endpoints of the
final extraction, timed with the sign-off SDC, and compares them with that
file. Timed in the stage's scenes on both sides, with only the parasitics
swapped, the figures came back within 1 ps (r19), so the constraints do not
add to the difference.

Where the difference comes from
-------------------------------

``make correlation-split`` times each endpoint's extracted worst path again on
global-route parasitics, in the stage's own scenes, and charges every step to
the net it arrives at. A short net has its pins in at most two routing cells,
a longer net is routed no shorter than its global route, and a longer
detailed route is one that comes out more than 10% longer. Clock nets form
their own group. Negative figures are pessimism of global route.

.. list-table:: Split over the engine's 200 endpoints, r26 (medians per net)
   :header-rows: 1

   * - Cause
     - Nets, summed
     - Wire C, estimated and extracted
     - Length, estimated and routed
   * - Longer nets, global route not shorter
     - 568, -27.2 ns
     - 6.3 and 4.7 fF
     - 43.2 and 29.5 um
   * - Short nets, one or two routing cells
     - 496, -23.1 ns
     - 2.4 and 1.2 fF
     - 14.4 and 7.1 um
   * - Setup time at the endpoint, longer detailed routes, port delays
     - 5, -0.9 ns
     -
     -
   * - Clock network
     - 144, +0.4 ns
     - 18.2 and 15.2 fF
     - 144.0 and 91.8 um
   * - Total
     - -50.9 ns (-254 ps an endpoint)
     -
     -

The estimator builds one resistor per global-route segment between the
centres of the 7.2 um routing cells and joins each pin to the centre of its
own cell by a further leg on the layer above the pin. A net inside one cell
reads the sum of its legs, and a net across two cells gets a full 7.2 um
segment as well, however short its route. Both groups above come from that
construction: the estimate doubles a short net's length and adds about half
to a longer one's. The layer figures match extraction (see Wire RC), so what
remains is length. Each minimum-size gate on a path adds its share, which is
why the groups of endpoints below differ so much.

What the flow does against it
-----------------------------

- Both global-route stages take each pin from the router's access point
  (``pin_access`` ahead of ``global_route``), which moves the leg's start
  within the same routing cell.
- Each routed layer's capacitance is measured on the level's own layout (see
  Wire RC), so no layer figure adds to the difference.
- The placement stage of each level builds the fan-out of every net with
  more than eight loads as a tree (``flow/fanout_tree.tcl``). The kit's
  Liberty allows a fanout of eight, and repair_design mends a wider net by a
  chain of ``sg13g2_buf_1`` and ``sg13g2_buf_2`` along its Steiner tree, each
  stage driving seven loads and the next stage, so that the last loads sat
  seven buffers from the driver on the top's output-merge select (r24), and
  every stage carries the estimate's added wire. The tree puts at most eight nearby loads under each buffer, with
  the buffer at the group's centre (or at its nearest load, where the centre
  falls on a macro), one cell size up per level (``sg13g2_buf_2``, ``_4``,
  ``_8``, ``_16``). On a data net the loads of least slack at placement,
  those within 0.2 ns of the net's worst load and at most four, stay on the
  driver, so the paths to them cross no tree buffer. The synchronized
  resets get the same tree with every load inside it (``flow/reset_tree.tcl``).
  In r27 the engine has 262 such nets (1,106 tree buffers, at most four
  levels) and the top 58 (652 buffers, at most three levels).

Which endpoints are compared
----------------------------

The 200 worst endpoints fall into groups that the estimate treats very
differently, so the count over the target follows the mix of groups more than
any single path.

- The engine's 84 tap registers of the multiplier lanes (``u_mult.tap``),
  loaded from the SRAM outputs. Their slack is set by the macro's
  clock-to-output and a short wire, and global route reads it within about
  60 ps.
- The engine's arithmetic registers (``u_mult.partial_low``,
  ``partial_high`` and ``product``, ``scaled``, ``u_accumulate.word_sum``).
  Their paths run through 26 to 34 gates, nearly all of minimum size, each of
  which sees the estimate's added length, and global route reads them 200 to
  770 ps pessimistic. Nearly every one of them among the 200 is over the
  target, so the engine's count is what the tap and control registers leave.
- The engine's control registers of the tap port and its pending set, within
  about 190 ps.
- The top's output-merge registers (``m_axis_tdata`` and
  ``u_output_merge.spare_word``), the input distribution's entries and its
  backlog counters. Their paths cross few gates, and the merge's select
  reaches its multiplexers through a fan-out tree of at most three levels.

.. list-table:: The 200 worst endpoints by group, global route minus extraction
   :header-rows: 1

   * - Run
     - Engine: tap registers
     - Engine: arithmetic registers
     - Engine: control registers
     - Top: output merge (``m_axis_tdata``, ``spare_word``)
     - Top: other
   * - r26
     - 84, none over
     - 109, 108 over
     - 7, none over
     - 85 and 61, 1 over
     - 54, none over
   * - r27
     - 84, none over
     - 109, all over
     - 7, none over
     - 83 and 81, none over
     - 36, none over

.. list-table:: Global-route slack against extraction at the 200 worst endpoints
   :header-rows: 1

   * - Run
     - Engine: over 225 ps, largest, mean, largest optimism
     - Top: over, largest, mean, largest optimism
   * - r26 (fan-out trees, layer figures of r19 and r20)
     - 108, 643 ps, -262 ps, +53 ps
     - 1, 238 ps, -13 ps, +205 ps
   * - r27 (fan-out trees, layer figures of r26)
     - 109, 771 ps, -273 ps, +186 ps
     - 0, 189 ps, +1 ps, +122 ps


Out of reach with the installed tools
-------------------------------------

- Smaller routing cells, which would shorten every leg and segment. The
  global router sets the cell at 15 track pitches (7.2 um here) and has no
  command to change it. A cell grid written into the database beforehand is
  replaced by ``global_route``. Changing the tracks themselves would move
  them off the kit's cell grid.
- The placement estimate in place of the global-route one at this stage. The
  stage's slack would then no longer be a global-route figure.
- The other global router (``-use_cugr``), which read 98 endpoints over at
  both levels (r06).
- A lower capacitance in the global-route stage alone. The estimate would then
  use other layer figures than the ones the RC target judges, which the
  target exists to prevent.
- A mixed estimate merged outside the tools (review finding G3).
- The resizer's own pre-placement buffering and sizing
  (``repair_design -pre_placement``), which buffers every net whose load
  exceeds four times its driver's largest input capacitance. On the engine
  it added 1,589 buffers (6.5% of the area) and read 113 endpoints over,
  largest 801 ps; at the top it left a global-route overflow.

Wire RC
-------

The check runs the final stage's extraction again on the final database and
traces each resistor to the wire shapes and vias it was computed from. The
SPEF must hold exactly those resistors. Each layer's resistance and
capacitance per micron are fitted on the resistors that contain that layer,
weighted by one over their length, with a 95% interval from the spread between
nets. An item passes when the flow's figure is within 5% and the interval is
below 5%. The former fit of whole nets is printed beside it and not judged.

The tech stage keeps the kit's resistance and takes each routed layer's
capacitance from ``flow/rc_measured.tcl``, which ``make rc-measured`` writes
from the check's own measurement of a named run. The measurement moves with
the layout, most on the layers that few nets use: the top's Metal5, 98 mm in
about 1,200 nets, read 0.2115 fF/um in r19, 0.1992 in r20 and 0.1943 in r24,
which put the figure of r19 and r20 5.7% above r24's layout. A layer's
figure therefore holds only for the layout it was measured on and for layouts
close to it. Whenever a level is laid out anew, the figures are measured again
on the development build of the new RTL and flow (r26 for release 1.7), the
layout that ships is built with them, and the check judges that layout
against its own extraction.

The tech stage of r27 took its figures from r26. Measured on r27's own
extraction, flow's figure over measured, minus one:

.. list-table:: Layer capacitance, r26's figure against r27's extraction
   :header-rows: 1

   * - Layer
     - Engine: figure, measured, difference
     - Top: figure, measured, difference
   * - Metal2
     - 0.1342, 0.1345 fF/um, -0.3% (±0.49%)
     - 0.1744, 0.1745 fF/um, -0.0% (±0.53%)
   * - Metal3
     - 0.1611, 0.1622 fF/um, -0.6% (±0.68%)
     - 0.1857, 0.1869 fF/um, -0.6% (±1.3%)
   * - Metal4
     - 0.1491, 0.1486 fF/um, +0.3% (±1.2%)
     - 0.1986, 0.1996 fF/um, -0.5% (±0.71%)
   * - Metal5
     - 0.1190, 0.1199 fF/um, -0.7% (±3.8%)
     - 0.1973, 0.2035 fF/um, -3.0% (±4.0%)
   * - TopMetal1
     -
     - 0.1359, 0.1364 fF/um, -0.4% (±2.8%)

Resistance is the kit's 0.44 ohm/um on Metal2 to Metal5 and 0.0109756 ohm/um
on TopMetal1, and reads within 1.9% on every layer of r27 (the engine's
Metal2 lowest, at 0.4318 ohm/um, since the extraction gives some long wires
less resistance than their length implies). The top's Metal5 moved by 3%
between r26 and r27, two layouts that differ only in the layer figures, and
is the layer nearest the target.

``make rc-probe`` tests the measurement with a known error on the extracted
side. It raises the TopMetal1 part of every TopMetal1 resistor of the top's
SPEF by 10% in a copy, runs the check on it and passes only if TopMetal1 R
reads the factor within its interval, the interval is below 5%, no other
reading moves and the check fails.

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
     - Margin
   * - engine, clock tree
     - +523 ps (r19), +515 ps (r20)
     - 0.65 ns
   * - engine, global route
     - +20 ps (r19), +40 ps (r20), +169 ps (r20 routed again with pin access
       points), +53 ps (r26), +186 ps (r27)
     - 0.3 ns
   * - top, clock tree
     - +286 ps (r19), +507 ps (r20)
     - 0.65 ns
   * - top, global route
     - +99 ps (r19), none (r20), +179 ps (r20 routed again with pin access
       points), +205 ps (r26), +122 ps (r27)
     - 0.3 ns

The check's margin item fails when the largest optimism at global route
exceeds the stage's margin. ``make margin-probe`` raises the global-route
slack of the worst extracted endpoint in a copy of the stage's file to 0.1 ns
past the margin and passes only if the item then fails.

Open
----

- Global-route slack misses the 225 ps target at the engine: 109 of the 200
  worst endpoints are over in r27 (largest 771 ps, mean -273 ps), and 108 in
  r26 (643 ps). Every one of them is an arithmetic register, whose path
  crosses 26 to 34 minimum-size gates that each carry the estimator's added
  length, and the router offers no way to shorten it. The count is above
  release 1.4's 91 endpoints (r21), when 21 recovery checks of a slow reset
  tree within the target held places among the 200, and r27's largest
  difference is above r21's 752 ps. Between r26 and r27, which differ only
  in the layer figures, the largest difference moved by 128 ps.
- The top meets the target in r27 (no endpoint over, largest 189 ps).
