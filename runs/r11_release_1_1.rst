r11: release 1.1, clean-checkout make signoff and release bars
==============================================================

The run used a clean clone of commit 33ad955 with an empty build folder (a
fresh folder under /var/cache) and an empty HOME. It ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` and started at 05:50 UTC.
The engine and the top were built to GDS and views. While the engine's sign-off
was starting, the run was stopped at 07:28 and the clone was fast-forwarded to
ab0ee87, which changes only the top's strict antenna ECO (a diode beside each
engine pin whose gate the deck marks) and documents. The same command then
resumed at 07:31 on the same build folder.

On resuming, the engine's antenna ECO stage ran again, because its script had
changed, and wrote the same database, so the engine's final stages did not run
again. The top ran again from its strict antenna ECO stage to GDS and views.
The run ended at 09:02 UTC.

The RTL is that of release 1.0. Sign-off recorded its figures in
``runs/signoff.csv`` (``--record``), and that file was committed as fd074a6.

Build
-----

- Engine. At global route, repair reached +0.379 ns against the new 0.45 ns
  margin. The strict antenna ECO found 2 marked gates on one SRAM input net
  (ratio 210.2 at the Metal4 step, driver joined over Metal5) and put
  1 diode beside it, with 0 router markers and 0 antenna nets after it.
- Top. Global route had 27 edges over before its congestion iterations, then
  0 overflow. Detailed route left 0 antenna nets after 2 repair rounds, and the
  OpenROAD antenna ECO had nothing to do. The strict deck on the routed top
  then printed ``antenna yvec_top: FAIL (358 markers over 31 rules)`` with 72
  marked gates. The strict antenna ECO put 12 diodes beside the top's own gates
  and 15 beside engine pins, for the 54 marked gates inside the engines, all on
  pin nets (``vec_in_data`` and one ``tap_cmd_op``). It left 0 router markers
  and 0 antenna nets.
- Both LEF abstracts carry the antenna figures. Engine: 327 signal pins with
  diffusion, 167 inputs with gate area, largest 2.9016 um2 on ``clk_core``.
  Top: 720 and 364, largest 1.4508 um2 on ``clk_ring``.

Sign-off
--------

::

    SIGNOFF PASS yvec_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS yvec_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``record`` is not applicable in a run with ``--record``. The electrical check
held the new transition limits at both levels.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off of this run)
     - yvec_engine
     - yvec_top
   * - Setup, func: slow, typical, fast
     - +0.780, +2.542, +3.157 ns
     - +0.832, +2.838, +3.283 ns
   * - Setup, shift: slow, typical, fast
     - +19.213, +19.842, +20.182 ns
     - +3.169, +4.876, +5.829 ns
   * - Hold, func: slow, typical, fast
     - +0.170, +0.099, +0.056 ns
     - +0.289, +0.161, +0.081 ns
   * - Hold, shift, fast
     - +0.056 ns
     - +0.081 ns
   * - Die
     - 682.08 x 1,149.12 um
     - 1,674.24 x 2,347.38 um
   * - Cells
     - 15,236 logic; 18,835 placed, of which 2,826 buffers, 312 delay cells,
       184 antenna diodes and 277 ties
     - 5,113 logic; 13,210 placed, of which 5,252 buffers, 512 delay cells,
       1,084 antenna diodes and 1,249 ties
   * - Power, IR drop
     - 24.2 mW, 0.035% (0.41 mV)
     - 112.2 mW, 0.110% (1.32 mV)
   * - Clock-pin slew (typical), skew
     - 72 ps, 0.431 ns
     - 54 ps, 0.652 ns
   * - Mutants caught (control)
     - 93.3% (95%)
     - 100% (100%)

The cell counts are by master in the final DEF. Fill cells are left out.

Worst paths
-----------

``make path-excerpts`` on this build matched sign-off's worst slack at both
levels (engine +0.000 ps, top -0.001 ps). Skew is the capture clock's arrival
at its register minus the launch clock's.

::

    yvec_engine, func mode, slow_1p08V_125C: the 5 worst setup paths (ns)
        slack    data    cell    wire    skew    port  startpoint -> endpoint
       +0.780   6.007   5.953   0.054  -0.225       -  u_issue.victim[2]_reg/Q -> ctl_pending_set[1]_reg/D
       +0.793   6.000   5.945   0.055  -0.225       -  u_issue.victim[2]_reg/Q -> ctl_pending_set[2]_reg/D
       +0.799   5.997   5.944   0.054  -0.223       -  u_issue.victim[2]_reg/Q -> ctl_pending_set[0]_reg/D
       +0.846   5.876   5.842   0.034  -0.161       -  u_slot_delay.q[64]_reg/Q -> g_lane[4].u_mult.partial_high[21]_reg/D
       +0.868   5.926   5.874   0.052  -0.222       -  u_issue.victim[2]_reg/Q -> ctl_pending_valid_reg/D
      least transition slack: _26155_/B, 0.73 ns against a limit of 0.75 ns (MET)

    yvec_engine, func mode, fast_1p32V_m40C: the 3 worst hold paths (ns)
       +0.056   0.447   0.445   0.002   0.070       -  u_tap_ram.write_lanes[1]_reg/Q -> u_tap_ram.u_ram_a/A_BM[18]
       +0.057   0.448   0.445   0.003   0.070       -  u_tap_ram.write_lanes[1]_reg/Q -> u_tap_ram.u_ram_a/A_BM[19]
       +0.058   0.449   0.445   0.004   0.070       -  u_tap_ram.write_lanes[1]_reg/Q -> u_tap_ram.u_ram_a/A_BM[20]

    yvec_top, func mode, slow_1p08V_125C: the 5 worst setup paths (ns)
       +0.832   5.492   5.399   0.093  -0.630       -  u_output_merge.last_grant[1]_reg/Q -> u_output_merge.spare_word[119]_reg/D
       +0.904   5.431   5.327   0.104  -0.631       -  u_output_merge.last_grant[1]_reg/Q -> u_output_merge.spare_word[110]_reg/D
       +0.963   5.366   5.279   0.087  -0.631       -  u_output_merge.last_grant[1]_reg/Q -> u_output_merge.spare_word[127]_reg/D
       +0.997   5.557   5.456   0.100  -0.363       -  u_output_merge.last_grant[1]_reg/Q -> m_axis_tdata[27]_reg/D
       +1.027   5.297   5.212   0.085  -0.638       -  u_output_merge.last_grant[1]_reg/Q -> u_output_merge.spare_word[117]_reg/D
      least transition slack: place7061/A, 0.56 ns against a limit of 0.75 ns (MET)

    yvec_top, func mode, fast_1p32V_m40C: the 3 worst hold paths (ns)
       +0.081   0.144   0.143   0.001   0.133       -  u_output_merge.g_landing[1].data[1]_reg/Q -> u_ring_node.command[20]_reg/SCD
       +0.088   0.297   0.295   0.002   0.278       -  u_input_dist.g_entry[1].band[1]_reg/Q -> u_input_dist.vec_in_valid[0]_reg/D
       +0.090   0.298   0.296   0.002   0.278       -  u_input_dist.g_entry[1].band[1]_reg/Q -> u_input_dist.vec_in_valid[1]_reg/D

In both levels the delay sits in cells. Wire delay is under 0.11 ns on every
path listed. The engine's worst paths lose about 0.22 ns to skew, and the top's
lose 0.63 ns. The top's worst path starts at ``last_grant[1]_reg``, which the
register tree reaches through two ``clkbuf_repeater`` buffers (clock at
3.419 ns), and ends at ``spare_word[119]_reg`` behind the merge's spare clock
gate (``u_spare_gate``). As r10 found for the landing registers, the repeaters
that the clock-tree stage adds for far registers make the launch late against
the gated branch. The paths meet timing, so the clock plan stays for 1.1 (see
r10).

Project checks
--------------

``make checks`` (within ``make signoff``) printed ``checks: 9 passed, 3 failed``.

- Passed: SRAM access, scan flush (6 engine and 29 top chains), the
  four-state reset check on the RTL and both netlists, and flat timing. Flat
  timing gave setup +0.780 ns at the slow corner (boundary +1.801 ns) and hold
  +0.056 ns at the fast corner (boundary +0.135 ns).
- The strict antenna deck passed on the engine:
  ``antenna yvec_engine: PASS (0 markers over 31 rules)``.
- The antenna view probe passed. With the engine's real view the top's
  ``check_antennas`` found 0 violating nets. With the 167 input diffusion
  figures taken off the engine view it found 80
  (``net10262 net10264 net10270 net12388 net12475 ...``), and the top's
  routing was unchanged.
- The strict antenna deck failed on the top:
  ``gate polygons over a metal ratio: 10, worst 557.1 at (999.98, 516.635) um``
  and ``antenna yvec_top: FAIL (50 markers over 31 rules)``. All 10 polygons
  are inside the east engines. Traced into the engine's database, they sit on
  the pin nets of ``vec_in_data[6]``, ``[93]`` and ``[36]`` of ``u_engine2``
  and ``vec_in_data[36]`` and ``[81]`` of ``u_engine0``. These top nets also
  feed the same pins of the west engines, where the strict ECO had put its
  diodes (at x = 687.36 um). Once those nets were routed again, the east
  engine's gate was the one left without diffusion below Metal3. The ECO keeps
  one diode per net, and it should place one beside every engine input on a
  marked net.
- The correlation check failed at both levels (pending). Engine: every layer
  is within 5% (Metal4 -4.6%), and 65 of 200 endpoints are over 225 ps
  (largest 550 ps, mean -96 ps). Top: TopMetal1 C -9.9% and R +17.8%, and 8
  endpoints are over (largest 357 ps, mean +126 ps). The margin item passed at
  both levels: no endpoint that met its global-route margin failed after
  extraction. The largest optimism was 436 ps (engine, margin 0.45 ns) and
  357 ps (top, margin 0.7 ns).

Release bars
------------

``signoff run --release`` in the same checkout, on its build, with the figures
recorded by this run:

::

    SIGNOFF PASS yvec_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS yvec_top: 31 passed; not applicable: frozen, rebuilt, faults

The first top ``--release`` run was started by mistake in the main checkout,
on the r10 build, and was stopped. The run quoted here is the one in the
release checkout.

Hand-off
--------

``make handoff`` in the same checkout rebuilt no stage and wrote 12 views per
level. Engine: GDS 20.9 MB, LEF 79 kB, netlist 2.1 MB (2.7 MB with supply
pins), Liberty 265 kB per corner, SPEF 17.4 MB per corner, SDC 143 kB per mode.
Top: GDS 41.2 MB, LEF 181 kB, netlist 1.7 MB (2.1 MB with supply pins),
Liberty 577 kB per corner, SPEF 14.9 MB per corner, SDC 304 kB per mode. The
LEF files now carry the antenna figures.

``make handoff-check`` read the top's views back in a fresh session per corner
and compared the port slack with the flat top:
``handoff-check: PASS (42 of 42 comparisons within tolerance)``. The largest
difference was 58 ps against a tolerance of 100 ps.

Not run or not met
------------------

- The top's strict antenna deck (5 gates, above).
- The correlation check at both levels (above).
- The release candidate was not run through ``make signoff`` a second time
  after the resume. The engine's stages matched their stamps, and only the
  stages named above ran again.
