Yeoville-VEC integration notes
==============================

Yeoville-VEC is delivered as one hard block, ``yvec_top``, with the four band
engines (``yvec_engine``) already placed inside it. The chip places and times
``yvec_top`` only. The engine's views are handed over as well, for flat timing
and for debug. Ports, registers and the ring protocol are specified in
"Yeoville-VEC interface", and the floorplan in "Yeoville-VEC specification".

Views
-----

``make engine_gds engine_views`` builds the engine's GDS, LEF abstract and
Liberty views from the routed engine, and ``make top_gds`` the top's GDS. The
netlist and the parasitics come from the sign-off run of each level
(``make signoff``). ``make top_views`` writes the top's LEF abstract
(``yvec_top.lef``) and a Liberty model at each corner (``yvec_top_slow.lib``,
``yvec_top_typ.lib``, ``yvec_top_fast.lib``) from the routed top, each corner
in a session of its own, with port drivers and derates left to the chip.

.. list-table::
   :header-rows: 1

   * - View
     - File (``LEVEL`` is ``yvec_top`` or ``yvec_engine``)
   * - GDS
     - ``build/LEVEL/final.gds``
   * - LEF abstract
     - ``build/LEVEL/LEVEL.lef``
   * - Liberty, one per corner (slow 1.08 V 125 C, typical 1.20 V 25 C, fast
       1.32 V -40 C)
     - ``build/LEVEL/LEVEL_CORNER.lib``
   * - netlist
     - ``build/signoff/LEVEL/layout/final.v``
   * - SPEF, one per corner
     - ``build/signoff/LEVEL/parasitics/CORNER.spef``
   * - SDC, one per mode
     - ``constraints/LEVEL_func.sdc``, ``constraints/LEVEL_shift.sdc``

The SDC files are committed sources, not built files. They include the port
budgets of the specification, so a chip-level run should replace the port delays
with its own.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period (func)
     - Edge
     - Note
   * - ``clk_core``, ``rst_core_n``
     - 7.5 ns
     - west, in the west channel
     - samples, engines, core side of the ring node
   * - ``clk_ring``, ``rst_ring_n``
     - 40 ns
     - north
     - ring side of the ring node, same clock as the neighbouring ring nodes
   * - ``clk_ft``, ``rst_ft_n``
     - 10 ns
     - south
     - feed-through

The three clocks are asynchronous to each other and need no phase relation. The
resets are active low and may be asserted and released at any time, because each
is synchronized inside the block. The engines' reset follows the pin through a
synchronizer, two to three ``clk_core`` edges after it falls, so ``clk_core``
must run during a core reset.

Each domain can be reset alone, and "Yeoville-VEC interface", section Clocks and
resets, gives what each reset does to the others. The chip and the vectoring
processor follow this sequence:

#. After power-up, assert all three resets with the clocks running and release
   them in any order. ``ft_out_data`` is zero until the first word after the
   release of ``rst_ft_n`` reaches it.
#. After a core reset or a ring reset, ``CORE_RESET_FLAG`` is set and tap
   commands are refused with ``CORE_RESET``. The processor must clear the flag
   (write 1 to bit 0 of ``CONTROL`` once ``CORE_IN_RESET`` reads 0) before it
   loads taps.
#. After a core reset no set is live and the block passes every sample through
   unchanged. Load a set, then switch to it. Each band switches at its next
   vector with ``s_axis_tuser`` high. Precoding can be relied on only once
   ``ENGINE_STATUS`` shows the set live for every band.
#. The SRAMs keep their contents through a core reset, so after a core reset
   alone a set that was fully loaded before it can be switched to again without
   reloading. Commands that ended with ``CORE_RESET`` may or may not have
   executed and are repeated.
#. After a ring reset alone the samples are not affected. A command that had
   already reached the core side completes, but its outcome is lost, so the
   processor checks the state with ``TAP_READ`` or ``ENGINE_STATUS`` before it
   repeats the command.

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

The ring ports have a budget of 16 ns outside the block in each direction, at
40 ns.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The SRAM
supplies are joined to them inside. The supply pins are the horizontal
TopMetal2 straps that cross the whole die, and the chip's grid joins them at
their ends on the west and east die edges. Both ends of every strap must be
connected, because the block's IR-drop budget (1.5% in each level, 3% in all)
assumes a strap fed at both ends. A strap fed at one end drops four times as much
at its far end as a strap fed at both ends drops at its middle. The block uses
no routing on TopMetal2 other than these straps.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``s_axis_*``, ``clk_core``, ``rst_core_n``, on Metal3 and Metal5 within
       the west channel
   * - east
     - ``m_axis_*``, on Metal3 and Metal5 within the east channel
   * - north
     - ``ring_in_*``, ``ring_out_*``, ``ft_out_data``, ``clk_ring``,
       ``rst_ring_n``, within the spine
   * - south
     - ``ft_in_data``, ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``,
       ``clk_ft``, ``rst_ft_n``, within the spine

The exact pin positions are in the LEF abstract. Every port has a buffer at the
die edge. The ports are timed with a ``sg13g2_buf_4`` driving each input and
20 fF on each output.

Scan
----

``scan_en`` and ``test_mode`` must be tied low in functional use. For shifting
both are high, and all three clocks run at 40 ns (25 MHz). Each chain shifts on
its own clock.

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in``, ``scan_out``
     - Chains
     - Clock
   * - ``6e+5:6e`` for engine ``e`` (bits 23:0)
     - engine chains
     - ``clk_core``
   * - 26:24
     - top chains
     - ``clk_core``
   * - 27
     - top chain
     - ``clk_ring``
   * - 28
     - top chain
     - ``clk_ft``

No chain holds more than 600 flip-flops, so a load takes at most 600 clocks
(24 us). ``scan_out`` is meaningful only in shift mode. Only shifting is timed.
The crossings between domains are not timed as synchronous paths, so a capture
should pulse one clock domain at a time. Scan is not specified to keep the tap
contents, so the processor reloads the taps after a scan test.

Status
------

Both levels pass sign-off (run r05): ``SIGNOFF PASS`` for the engine and the
top, from a clean checkout of commit b2cfe1e built by ``make signoff``. The
project's correlation check still fails at both levels; see the README's open
items.
