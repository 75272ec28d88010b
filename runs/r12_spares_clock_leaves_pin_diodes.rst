r12: spare cells, far clock leaves and pin diode joins (development build)
=========================================================================

This run built the release 1.2 changes in the development build folder, from
commit 5d536ae (engine from its floorplan stage on, top from its floorplan
stage on, because ``flow/common.tcl`` changed). It is not a release run: the
folder was not empty and the top was started after the engine's views, by hand,
with ``make engine_gds engine_image_final``, ``make engine_views`` and
``make top_backend`` at ``THREADS=8``. The engine's sign-off ran beside the
top's flow with ``-j 4``. The engine started at 13:09 UTC. The counts below
come from ``scripts/cell_counts.tcl`` on each level's ``final.odb``.

Spare cells
-----------

The groups were placed after global placement as the specification's ECO
provision plans them.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Spare ties
     - Reach limit
     - Farthest cell (placed, final)
   * - ``yvec_engine``
     - 38
     - 570
     - 152
     - 180 um
     - 158.7 um, 161.9 um (``hold5696``)
   * - ``yvec_top``
     - 62
     - 930
     - 248
     - 140 um
     - 120.4 um at placement

- The spares come to 3.7% of the engine's 15,236 logic cells and 18.2% of the
  top's 5,113. The top's count follows from the 140 um reach over a spine of
  about 310 x 2,340 um.
- ``repair_tie_fanout`` left the spare ties alone, and the spare flops are
  sinks of both trees: the engine's tree has 76 sinks more than in r11. Scan
  stitching left out 76 engine and 124 top spare flops, and the engine chains
  are the same 6 chains of 378 and 379 flops as before.
- The floorplan check's spare section passes on the engine's placed and final
  databases. On a copy of a trial engine placement with group g37 (the
  ``u_issue`` group) removed it failed with ``spare-groups FAIL no group g37``.
- The first trial placement tied some spare flops' ``RESET_B`` high, because
  the nearest register near the SRAMs has no reset. ``check_spares`` stopped
  the stage on it, and the flow now passes over registers on tied or
  macro-bound reset nets.

Engine
------

- Sign-off: every check passed but ``record``, which compares with the
  figures of r11 in ``runs/signoff.csv``. The spares raise cell area from
  308,440 to 318,380 um2 (+3.2%) and power from 24.19 to 24.89 mW (+2.9%).
  A release run with ``--record`` writes the new figures.

  ::

    FAIL  record       14 of 16 items passed, 0 s
            fail cell_area_um2: 3.1838e+05, recorded as 3.0844e+05 (within 6.17e+03)
            fail power_mw: 24.894, recorded as 24.194 (within 0.484)
    SIGNOFF FAIL yvec_engine (not signed off): 29 passed; failed: record

- Setup +0.761 ns and hold +0.068 ns (sign-off's figures line), against
  +0.780 and +0.056 ns in r11.
- Cells: 15,236 logic, 19,547 placed, of which 570 spares, 152 spare ties,
  2,870 buffers, 261 delay cells, 181 diodes and 277 ties.
- Project checks on the engine: SRAM access, scan flush, four-state reset,
  spare check and the strict antenna deck pass. Correlation fails as before
  (64 of 200 endpoints over 225 ps, largest 557 ps; every layer within 3.4%).

Pin diode joins
---------------

``scripts/pin_diode_layers.tcl`` follows each input pin's routed wire and
finds the lowest layer at which the pin's diode joins the pin. On the r11
databases 126 of the engine's 167 inputs (all on Metal3) and 141 of the top's
364 inputs joined above the pin layer. Legalization had moved the diodes a
median 65 um from their loads in the full pin strip, repair had put hold
buffers between the pin and the port buffer on 133 nets, and the global router
took every failing branch over Metal4 or Metal5.

The global-route guides of each input pin's net are now folded down to the
pin's layer, after global routing and after each antenna repair. The detailed
router does not follow guides strictly, and in r12 38 of the engine's 167
inputs still join above Metal3. The views stage lists the join layers, and the
engine's LEF states those pins' diffusion from the join layer up only. The
antenna checker of OpenROAD takes a pin's largest diffusion whatever its
``LAYER`` (a top routed against an engine LEF with ``vec_in_data[6]`` stated
on Metal4 and Metal5 only still reported 0 violating nets), so the top reads
those 38 pins from the engine's LEF and puts a diode of its own beside each of
them in all four engines (152 diodes). ``make pin-diode-layers`` passed on the
engine.

Top
---

The top's flow ran from 14:46 to 15:50 UTC. Global route had 0 overflow,
detailed route left 0 router markers and 0 antenna nets after 3 repair rounds,
and the strict antenna deck on the routed top found nothing to mark before its
ECO:

::

  antenna yvec_top: PASS (0 markers over 31 rules)
  marked_gates 0
  diodes_at_engine_pins 0

- Cells: 5,113 logic, 14,642 placed, of which 930 spares, 248 spare ties,
  5,368 buffers, 510 delay cells, 1,224 diodes and 1,249 ties. The 152 diodes
  beside the 38 engine pins that join above Metal3 are among the diodes.
- Flow timing after extraction: setup +0.876 ns (slow), hold +0.309 ns (slow).
  Flat timing: slow setup +0.773 ns (boundary +1.099 ns), fast hold +0.042 ns
  (boundary +0.140 ns). The flat-timing check still fails, on its parasitics
  item: one spare tie net (``eco_spare_g56_tie2/L_LO``) is only partly
  annotated in both SPEF files, because the extraction gives one of its loads
  (``A1`` of the group's ``sg13g2_a21oi_1``) no resistor path. This is a miss of
  the spare holding, not of timing.
- Clock skew (``make clock-skew``, extracted, slow corner): the spread over the
  top's 1,416 own ``clk_core`` registers is 0.514 ns against the 0.35 ns target
  (r11 0.684 ns), so the check fails. The latest registers are those of
  ``u_output_merge.g_landing[3]`` behind a clock gate, reached over three
  250 um repeater stages, which are slower than the tree levels they replace.
  At the tree stage the spread was 0.521 ns, against 0.329 ns on a trial CTS
  run without spares. The chain start is chosen by cell count, and choosing it
  by delay is the next step.

.. list-table:: Five worst setup paths of the top, func mode, slow corner
   :header-rows: 1

   * - Run
     - Slack (ns)
     - Launch clock (ns)
     - Skew (ns)
     - Path
   * - r11
     - +0.832 to +0.838
     - 3.419
     - -0.630, -0.631, -0.631, -0.363, -0.638
     - ``last_grant[1]_reg`` to ``spare_word[*]_reg``
   * - r12
     - +0.876, +0.940, +0.960, +0.976, +0.980
     - 3.367
     - -0.503, -0.510, -0.511, -0.504, -0.501
     - ``landing_valid[3]_reg`` to ``m_axis_tdata[*]_reg``

- Correlation: the global-route slack item passes at the top (0 of 200
  endpoints over 225 ps, largest 211 ps). TopMetal1 capacitance is +2.2% with
  the new pattern, and its resistance +12.4% (the fit on 26,832 um). Every
  other layer is within 3.6%.
- Scan flush, four-state reset check, spare check and antenna view probe pass
  on the top.

Top sign-off and final checks
-----------------------------

``signoff run signoff/yvec_top.toml -j 8`` (16:05 UTC) failed, with 27 items
passed:

::

  FAIL  crossings    6 of 7 items passed
          fail reset/rst_core_n#2: rst_core_n to eco_spare_g44_flop_a: stage 1 of 2 (eco_spare_g44_flop_a)
          must feed one flip-flop of its own clock and nothing else, and feeds nothing, ...
  FAIL  parasitics   0 of 3 items passed
          fail slow_1p08V_125C: 1 of 13492 loaded nets have no or partial parasitics
          (unrouted or open?): eco_spare_g56_tie2_lo
  FAIL  levels       0 of 1 items passed (the engine's report says FAIL, on record only)
  FAIL  record       12 of 17 items passed (the spares change area, power, wire length and endpoints)
  SIGNOFF FAIL yvec_top (not signed off): 27 passed; failed: crossings, parasitics, levels, record

- Crossings. The two spare flops of group g44 took their ``RESET_B`` from the
  nearest register, which is a stage of a reset synchronizer, so they sit on
  the raw ``rst_core_n`` and sign-off reads them as synchronizer stages that
  feed nothing. The flow must pass over registers whose reset net comes from a
  port without a synchronizer, as it already passes over tied and
  macro-bound reset nets.
- Parasitics. The same spare tie net that the flat-timing check reports is
  only partly extracted.
- Setup +0.876 ns and hold +0.059 ns in sign-off's figures line. Slack,
  electrical, antenna, DRC, LVS and the other items passed.
- The strict antenna deck on the top's final GDS passed (0 markers over 31
  rules), and ``make pin-diode-layers`` passed on the top: 229 of 364 inputs
  join at the pin layer and the other 135 are stated in the top's LEF.

Not run in this session
-----------------------

- The clean-checkout release run, ``--release``, ``make handoff`` and
  ``make handoff-check`` on the 1.2 changes.
