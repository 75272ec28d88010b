Yeoville-VEC interface
======================

Yeoville-VEC takes one vector of eight 16-bit line samples per band and sample
period, and returns it with the far-end crosstalk of the seven other lines
precompensated by four-tap FIR filters. This note gives what is seen at the
ports of ``yvec_top`` and of the band engine ``yvec_engine``, the registers of
the ring node, and the outcome wherever two requests can meet on one address or
resource. The arithmetic is defined once, in `Precoding`_, and the reference
model in ``model/`` implements exactly that.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reset
     - Logic
   * - ``clk_core``
     - 7.5 ns
     - ``rst_core_n``
     - engines, input distribution, output merge, core side of the ring node
   * - ``clk_ring``
     - 40 ns
     - ``rst_ring_n``
     - ring side of the ring node
   * - ``clk_ft``
     - 10 ns
     - ``rst_ft_n``
     - feed-through

The three clocks are asynchronous to each other. Every reset is active low,
asserted asynchronously and released through a two-stage reset synchronizer in
its own domain. In shift mode (``test_mode`` and ``scan_en`` high) every clock
runs at 40 ns and ``test_mode`` bypasses the reset synchronizers and opens the
clock gates. In functional mode both are low.

The engines do not see ``rst_core_n`` directly. The top passes them a copy of
the core reset that is asserted and released synchronously to ``clk_core``,
two edges after the synchronized core reset asserts and two edges after it
releases (four edges after the pin rises), because the engines' SRAM address
and control registers must only change on a clock edge. The engines keep
``vec_in_ready`` and ``vec_out_valid`` low while their reset is asserted. An asynchronous assertion
could move the SRAM pins inside the macro's setup and hold window and damage
taps that survive the reset.

Each domain can be reset alone. The table gives what a reset of one domain does.

.. list-table::
   :header-rows: 1

   * - Reset
     - Own domain
     - Other domains
   * - ``rst_core_n``
     - Input skid buffer, distribution, engines, merge and output skid buffer are
       emptied, vectors in flight are lost, every history holds zeros, no tap
       set is live in any engine and no switch is pending. ``s_axis_tready`` and
       ``m_axis_tvalid`` are low while the reset is asserted. SRAM contents are
       kept.
     - The ring node sets ``CORE_RESET_FLAG`` as soon as the pin falls, flushes
       its queue (every queued or sent command ends with result
       ``CORE_RESET``) and refuses tap commands until the flag is cleared by a
       ring write (see `Register ring`_ for the first refused reply). The
       feed-through is not affected.
   * - ``rst_ring_n``
     - The node forwards no word while the reset is asserted. Afterwards it
       drops every incoming word until one with ``ring_in_sof`` high, which it
       forwards as the start of a frame. Sequence number, outcome table and
       ``SCRATCH`` are cleared, and ``CORE_RESET_FLAG`` is set.
     - A command already passed to the core side is completed there, unchanged,
       and its outcome is lost. No command is executed twice or changed.
   * - ``rst_ft_n``
     - ``ft_out_data`` is zero while the reset is asserted and until the first
       word that entered after the release reaches the output.
     - None.

A port whose logic is in reset accepts no transfer. The crossing between
``clk_ring`` and ``clk_core`` keeps its command and outcome data registers out
of reset, so a reset of either side can drop a command but never change one.
After a reset of either side, neither side starts a new handshake until it has
seen the other side's handshake signal low through its synchronizer, so a
command whose acknowledge was lost is never executed again. After a core reset
the core side also waits until the ring side reports, through a synchronizer,
that it has flushed its queue and withdrawn its request. A request raised before
the ring side saw the reset is therefore never taken, however short the pulse.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk_core``
     - eight samples, lane ``i`` in bits ``16*i+15:16*i``, two's complement
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk_core``
     - beat offered
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk_core``
     - input skid buffer has room; driven by a flip-flop
   * - ``s_axis_tid``
     - in
     - 2
     - ``clk_core``
     - band, which selects the engine
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk_core``
     - first vector of a symbol for this band
   * - ``m_axis_tdata``
     - out
     - 128
     - ``clk_core``
     - precompensated samples, same lane order
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk_core``
     - result offered
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk_core``
     - downstream accepts
   * - ``m_axis_tid``
     - out
     - 2
     - ``clk_core``
     - band of the result
   * - ``m_axis_tuser``
     - out
     - 1
     - ``clk_core``
     - copy of the input vector's ``s_axis_tuser``
   * - ``ft_in_data``
     - in
     - 160
     - ``clk_ft``
     - upstream bus of the line DSP, not interpreted
   * - ``ft_out_data``
     - out
     - 160
     - ``clk_ft``
     - ``ft_in_data`` two cycles later
   * - ``ring_in_valid``, ``ring_in_sof``, ``ring_in_data``
     - in
     - 1, 1, 32
     - ``clk_ring``
     - register ring from the previous node
   * - ``ring_out_valid``, ``ring_out_sof``, ``ring_out_data``
     - out
     - 1, 1, 32
     - ``clk_ring``
     - register ring to the next node
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - both low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 29, 29
     - chain's own clock
     - scan chains; bits 0 to 23 are the engines' (engine ``e`` uses
       ``6*e`` to ``6*e+5``), bits 24 to 26 the top's ``clk_core`` chains, bit
       27 its ``clk_ring`` chain and bit 28 its ``clk_ft`` chain
   * - ``clk_core``, ``clk_ring``, ``clk_ft``
     - in
     - 1 each
     -
     - clocks
   * - ``rst_core_n``, ``rst_ring_n``, ``rst_ft_n``
     - in
     - 1 each
     -
     - resets, active low

When ``m_axis_tvalid`` is low, ``m_axis_tdata``, ``m_axis_tid`` and
``m_axis_tuser`` are zero. When ``ring_out_valid`` is low, ``ring_out_sof`` and
``ring_out_data`` are zero. ``scan_out`` is only meaningful in shift mode.

Sample streams
--------------

A beat is accepted on the rising edge of ``clk_core`` at which
``s_axis_tvalid`` and ``s_axis_tready`` are both high. ``s_axis_tready`` means
only that the two-entry input skid buffer has room. A beat whose engine cannot
take it waits at the head of the skid buffer and holds back the beats behind it,
whatever their band. This head-of-line blocking is intended, because the line
DSP sends the bands in turn at the sample rate.

Each engine holds one waiting vector while it computes the current one. It
starts a vector only when its two-entry output buffer has room for the result,
counting the vectors still in its pipeline, so backpressure on
``m_axis_tready`` fills the output buffers, then the holding registers, then the
skid buffer, and no result is lost.

The merge takes finished vectors from the four engines round-robin. Results of
one band leave in the order their vectors were accepted. The order between
bands follows completion and is free.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Issue cycles per vector
     - 32 (8 victims times ``ceil(28/LANES)`` words at ``LANES`` = 7)
   * - Issue cycles per vector while taps load
     - at most 33
   * - Latency, in ``clk_core`` edges from the edge that accepts the vector at
       ``s_axis`` to the edge that sets the result's ``m_axis_tvalid``, without
       contention
     - 45 cycles by design, at most 49
   * - Sample period of the line DSP
     - 34 cycles

Precoding
---------

For band ``b``, let ``x[n][l]`` be sample ``l`` of the ``n``-th vector accepted
for that band since the last core reset, with ``x[m][l] = 0`` for ``m < 0``. For
victim line ``v`` the disturbers are indexed ``j = 0..6``, where disturber ``j``
is line ``j`` if ``j < v`` and line ``j + 1`` otherwise. ``t[v][k][j]`` is the
12-bit two's-complement tap for victim ``v``, lag ``k`` (0 to 3) and disturber
``j``, with 11 fraction bits, taken from the set that is live for the vector.
The result is::

   acc = x[n][v] * 2^11 + sum over k = 0..3, j = 0..6 of t[v][k][j] * x[n-k][d(v,j)]
   r   = floor((acc + 2^10) / 2^11)
   y[n][v] = saturate16( r - 1 )   if acc mod 2^11 = 2^10 and r is odd
   y[n][v] = saturate16( r )       otherwise

where ``mod`` gives a remainder in ``0 .. 2^11 - 1`` and ``saturate16`` clips to
``-32768 .. 32767``. The sum is exact (33 bits are enough). When no set is live,
every tap reads as zero and ``y[n][v]`` equals ``x[n][v]``.

``acc / 2^11`` is rounded to the nearest integer before saturation. A tie, whose
fraction is exactly one half (``acc mod 2^11 = 2^10``), rounds to the even
neighbour (round half to even, or convergent rounding), so ties carry no bias.
Up to release 1.2 every tie rounded up, to ``r``. The two differ only at a tie
whose upper neighbour ``r`` is odd, and then by one LSB:

.. list-table::
   :header-rows: 1

   * - ``acc / 2^11``
     - ``y``, release 1.3
     - ``y``, release 1.2
   * - +0.5
     - 0
     - 1
   * - +1.5
     - 2
     - 2
   * - -0.5
     - 0
     - 0
   * - -1.5
     - -2
     - -1
   * - +32766.5
     - 32766
     - 32767
   * - +32767.5
     - 32767 (saturated from 32768)
     - 32767 (saturated)
   * - +32768.5
     - 32767 (saturated from 32768)
     - 32767 (saturated)
   * - -32767.5
     - -32768
     - -32767
   * - -32768.5
     - -32768
     - -32768
   * - -32769.5
     - -32768 (saturated from -32770)
     - -32768 (saturated)

Tap memory and tap sets
-----------------------

Each engine has two 256 x 48 single-port SRAMs. A word holds the taps of one
victim at one position. With ``LANES`` = 7 the word address is
``{set[2:0], victim[2:0], lag[1:0]}`` and lane ``j`` of the word holds
disturber ``j``. RAM A holds lanes 0 to 3 and RAM B lanes 4 to 6 (its bits 47:36
are written as zero). In general the 28 taps of a victim are numbered
``p = 7*lag + j``, and tap ``p`` lies in word ``p / LANES`` at lane
``p mod LANES``. At 5 or 6 lanes a victim needs 6 or 5 words, a set is 64 words
(``{set[1:0], victim[2:0], word[2:0]}``) and only sets 0 to 3 exist.

An engine has at most one live set and at most one pending set. Both are owned
by the engine.

* After a core reset no set is live and none is pending, and the engine treats
  every tap as zero, with unchanged timing, until its first switch. Every set
  can then be written.
* A tap write is refused when it executes if its set is live (``REFUSED_LIVE``)
  or pending (``REFUSED_PENDING``). A refused write changes nothing.
* A tap read may address any set.
* A switch to set ``s`` makes ``s`` pending, replacing a pending set if there is
  one. A switch to the live set cancels the pending switch.
* At each vector start the engine checks the vector's ``first`` flag (from
  ``s_axis_tuser``). When a switch executes with no set pending, the pending
  set becomes live at the start of the first vector with the flag set that was
  accepted on ``s_axis`` at or after the ``clk_core`` edge at which that switch
  executed. That vector and every later vector use the new set, and no set is
  pending. A vector accepted earlier uses the live set even when it starts
  after the switch. All 32 reads of a vector use one set.
* A switch that replaces a pending switch, or repeats it, takes effect from the
  first vector with the flag that the replaced one would have switched.
* A switch or write that executes in a cycle takes effect for vector starts in
  later cycles. A vector with ``s_axis_tuser`` high that is accepted after the
  outcome of its band's switch reads ``DONE`` is switched. One accepted before
  the switch frame reached the node is not. Between the two, either is correct.
  For a switch that replaces or repeats a pending one, these times are those
  of the switch that made a set pending when none was.
* Each band switches at its own next symbol start, so bands can switch one
  symbol apart. ``ENGINE_STATUS`` gives each band's live and pending sets.
* An address outside the memory (disturber 7, or set 4 to 7 at 5 or 6 lanes)
  gives ``BAD_ADDRESS`` and changes nothing, even when the set is live or
  pending. So does ``tap_cmd_op`` 3.
* A command served in the same cycle as a vector start that makes the pending
  set live is judged against the sets before that start, so a write to the set
  going live is refused as ``REFUSED_PENDING``.

The engine serves a tap command in a cycle in which it issues no read. A waiting
command is served before the next issue window starts, and never interrupts one,
so it waits at most 33 cycles and a vector takes at most 33 cycles while taps
load.

Register ring
-------------

The vectoring processor reaches the node over a daisy-chained ring on
``clk_ring``. Every word passes exactly one register in the node, so
``ring_out_*`` at an edge is ``ring_in_*`` of the previous edge, changed only as
below. Words with ``ring_in_valid`` low are idle and are not part of a frame.

A frame is three valid words: a header with ``ring_in_sof`` high, a data word
and a reply word, each with ``ring_in_sof`` low. Idle cycles may stand between
them. A word with ``sof`` high that arrives before a frame is complete starts a
new frame, and the unfinished frame is dropped by this node without being
executed. The node acts on a frame only when its reply word arrives.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``SERVED``
     - set by the node that served the frame
   * - 30:24
     - ``HOP``
     - nodes still to pass before the addressed one
   * - 23:20
     - ``OP``
     - 1 ``REG_READ``, 2 ``REG_WRITE``, 3 ``TAP_WRITE``, 4 ``TAP_READ``,
       5 ``SWITCH``, 6 ``ENGINE_STATUS``
   * - 19:18
     - ``BAND``
     - engine, for ops 3 to 6
   * - 17:15
     - ``SET``
     - tap set, for ops 3 to 5
   * - 14:12
     - ``VICTIM``
     - victim line, for ops 3 and 4
   * - 11:10
     - ``LAG``
     - lag, for ops 3 and 4
   * - 9:7
     - ``LINE``
     - disturber index ``j``, for ops 3 and 4
   * - 7:0
     - ``ADDR``
     - register address, for ops 1 and 2

A field that an op does not use is ignored, and so are bits 31:12 of the data
word of a ``TAP_WRITE``.

A header with ``SERVED`` low and ``HOP`` zero addresses this node. The node
forwards it with ``SERVED`` set, forwards the data word unchanged and replaces
the reply word. A header with ``SERVED`` low and ``HOP`` above zero is forwarded
with ``HOP`` one less. A served frame passes unchanged.

The data word carries the register value of ``REG_WRITE`` and, in bits 11:0,
the tap of ``TAP_WRITE``. The reply word returns the register value for
``REG_READ`` and otherwise ``{CODE[3:0], 20'b0, SEQ[7:0]}``:

.. list-table:: Reply codes
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 1
     - ``DONE``
     - register write done
   * - 2
     - ``QUEUED``
     - command queued with sequence number ``SEQ``
   * - 3
     - ``BUSY``
     - refused, the outcome entry for the next sequence number is in use
   * - 4
     - ``CORE_RESET``
     - refused, ``CORE_RESET_FLAG`` is set
   * - 5
     - ``BAD_OP``
     - refused, unknown ``OP``

While ``CORE_RESET_FLAG`` is set a command is answered ``CORE_RESET``, even when
its outcome entry is in use. An unknown ``OP`` is answered ``BAD_OP`` whether or
not the flag is set.

The node reads ``CORE_RESET_FLAG`` and the core reset through one
``clk_ring`` register each, so every reply word is loaded from registers. A
reply that leaves the node at the third ``clk_ring`` edge after ``rst_core_n``
falls, or later, reads ``CORE_RESET`` until the flag is cleared. A reply that
leaves at the first or second edge may read either code.

Commands (ops 3 to 6) are queued in order and executed one at a time in the
core domain. Sequence number ``s`` uses outcome entry ``s mod 4``. A command is
refused as ``BUSY`` if that entry has not been retired, so an outcome is held
until the processor retires it and at most four commands are outstanding.

.. list-table:: Node registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x00
     - ``ID``
     - R
     - ``0x59564543``
   * - 0x01
     - ``CONTROL``
     - R, W1C
     - bit 0 ``CORE_RESET_FLAG`` (a write of 1 clears it while the core is out
       of reset), bit 1 ``CORE_IN_RESET`` (read only, reads 1 only with bit 0
       set, and 0 from the fifth ``clk_ring`` edge after the pin rises)
   * - 0x02
     - ``QUEUE``
     - R
     - bits 7:0 next sequence number, bits 10:8 number of unretired entries
   * - 0x03
     - ``RETIRE``
     - W
     - bits 3:0 select entries to free; only entries whose outcome is done are
       freed; reads as zero
   * - 0x04 to 0x07
     - ``OUTCOME0`` to ``OUTCOME3``
     - R
     - bit 31 ``DONE``, bit 30 ``WAITING`` (queued or executing), bits 29:28
       read as zero, bits 27:24 ``RESULT``, bits 23:16 ``SEQ``, bits 15:0
       ``DATA``
   * - 0x08
     - ``SCRATCH``
     - R/W
     - 32 bits, no function
   * - other
     -
     - R
     - reads as zero; writes are ignored

A write to a read-only or unused address is ignored and answered ``DONE``.

``RESULT`` is 0 ``OK``, 1 ``REFUSED_LIVE``, 2 ``REFUSED_PENDING``,
3 ``BAD_ADDRESS`` or 4 ``CORE_RESET``. A command ended by ``CORE_RESET`` may or
may not have executed before the reset, and never executes after it, so the
processor repeats it. ``DATA`` is the tap of a ``TAP_READ`` whose ``RESULT``
is ``OK``, sign-extended to 16 bits, and for
``ENGINE_STATUS`` bit 7 live valid, bits 6:4 live set, bit 3 pending valid and
bits 2:0 pending set. A set field whose valid bit is low holds the last set
of its kind since the core reset, or zero if there was none. Otherwise
``DATA`` is zero.

The longest time from queueing a command (the reply word leaving the node) to
its outcome reading ``DONE`` is 3.2 us (80 ``clk_ring`` cycles) with four
commands queued. A command at the head of the queue reads ``DONE`` within 14
ring cycles:

* one edge to enter the queue and one to raise the request,
* 9 ring cycles until the acknowledge rises, which covers 45 ``clk_core``
  cycles: one for the phase between the clocks, three for the request
  synchronizer and the capture, two over the tap bus, at most 36 in the engine
  (see `Band engine ports`_), two for the response register and the
  acknowledge, and one to spare,
* three edges for the acknowledge synchronizer and the write of the outcome.

A later command waits for the handshake to return to idle. The acknowledge
falls about four ``clk_core`` cycles after the request, and the sender raises
the next request once the acknowledge synchronizer shows it low, so the next
request rises at most four edges after the previous outcome reads ``DONE``.
Each later command therefore adds at most 4 + 9 + 3 = 16 ring cycles, and the
fourth of four queued commands reads ``DONE`` within 14 + 3 x 16 = 62 ring
cycles, which leaves margin against the 80.

``SEQ`` in a reply other than ``QUEUED`` holds the next sequence number. A
retired entry reads with ``DONE`` and ``WAITING`` low. The ``LINE`` and
``ADDR`` fields share bit 7 because no op uses both.

Band engine ports
-----------------

The engine is placed four times. The top drives a shared input bus with one
valid per engine and a shared tap bus with one command valid per engine.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1, 1
     - clock and the synchronously asserted core reset
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 6, 6
     - scan
   * - ``vec_in_valid``, ``vec_in_ready``
     - in, out
     - 1, 1
     - vector handshake into the holding register
   * - ``vec_in_data``, ``vec_in_first``
     - in
     - 128, 1
     - vector and its symbol-start flag
   * - ``vec_in_backlog``
     - in
     - 2
     - number of this engine's vectors accepted upstream and not yet offered
       on ``vec_in`` (0 to 2), counted when a switch executes
   * - ``vec_out_valid``, ``vec_out_ready``
     - out, in
     - 1, 1
     - result handshake from the output buffer
   * - ``vec_out_data``, ``vec_out_first``
     - out
     - 128, 1
     - result and the flag of its input vector
   * - ``tap_cmd_valid``
     - in
     - 1
     - one-cycle command strobe; the next strobe comes only after the response
   * - ``tap_cmd_op``
     - in
     - 2
     - 0 read, 1 write, 2 switch
   * - ``tap_cmd_set``, ``tap_cmd_victim``, ``tap_cmd_lag``, ``tap_cmd_line``
     - in
     - 3, 3, 2, 3
     - tap address
   * - ``tap_cmd_data``
     - in
     - 12
     - tap to write
   * - ``tap_rsp_valid``
     - out
     - 1
     - one-cycle response strobe
   * - ``tap_rsp_status``
     - out
     - 2
     - 0 ``OK``, 1 ``REFUSED_LIVE``, 2 ``REFUSED_PENDING``, 3 ``BAD_ADDRESS``
   * - ``tap_rsp_data``
     - out
     - 12
     - tap read
   * - ``ctl_live_valid``, ``ctl_live_set``
     - out
     - 1, 3
     - live set
   * - ``ctl_pending_valid``, ``ctl_pending_set``
     - out
     - 1, 3
     - pending set

``vec_in`` and ``vec_out`` follow the AXI4-Stream valid and ready rules. With
nothing in flight and ``vec_out_ready`` high, ``vec_out_valid`` rises
9 + 8 x ceil(28/``LANES``) cycles after the edge that accepts ``vec_in`` (41 at
7 lanes). ``tap_rsp_valid`` is high at most 8 x ceil(28/``LANES``) + 4 cycles
after the edge that takes ``tap_cmd_valid`` (36 at 7 lanes).
