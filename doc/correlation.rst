Correlation and margins
=======================

The flow estimates wire parasitics at every stage before extraction, and each
level keeps a setup margin at the clock tree and at global route for the
change that the next stage brings. This note gives, for both levels, how the
estimates compare with the final extraction and how the margins follow from
the measured drift. Every figure is from the release run r11 unless another
run is named. The project check ``make correlation LEVEL=...`` prints
the RC and slack figures.

Wire RC
-------

The tech stage extracts each routing layer with the kit's rules from small
routed patterns and writes one file of layer figures per level. The patterns
stand for the level's own wiring, measured on a routed run of it (r06): the
share of wire length whose nearest neighbour is one, two or three tracks away
or absent, and the cover by conductors on the layers below and above, supply
rails and straps included. ``make rc-wiring`` remakes that measurement, and
nothing is fitted to an extraction.

The check fits a resistance and a capacitance per micron of each layer to the
nominal extraction of every routed net and compares them with the figures the
flow uses. The target is 5%.

.. list-table:: Capacitance per micron, flow against extraction (r11)
   :header-rows: 1

   * - Layer
     - Engine, flow
     - Engine, extracted
     - Top, flow
     - Top, extracted
   * - Metal2
     - 0.1460 fF
     - 0.1405 fF (+3.9%)
     - 0.1730 fF
     - 0.1707 fF (+1.3%)
   * - Metal3
     - 0.1552 fF
     - 0.1548 fF (+0.2%)
     - 0.2038 fF
     - 0.1980 fF (+2.9%)
   * - Metal4
     - 0.1439 fF
     - 0.1508 fF (-4.6%)
     - 0.2036 fF
     - 0.1995 fF (+2.1%)
   * - Metal5
     - 0.1204 fF
     - 0.1170 fF (+2.9%)
     - 0.2048 fF
     - 0.2137 fF (-4.2%)
   * - TopMetal1
     - no signal wire
     -
     - 0.1219 fF
     - 0.1352 fF (-9.9%)

- Resistance is within 2.1% on every judged layer but the top's TopMetal1,
  where the flow's figure is 17.8% above extraction. The vias are within 1.5%
  (printed, not judged).
- Metal1 and TopMetal2 carry no signal wire at either level and are not
  judged. The engine routes no signal on TopMetal1.
- Only the top's TopMetal1 misses in r11. In r07 the engine's Metal5 (+5.8%)
  and the top's Metal2 (+9.3%) missed as well. The wiring of r11 differs from
  r07 by the transition repair and the pin diodes, so part of the change is
  the wiring's and not the figures'.

The top's TopMetal1 capacitance missed because its pattern misstated the
wiring, in two ways. We measured the r11 top: 129 nets and 30,387 um of
TopMetal1, all of it in the spine at the default 1.64 um width.

- The pattern put supply straps on tracks counted from zero, while the
  TopMetal1 tracks start 1.64 um in. No strap landed on a track, so the 4 um
  VDD and VSS straps of the spine, which are the nearest neighbour for 16% of
  the length, were never counted. The share of length with a neighbour two
  tracks away is 0.511 in the pattern measured again, against 0.314 before.
- The pattern counted only the adjacent layers as cover. Metal5 is sparse
  under TopMetal1, so the pattern's wire stood over substrate for 98% of its
  length. Crossing wires on the lower layers add capacitance (extractions of
  5% cover by the kit's rules: Metal4 +3.9%, Metal3 +3.4%, Metal1 +0.9%), and
  parallel wires add none. The nearest crossing conductor below TopMetal1 is
  Metal3 for 11.8% of the length and the Metal1 rails for 10.7%.

The wiring measurement now places supply shapes on each layer's own tracks and
records, for every layer above and below, the share of length over which it is
the nearest layer with a crossing conductor. The tech stage builds crossing
wires on each of those layers. With the top's pattern measured again on the
r11 top, and nothing fitted, the TopMetal1 figure is 0.1381 fF/um against
0.1352 fF/um extracted (+2.1%), and the other layers of the top come to
Metal2 +4.2%, Metal3 +0.9%, Metal4 +0.2% and Metal5 0.0% against the r11
extraction. The engine's pattern is the r06 one and gives the same figures
as before.

The TopMetal1 resistance stays 17.8% above extraction, and this is not the
pattern's doing. The kit gives 0.0109756 ohm/um at 1.64 um in every context,
and small extractions give exactly that. The check's fit returns
0.00932 ohm/um with an uncertainty of about 9%, because TopMetal1 carries only
1% to 2% of these nets' resistance beside about eight vias of 20 ohm each, and
the TopVia1 count follows the TopMetal1 length. With the kit's figure in
place of the fit, the mean residual is -0.38 ohm on 320.7 ohm per net.

Global-route slack
------------------

The check compares setup slack at the slow corner at the 200 worst ``clk_core``
endpoints of the final extraction with the same endpoints on the global-route
checkpoint. The target is 225 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Endpoints over 225 ps
     - Largest
     - Mean (global route minus extraction)
   * - yvec_engine, r05
     - 66
     - 646 ps
     - -170 ps
   * - yvec_engine, r07
     - 63
     - 641 ps
     - -88 ps
   * - yvec_top, r05
     - 197
     - 1,382 ps
     - optimistic
   * - yvec_top, r07
     - 9
     - 484 ps
     - +31 ps
   * - yvec_engine, r11
     - 65
     - 550 ps
     - -96 ps
   * - yvec_top, r11
     - 8
     - 357 ps
     - +126 ps

- Engine. The estimate is pessimistic on the multiplier lanes' partial
  products, whose paths run through about 35 short nets. Global route ties each
  pin to the centre of its 7.2 um routing cell, which nearly doubles such
  nets. Pin positions from the router's access points, the other global router
  and the placement estimate did not do better (r06).
- Top. With its own layer figures the top moved from 197 to 9 endpoints over.
  The rest is optimistic and sits on the output merge, where detailed routes
  of long nets come out longer than their global routes.
- Both misses stand in the pending list of the sign-off configuration, with
  these figures.

Setup margin per stage
----------------------

Repair at the clock tree and at global route aims at a margin above zero, set
from the drift of the worst slack to the next stage and from the largest
optimism of global route at the 200 worst endpoints (r10 for the values, r11
for the check). Placement does no setup repair. Its slack is only checked
against the locked limit.

.. list-table:: yvec_engine, func mode, slow corner (r11)
   :header-rows: 1

   * - Stage
     - Margin
     - Worst slack
     - Drift to the next stage
   * - placement
     - none
     - +0.615 ns
     - -0.355 ns (to +0.260 ns after the tree, before repair)
   * - clock tree, after repair
     - 0.75 ns
     - +0.656 ns
     - -0.704 ns (to -0.048 ns before repair)
   * - global route, after repair
     - 0.45 ns
     - +0.379 ns
     - +0.401 ns
   * - extraction
     -
     - +0.780 ns
     -

.. list-table:: yvec_top, func mode, slow corner (r11)
   :header-rows: 1

   * - Stage
     - Margin
     - Worst slack
     - Drift to the next stage
   * - placement
     - none
     - +1.507 ns
     - -0.379 ns (to +1.128 ns after the tree, before repair)
   * - clock tree, after repair
     - 0.6 ns
     - +1.152 ns
     - -0.335 ns (to +0.817 ns before repair)
   * - global route, after repair
     - 0.7 ns
     - +0.794 ns
     - +0.038 ns
   * - extraction
     -
     - +0.832 ns
     -

- The largest optimism of global route at the 200 worst endpoints was 425 ps
  at the engine in r10, on the ``ctl_pending`` registers, so the engine's
  global-route margin went from 0.2 to 0.45 ns. In r11 it was 436 ps at the
  engine and 357 ps at the top, inside both margins.
- No endpoint fails after extraction at either level in r11, and the
  correlation check's margin item confirms that no endpoint which met its
  global-route margin failed. Repair did not reach the engine's margin
  (+0.379 ns against 0.45 ns).
- The clock-tree margins cover the drift to global route of r10 (0.704 and
  0.475 ns) and of r11.

Open
----

- The top's TopMetal1 resistance misses the 5% RC target, as a fit of a layer
  that carries little of its nets' resistance. Its capacitance is within 5%
  with the pattern measured on r11.
- Global-route slack misses 225 ps at both levels.
