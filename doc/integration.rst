Yeoville-VEC integration notes
==============================

Yeoville-VEC is delivered as one hard block, ``yvec_top``, with the four band
engines (``yvec_engine``) already placed inside it. The chip places, connects
and times ``yvec_top`` only. The engine's views are handed over as well, for
flat timing and for debug. Ports, registers and the ring protocol are specified
in "Yeoville-VEC interface", and the floorplan in "Yeoville-VEC specification".

Figures measured on a layout name the run that made them. Runs up to r05 used
the previous outline of 1,703.04 x 2,294.46 um, and run r07 the outline given
below.

Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Sites of 0.48 um, rows of 3.78 um
     - Area (mm2)
   * - ``yvec_top``
     - 1,674.24 x 2,347.38
     - 3,488 x 621
     - 3.930
   * - ``yvec_engine``
     - 682.08 x 1,149.12
     - 1,421 x 304
     - 0.784

The block is a rectangle 1.402 times as tall as it is wide, with its origin at
the lower left corner. The engines fill the four corners. Between them run the
310.08 um spine (x from 682.08 to 992.16 um) and, between the upper and lower
engine of each column, a 49.14 um channel (y from 1,149.12 to 1,198.26 um).
Run r07 was built on this outline. Run r05 had engines of 696.48 x 1,122.66 um
and the same spine and channels.

The block may be placed in R0, MX, MY or R180 only. Each engine holds two
``RM_IHPSG13_1P_256x48_c2_bm_bist``, which the kit allows in those four
orientations alone, because their supply pins run up Metal4. MX swaps the north
and south pin edges and MY the west and east edges. The supply straps stay
horizontal in every allowed orientation.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span along the edge (run r07)
   * - west
     - ``clk_core``, ``rst_core_n``, ``s_axis_*``
     - 135
     - Metal3, Metal5
     - y 1,153.32 to 1,190.70 um
   * - east
     - ``m_axis_*``
     - 133
     - Metal3, Metal5
     - y 1,153.32 to 1,190.70 um
   * - north
     - ``ring_in_*``, ``clk_ring``, ``rst_ring_n``, ``ring_out_*``,
       ``ft_out_data``
     - 230
     - Metal2, Metal4
     - x 782.40 to 891.84 um
   * - south
     - ``ft_in_data``, ``clk_ft``, ``rst_ft_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - 222
     - Metal2, Metal4
     - x 798.72 to 904.32 um

Successive pins alternate between the two layers of their edge. The west and
east pins lie in the channel, spread over the 37.8 um of the ten rows that hold
the port buffers, starting one row above the lower engine. The north and south
pins are centred on the spine, 0.96 um apart on each layer, in the order of the
table (west to east) and by name within a group. Every pin is 0.2 um wide, the
minimum width of its layer, and 1.0 um deep at the die edge. The exact
positions are in the LEF abstract.

Every switching port has its own ``sg13g2_buf_4`` inside the block. Those of the
west and east ports stand in a strip of the channel at the die edge, level with
their pins: 90 um wide on the west edge, where each input buffer has its pin's
antenna diode beside it, and 65 um on the east edge. The ports are timed with a ``sg13g2_buf_4`` driving each input
and 20 fF on each output.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The SRAM
pins ``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` inside, and ``VSS!`` to
``VSS``. There is no power switch and no second domain.

The supply pins are horizontal TopMetal2 straps that cross the whole die,
10 um wide and 80 um apart for each net, with each ``VDD`` strap 20 um above a
``VSS`` strap. In run r07 there are 29 straps of each net, ``VSS`` centred at
y = 38.69 + 80k um and ``VDD`` at y = 58.69 + 80k um (k = 0 to 28).

TopMetal2 is the kit's top layer, so the chip's grid can join the straps only
where they end. Both ends of every strap, on the west and the east die edge,
must be joined, for example by continuing each strap into a ring or grid of
the chip. The IR-drop budget of the block assumes a strap fed at both ends. A
strap fed at one end drops four times as much at its far end as a strap fed at
both ends drops at its middle.

The static drop within the block is limited to 3% of the supply, shared
equally by the two levels because their drops add. Each level is analysed with
its supply fed where it really comes from.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Fed at
     - Measured, typical corner (run r07, estimate)
   * - engine
     - 1.5% (18 mV)
     - the TopMetal2 crossings over its TopMetal1 pins
     - 0.035% (0.42 mV) at 24.0 mW
   * - top
     - 1.5% (18 mV)
     - both die-edge ends of every TopMetal2 strap, 2 um inside the edge
     - 0.137% (1.64 mV) at 109.4 mW for the whole block
   * - block
     - 3% (36 mV)
     - the strap ends
     - at most 0.172% (2.06 mV), the sum of the two

What is left for the chip is its own total budget less the block's. By budget
the block may take 36 mV below the strap ends. With a chip budget of 5%
(60 mV), for example, 24 mV remain for the chip's grid up to the strap ends.
At the drop measured in run r07 the block takes only about 2 mV of it.

The power and drop figures are estimates. They come from the typical corner
alone, with the typical cell and SRAM models and the activity of the
testbench's workload. In the top's analysis each engine is represented by its abstract and
its own run's power. At 109.4 mW the block draws about 91 mA (run r07), about
1.6 mA at each strap end.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func
     - Period, shift
     - Reset
     - Pins
     - Logic
   * - ``clk_core``
     - 7.5 ns
     - 40 ns
     - ``rst_core_n``
     - west, in the channel
     - input distribution, engines, output merge, core side of the ring node
   * - ``clk_ring``
     - 40 ns
     - 40 ns
     - ``rst_ring_n``
     - north
     - ring side of the ring node, same clock as the neighbouring ring nodes
   * - ``clk_ft``
     - 10 ns
     - 40 ns
     - ``rst_ft_n``
     - south
     - feed-through

The three clocks are asynchronous to each other and need no phase relation. The
setup uncertainty is 3% of each functional period (0.225, 1.2 and 0.3 ns) and
1.2 ns in shift mode, and the hold uncertainty is 50 ps. Every reset is active
low, is asserted asynchronously and is released through a two-stage
synchronizer in its own domain, so it may be asserted and released at any time.
Each domain can be reset alone while the others run.

.. list-table::
   :header-rows: 1

   * - Reset
     - While asserted
     - After release
   * - ``rst_core_n``
     - ``s_axis_tready`` falls as the pin falls. The engines enter reset two to
       three ``clk_core`` edges later, so ``clk_core`` must run during a core
       reset. The ring node sets ``CORE_RESET_FLAG`` at once, refuses tap
       commands from the third ``clk_ring`` edge on and ends every queued
       command with ``CORE_RESET``.
     - The core domain leaves reset on the second ``clk_core`` edge after the
       pin rises (one edge later if the release falls close to an edge), and
       ``s_axis_tready`` rises on the next edge. The engines leave reset two
       edges after the rest of the domain, before the first accepted beat
       reaches them. No tap set is live, so samples pass unchanged.
   * - ``rst_ring_n``
     - The node forwards no ring word.
     - After two ``clk_ring`` edges the node drops every word until one with
       ``ring_in_sof`` high, which it forwards as a frame start. Outcome table,
       sequence number and ``SCRATCH`` are cleared and ``CORE_RESET_FLAG`` is
       set. The samples are not affected.
   * - ``rst_ft_n``
     - ``ft_out_data`` is zero.
     - ``ft_out_data`` stays zero until the first word taken after the release
       has passed both stages, two ``clk_ft`` cycles later.

The chip and the vectoring processor follow this sequence:

#. After power-up, assert all three resets with the clocks running and release
   them in any order.
#. After a core reset or a ring reset, ``CORE_RESET_FLAG`` is set and tap
   commands are refused with ``CORE_RESET``. The processor must clear the flag
   (write 1 to bit 0 of ``CONTROL`` once ``CORE_IN_RESET`` reads 0) before it
   loads taps.
#. After a core reset no set is live. Load a set, then switch to it. Each band
   switches at its next vector with ``s_axis_tuser`` high. Precoding can be
   relied on only once ``ENGINE_STATUS`` shows the set live for every band.
#. The SRAMs keep their contents through a core reset, so after a core reset
   alone a set that was fully loaded before it can be switched to again without
   reloading. Commands that ended with ``CORE_RESET`` may or may not have
   executed and are repeated.
#. After a ring reset alone a command that had already reached the core side
   completes, but its outcome is lost, so the processor checks the state with
   ``TAP_READ`` or ``ENGINE_STATUS`` before it repeats the command.

Register ring
-------------

The node is addressed by hop count. The processor sets ``HOP`` to the number of
nodes between it and this block, and every node that forwards an unserved frame
decrements it. The frame format, the registers and the reply codes are given in
"Yeoville-VEC interface", section Register ring. Every word passes one register
in the node, so the block adds one ``clk_ring`` cycle to the ring.

A queued command's outcome is read later from its ``OUTCOME`` register. The
interface note gives the longest time from queueing to outcome (3.2 us with four
commands queued), which sets the processor's poll time-out. At most four
commands can be outstanding, and the processor must retire each outcome with a
``RETIRE`` write before its entry can be used again.

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers, and
every minimum delay is zero. The budget is the part of the period that the
chip may use outside the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func: period, outside
     - shift: period, outside
   * - ``s_axis_*`` inputs, ``m_axis_tready``
     - ``clk_core``
     - 7.5 ns, 3.0 ns
     - 40 ns, 3.0 ns
   * - ``s_axis_tready``, ``m_axis_*`` outputs
     - ``clk_core``
     - 7.5 ns, 3.4 ns
     - 40 ns, 3.4 ns
   * - ``ft_in_data``, ``ft_out_data``
     - ``clk_ft``
     - 10 ns, 5.0 ns
     - 40 ns, 5.0 ns
   * - ``ring_in_*``, ``ring_out_*``
     - ``clk_ring``
     - 40 ns, 16 ns
     - 40 ns, 16 ns
   * - ``scan_in``, ``scan_out`` bits 0 to 26
     - ``clk_core``
     - 7.5 ns, 1.5 ns
     - 40 ns, 16 ns
   * - ``scan_in``, ``scan_out`` bit 27
     - ``clk_ring``
     - 40 ns, 8 ns
     - 40 ns, 16 ns
   * - ``scan_in``, ``scan_out`` bit 28
     - ``clk_ft``
     - 10 ns, 2 ns
     - 40 ns, 16 ns

The reset pins are not timed against a clock. Each has a bound of 7.5 ns from
the pin to its synchronizer and no hold check. ``scan_en`` and ``test_mode`` are
held at 0 in func and at 1 in shift. The cells and wires are derated by 5% early
and late.

At sign-off (run r11) the top had +0.832 ns of setup slack (func, slow corner)
and +0.081 ns of hold slack (func, fast corner). The top's sign-off times the
engines through their Liberty views. A flat analysis with each engine's own
netlist and parasitics gave +0.780 ns and +0.056 ns (run r11).

Every data net is held to a transition of 0.75 ns and every clock net to
0.5 ns, at each corner. The SDC files state both limits, and the chip's own
run should hold its nets to the pins to the same figures.

Scan
----

``scan_en`` and ``test_mode`` must be tied low in functional use. To shift,
all three clocks are set to 40 ns (25 MHz) and both pins are raised. They must
settle within 20 ns, the bound the flow gives them, and change only while the
clocks run at the shift period. In shift mode ``test_mode`` takes each reset
pin straight to the registers of its domain and opens the clock gates, so the
resets are held high while the chains shift. Each chain shifts on its own
clock.

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in``, ``scan_out``
     - Chains
     - Clock
     - Flip-flops (synthesis)
   * - ``6e+5:6e`` for engine ``e`` (bits 23:0)
     - six per engine
     - ``clk_core``
     - 2,272 per engine, about 380 per chain
   * - 26:24
     - three in the top
     - ``clk_core``
     - 1,295, about 430 per chain
   * - 27
     - one in the top
     - ``clk_ring``
     - 381
   * - 28
     - one in the top
     - ``clk_ft``
     - 322

No chain holds more than 600 flip-flops, so a load takes at most 600 clocks
(24 us). The flip-flop counts are from synthesis of commit 0a773e3. The chains
are stitched by location in the layout, and a flush test passed on all 29
chains (run r11). No test patterns have been generated yet. ``scan_out`` is
meaningful only in shift mode. Only shifting is timed. The crossings between
domains are not timed as synchronous paths, so a capture should pulse one clock
domain at a time. Scan is not specified to keep the tap contents, so the
processor reloads the taps after a scan test.

SRAM BIST pins
--------------

The BIST ports of the eight SRAMs are tied inside the engines and are not
brought out. Each tied input has a tie cell of its own.

.. list-table::
   :header-rows: 1

   * - SRAM pins
     - Tied to
   * - ``A_BIST_EN``
     - 0, the functional port is selected
   * - ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``
     - 0
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - all 0
   * - ``A_DLY``
     - 1

The chip therefore has no direct access to the SRAMs, and they are outside the
scan chains. A memory test runs over the register ring, with ``TAP_WRITE`` and
``TAP_READ`` on every set, victim, lag and disturber of every engine. That
reaches every bit that the design uses. Bits 47:36 of RAM B are written as zero
and never read.

Keep-outs and routing layers
----------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals and clocks
     - Supply grid
   * - engine
     - Metal2 to Metal5
     - Metal1 rails, Metal5 straps over the SRAMs only, vertical TopMetal1
       straps 5 um wide and 80 um apart for each net (the engine's supply pins)
   * - top
     - Metal2 to TopMetal1
     - Metal1 rails, TopMetal1 straps 4 um wide at 60 um in the spine,
       horizontal TopMetal2 straps (the block's supply pins)

TopMetal2 carries power only. The LEF abstract is written with every occupied
layer covered, so it blocks Metal1 to TopMetal2 over the whole outline. The
chip places nothing inside the block and routes nothing across it. The block's rails in the channel rows, its port buffers and its TopMetal2
straps reach the outline, so the chip keeps its own cells and rails clear of
the outline by the kit's spacing rules.

Inside the block, rows stop 2 um from each engine and 5 um in front of its pin
edge, the channels hold no cells outside the port-buffer strips, and the first
and last rows of the spine are removed. In the engine, rows stop 2 um from each
SRAM and a further 8 um in front of each SRAM pin row.

Antennas
--------

Each level protects its own inputs. Every input pin of ``yvec_top``, clocks
included, has an ``sg13g2_antennanp`` on its net beside the pin's first load,
which is its port buffer or a hold buffer. The engines do the same at their
own pins. Whatever the chip routes onto a pin is therefore discharged inside
the block. Every output is driven by a port buffer, whose drain diffusion the
chip's wiring meets at the pin.

The LEF abstract states the gate area and the diffusion area behind every
signal pin, in the form of the kit's cell LEF (``ANTENNAMODEL OXIDE1``,
``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA``, on the pin's own layer). The
figures are written by ``flow/lef_antenna.py`` from the routed DEF, and the
abstract's first line says so. The engine's abstract carries the same kind of
figures, and the top's antenna check reads them. The figures of run r11 are:

.. list-table::
   :header-rows: 1

   * - Pins of ``yvec_top``
     - Count
     - Gate area (um2)
     - Diffusion area (um2)
   * - data, reset and test inputs (``sg13g2_buf_4`` behind the pin)
     - 360
     - 0.3146
     - 2.0154
   * - ``clk_core``, ``scan_in[27]``
     - 2
     - 0.7254
     - 2.0154
   * - ``clk_ring``, ``clk_ft``
     - 2
     - 1.4508
     - 2.0154
   * - ``ft_out_data``
     - 105
     - none
     - 2.8272
   * - other outputs
     - 251
     - none
     - 1.4136

The chip's router must hold the kit's antenna ratios on its own wiring up to
each pin, with these figures. An input's diode is usually joined inside the
block at or below the pin's layer, so it counts from the pin's layer up. Where
the block's router joined it only on a higher layer, the abstract states the
diffusion with ``LAYER`` from that layer up and none below, and the chip must
then protect the pin at the lower steps. The views stage lists each pin's join
layer in ``reports/pin_diode_joins.txt``. OpenROAD's antenna checker takes a
pin's largest diffusion whatever its layer, so the top reads those engine pins
from the engine's abstract and puts a diode of its own beside each of them. The abstract states no
metal area for the block's own wiring behind a pin. That wiring is a short
route from the pin to its buffer and diode, and the strict antenna deck covers
it in the block's own checks.

Spare cells
-----------

Both levels carry groups of spare cells for metal-only ECOs. Their instance
names start with ``eco_spare_``, and each group is named
``eco_spare_g<NN>_<role>``. A group holds two ``sg13g2_inv_1``, two
``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one each of ``sg13g2_a21oi_1``,
``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1`` and ``sg13g2_buf_4``,
two ``sg13g2_sdfrbpq_1`` and two ``sg13g2_antennanp``, with four
``sg13g2_tielo`` cells that hold its inputs low.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells and ties
     - Spare area against logic
     - Reach
     - Farthest cell from a group
   * - ``yvec_engine``
     - 38 (36 on the grid, 2 at ``u_issue`` and ``u_finish``)
     - 570 and 152, against 15,236 logic cells (4.7%)
     - 10,342 um2 against 267,174 um2 (3.9%)
     - 180 um
     - 161.9 um
   * - ``yvec_top``
     - 62 (60 on the grid, 2 at ``u_ring_node`` and ``u_output_merge``)
     - 930 and 248, against 5,113 logic cells (23.0%)
     - 16,874 um2 against 156,354 um2 (10.8%)
     - 140 um
     - 120.7 um (268 cells of the port buffer strips left out)

The counts are those of the release run r15 (``make cell-counts`` and ``make check-spares``
on each level's ``final.odb``).

A metal-only ECO may change metal and via layers only. It may disconnect a spare
gate's inputs from their tie cells, wire its inputs and output, and use the
spare diodes for antenna repair of its new wiring. The spare flip-flops are
already clocked by the trees (at the top, the ``clk_core`` spare flip-flops by
a tree of their own below ``clk_core_spare_buffer``, balanced with the other
registers) and reset by their domain's synchronized reset
(``rst_core_n`` in the engine, the output of ``u_core_reset_sync``,
``u_ring_reset_sync`` or ``u_ft_reset_sync`` at the top), so an ECO wires only
their data input and output, and a flip-flop put to use stays off the scan chains. No cell may be
added, moved or removed. The floorplan check (``scripts/check_floorplan.tcl``)
lists the spares that an ECO uses, and every other spare must stay tied and
open.

Release 1.3 change
------------------

Release 1.3 changes the function at ties and nothing else. A result whose
fraction is exactly one half now goes to the even neighbour, where release 1.2
rounded it up: +0.5 gives 0, +1.5 gives 2, -0.5 gives 0 and -1.5 gives -2.
Saturation, latency, ports, clocks, modes and port budgets are those of release
1.2. "Yeoville-VEC interface", section Precoding, gives the formula and the
cases.

The change is made in the engine by metal and via layers only, with 14 spare
cells of groups g12, g16, g17 and g18 (see "Yeoville-VEC specification",
section Release 1.3 change). For the chip this means:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.3 against release 1.2
   * - ``yvec_top`` GDS
     - changed inside the four engines only; the top's own shapes are those
       of release 1.2
   * - ``yvec_engine`` GDS
     - Metal1 to Metal4 and Via1 to Via3 changed; the base layers and Via4 to
       TopMetal2 unchanged
   * - LEF abstracts of both levels
     - same pins, shapes and antenna figures; pin order and the header line
       differ
   * - Liberty views
     - rewritten from the changed layout. The change is internal to the
       engine's accumulator, and no table value of either level moves by more
       than 1.5 ps (development build r16, whose views equal r19's byte for
       byte). The ``area`` attribute grows by the 14 spares now connected
   * - netlists and SPEF
     - the engine's gain the 14 spares' connections and the touched nets'
       wiring
   * - SDC
     - unchanged

The masks that change are the engine's Metal1 to Metal4 and Via1 to Via3, and
with the engines placed inside it, the same layers of ``yvec_top``.

Release 1.4
-----------

Release 1.4 has the function of release 1.3, built whole from its RTL. Ports,
clocks, modes, port budgets, the outline, the engine's pins and the power
grid are those of release 1.3, but every view of both levels is new: the GDS
on every layer, the netlists, the SPEF, the Liberty views and the LEF
abstracts (same pins and shapes, new antenna figures and pin order). The top
gains a clock stage after detailed routing, which aligns the branches of
``clk_core`` on extracted parasitics, so the spread of the top's register
clock arrivals is 0.237 ns against 0.348 ns in release 1.3 (r21). A chip
that took the release 1.3 views must take all of them again.

Release 1.5 changes the RTL of both levels, and both are laid out anew with
the release 1.4 flow. The top's ports, clocks, modes, port budgets and
outline are unchanged. The engine gains a two-bit input, ``vec_in_backlog``,
placed with the other ``vec_in`` pins. Commands are refused as ``CORE_RESET``
from the third ``clk_ring`` edge after ``rst_core_n`` falls instead of at
once, and a command ended by ``CORE_RESET`` never executes after the core
reset. Every view of both levels is new, so a chip that took the release 1.4
views must take all of them again.

Views and corners
------------------

``make handoff`` collects the views of both levels into
``build/handoff/yvec_top/`` and ``build/handoff/yvec_engine/``.

.. list-table::
   :header-rows: 1

   * - View
     - Corners or modes
   * - GDS
     - one
   * - LEF abstract
     - one
   * - Liberty
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -40 C)
   * - Verilog netlist
     - one with supply pins, one without
   * - SPEF
     - one per extraction corner: typical, slow and fast
   * - SDC
     - ``func`` and ``shift``

Notes on the views:

- The Liberty views are written from the routed level with its extracted
  parasitics, one corner per session. They leave out the port drivers and the
  derates, which the chip applies itself.
- The top's Liberty view is built on the engines' Liberty views. Its timing is
  therefore an estimate, checked against the flat analysis of run r11 given
  under `Port budgets`_.
- The kit's fast SRAM model is characterized at 1.32 V and -55 C, while the
  standard cells of the fast corner are at -40 C.
- The kit has one nominal set of extraction rules. The slow and fast SPEF files
  carry its coupling and ground capacitance scaled by 1.12 and 0.88.
- The engine's 329 signal pins are on its west edge on Metal3, 1.26 um apart,
  and its supply pins are its TopMetal1 straps. In the top the east engines
  are placed in R0 and the west engines in MY.
- The SDC files include the port budgets above. A chip-level run replaces the
  port delays with its own.
- ``make handoff-check`` reads the top's LEF and Liberty views in a fresh
  session, links a wrapper of ``yvec_top`` and compares the port slack of each
  clock with the flat top timed as the sign-off times it, within 100 ps. It
  passed 42 of 42 comparisons in the release runs r19, r23, r25 and r28 and in
  the development run r21 of release 1.4.

Status
------

Release 1.2 (commit ed4c00c) is signed off on the outline of this note. Its
release run r15 built a clean checkout with ``make signoff`` and gave
``SIGNOFF PASS`` for the engine and the top, ``signoff run --release`` passed
at both levels, and so did ``make handoff-check`` (42 of 42 comparisons). The
strict antenna deck passes at both levels. The project's correlation check
fails at both levels, as listed under Open items in "Yeoville-VEC".

Release 1.3 (commit 076679f) is signed off. Its release run r19 built a clean
checkout with ``make signoff`` and gave ``SIGNOFF PASS`` for the engine and the
top, with the frozen check passing at both levels. ``signoff run --release``
passed at both levels, and so did the strict antenna deck and
``make handoff-check`` (42 of 42 comparisons). The correlation check still
fails at both levels.

Release 1.4 is not signed off. In its development run r21 both levels give
``SIGNOFF PASS`` and ``make handoff-check`` passes (42 of 42 comparisons),
but the global-route slack target of the correlation check misses at both
levels. It had no release run.

Release 1.5 (commit d44dd4e) is not signed off. Its release run r23 built a
clean checkout with ``make signoff`` and gave ``SIGNOFF PASS`` for the engine
and the top, ``signoff run --release`` passed at both levels, and so did the
strict antenna deck and ``make handoff-check`` (42 of 42 comparisons). The
global-route slack target of the correlation check misses at both levels, as
listed under Open items in "Yeoville-VEC".

Release 1.6 (commit 0a1e544) is not signed off. Its release run r25 built a
clean checkout with ``make signoff`` and gave ``SIGNOFF PASS`` for the engine
and the top, ``signoff run --release`` passed at both levels, and so did the
strict antenna deck and ``make handoff-check`` (42 of 42 comparisons). The
correlation check misses its global-route slack target at both levels and,
at the top, its 5% target for Metal5 capacitance. Against release 1.5 the
ports, pins, outline and timing budgets are unchanged. A switch that repeats
or replaces a pending one now takes effect from the vector that the replaced
one would have switched ("Yeoville-VEC interface", section Tap memory and tap
sets).

Release 1.7 (commit a8e0075) is not signed off. Its release run r28 built a
clean checkout with ``make signoff`` and gave ``SIGNOFF PASS`` for the engine
and the top, ``signoff run --release`` passed at both levels, and so did the
strict antenna deck and ``make handoff-check`` (42 of 42 comparisons). The
top passes every project check; the engine misses the correlation check's
global-route slack target. Against release 1.6 the function, ports, pins,
outline and timing budgets are unchanged; both levels are laid out anew.
