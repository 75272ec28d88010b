r03: wire and via RC from the kit's extraction rules
====================================================

Engine runs in ``build/rc`` with ``make BUILD=build/rc THREADS=4
engine_final`` and ``make correlation LEVEL=yvec_engine``, on the flow of
commit e628e20 with the technology set-up of commit 36005c0. The base run
repeats r02 with the platform's wire RC.

Cause
-----

The project's correlation check found the technology set-up's wire RC far
from extraction on the routed engine of r02, because it was copied from the
platform's ``setRC.tcl``. Wire resistance was 45 to 478% above extraction on
Metal2 to Metal5, and vias were taken at 2 ohm against about 20. Global-route
slack was then pessimistic by 396 ps on average at the 200 worst endpoints,
and by up to 936 ps.

Fix
---

The set-up now builds a small routed block on the routing tracks (a 100 um
victim wire on each layer with three neighbours on either side and crossing
wires above and below, plus one via net per cut layer), extracts it with the
kit's OpenRCX rules and writes the per-um figures. The slow and fast corners
get the capacitance scaled by 1.12 and 0.88, as the final extraction does.

.. list-table::
   :header-rows: 1

   * - Layer
     - R derived / extracted (ohm/um)
     - C derived / extracted (fF/um)
     - R before (ohm/um)
   * - Metal2
     - 0.440 / 0.437 (+0.6%)
     - 0.1419 / 0.1382 (+2.7%)
     - 2.535
   * - Metal3
     - 0.440 / 0.442 (-0.4%)
     - 0.1576 / 0.1603 (-1.7%)
     - 1.543
   * - Metal4
     - 0.440 / 0.434 (+1.3%)
     - 0.1416 / 0.1452 (-2.5%)
     - 0.631
   * - Metal5
     - 0.440 / 0.436 (+0.9%)
     - 0.1322 / 0.1267 (+4.4%)
     - 0.684

Via1 to Via4 come out at 20.2 ohm against 20.0 to 20.1 extracted. Metal5's
capacitance moved between 0.118 and 0.140 fF/um over four runs, so its pass
is close. Metal1 and TopMetal1 are not judged on the engine, which routes
neither.

Global-route slack against extracted slack
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Endpoints over 225 ps
     - Largest
     - Mean
   * - base, platform RC
     - 147 of 200
     - 936 ps
     - -396 ps
   * - derived RC
     - 66 of 200
     - 646 ps
     - -170 ps

The target is still missed. The remaining gap is on the short nets of the
multiplier paths. The global-route estimate connects every pin to the centre
of its 7.2 um routing cell, which roughly doubles the wire of a short net
(estimated against extracted capacitance: 2.24 times for nets under 2 fF,
1.03 times for nets of 20 fF and more). The placement estimate with the same
RC comes out at 1.00 on those nets. No endpoint that meets the 0.1 ns
global-route margin fails after extraction.

Setup margins
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin in the flow
     - WNS, slow (ns)
     - Drift to the next stage (ns)
   * - placement
     - none
     - +0.458
     - -0.175
   * - clock tree, after repair
     - 0.3
     - +0.365
     - -0.690
   * - global route, after repair
     - 0.1
     - +0.063
     - +0.452
   * - extraction
     -
     - +0.515
     -

The clock-tree margin covers the placement-to-tree drift, and the global-route
margin is kept because global route reads pessimistic by 0.45 ns here. After
repair, global route ended at 0.063 ns, below its 0.1 ns margin, on the
``rst_core_n`` recovery path through the engine's reset tree.

Not run: sign-off of the engine with the derived RC. The engine signed off in
r02 was built with the platform's RC, so a rebuild from this commit gives a
different engine whose sign-off is still to be run.
