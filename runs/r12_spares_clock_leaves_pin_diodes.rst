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
