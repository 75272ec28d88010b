r10: transition limit, pin diodes and strict antenna repair
==========================================================

This is the development build of release 1.1 in the main checkout, at
``THREADS=8``. The engine was built with the flow of commit 0768747, and the
top, after several restarts, with the flow of c77e54f on that engine. Sign-off
ran on this build at both levels. The figures below are what its reports
printed. The release run of 1.1 is r11.

What changed
------------

- Every SDC holds data nets to 0.75 ns and clock nets to 0.5 ns
  (``set_max_transition``), derived in the specification under Electrical
  limits. Every ``repair_design`` keeps 20% slew margin (30 and 40% at the
  top's clock tree and global route) and splits wires over 450 um.
- Each level places an ``sg13g2_antennanp`` on every input pin's net. The top
  no longer puts diodes at the engine edge.
- Each LEF abstract states ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` on every
  signal pin (``flow/lef_antenna.py``).

Problems met on the way
-----------------------

The first top placement stopped with ``RSZ-3006``. Repair had to buffer a wire
into an output port buffer that was dont_touch, and the 2.5 ns Liberty default
had never asked for it. Output port buffers are now free. Input buffers stay
dont_touch, since one sized up to ``sg13g2_buf_8`` later overlapped its
neighbours in the strip (``DPL-0033`` at the clock tree).

The pin diodes of the 134 west channel pins found no site. The strip at the die
edge was full of port buffers (``DPL-0036`` on 42 diodes). A column of diodes
past the strip then doubled the wires through the channel mouth, and global
routing ran 80 congestion iterations and turned off the clock nets' rule. The
west strip is now 90 um wide, with each input buffer's diode on its die-edge
side.

The 450 um wire limit put buffers midway along channel wires, where no site
exists. ``clear_channels`` moved them to the channel mouth, and the next stage
added more, so placement moved 345, scan 267 and the clock tree 268. Nets across a
channel are now held for wire-length repair and for timing repair at global
route. They are still repaired for slew and capacitance. After that, global
routing needed 2 iterations with 18 edges over before them, as in r08:

::

    overflow 0 (gcell edges overflowed before the congestion iterations: 18, in the incremental route after repair: 0)
    global route                 setup   0.189 ns  tns     0.000 ns  hold   0.060 ns
    repaired                     setup   0.670 ns  tns     0.000 ns  hold   0.060 ns

Strict antenna deck
-------------------

``check_antennas`` passed both levels, and the strict deck did not.

- Engine: 4 gate polygons on 2 nets, ratio 210.2 at the Metal4 step, with the
  driver joined only on Metal5. One is an SRAM input at (372.8, 1050.5) um and
  one the scan data input of ``vec_out_data[115]_reg``. A first antenna round
  with a 20% margin in the route stage added 4 diodes on other nets and left
  both.
- Top: 98 gate polygons, worst 453.8. 26 belong to 12 of the top's own gates at
  the Metal3 and Metal4 steps, whose drivers join over TopMetal1. 72 are inside
  the engines. 6 of those are the engine nets above, and 66 (33 gates in all
  four engines) read 312 to 384 at the Metal3 step. The one traced,
  ``hold5676`` at 44 um from the pin edge, is a hold buffer on the pin net of
  ``vec_in_data[66]``. The engine's router had joined the pin diode, placed at
  the pin, only on Metal4, so the top's Metal3 wire reached the gate with no
  diffusion below it.

Two fixes went into the flow for r11. The pin diode now stands beside the pin's
load (the port buffer) rather than at the pin. A strict antenna ECO stage at
both levels streams the routed database and runs the deck, then puts a diode
beside each marked gate and routes those nets again. A trial of the stage on
this build gave these results:

::

    engine: diode antenna_gate_diode_1 at 7.2 570.78 on net5051 (Metal4 at 7.605 558.48)
            diode antenna_gate_diode_2 at 374.88 1016.82 on net4762 (Metal4 at 372.76 1049.597)
            router_drc_markers 0, antenna_nets 0
    top:    marked_gates 98, gates_inside_blocks 72, diodes 12, router_drc_markers 0, antenna_nets 0

The deck was not run again on either trial database. r11 runs the stage and
the deck in its checks.

Results
-------

.. list-table:: Sign-off figures, r08 against r10 (func mode)
   :header-rows: 1

   * - Figure
     - Engine r08
     - Engine r10
     - Top r08
     - Top r10
   * - Setup, slow
     - +0.417 ns
     - +0.694 ns
     - +0.352 ns
     - +0.689 ns
   * - Hold, fast
     - +0.063 ns
     - +0.058 ns
     - +0.077 ns
     - +0.071 ns
   * - Placed cells
     - 18,184
     - 18,775
     - 10,797
     - 13,184
   * - Cell area
     - 301,194 um2
     - 307,802 um2
     - 224,960 um2
     - 266,648 um2
   * - Power, IR drop
     - 24.0 mW, 0.035%
     - 24.2 mW, 0.035%
     - 109.4 mW, 0.137%
     - 112.2 mW, 0.103%
   * - Least transition slack, slow
     - no limit set
     - 0.73 ns against 0.75 (``_26155_/B``)
     - no limit set
     - 0.64 ns against 0.75 (``_6398_/B``)

Sign-off passed every check at both levels but ``record`` (the figures moved
more than 2% from r08), and at the top ``levels`` (the engine's report said
FAIL for its record). The electrical check passed both levels under the new
limits.

The top's cell area grew by 19%. The wire-length buffers along the spine, the
transition repair and 1,072 diodes make up the growth.

Margins
-------

``make correlation`` on this build (r10):

::

    yvec_engine  margin  pass  0 endpoints met the 0.25 ns global-route margin and fail after extraction; largest optimism 425 ps
    yvec_top     margin  pass  0 endpoints met the 0.70 ns global-route margin and fail after extraction; largest optimism 324 ps

The engine's optimism sits on ``ctl_pending_set[0..2]_reg/D`` and
``ctl_pending_valid_reg/D`` (0.766 ns extracted, 1.143 to 1.200 ns at global
route). The engine's global-route margin is now 0.45 ns. Stage drift of the
worst slack (func, slow): engine clock tree +0.656 to global route -0.048
(before repair), repaired +0.197, extracted +0.694. Top clock tree +0.664,
global route +0.189, repaired +0.670, extracted +0.689. The clock-tree margins
(0.75 and 0.6 ns) cover the drift to global route (0.704 and 0.475 ns).

The correlation check itself still fails. Engine: every layer is within 5%
(Metal4 -4.5%), and 77 of 200 endpoints are over 225 ps (largest 594 ps).
Top: TopMetal1 C -10.8%, and 21 endpoints are over (largest 324 ps).

Worst path of the top
---------------------

The top's worst setup path runs from ``u_output_merge.landing_valid[3]_reg`` to
``m_axis_tdata[9]_reg`` (+0.689 ns, 5.124 ns of data, 1.145 ns of skew
against it). The launch register sits on the register tree behind the 17 delay
buffers that match the engines' latency, and then behind five
``clkbuf_repeater`` buffers (0.74 ns). The clock-tree stage adds those
repeaters for registers that stand 450 to 1,150 um from their tree buffer, so
the landing registers beside the engine outputs come out late. The capture
register is behind the output merge's clock gate on the other root branch,
which arrives at 2.855 ns against 4.000 ns. The path meets timing, so the clock
plan stays for 1.1. A later release should give the landing registers leaves
of their own in the register tree, rather than a chain of repeaters after it.

Not run or not met
------------------

- The strict deck on the ECO trial databases, and sign-off on them.
- ``make checks`` on this build (correlation was run, as above).
