Correlation and margins
=======================

The flow estimates wire parasitics at every stage before extraction, and each
level keeps a setup margin at the clock tree and at global route for the
change that the next stage brings. This note gives, for both levels, how the
estimates compare with the final extraction and how the margins follow from
the measured drift. Every figure is from run r07 (commit bca4fb9) unless
another run is named. The project check ``make correlation LEVEL=...`` prints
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

.. list-table:: Capacitance per micron, flow against extraction (r07)
   :header-rows: 1

   * - Layer
     - Engine, flow
     - Engine, extracted
     - Top, flow
     - Top, extracted
   * - Metal2
     - 0.1460 fF
     - 0.1397 fF (+4.5%)
     - 0.1730 fF
     - 0.1583 fF (+9.3%)
   * - Metal3
     - 0.1552 fF
     - 0.1582 fF (-1.9%)
     - 0.2038 fF
     - 0.2072 fF (-1.6%)
   * - Metal4
     - 0.1439 fF
     - 0.1478 fF (-2.6%)
     - 0.2036 fF
     - 0.1986 fF (+2.5%)
   * - Metal5
     - 0.1204 fF
     - 0.1138 fF (+5.8%)
     - 0.2048 fF
     - 0.2053 fF (-0.3%)
   * - TopMetal1
     - no signal wire
     -
     - 0.1219 fF
     - 0.1357 fF (-10.2%)

- Resistance is within 1.6% on every judged layer at both levels, and the
  vias are within 1.5% (printed, not judged).
- Metal1 and TopMetal2 carry no signal wire at either level and are not
  judged. The engine routes no signal on TopMetal1.
- Three layers miss. Engine Metal5 carries 3% of the engine's wire, and its
  figure has moved by several percent between runs. The top's TopMetal1 grew
  from 51,700 um (r06, the run measured) to 60,800 um (r07) and has more
  neighbours than the pattern assumed. The top's Metal2 stays high in both
  runs.
- With the engine's figures, used for both levels until r05, the top read C
  21 to 37% low on Metal3 to Metal5 and 41% high on TopMetal1 (r06).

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
from the drift of the worst slack to the next stage (r06 for the values, r07
for the check). Placement does no setup repair. Its slack is only checked
against the locked limit.

.. list-table:: yvec_engine, func mode, slow corner
   :header-rows: 1

   * - Stage
     - Margin
     - Worst slack
     - Drift to the next stage
   * - placement
     - none
     - +0.812 ns
     - -0.116 ns
   * - clock tree, after repair
     - 0.75 ns
     - +0.730 ns
     - -0.696 ns
   * - global route, after repair
     - 0.2 ns
     - +0.092 ns
     - +0.325 ns
   * - extraction
     -
     - +0.417 ns
     -

.. list-table:: yvec_top, func mode, slow corner
   :header-rows: 1

   * - Stage
     - Margin
     - Worst slack
     - Drift to the next stage
   * - placement
     - none
     - +0.882 ns
     - -0.598 ns
   * - clock tree, after repair
     - 0.6 ns
     - +0.627 ns
     - -0.680 ns
   * - global route, after repair
     - 0.7 ns
     - +0.481 ns
     - -0.133 ns
   * - extraction
     -
     - +0.348 ns
     -

- The global-route margins cover the largest optimism seen at the 200 worst
  endpoints of r06: 171 ps at the engine and 673 ps at the top (with the top's
  own figures). In r07 the largest optimism was 221 ps at the engine, over its
  0.2 ns margin, and 484 ps at the top.
- No endpoint fails after extraction at either level in r07, so no endpoint
  that met its global-route margin failed. Repair did not reach the margin at
  either level (+0.092 ns against 0.2 ns, +0.481 ns against 0.7 ns).
- The top's global-route margin came down from 1.0 ns (r05) to 0.7 ns.

Open
----

- Engine Metal5, top Metal2 and top TopMetal1 miss the 5% RC target.
- Global-route slack misses 225 ps at both levels.
- The engine's global-route margin is 21 ps short of the optimism seen in r07.
