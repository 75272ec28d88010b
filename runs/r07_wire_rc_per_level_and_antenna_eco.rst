r07: wire RC per level, margins from drift, mirrored SRAM straps, antenna ECO
============================================================================

Both levels rebuilt on commit bfcbe26 and the fixes that followed (bca4fb9,
1d24c4b), thread count 8 for the engine and the top up to detailed route, 6
for the top's ECO and final stages. Each level now takes its own layer figures
(r06), and the setup margins were set from the r06 drift: engine 0.75 ns at
the clock tree and 0.2 ns at global route, top 0.6 and 0.7 ns.

Engine: a short that outlasted the router
-----------------------------------------

The first engine route of this run stopped with ``Error: engine_route.tcl,
42 1 router DRC markers left``. Every round reported the same marker::

    violation type: Short
        srcs: net:VSS net:net3571
        bbox = (115.5400, 124.0600) - (115.7400, 126.0600) on Layer Metal5

``net3571`` drives ``A_DIN[1]``, ``A_DIN[13]`` and ``A_DIN[25]`` of RAM B.
pdngen counts the Metal5 strap offset from the placed macro's lower edge, so
on RAM B, which is mirrored (MX), the last VSS strap ran from 124.06 to
126.06 um, 0.02 um short of the pin row at 126.08 um. On RAM A the nearest
strap is 0.74 um from the pins. RAM B now has its own macro grid whose offset
counts back from the pin edge, which puts every strap where RAM A has it
(commit bca4fb9). The rebuilt engine routed with 0 markers in the first round
and took two diode rounds for antennas. The route stage also reroutes, once,
the signal nets that any last marker names.

Top: one antenna net
--------------------

The top's detailed route stopped after five diode rounds (68, 6, 3, 2, 1
nets) with ``detailed route left 1 nets with antenna violations``:
``ft_middle_data[158]`` at ``ft_out_data[158]_reg/D``, Metal2 ratio 344.79
against 200. The net runs 370 um on Metal2 from the feed-through's middle
stage, and its five diodes joined it over Metal3, so the gate's Metal2 saw
none of them. r06 had stopped on ``ft_middle_data[75]`` in the same way.
Sign-off read the same net: ``FAIL antenna: ft_middle_data[158] on Metal2
at ft_out_data[158]_reg/D (ratio 344.79, at most 200.00)``, with every other
check passing.

An ECO stage on the routed top (``flow/top_eco.tcl``, commit 1d24c4b) now
puts a ``sg13g2_buf_2`` two thirds of the way from the driver to such a gate,
in the nearest free site, and routes the split nets again. On this database:

.. list-table::
   :header-rows: 1

   * - Round
     - Buffer
     - Net over the ratio before
   * - 1
     - at (874.56, 298.62) um, before ``ft_out_data[158]_reg/D``
     - ``ft_middle_data[158]``, Metal2 344.8
   * - 2
     - at (701.28, 1047.06) um, before ``hold7326/A``
     - ``net1487``, cumulative Metal4 206.5, lifted over by the round 1 reroute

After round 2: ``router_drc_markers 0``, ``antenna_nets 0``. A diode placed
beside the gate and a reroute of the net without a new cell had both left the
net over the ratio.

Figures
-------

Flow reports and sign-off of the r07 databases (top before the ECO):

.. list-table::
   :header-rows: 1

   * - Figure
     - yvec_engine
     - yvec_top
   * - Sign-off
     - ``SIGNOFF PASS yvec_engine: 30 passed``
     - FAIL on ``antenna`` only (before the ECO)
   * - Setup, func, slow / typ / fast
     - +0.417 / +2.362 / +3.173 ns
     - +0.348 / +2.285 / +2.992 ns
   * - Setup, shift, slow / typ / fast
     - +19.264 / +19.869 / +20.198 ns
     - +3.050 / +4.805 / +5.810 ns
   * - Hold, func, slow / typ / fast
     - +0.194 / +0.111 / +0.063 ns
     - +0.213 / +0.125 / +0.077 ns
   * - IR drop, power
     - 0.035% (0.42 mV), 24.0 mW
     - 0.137% (1.64 mV), 109.4 mW
   * - Cells: logic, placed
     - 15,236 and 18,184
     - 5,113 and 10,795 (66,057 over all levels)
   * - Die
     - 682.08 x 1,149.12 um
     - 1,674.24 x 2,347.38 um, 1.402:1
   * - Clock slew, typical
     - 70 ps
     - 54 ps

Stage margins (flow reports, func, slow corner):

.. list-table::
   :header-rows: 1

   * - Stage
     - yvec_engine
     - yvec_top
   * - placement
     - +0.812 ns
     - +0.882 ns
   * - clock tree, before / after repair
     - +0.696 / +0.730 ns (margin 0.75)
     - +0.284 / +0.627 ns (margin 0.6)
   * - global route, before / after repair
     - +0.034 / +0.092 ns (margin 0.2)
     - -0.053 / +0.481 ns (margin 0.7)
   * - extraction
     - +0.417 ns
     - +0.348 ns

Project checks on these databases:

- Correlation, engine: RC within 4.5% on Metal2 to Metal4, Metal5 C +5.8%;
  slack 63 of 200 endpoints over 225 ps, largest 641 ps, mean -88 ps. Fail.
- Correlation, top: RC within 2.5% on Metal3 to Metal5, Metal2 C +9.3%,
  TopMetal1 C -10.2%; slack 9 of 200 over, largest 484 ps, mean +31 ps
  (r05: 197 over, largest 1,382 ps). Fail.
- Strict antenna deck, engine GDS: ``antenna yvec_engine: PASS (0 markers
  over 31 rules)``.
- Strict antenna deck, top GDS before the ECO: ``antenna yvec_top: FAIL (256
  markers over 31 rules)``, 52 gates, worst cumulative ratio 625.5 at
  (643.89, 1,646.86) um, inside a west engine at its spine edge, and the ECO's
  net at 345.7 (r06: 128 gates, worst 1,004.9). The deck counts a diode only
  where the gate's own net has more than 0.16 um2 of diode. Why the flow's
  diodes at the engine inputs do not count there was not established.
- The global-route overflow was 0 at both levels; the top's router met 15
  overflowing edges before its congestion iterations.

Not run on these databases
--------------------------

- Scan flush, the four-state reset check and flat timing ran in the release
  run only.
