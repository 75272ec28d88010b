Yeoville-VEC specification
==========================

Yeoville-VEC is the downstream vectoring precoder of a distribution-point unit
for eight VDSL2 lines. The line DSP splits each line into four real sub-bands
at 3.9 Msps and sends one vector of eight 16-bit samples per band and sample
period. The block adds to each victim line the four-tap FIR filters of its seven
disturbers and returns the vector on a matching stream. The vectoring processor
loads the taps over a daisy-chained register ring on a separate clock. The block
also carries the line DSP's 160-bit upstream bus from its south edge to its
north edge.

The block is built on IHP SG13G2 with the kit's 256 x 48 single-port SRAMs, and
its datapath runs at 133 MHz. The ports, the registers, the ring protocol, the
precoding arithmetic and the effect of each reset are specified in
"Yeoville-VEC interface" and are not repeated here.

Levels and names
----------------

We harden the band engine once and place it four times under a top level that
holds everything else. Engine ``e`` serves band ``e`` (``s_axis_tid`` = ``e``).

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents (synthesis, run r01)
   * - band engine, hard macro
     - ``yvec_engine``
     - ``u_engine0`` (north-east), ``u_engine1`` (north-west),
       ``u_engine2`` (south-east), ``u_engine3`` (south-west)
     - 15,236 cells, 2,272 of them flip-flops, and two
       ``RM_IHPSG13_1P_256x48_c2_bm_bist`` (``u_tap_ram.u_ram_a``,
       ``u_tap_ram.u_ram_b``)
   * - top
     - ``yvec_top``
     - one
     - 5,113 cells of its own, 1,998 of them flip-flops, including the ring
       node ``u_ring_node``

Each level has a sign-off configuration named after its module. The modes
are ``func`` and ``shift``. The number of multiplier lanes per engine is the
parameter ``LANES``, planned at 7. The RTL must elaborate and synthesize at 5, 6
and 7.

Data flow
---------

A beat accepted on ``s_axis`` enters a two-entry skid buffer and then a
distribution register, which offers it on a broadcast bus with one valid per
engine. Each engine holds one waiting vector while it computes the current one.
The output merge takes finished vectors from the engines round-robin into a skid
buffer in front of ``m_axis``. The ring node at the north end of the spine
serves the processor and drives a registered tap bus down the spine to the four
engines. The feed-through is two register stages on ``clk_ft``, one next to the
south pins and one next to the north pins.

Band engine pipeline
--------------------

The table follows one issue slot at ``LANES`` = 7. A vector has 32 slots, one
per victim and word, and the last slot sets the latency.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Registers at the end of the stage
   * - Holding register, vector start
     - 1
     - holding register (129 bits). At vector start the history (four vectors,
       512 bits) shifts in the held vector.
   * - Issue
     - 32
     - slot counter, SRAM pin registers (address, enables, write data, mask),
       seven selected samples and the victim's own sample
   * - SRAM access
     - 1
     - inside the macro
   * - Tap capture
     - 1
     - 84 tap bits at the macro pins, with the samples aligned beside them
   * - Multiply
     - 2
     - two partial products per lane, then the 28-bit product
   * - Adder tree
     - 1
     - 31-bit word sum
   * - Accumulate
     - 1
     - 33-bit total, seeded with the own sample times 2^11 plus 2^10, so that
       its bits 32:11 are the result rounded half up
   * - Finish
     - 1
     - shift, rounding of ties to even (a tie, bits 10:0 of the total all zero,
       clears bit 0 of the shifted total), saturation and store into the result
       vector
   * - Output buffer
     - 1
     - head entry of the two-entry output buffer on ``vec_out_*``

Notes on the pipeline:

- The line-and-lag select is made in the issue cycle. The selected samples and
  the own sample then travel beside the SRAM access, because the next vector
  start shifts the history while the last victim is still in the pipeline.
  Nothing reads the history after the issue cycle.
- An engine starts a vector only when its output buffer has room for the
  result, counting the vectors still in its pipeline. Backpressure on
  ``m_axis_tready`` therefore fills the output buffers, the holding registers and
  the skid buffer in turn, and no result is lost.
- A tap command is served in a cycle without issue. A waiting command holds the
  next vector start back by one cycle and never interrupts an issue window, so a
  vector takes at most 33 cycles while taps load.
- While no set is live, and on the padding positions at 5 or 6 lanes, the lanes
  treat the tap as zero with unchanged timing.

Tap memory
----------

RAM A holds lanes 0 to 3 and RAM B lanes 4 and up, 12 bits per lane. Both macros
share one address. A tap write is one masked write (``A_BM`` selects the lane),
so no read-modify-write is needed. RAM B bits above its last lane are written as
zero. The BIST port is tied off with ``A_BIST_EN`` low, and ``A_DLY`` is high.
The map at each accepted lane count follows from the tap numbering in
"Yeoville-VEC interface", section Tap memory and tap sets.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Words per victim
     - Set size
     - Sets
     - Word address
     - RAM B lanes
     - Padding positions per victim
   * - 7
     - 4
     - 32 words
     - 8
     - ``{set[2:0], victim[2:0], lag[1:0]}``
     - 4 to 6 (bits 35:0)
     - none
   * - 6
     - 5
     - 64 words, 40 used
     - 4
     - ``{set[1:0], victim[2:0], word[2:0]}``
     - 4 and 5 (bits 23:0)
     - 2
   * - 5
     - 6
     - 64 words, 48 used
     - 4
     - ``{set[1:0], victim[2:0], word[2:0]}``
     - 4 (bits 11:0)
     - 2

At each lane count the sets fill the 256 words of the macro. One set is
live, one can be loading and one pending, and the rest are held ready to switch
at a symbol boundary. The live and pending sets belong to the engine, in the
core domain, and a switch request travels in order with the tap accesses.

A switch can execute while vectors of its band that were accepted before it
still wait, up to two in the skid buffer, one in the distribution register and
one in the holding register. The input distribution counts each band's beats
in the skid buffer in a register (``vec_in_backlog``). When a switch executes,
the tap port loads a count (``hold_off``) with that backlog, the offered beat
and a held vector that does not start in that cycle, and counts it down at each
vector start. The pending set goes live only at a symbol start after the count
reaches zero, so it never reaches a vector accepted before the switch. A switch
that executes while a set is still pending loads the smaller of the running
count and its own, so a repeated or replacing switch takes effect from the
vector that the replaced one would have switched.

SRAM access
~~~~~~~~~~~

Reads are most of the SRAM power (about 38 pJ each), so each macro is enabled
only in the cycles that use it. The pin registers are loaded in an issue cycle
or in the cycle that serves a tap command, and the macro acts on the next edge,
which is the SRAM access stage of the pipeline.

.. list-table::
   :header-rows: 1

   * - Cycle of the engine
     - RAM A
     - RAM B
   * - issue cycle of a vector
     - read at ``{set, victim, word}``
     - read at the same address
   * - tap read served, lane 0 to 3
     - read
     - idle
   * - tap read served, lane 4 and up
     - idle
     - read
   * - tap write served, lane 0 to 3
     - write, ``A_BM`` on that lane
     - idle
   * - tap write served, lane 4 and up
     - idle
     - write, ``A_BM`` on that lane and the unused top bits
   * - ``SWITCH``, refused write, bad address or op 3
     - idle
     - idle
   * - any other cycle, and every cycle of an engine reset
     - idle
     - idle

A read has ``A_MEN`` and ``A_REN`` high and ``A_WEN`` low, a write has
``A_MEN`` and ``A_WEN`` high and ``A_REN`` low, and an idle macro has all
three low. Each macro is therefore read 8 x ceil(28 / ``LANES``) times per
vector, 32 at 7 lanes, in consecutive cycles whose address counts through the
victims and words of one set. An engine makes 64 reads per vector. A tap command
is served between issue windows and makes at most one access, on the macro that
holds its lane. Because no port of the engine shows an extra read, these rules
are checked at the macro pins by the engine-level testbench ``yvec_sram_tb``.

Ring node
---------

The ring node has a ring side on ``clk_ring`` and a core side on ``clk_core``.

- Word path. Each ring word passes one register. The node tracks frames by
  ``ring_in_sof`` and acts on a frame addressed to it when the reply word
  arrives, computing the reply so that it leaves on the next edge.
- Queue and outcome table. A command (``TAP_WRITE``, ``TAP_READ``, ``SWITCH``,
  ``ENGINE_STATUS``) takes sequence number ``s`` and outcome entry ``s mod 4``.
  The entry holds the command while it waits and executes, then its outcome
  until the processor retires it. Unretired entries count as occupancy, so at
  most four commands are outstanding and a fifth is refused as ``BUSY``.
  Commands go to the core side one at a time in sequence order.
- Crossing. Commands cross to ``clk_core`` and outcomes back with a four-phase
  request and acknowledge, each through a two-stage ``yvec_sync``. The command
  and outcome data registers have no reset and are held stable while their
  request or acknowledge is high, so a reset of either side can drop a command
  but never change one.
- Replay protection. Both incoming handshake synchronizers reset to 1. After a
  reset of either side, each side stays closed until it has seen the other
  side's handshake signal low through its synchronizer. A request that the core
  has already acknowledged is then not executed twice.
- Short core resets. A core-reset pulse can end before the ring side has seen
  it, and the sender can raise a request in that time. The ring side therefore
  registers ``flush_done`` (flush high and request low), and the receiver stays
  closed after its reset until ``flush_done`` has come through its own
  two-stage ``yvec_sync``. It arms only on a low request seen after that. The
  core side sees ``flush_done`` about six ``clk_core`` cycles (45 ns) after the
  pin rises. The flag cannot be cleared before the ring side's synchronizer of
  the pin has released, so ``flush_done`` stays high until at least the fifth
  ``clk_ring`` edge after the pin rises (160 ns), and the core side always sees
  it.
- Core side. The receiver drives the registered tap bus (one ``tap_cmd_valid``
  per engine and shared fields), waits for the engine's ``tap_rsp_valid`` and
  returns the result with the acknowledge. ``ENGINE_STATUS`` is answered from
  the registered ``ctl_*`` pins of the addressed engine.
- Core reset flag. ``rst_core_n`` enters the ring domain through a
  ``yvec_reset_sync`` on ``clk_ring`` and sets ``CORE_RESET_FLAG``
  asynchronously, so a pulse shorter than a ring period is never missed. One
  flop (``flush``) samples the flag and one (``core_down``) the synchronizer's
  output, and the replies, ``CONTROL``, the queue and the sender read only
  these, because several flops taking an asynchronous signal could disagree at
  one edge. A reply leaving at the third ``clk_ring`` edge after the pin falls
  therefore reads ``CORE_RESET``, and ``CORE_IN_RESET`` reads as
  ``core_down`` and ``flush`` together. When ``flush`` rises every waiting
  entry ends with ``CORE_RESET``. A ring reset sets the flag too, and only a
  ring write clears it.
- Frame recovery. After a ring reset the node drops every word until one with
  ``sof``. An unfinished frame is dropped without execution when a new ``sof``
  arrives.

Clocks and resets
-----------------

The three clocks (``clk_core``, ``clk_ring``, ``clk_ft``) are asynchronous to
each other. Their periods are given in "Yeoville-VEC interface", section Clocks
and resets. Timing is signed off in two modes at the slow corner (1.08 V, 125 C)
and the fast corner (1.32 V, -40 C), with 5% OCV derates early and late on
cells and nets.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``, ``test_mode``
     - Clock periods
     - Setup uncertainty
     - Hold uncertainty
   * - ``func``
     - 0, 0
     - 7.5, 40 and 10 ns
     - 0.225, 1.2 and 0.3 ns (3% of each period)
     - 50 ps
   * - ``shift``
     - 1, 1
     - 40 ns for all clocks
     - 1.2 ns
     - 50 ps

Each signal that enters a domain from outside goes through one of the
common wrappers.

.. list-table::
   :header-rows: 1

   * - Signal
     - Into
     - Structure
   * - ``rst_core_n``, ``rst_ring_n``, ``rst_ft_n``
     - the pin's domain
     - ``yvec_reset_sync``, which asserts at once, releases on the second edge
       and is bypassed by ``test_mode``
   * - ``rst_core_n`` pin
     - ``clk_ring``
     - ``yvec_reset_sync`` setting ``CORE_RESET_FLAG``, with the flag and the
       synchronizer each sampled by one flop
   * - flush done
     - ``clk_core``
     - ``yvec_sync``, reset to 0
   * - command request
     - ``clk_core``
     - ``yvec_sync``, reset to 1
   * - command data
     - ``clk_core``
     - held register without reset, used only once the synchronized request is
       high
   * - acknowledge
     - ``clk_ring``
     - ``yvec_sync``, reset to 1
   * - outcome data
     - ``clk_ring``
     - held register without reset, used only once the synchronized acknowledge
       is high

Each crossing keeps a maximum delay of one ``clk_core`` period (7.5 ns), with
the hold check removed. The feed-through domain has no crossing.

Top clock tree
~~~~~~~~~~~~~~

The tree builder balances the top's ``clk_core`` registers against the engines'
edge, which is the arrival at an engine's ``clk_core`` pin plus the insertion
delay that its timing view gives. A few registers at the engine ports stand
several hundred um from the leaf that the builder gives them, and their clock
pins would miss the clock slew limit. The flow moves those pins to chains of
``sg13g2_buf_8`` repeaters at most 250 um apart. A chain hung below its leaf
adds its repeaters to the path, and in run r11 this clocked such registers up
to 0.63 ns late against their neighbours, which the five worst setup paths
lost as skew. Each chain therefore starts higher in the tree, at the lowest
branch net from which its repeaters take the place of tree levels, so that the
far registers pass as many cells as the other registers of their branch. The
chain never starts above a clock gate, and it does not start on a branch net
that already drives eight loads.

The spread of clock arrivals over the top's own ``clk_core`` registers at the
slow corner is held to 0.35 ns, measured after extraction by
``scripts/clock_skew.tcl`` (``make clock-skew``).

Three rules keep the branches of ``clk_core`` together:

- The spare flip-flops stand on the spare grid over the whole height of the
  spine, and the ungated registers stand in its middle. On one register tree
  the spares stretched that tree over the die and made its latest leaves late
  (its own spread was 0.54 ns at the tree stage of run r13). The flow moves
  their clock pins to a net of their own behind one ``sg13g2_buf_8`` beside the
  trunk buffer (``clk_core_spare_buffer``), so the tree builder gives them a
  tree of their own.
- The tree builder balances its branches (the register tree, the spares' tree
  and the tree below each clock gate) by chains of delay buffers ahead of them,
  but it counts the gated trees coarsely: at the tree stage the branches'
  arrivals lay 0.5 ns apart while none spread by more than 0.21 ns in itself.
  After the tree, ``flow/branch_align.tcl`` brings each branch's middle
  arrival (halfway between its earliest and latest register at the slow
  corner) to the engines' edge. A branch that comes late loses a delay buffer
  above it where some branch below is late by at least that buffer's delay and
  no engine pin is below; a branch that comes early by more than 0.06 ns gains
  an ``sg13g2_buf_16`` ahead of it. The engines' own clock paths are not
  changed.
- The tree stage applies that rule on placement parasitics, and routing moves
  the gated branches earlier (by up to 0.21 ns in r19). The clock stage
  (``flow/top_clock.tcl``) therefore applies it again after detailed routing,
  on extracted parasitics. Each round routes its edits and extracts again, and
  hold is repaired at the fast corner afterwards with a margin of 0.08 ns.

A tight spread costs hold buffers at the inputs. The input ports' budgets
count from the register nearest the mean arrival, and the 5% derates count
against a capture at that arrival. The input registers of ``g_entry[0]`` and
``g_entry[1]``, which take ``s_axis_tdata`` through one buffer, arrived before
the mean at the fast corner when the tree was left as built, and arrive with
it now. Hold repair, whose margin is 0.1 ns, then puts a delay cell ahead of
each of their 262 data pins: ``g_entry[0].data[24]``, for one, had 0.008 ns of
hold slack before it.

- Setup does not set the target. The worst path of r11 had 1.46 ns of slack
  before its skew, and the tree stage keeps 0.6 ns of setup margin for the
  drift to global route, so about 0.86 ns of skew would still pass.
- Hold sets it. Hold is repaired at the fast corner, where the tree's delays
  are about 0.39 of those at the slow corner (1.243 and 3.164 ns mean register
  arrival at the tree stage), so 0.35 ns at the slow corner is about 0.14 ns at
  the fast one. That is close to the 0.1 ns hold margin of the repair, and a
  wider spread would be paid in delay cells on short paths.

Engine reset
~~~~~~~~~~~~

The input distribution and the output merge take the synchronized core reset,
so ``s_axis_tready`` falls as soon as the pin does. The engines and the core
side of the ring node take a second copy that is asserted and released
synchronously to ``clk_core``. The synchronized core reset passes through a
further two-stage ``yvec_sync`` whose flops are not reset, and
``test_mode`` bypasses it so that scan reaches the pin. The copy falls two to
three edges after the pin and rises two edges after the rest of the core domain.
The first beat accepted after a core reset reaches its engine after the engine
has left reset.

The reason is the tap SRAMs, whose contents must survive a core reset. The
registers that drive the SRAM pins must change only at a clock edge. With an
asynchronous reset the issue counter, the live set and the write control would
clear in mid-cycle and could move ``A_ADDR``, ``A_MEN`` or ``A_WEN`` inside the
macro's setup and hold window. Static timing does not check the data paths that
an asynchronous assertion starts, and an RTL memory model keeps its contents, so
neither would show the damage. Inside the engine the SRAM pin registers use the
copy as a synchronous reset. Other registers may use it as an asynchronous
clear, which is then timed by recovery and removal checks like any data path.
The copy fans out to all engine registers, so its tree must settle within the
engine's share of the period. The placement stage of each level builds its
reset trees from the loads up (the engine's ``rst_core_n`` and the top's
three synchronized resets): groups of at most eight nearby loads, each driven
by a buffer at the group's centre, with ``sg13g2_buf_2``, ``sg13g2_buf_4`` and
``sg13g2_buf_8`` at the levels. Repair then only splits the long wires between
the root and the top of the tree.

Scan
----

All flip-flops become ``sg13g2_sdfrbpq_1`` before the power grid is built.
Chains are stitched by location after global placement, and each chain stays in
one clock domain and holds at most 600 flip-flops (24 us per load at 25 MHz). No
chain ends on the first stage of a synchronizer, because the port wire would
load that stage and shorten its time to resolve.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
   * - engine ``e``, six chains
     - ``clk_core``
     - ``scan_in[6e+5:6e]``, ``scan_out[6e+5:6e]``
   * - top, three chains
     - ``clk_core``
     - bits 26:24
   * - top, one chain
     - ``clk_ring``
     - bit 27
   * - top, one chain
     - ``clk_ft``
     - bit 28

At synthesis the engine has 2,272 flip-flops, about 380 per chain. The top has
1,295 on ``clk_core`` (about 430 per chain), 381 on ``clk_ring`` and 322 on
``clk_ft``, where the feed-through alone takes 320 of the chain's 600 places.

Floorplan
---------

::

                    north: ring_*, ft_out_data, clk_ring, rst_ring_n
          +---------------+---------+---------------+
          | RAM A         |  ring   |         RAM A |
          |               |  node   |               |
          |  u_engine1    |         |  u_engine0    |
          |  MY           |         |  R0           |
          | RAM B         |  spine  |         RAM B |
          +---------------+         +---------------+
   west    west channel    dist  merge   east channel    east
   s_axis  ----------->                  ----------->  m_axis
          +---------------+         +---------------+
          | RAM A         |         |         RAM A |
          |               |         |               |
          |  u_engine3    |         |  u_engine2    |
          |  MY           |         |  R0           |
          | RAM B         |         |         RAM B |
          +---------------+---------+---------------+
                    south: ft_in_data, scan_*, test_mode, clk_ft, rst_ft_n

Engine
~~~~~~

- The SRAMs can only be placed in R0, MX, MY or R180, because their supply pins
  run up Metal4. RAM A lies along the north edge in R0 and RAM B along the south
  edge in MX, both flush with the east edge. All SRAM signal pins are on one long
  edge, so both pin rows face the logic between the macros.
- A 90 um column west of the SRAMs holds the cells next to the engine pins.
  Rows stop 2 um short of each SRAM, and a further 8 um in front of each pin row
  stays free of cells so that each SRAM pin can be reached on Metal2 and Metal3.
- All engine pins are on the west edge on Metal3, three tracks (1.26 um) apart,
  grouped by interface with 10 um between groups and centred between the SRAMs.
  From north to south the groups are ``ctl_*``, ``tap_rsp_*``, ``tap_cmd_*``,
  ``vec_out_*``, the clock, reset and test pins, ``vec_in_*`` and the scan pins.
- The capture registers and lanes 0 to 3 are expected under RAM A, lanes 4 to 6
  over RAM B, and the history, adder tree and finish stage near the pins.

Top
~~~

- The engines stand in two columns either side of the spine. The east engines
  are placed in R0 and the west engines in MY, so the pin edge of each engine
  faces the spine and RAM A stays to the north.
- A 50 um channel between the upper and lower engine of each column carries only
  routing, with the port buffers at the die edge.
- The sample input enters through the west channel to the distribution at the
  middle of the spine, and the merge leaves through the east channel. The
  feed-through runs the length of the spine with its two stages at the south and
  north pins. The ring node sits at the north end of the spine.
- The engines reach the die edge and the top cannot route Metal1 to Metal5 over
  them, so the north and south pins must lie within the spine.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Place
   * - west
     - ``s_axis_*``, ``clk_core``, ``rst_core_n``
     - 135
     - west channel, Metal3 and Metal5
   * - east
     - ``m_axis_*``
     - 133
     - east channel, Metal3 and Metal5
   * - north
     - ``ring_in_*``, ``ring_out_*``, ``ft_out_data``, ``clk_ring``,
       ``rst_ring_n``
     - 230
     - spine
   * - south
     - ``ft_in_data``, ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``,
       ``clk_ft``, ``rst_ft_n``
     - 222
     - spine

Power grid and routing layers
-----------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Grid
   * - engine
     - Metal1 to Metal5
     - Metal1 rails. Vertical TopMetal1 straps, 5 um wide and 80 um apart for
       each net, which are the engine's supply pins. Metal5 straps over the SRAMs
       only, which cross the SRAMs' Metal4 supply pins and join TopMetal1.
   * - top
     - Metal1 to TopMetal1
     - Metal1 rails and TopMetal1 straps in the spine. Horizontal TopMetal2
       straps over the whole die, which are the block's supply pins and feed
       the engines' TopMetal1 straps and the spine grid.

TopMetal2 carries power only. Over the logic of the engine we leave out Metal5
straps, because they block the via stacks from the rails to TopMetal1 next to
them and would take Metal5 tracks from the signals. The SRAM pins ``VDD!`` and
``VDDARRAY!`` join ``VDD``, and ``VSS!`` joins ``VSS``.

The static IR-drop limit of 3% per rail is shared as 1.5% in the engine and
1.5% in the top (18 mV each at 1.2 V), because the drops of the two levels add.
Each level's analysis is fed where its supply really comes from:

- the engine at the TopMetal2 crossings over its TopMetal1 pins,
- the top at the die-edge ends of its TopMetal2 straps, where the chip's grid
  joins them.

Feeding a level on the whole length of its pins would show no drop along them,
whatever their size.

A TopMetal2 strap fed at both ends with its load spread evenly drops ``I R / 8``
at its middle. We plan the grid for about 0.5 W in all until the workload run
gives the power. This estimate allows 0.1 W for each engine and 0.1 W for the
top. The two SRAMs of an engine take about 9 mW of their share, at 38 pJ per read
in 32 cycles out of 34. At 1.2 V the block draws 0.42 A. With straps 10 um wide
at 80 um for each net, 28 straps per net carry 15 mA each. One strap across the
1,630 um die has 0.0145 x 1,630 / 10 = 2.4 ohm, so its middle drops about 4.4 mV
of the top's 18 mV.

Sizes and margins
-----------------

Figures marked as estimates rest on the cell estimate or on placement
assumptions. The floorplan stage and the sign-off checks measure the real ones,
and the run records hold them.

Cell counts
~~~~~~~~~~~

The block was planned at about 80,000 cells: 17,000 in each engine (2,400
flip-flops and 14,600 other cells) and 12,000 of the top's own. Synthesis of the
full design at ``LANES`` = 7, with every function of this specification, gives
66,057, 17% fewer.

Every count here is from synthesis, before scan replacement and before the
buffers of placement, repair and the clock tree. Like the flow's synthesis
summary, the counts include flip-flops and clock gates and leave out buffers
and tie cells. Sign-off's ``synth_cells`` figure counts those as well (16,069
for the engine and 5,442 for the top, run r05).

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Flip-flops
     - Cells
   * - engine, each
     - 17,000
     - 2,272
     - 15,236
   * - top, own cells
     - 12,000
     - 1,998
     - 5,113
   * - block, four engines and the top
     - 80,000
     - 11,086
     - 66,057

These totals are from the flow's flattened synthesis in run r01 (commit
60f2338). Synthesis of commit 0a773e3, with the same RTL and synthesis script,
gives the same counts.

The flow flattens the design before mapping, so its summary has no figure per
unit. The two unit tables come from a second synthesis of commit 0a773e3 with
the flow's script and settings, hierarchy kept for the count. Each unit is then
mapped on its own, without constant propagation or shared logic across its
ports, so the units add up to 8.2% more cells than the flattened engine and
4.4% more than the flattened top. The floorplan uses the flattened netlist.

.. list-table:: Engine units (synthesis, hierarchy kept)
   :header-rows: 1

   * - Unit
     - Instance
     - Flip-flops
     - Cells
   * - multiplier lanes, 73 flip-flops and 1,502 cells each
     - ``g_lane[0]`` to ``g_lane[6]``
     - 511
     - 10,514
   * - vector start, slot counter, line-and-lag select
     - ``u_issue``
     - 147
     - 2,361
   * - adder tree
     - ``u_adder_tree``
     - 31
     - 1,003
   * - history, four vectors
     - ``u_history``
     - 512
     - 513
   * - accumulator
     - ``u_accumulate``
     - 38
     - 424
   * - output buffer
     - ``u_out_buffer``
     - 262
     - 423
   * - tap command port, live and pending sets
     - ``u_tap_port``
     - 58
     - 419
   * - slot data beside the SRAM access
     - ``u_slot_delay``
     - 284
     - 284
   * - finish stage and result vector
     - ``u_finish``
     - 130
     - 196
   * - SRAM pin registers and tap capture
     - ``u_tap_ram``
     - 117
     - 147
   * - holding register
     - ``u_holding``
     - 131
     - 139
   * - slot data beside the lanes and the adder tree
     - ``u_word_delay``
     - 69
     - 69
   * - sum of the units
     -
     - 2,290
     - 16,492
   * - flattened, as the flow maps it
     -
     - 2,272
     - 15,236

.. list-table:: Top units (synthesis, hierarchy kept, engines as black boxes)
   :header-rows: 1

   * - Unit
     - Instance
     - Flip-flops
     - Cells
   * - ring node
     - ``u_ring_node``
     - 496
     - 2,210
   * - of which ring side (word path, frame decode, node registers)
     - ``u_ring_node.u_port``
     - 129
     - 779
   * - of which command queue and outcome table
     - ``u_ring_node.u_queue``
     - 264
     - 998
   * - of which core-side receiver
     - ``u_ring_node.u_receiver``
     - 49
     - 149
   * - of which tap bus
     - ``u_ring_node.u_tap_bus``
     - 52
     - 278
   * - of which core reset flag synchronizer
     - ``u_ring_node.u_core_reset_sync``
     - 2
     - 6
   * - output merge
     - ``u_output_merge``
     - 790
     - 2,196
   * - input skid buffer and distribution
     - ``u_input_dist``
     - 400
     - 586
   * - feed-through, two stages
     - ``u_ft_south``, ``u_ft_north``
     - 320
     - 320
   * - reset synchronizers and the engines' reset copy
     - ``u_core_reset_sync``, ``u_ring_reset_sync``, ``u_ft_reset_sync``,
       ``u_engine_reset_sync``
     - 8
     - 20
   * - test-mode select of the engines' reset
     - ``yvec_top`` itself
     - 0
     - 4
   * - sum of the units
     -
     - 2,014
     - 5,336
   * - flattened, as the flow maps it
     -
     - 1,998
     - 5,113

The top's estimate was the larger miss, by a factor of 2.3. At its 1,998
flip-flops, 12,000 cells would have meant six cells per flip-flop, close to the
engine's 6.7, but the top has 2.6. Most of its registers only hold and pass
data. The feed-through has one cell per flip-flop, the input distribution 1.5
and the output merge 2.8, and only the ring node, with its frame decode, queue
and outcome table, reaches 4.5. The engine's density comes from its multiplier
lanes and adder tree, which hold 70% of its cells, and the top has no such
arithmetic.

The engine came out 10% below its estimate, with 5% fewer flip-flops (2,272
against 2,400) and 11% fewer other cells (12,964 against 14,600). Its estimate
was not split by unit, so the difference cannot be placed in any one of them.

Neither miss set a size. The engine's outline follows its synthesized area (see
`Engine area`_), and the spine's width is set by its wiring rather than by its
cells (run r04).

Engine area
~~~~~~~~~~~

- The two macros take 2 x 596.48 x 118.78 = 141,700 um2.
- The standard cells take about 261,900 um2, an estimate until the first
  synthesis. About 2,400 flip-flops as ``sg13g2_sdfrbpq_1`` at 63.5 um2 give
  152,400 um2, and about 14,600 logic cells at 7.5 um2 on average give
  109,500 um2.
- At 54% utilization, counting standard cells at their scan size and both
  macros, the core needs (141,700 + 261,900) / 0.54 = 747,400 um2.
- One SRAM and the 90 um column set the width to 596.48 + 90 = 686.48 um, which
  rounds up to 1,431 sites of 0.48 um (686.88 um).
- The height is 747,400 / 686.88 = 1,088.1 um, which rounds up to 288 rows of
  3.78 um (1,088.64 um).
- With 10 sites (4.8 um) at the west and east and 2 rows (7.56 um) at the north
  and south, the engine measures 696.5 x 1,103.8 um (estimate).

The floorplan stage sizes the height from the synthesized area in the same way,
so the outline follows the netlist. At the first synthesis (run r01) the cells
at their scan size take 268,916 um2, which gives an engine of
696.48 x 1,122.66 um at 53.98% utilization.

To bring the die to about 1.4:1 with the wider spine (see `Die outline`_), the
column beside the SRAM was narrowed from 90 to 76 um. The core is then
596.48 + 76 = 672.48 um wide (1,401 sites), and the height at 54% becomes
1,134.00 um (300 rows). The engine measures 682.08 x 1,149.12 um, 783,792 um2,
at 53.8% utilization at the start of placement (run r06). The pins and the
cells that face them keep 76 um beside RAM A and RAM B, and the logic between
the SRAMs gains seven rows (26.46 um).

Die outline
~~~~~~~~~~~

Two SRAMs side by side would make an engine more than 1,190 um wide, and four
such engines could only form a landscape die around a mostly empty top region.
We therefore stand the die on its long side.

- The width is 2 x 696.5 + 237 (spine) = 1,630 um.
- The height is 2 x 1,103.8 + 50 (channel) = 2,257.6 um, about 2,260 um.
- Height to width is 2,257.6 / 1,630 = 1.385, about 1.4:1.
- The spine is 237 x 2,258 um = 0.535 mm2. The top's own cells were planned at
  12,000, which at the engine's average of 15.4 um2 would take about
  185,000 um2, 35% of it. Synthesis gives 5,113 (see `Cell counts`_), and the
  routed top's own cells take 217,240 um2 (run r05 sign-off), 31% of the
  310.08 x 2,294.46 um spine of that run.

The first implemented floorplan (run r01) kept the spine at 250.08 um and took
the engine height from the netlist. Global routing of the top then overflowed
in the spine (run r04), and the spine was widened to 310.08 um. With the
696.48 x 1,122.66 um engine the die was 1,703.04 x 2,294.46 um, 1.347:1, and
both levels passed sign-off on it (run r05).

The spine stays at 310.08 um and the channels at 49.14 um (13 rows of
3.78 um). The taller, narrower engine of `Engine area`_ restores the ratio:

- The width is 2 x 682.08 + 310.08 = 1,674.24 um.
- The height is 2 x 1,149.12 + 49.14 = 2,347.38 um.
- Height to width is 2,347.38 / 1,674.24 = 1.402.
- The area is 3.930 mm2, against the outline goal of 3.95 mm2.

The floorplan check holds the ratio between 1.38 and 1.42. At the engine it
works out the top outline from the engine outline, the spine and the channel,
so CI holds the ratio before the top is built.

Routing tracks
~~~~~~~~~~~~~~

Metal1, Metal3 and Metal5 run horizontally on a 0.42 um pitch, Metal2 and Metal4
vertically on 0.48 um, and TopMetal1 vertically on 3.28 um.

- West and east channels. A 50 um channel has 119 tracks on Metal3 and 119 on
  Metal5 (Metal1 serves the rails and port buffers, and TopMetal2 is power). The
  west channel carries 135 signals and the east channel 133, 57% of the 238
  tracks. At the die edge each layer takes about 68 pins on its 119 tracks.
- Spine. The most crowded cut crosses the spine between the middle and the upper
  engines. It carries the input bus to two engines (133), the output buses of two
  engines to the merge (262), the tap bus of the lower engines (73), the
  feed-through (160) and scan, reset and test signals (about 34), about 660 in
  all. The 237 um spine has 493 tracks each on Metal2 and Metal4 and 72 on
  TopMetal1. With half of Metal2 taken by cell pins about 810 tracks remain, and
  81% of them are used (estimate). This is the tightest spot of the top. If global
  routing overflows there we widen the spine, and the die stays about 1.4:1 up to
  about 1,650 um of width.
- Engine edge. The engine has 327 pins. At 1.26 um with six 10 um gaps they span
  327 x 1.26 + 6 x 10.08 = 472.5 um, against 851 um between the SRAMs.

Latency
~~~~~~~

Latency runs from the accepting edge at ``s_axis`` to the edge where
``m_axis_tvalid`` is first high for the result, without contention.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - input skid buffer and distribution register
     - 2
   * - holding register and vector start
     - 1
   * - issue window
     - 32
   * - SRAM access and tap capture
     - 2
   * - multiplier
     - 2
   * - adder tree, accumulate, finish
     - 3
   * - engine output buffer
     - 1
   * - merge and output skid buffer
     - 2
   * - total, against the limit of 49
     - 45

A tap command waiting at the vector start adds one cycle (46). At 6 or 5 lanes
the issue window grows to 40 or 48 cycles and the latency to 53 or 61, beyond
the limit.

Throughput
~~~~~~~~~~

The sample period is 133.33 MHz / 3.9 Msps = 34.19 core cycles. An engine takes
8 x ceil(28 / ``LANES``) issue cycles per vector, plus one while a tap command
waits.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cycles per vector
     - Highest band rate
     - Latency
   * - 7
     - 32 (33 while taps load)
     - 4.17 Msps (4.04)
     - 45
   * - 6
     - 40 (41)
     - 3.33 Msps (3.25)
     - 53
   * - 5
     - 48 (49)
     - 2.78 Msps (2.72)
     - 61

Only 7 lanes meet the 3.9 Msps band rate, with 1.2 cycles to spare while taps
load. Five or six lanes would lower the band rate and raise the latency, which
is a change of this specification. The four bands share ``s_axis`` and
``m_axis``, four beats per sample period each.

Accumulator width
~~~~~~~~~~~~~~~~~

A 16-bit sample times a 12-bit tap is at most 2^15 x 2^11 = 2^26 in magnitude.
A victim sums 28 products and its own sample times 2^11 (also at most 2^26), plus
the rounding constant 2^10. The total is at most 29 x 2^26 + 2^10 =
1,946,158,080 in magnitude, below 2^31, so 32 bits hold any sum. The 33-bit
accumulator keeps one spare bit. The word sum of seven products is below 2^29 and
fits its 31 bits.

The constant rounds half up: bits 32:11 of the total are ``floor((acc + 2^10) /
2^11)``. A tie, whose fraction is exactly one half, leaves bits 10:0 of the total
at zero. There bit 0 of the shifted total is cleared, which takes an odd upper
neighbour down to the even one, so ties round to even (see "Yeoville-VEC
interface", section Precoding). The tie test reads the total and adds no width,
and the saturation test reads bits 21:15 of the shifted total, which the
rounding leaves unchanged.

SRAM read path
~~~~~~~~~~~~~~

The tap capture registers take ``A_DOUT`` directly, at the macro pins, and
nothing else shares that cycle. At the slow corner:

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - ``clk_core`` period
     - 7.500
   * - setup uncertainty
     - -0.225
   * - capture flop setup (``sg13g2_sdfrbpq_1``, 0.14 ns data slew, 0.15 ns
       clock slew)
     - -0.335
   * - OCV on the clock branches that the SRAM and the flop do not share (5% of
       about 0.3 ns each way)
     - -0.030
   * - required time
     - 6.910
   * - SRAM clock-to-output, 5.38 ns at 0.15 ns clock slew and 30 fF, times the
       late derate 1.05
     - 5.650
   * - wire to a capture flop up to 150 um away
     - 0.010
   * - arrival time
     - 5.660
   * - slack (estimate)
     - 1.25

The Liberty's best entry is 5.26 ns, at the smallest slew and load. The clock
slew, the unshared clock branches and the load are assumptions until the clock
tree is built.

The SRAM inputs have the opposite problem. At the slow corner ``A_DIN`` and
``A_BM`` need 1.08 ns of hold and ``A_ADDR`` 0.85 ns, against about 0.36 ns of
clock-to-output from the pin registers. Hold repair therefore adds up to about
0.8 ns of delay cells on those pins. Their setup requirement is negative (-0.74 to
-0.96 ns), so the added delay costs no setup margin.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers. What is left
inside is the period less the outside budget and the setup uncertainty. For the
path inside we plan with 1 ns per buffered millimetre at the slow corner. A
``sg13g2_buf_4`` that drives 0.8 mm of Metal3 (about 0.15 pF) takes about
0.4 ns and the wire about 0.1 ns, so the figure leaves room for detours.

.. list-table::
   :header-rows: 1

   * - Ports
     - Period
     - Outside
     - Left inside
     - Path inside
     - Spare (estimate)
   * - ``s_axis_*`` inputs, ``m_axis_tready``
     - 7.5
     - 3.0
     - 4.275
     - port buffer, up to 0.7 mm along the channel to the skid buffer, its
       input select, setup
     - 2.5
   * - ``s_axis_tready``, ``m_axis_*`` outputs
     - 7.5
     - 3.4
     - 3.875
     - clock-to-output, up to 0.7 mm, port buffer
     - 2.5
   * - ``ft_in_data``
     - 10
     - 5.0
     - 4.7
     - port buffer to the south stage, setup
     - 4.1
   * - ``ft_out_data``
     - 10
     - 5.0
     - 4.7
     - north stage to the port buffer
     - 4.1
   * - ``ring_in_*``, ``ring_out_*``
     - 40
     - 16
     - 22.8
     - frame decode and reply into the one register of the node
     - more than 15
   * - ``scan_in``, ``scan_out`` (shift)
     - 40
     - 16
     - 22.8
     - chain ends up to 2.3 mm from the south pins
     - about 20

The feed-through's inner path runs the 2.26 mm spine between its two stages. At
1 ns per millimetre, 0.4 ns clock-to-output, 0.33 ns setup and 0.3 ns
uncertainty it uses 3.3 ns of its 10 ns. At the engine boundary the top gets
2.5 ns on either side (a spine register's clock-to-output and about 1 mm of
wire), and the engine keeps 5 ns for its pin paths.

Electrical limits
~~~~~~~~~~~~~~~~~

Every data net is held to a transition of 0.75 ns and every clock net to 0.5 ns,
at each corner and in both modes. Both limits stand in each level's SDC as
``set_max_transition``, so sign-off's electrical check holds them, and the flow
repairs to them at the stage that builds each net. The figures below come from
the kit's slow-corner Liberty and are printed by ``scripts/transition_limit.py``.

- The cells' delay tables are characterized for input transitions from
  0.0186 to 2.5074 ns, with their last two points at 1.263 and 2.5074 ns. The
  setup and hold tables of the scan flip-flops have only four points (0.0186,
  0.516, 1.263 and 2.507 ns). A data transition of 0.75 ns is looked up well
  inside the range, between measured points, in every table.
- 0.75 ns is a tenth of the 7.5 ns period. A scan flip-flop's setup
  requirement at the slow corner grows from 0.32 ns with a sharp data edge to
  about 0.53 ns at 0.75 ns. Timing analysis looks the requirement up at the
  real transition, so this cost is counted in every path.
- A slow edge lengthens the time that a receiver spends near its switching
  threshold, so a coupled glitch moves the crossing further. At the fast corner,
  where hold is judged, the same net switches in about half the time, so the
  hold checks see edges well under the limit.
- Clock nets keep 0.5 ns, so that no clock pin comes near the data limit and
  the SRAM clock pins stay under their own Liberty limit of 0.595 ns.

A minimum-size buffer (``sg13g2_buf_1``) with a 0.33 ns input transition reaches
0.75 ns at 118 fF. The densest signal wiring at the slow corner carries
0.229 fF/um (Metal5 at the top), so such a buffer can drive about 500 um with one
load, and the wire's own RC adds 27 ps. Repair therefore splits every wire longer
than 450 um, and no long net is left to a minimum-size driver. Repair keeps 20%
of slew margin at placement and at the clock tree, where the reset fan-out is
repaired again, because the placement estimate of wire capacitance differs from
extraction by up to about 10%.

Each level protects its own input pins against antenna charge. An
``sg13g2_antennanp`` is placed next to every input pin, on the pin's net, so
whatever the parent routes onto the pin is discharged inside the level. The
LEF abstract of each level states the gate and diffusion area behind every
signal pin.

ECO provision
~~~~~~~~~~~~~

A metal-only ECO changes only metal and via layers, so every cell that such a
change needs must already stand in the base layers. Both levels therefore carry
groups of spare cells, spread over the rows where their logic stands. Spare
instances are named with the prefix ``eco_spare_``, which no design instance
uses, and the plan is kept in ``flow/spare_plan.tcl``.

The likeliest fixes of this design are in control and in the finish stage: an
enable or select term added or inverted in ``u_issue``, the tap-set switch or
the ring node's decode, a changed comparison or constant, one more register
stage on a control bit, a term of the rounding or saturation, or one more ring
register bit. One group holds the cells for one such fix:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Used for
   * - ``sg13g2_inv_1``
     - 2
     - inverting an enable, select or compare bit
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - adding a term to an enable or a decode
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - an AND-OR or OR-AND term in one stage
   * - ``sg13g2_mux2_1``
     - 1
     - a changed select or constant
   * - ``sg13g2_xor2_1``
     - 1
     - a changed comparison, rounding or saturation bit
   * - ``sg13g2_buf_4``
     - 1
     - driving a new net up to the 450 um wire limit
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - an added register stage or ring register bit
   * - ``sg13g2_antennanp``
     - 2
     - antenna repair of the new wiring

The inputs of the spare gates and the data, scan data and scan enable inputs
of the spare flip-flops are tied low through ``sg13g2_tielo`` cells of the
group, at most eight loads to a tie cell. Outputs are left open, and so are the
diodes' pins. The gates and their tie cells are ``dont_touch``. The flip-flops
are ordinary sinks of the clock tree and of the reset tree, balanced with the
other registers, because every clock leaf already drives eight sinks and a flop
whose clock pin was tied could not be clocked later by a metal change. At the
top, the ``clk_core`` spare flip-flops hang on a tree of their own, which is
balanced with the rest (see Top clock tree).

A spare flip-flop serves a fix of the logic around it, so it takes the
asynchronous reset of the ordinary registers of its clock domain, on the
nearest buffered copy of that reset:

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Reset of the spare flip-flops
   * - engine
     - ``clk_core``
     - port ``rst_core_n``, already synchronized at the top
   * - top
     - ``clk_core``
     - output of ``u_core_reset_sync`` after its ``test_mode`` bypass
   * - top
     - ``clk_ring``
     - output of ``u_ring_reset_sync`` after its ``test_mode`` bypass
   * - top
     - ``clk_ft``
     - output of ``u_ft_reset_sync`` after its ``test_mode`` bypass

The flow finds the net by query from the port or from the last stage of the
synchronizer, never from a neighbouring register, because the nearest register
can be a synchronizer stage or a register on a reset that only some logic uses.
The tie loads of a group are dealt out over its tie cells in turn, so that no
spare cell has two inputs on one tie net. The tree
builder stops on a ``dont_touch`` flop, so the flow finds the spare flops by
name at the end of every stage and stops if one is missing, or if a flop's
reset pin does not reach its domain's reset through buffers only. Spare flops stand
outside the scan chains, and a flop that an ECO puts to use stays off them.
Scan stitching and the scan flush check leave out every instance with the
prefix and report the count.

A metal-only ECO cannot repair what it builds, so the weakest spare gate is
held to the 0.75 ns transition limit less the 20% repair margin. The weakest
is ``sg13g2_o21ai_1``, which reaches 0.6 ns at 37.0 fF at the slow corner. With
one 4 fF load it drives 190 um of the engine's densest wiring (Metal3,
0.174 fF/um) and 144 um of the top's (Metal5, 0.229 fF/um), as printed by
``scripts/transition_limit.py``. We allow about 10 um for the span of a group
and set the reach, the Manhattan distance from any standard cell to the centre
of a complete group, to 180 um in the engine and 140 um at the top. The groups
stand at the centres of a square grid over the rows where the logic stands,
with a pitch of 160 um in the engine and 120 um at the top. A cell at the
corner of a square is then one pitch from the point, which leaves 20 um for a
group to stand off its point on the nearest free sites. Extra groups stand at
the centres of ``u_issue`` and ``u_finish`` in the engine and of
``u_ring_node`` and ``u_output_merge`` at the top, where the likely fixes are.
The top's die-edge port buffer strips are left out of the grid and of the
reach. Their rows hold the port buffers and pin diodes in order and have no
room for a group. The channels between the engines have no rows.

The groups are placed after global placement and before detailed placement, on
free sites found by query near each point. The CI floorplan check holds the
placed engine to this plan, and ``make checks`` holds both final databases:
every group present and complete, unused spares tied and open, and every cell
within the reach. It lists the spares that a change under ``eco/`` uses.

Release 1.3 change
~~~~~~~~~~~~~~~~~~

Release 1.3 rounds ties to the even neighbour (see RTL freeze). It is made on
the routed release 1.2 engine by metal and via layers only, with the spare
cells above. The top's own layout does not change.

Release 1.4 builds that function whole from the RTL, and the stage below, its
make targets and files under ``eco/`` are retired. This section describes
release 1.3 as built from its commit, 076679f.

**Base.** The base is the release 1.2 layout of both levels. The layout stages
are those of release 1.2 and read the release 1.2 function: their file list is
the design's, with ``eco/base/yvec_accumulate.sv`` (the release 1.2 file) in
place of ``rtl/engine/yvec_accumulate.sv``. The new RTL therefore reaches
neither the base synthesis nor the top's synthesis stamp, and ``make base``
still builds the release 1.2 layout as it was. Sign-off, the testbench,
``levels``, ``equiv`` and ``rtl`` read the new RTL at both levels.

**Logic.** Of the two ways open in the plan we take the first: the finish
logic's load of ``total[11]`` is gated, so the existing range select stays in
use. Synthesis shares one inverter of ``total[11]`` between the adder and the
finish logic, so the load is found by tracing the cone of every load of
``total[11]``. The one whose cone reaches only the eight ``field[0]`` D pins
(``_24788_/A1`` in release 1.2, fed through the shared inverter) takes the new
net instead:

.. list-table::
   :header-rows: 1

   * - Net
     - Function
   * - zero detects
     - NOR of a pair of ``total`` bits, or an inverted single bit
   * - nonzero per group
     - NAND of two zero detects, inverted, NANDed with the third
   * - ``eco_even_keep_n``
     - ``o21ai``: NOT(``total[11]`` AND (nonzero A OR nonzero B)), which is
       NOT(``total[11]`` AND NOT tie), the finish load's inverted input

The detect is split over two anchor groups, the one nearest to ``total[11]``
and the finish load and the one nearest to the other bits. The six low bits
nearest the second go to it. A cell comes from its anchor group if its pins can
be reached, otherwise from the nearest free group. The second anchor's result
reaches the final gate through that group's ``buf_4``. A cell taken from a
farther group adds long nets of its own, and these are held to the same
transition bound as every new net.

**Stage.** ``make eco_engine`` runs ``eco/run.sh`` on the base engine's final
database, in rounds:

1. ``eco/patch.tcl`` finds the registers, the finish load and the spares by
   query, reconnects the spares and writes a DEF. No cell is added, removed,
   moved or resized. A spare pin is usable only where a Via1 can land with
   Metal2 spacing to the held wiring, because other nets' Metal2 runs over
   some open spare outputs.
2. ``eco/trim.py`` cuts the wiring of each net that lost a pin (the spare tie
   nets and the finish net) back to its remaining pins. A net whose remaining
   Metal2 still runs over a used spare pin is routed again whole, and so is
   each net that gained pins (the ``total`` bits), because the router leaves a
   new pin of a routed net open.
3. ``eco/route.tcl`` reads the DEF into a scratch session, holds every other
   net as special wiring, routes the touched nets on Metal1 to Metal3 and
   writes them out. The held wiring takes each via as its layers' rectangles,
   and the DEF's patch rectangles from a list that ``eco/trim.py`` writes,
   since a wire's paths in the database leave them out. Without the patches
   the router laid new wiring within spacing of them.
4. ``eco/splice.py`` puts their wiring into the patched DEF.
5. ``eco/final.tcl`` reads the result and checks it with the router's rule
   checker as ordinary wiring, over the box of the touched nets' pins. The
   router's own count in the scratch session is not used, since it holds
   false markers against special wiring. A fault at a used spare's pin makes
   the next round pass over that spare. Any other
   fault becomes a routing obstruction for the next round. A new net over
   the antenna ratio takes the nearest open spare diode. With no fault left,
   the stage refills (it adds nothing, as no cell moved), extracts and times
   the engine, and writes the final database, netlist and parasitics.

Every new net is held to the spare gates' 0.6 ns transition at the slow
corner, and the stage stops above it. ``eco/views.sh`` writes the views as the
base's are written and stops if a LEF pin differs from the base engine's.

**Sign-off.** The engine's configuration has a ``[frozen]`` table. It starts at
the base's final database and keeps ports, pins, outline, placement, base
layers and the clock tree. Metal1 to Metal4 and Via1 to Via3 may change. The
new wiring is on Metal1 to Metal3, but six touched nets lose Metal4 and Via3
pieces of their base wiring: the ``total`` bits routed again, the tie nets cut
back and the finish net.
``equiv`` compares with a synthesis of the new RTL (``make eco_synth``). The
top's database is written again from the base top's DEF (``make eco_top``),
because the frozen check refuses a byte copy of its start as the final layout
itself, and it is frozen whole against the base top's database. Its GDS merges
the changed engine, and its views and sign-off read the changed engine's
views.

Review changes
--------------

The second review of the plan changed the design in five places. The cases are
listed in "Yeoville-VEC design review" as S1 to S5.

- The engines and the core side of the ring node take a core reset that is
  asserted and released synchronously to ``clk_core`` (S1).
- After a core reset no set is live. Taps read as zero until the first switch,
  and every set that is not pending can be written (S2). The plan had made set 0
  live, even when it was half loaded or never written.
- The single status register became an outcome table with one entry per
  outstanding command, held until retired (S3).
- After a reset of either side, each side of the crossing stays closed until it
  has seen the other side's handshake signal low (S4).
- After a ring reset the node drops words until a frame start instead of passing
  them on, and a new ``sof`` drops an unfinished frame (S5).

RTL freeze
----------

RTL freeze is declared at commit 754070a, the last change to ``rtl/`` up to
release 1.2. At that RTL the testbench covers 100% of the lines and 99.0% of
the branches of the top (the two test-mode arms of the reset bypasses are not
reached) and 100% and 98.9% of the engine (run r02). Coverage runs in CI from
freeze on. After freeze an RTL change needs a reason from a report, a review or
a failing test. The die outline joined the locked limits at freeze. Each level's
sign-off limits hold a die-area goal of 790,000 um2 for the engine and
3,950,000 um2 for the top (see `Die outline`_).

Release 1.3 changes the rounding after freeze, at commit 9564e0d. Ties now
round to the even neighbour instead of up. The reason is a functional request
of release 1.3, because rounding every tie up biased ties by half an LSB. The
tie test on bits 10:0 of the total gates bit 0 of the shifted total at the
output of ``u_accumulate``, so it reaches only the in-range data input of the
bit-0 saturation. The change is made by metal and via layers on the release
1.2 layout (see Release 1.3 change).

Commit 5585f72 changes the RTL of both levels after freeze, because three rules
of "Yeoville-VEC interface" failed: a switch reached a symbol-start vector
accepted before it (section Tap memory and tap sets), a command ended by
``CORE_RESET`` could execute after a short core reset (section Clocks and
resets), and reply bits were loaded from asynchronous sources (section Register
ring). The first two fail the testbench's ``switch_order`` and ``core_pulse``
tests on the earlier RTL. The third cannot be seen in simulation and was found
in the RTL. Both levels are laid out anew.
