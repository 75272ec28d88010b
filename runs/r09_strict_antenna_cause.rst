r09: cause of the strict antenna markers on the top
===================================================

We read the release 1.0 layout (commit 1d24c4b, the r08 build): the top's
``final.gds``, the top's and the engine's ``final.def`` and the engine's
``final.odb``. Nothing was rebuilt. The strict antenna deck ran from the
repository root on a copy of the top's GDS::

    THREADS=3 GDS=final.gds WORK=strict scripts/antenna_strict.sh yvec_top

Result
------

With the deck edit as committed, the run took 13.5 minutes and printed
(lines with 0 markers left out)::

    Ant.b_Metal3   44 markers, worst ratio 546.4 at (676.05, 1684.655) um
    Ant.b_Metal4   50 markers, worst ratio 625.5 at (643.89, 1646.855) um
    Ant.b_Metal5   50 markers, worst ratio 625.5 at (643.89, 1646.855) um
    Ant.b_TopMetal1 50 markers, worst ratio 625.5 at (643.89, 1646.855) um
    Ant.b_TopMetal2 50 markers, worst ratio 625.5 at (643.89, 1646.855) um
    antenna yvec_top: FAIL (244 markers over 31 rules)

The corrected deck (below) gave the same markers in 16 minutes, and its
report now adds ``gate polygons over a metal ratio: 50, worst 625.5 at
(643.89, 1644.89) um``. A marker is a gate polygon, and every input found
here drives two of them, so 25 gate inputs are over the ratio. The r07 figure
of 52 counted polygons in the same way. r07 had 256 markers, and the 12 now
gone match two polygons of the net that the ECO split, at 6 steps each.
The worst ratio, 625.5, is the same as in r07. On the engine's GDS of r08
the corrected deck gave ``antenna yvec_engine: PASS (0 markers over 31
rules)`` in 8 minutes.

The deck edit
-------------

The kit's deck computes each layer's ratio on the nets as they are joined
up to that layer, but it decides whether a gate has a diode once, on the
whole net. The committed edit zeroes a layer's ratio where the net, joined up
to that layer, holds more than 0.16 um2 of diffusion, and it sets the kit's
diode flag to 0 everywhere. The first part is right. A driver joined below
counts from the layer that joins it, and a diode joined only above does not
count below that layer. The second part also switches off Ant.e and Ant.f,
the kit's limits for a protected gate (cumulative metal 20,000, cumulative
via 500). A gate with a diode on Metal1 and a large plate then passed the
strict deck, while the kit's deck flagged it.

``scripts/antenna_strict.sh`` now keeps each layer's ratio twice. ``u_``
ratios are zeroed from the layer where diffusion joins. Ant.b and Ant.d
judge the ``u_`` sums, and Ant.e and Ant.f stay the kit's. The script checks
that the edit took and fails if it did not. It was seen to fail on a copy of
the deck with one condition reordered: ``antenna TOP: FAIL (Ant.b and Ant.d
do not both judge the u_ sums)``. It also passes ``THREADS`` to KLayout
(default 8), since the deck otherwise takes every core. The report reads the
ratio of each rule's own step and fails on a marker that lacks it. Before
this change it gave ``nan`` for Ant.b_Metal1, and via markers got metal
sums. The header no longer says that ratios up to 220 may stand, because any
marker fails.

We drew five small cases with KLayout's Python module. Each has a gate of
0.065 um2 and a 1 x 1 um diode. The diode joins either through its own
Metal1, Via1, Metal2 and Via2, then Metal3 to the gate's wire, or on Metal1.
The lines that join it over Metal3 are::

    box("metal1", 10.2, -4.8, 10.8, -4.2)
    cut("via1", 10.5, -4.5, 0.19)
    box("metal2", 10.2, -4.8, 10.8, -4.2)
    cut("via2", 10.5, -4.5, 0.19)
    box("metal3", 10.2, -4.8, 10.8, 1.45)
    cut("via2", 10.5, 1.25, 0.19)

.. list-table::
   :header-rows: 1

   * - Case
     - Kit's deck
     - Committed edit
     - Corrected deck
   * - 100 x 0.5 um Metal2 on the gate, diode over Metal3
     - PASS
     - FAIL, Ant.b Metal2 to TopMetal2, 771.7
     - FAIL, the same 6 markers
   * - The same, diode on Metal1
     - PASS
     - PASS
     - PASS
   * - 40 x 40 um Metal2 plate, diode on Metal1
     - FAIL, Ant.e, 24,747.1
     - PASS
     - FAIL, the kit's 6 markers
   * - 1,225 Via1 cuts, diode on Metal1
     - FAIL, Ant.f, 680.3
     - PASS
     - FAIL, the kit's 6 markers
   * - The same cuts, diode over Metal3
     - FAIL, Ant.f (6 markers)
     - FAIL, Ant.b and Ant.d (13)
     - FAIL, Ant.b, Ant.d and Ant.f (19)

Cause
-----

The engine cell is placed in the top's GDS as in the DEF. ``u_engine0`` and
``u_engine2`` sit at x = 992.16 um unmirrored, and ``u_engine1`` and
``u_engine3`` at x = 0, mirrored about the y axis (FN), so every engine's
pins face the spine. We mapped each marker into the engine's own frame and
found the cell in the engine's DEF. The 25 inputs are 14 of ``u_engine1``, 5
of ``u_engine3``, 4 of ``u_engine0`` and 2 of ``u_engine2``. Each gate is
the first cell behind an input pin, mostly a hold buffer
(``sg13g2_dlygate4sd3_1``).

Every one of the 19 top nets involved feeds the same pin of two or three
engines, and carries one diode, 6 to 14 um in front of the east engine's
pin (x = 978 to 986 um). ``protect_engine_pins`` walks ``u_engine0`` to
``u_engine3`` and skips a net that already has a diode, so a net shared
across the spine got its diode at ``u_engine0`` or ``u_engine2`` only. The
west engine's pin is 300 um away across the spine. Of the 334 top nets that
reach an input of a west engine, 224 have no diode west of x = 700 um. The
router joins that far diode, and often the driver too, through a Metal4 jog
or a Metal5 bridge. The gate in the west engine therefore meets the top's
long Metal3 or Metal4 at a step where its net holds no diffusion. The
per-layer values of all 50 polygons show the first diffusion at Metal4 (21
inputs) or Metal5 (4 inputs), and the ratio is first exceeded at Metal3 (22
inputs) or Metal4 (3). The engine inputs flagged in the east engines are on
the same shared nets, but we did not trace their wires.

The kit's deck passes all of them. Every marker carries the kit's diode flag
at 1, because the whole net holds the diode and the driver, and the largest
whole-net ratio is 1,283.8, far below 20,000. The engine's LEF states no
gate area, so neither the top's antenna repair nor ``check_antennas`` sees
these gates.

The three worst gates are listed below. Ratios are the per-layer values in
the lyrdb, and places are in top coordinates (um).

.. list-table::
   :header-rows: 1

   * - Gate
     - Nets
     - Over the ratio
     - Diode on the net
     - Why it does not count
   * - ``u_engine1`` ``hold5022/A`` (``sg13g2_dlygate4sd3_1``), polygons at
       (643.89, 1644.89) and (643.89, 1646.86)
     - engine ``vec_in_data[52]``, pin at (682.08, 1661.10). Top net ``net7636``
       from ``max_cap7636/X``, also to ``u_engine0``
     - Metal4: 625.5 (Metal1 3.9, Metal2 12.9, Metal3 68.1, Metal4 540.7)
     - ``engine_diode_141`` at (978.72, 1659.42), on Metal3 at x = 979.20.
       Metal3 west to x = 848.16, Metal5 to 807.84, Metal3 to the pin
     - Inside the engine the pin reaches the gate over an 8 um Metal4 jog.
       At Metal4 the gate meets 126 um of the top's Metal3 and 286 um of
       Metal4 (x = 719.04) towards the driver. Diode and driver join only
       over Metal5
   * - ``u_engine1`` ``hold5074/A``, polygons at (676.05, 1682.69) and
       (676.05, 1684.66)
     - engine ``vec_in_data[11]``, pin at (682.08, 1712.76). Top net
       ``u_input_dist.vec_in_data[11]`` from its ``_reg/Q``, also to
       ``u_engine0``
     - Metal3: 546.4 (Metal1 3.9, Metal2 53.6, Metal3 488.9)
     - ``engine_diode_88`` at (984.00, 1719.90), by Metal2 to Metal3 at
       x = 984.48. Metal3 to x = 972.00, Metal5 to 942.72, Metal3 to the pin
     - At Metal3 the pin joins 261 um of the top's Metal3 (x = 682.08 to
       942.72). The driver joins at Metal4 (x = 753.12), and the diode joins
       at Metal5
   * - ``u_engine1`` ``hold5084/A``, polygons at (675.57, 1705.37) and
       (675.57, 1707.34)
     - engine ``vec_in_data[15]``, pin at (682.08, 1707.72). Top net
       ``u_input_dist.vec_in_data[15]`` from its ``_reg/Q``, also to
       ``u_engine0``
     - Metal3: 535.2 (Metal1 3.9, Metal2 2.9, Metal3 528.5)
     - ``engine_diode_100`` at (984.00, 1716.12), by Metal2 and Metal3 at
       x = 985 to 987. Metal3 to x = 922.08, a Metal4 jog to 921.60, Metal3
       to x = 719.04, Metal2 and Metal3 to the pin
     - At Metal3 the pin joins about 280 um of the top's Metal3. The diode's
       Metal4 jog and the driver's two Metal4 jogs come one step later

Fix
---

- Each engine protects each of its own input pins with a diode next to the
  pin, inside the engine, joined to the pin below Metal3. Any top wire then
  meets the diode at the step where it meets the pin, and a gate behind an
  engine's own Metal4 jog (``vec_in_data[52]``) meets both at that jog's
  step.
- The top's diodes at the engine edge go. One diode for each shared net can't
  protect the pin of the far engine.
- The engine's LEF states ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` on
  each input, so that the top's router and ``check_antennas`` see the gate
  and the diode.

Not established
---------------

- The wire paths were traced in the DEF for the three gates above only. For
  the other 22 inputs the join layer comes from the per-layer values, which
  do not tell the diode from the driver.
- The kit's unedited deck was not run on the top. Its result above is read
  from the diode flag and ratios in the corrected run's report.
- The fix was neither built nor checked. Whether a diode at the pin inside the
  engine clears all 25 inputs is not shown.
- The deck's model counts a layer's area only for the gates it joins at that
  layer's step. The top's Metal2 that joins ``hold5084/A`` through Metal3 is
  therefore not counted for it. We took the model as the kit's and did not
  question it.
