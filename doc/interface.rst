Sandfly-BDM interface
=====================

The block has a sample input on the west edge, a decision output on the east
edge, and an AXI4-Lite configuration port, clocks and resets on the north edge.
The test ports sit on the south edge. Every input is registered before any
logic and every output leaves a register, with three exceptions. ``dec_ready``
drives only the enables of the output skid buffer, and ``axil_bready`` and
``axil_rready`` only the enables of the response registers. The AXI4-Lite
readies and response valids are registers gated by the synchronized control
reset, so that the port is quiet while the control domain is in reset and can
accept its first transfer at the edge it leaves reset.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Use
   * - ``core_clk``
     - in
     - 1
     -
     - engine clock, 1.0 GHz
   * - ``ctl_clk``
     - in
     - 1
     -
     - configuration clock, ``core_clk`` divided by two, edge-aligned
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``ctl_rst_n``
     - in
     - 1
     - async
     - control domain reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``core_clk``
     - sample valid, no ready
   * - ``smp_data``
     - in
     - 32
     - ``core_clk``
     - sample word
   * - ``dec_valid``
     - out
     - 1
     - ``core_clk``
     - decision valid
   * - ``dec_data``
     - out
     - 16
     - ``core_clk``
     - decision word
   * - ``dec_ready``
     - in
     - 1
     - ``core_clk``
     - framer ready
   * - ``axil_awvalid``, ``axil_awready``, ``axil_awaddr``
     - in, out, in
     - 1, 1, 13
     - ``ctl_clk``
     - write address
   * - ``axil_wvalid``, ``axil_wready``, ``axil_wdata``, ``axil_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``ctl_clk``
     - write data
   * - ``axil_bvalid``, ``axil_bready``, ``axil_bresp``
     - out, in, out
     - 1, 1, 2
     - ``ctl_clk``
     - write response
   * - ``axil_arvalid``, ``axil_arready``, ``axil_araddr``
     - in, out, in
     - 1, 1, 13
     - ``ctl_clk``
     - read address
   * - ``axil_rvalid``, ``axil_rready``, ``axil_rdata``, ``axil_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``ctl_clk``
     - read data
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, selects the reset ports in place of the synchronizers
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 8
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - chain outputs (driven by the stitched chains, low in the RTL)

Samples
-------

A sample is taken at every ``core_clk`` edge at which ``smp_valid`` is high.
There is no backpressure.

.. list-table:: ``smp_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 11..0
     - I, two's complement
   * - 23..12
     - Q, two's complement
   * - 27..24
     - channel
   * - 29..28
     - kind: 0 gap, 1 idle, 2 preamble, 3 payload
   * - 30
     - ``first``: first symbol of a burst or idle span
   * - 31
     - ``last``: last symbol of a burst or idle span

Decisions
---------

A word is transferred at each ``core_clk`` edge at which ``dec_valid`` and
``dec_ready`` are both high. ``dec_valid`` and ``dec_data`` hold until then. The
words of one channel leave in symbol order. Words of different channels
interleave in the order the engine processes their spans.

.. list-table:: ``dec_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 5..0
     - symbol bits (see the slicer table in :doc:`specification`)
   * - 7..6
     - the channel's ``MODULATION`` value as sampled at the pick: 0 QPSK,
       1 16-QAM, 2 64-QAM, 3 (sliced as 64-QAM)
   * - 11..8
     - channel
   * - 12
     - ``first``: first word of the burst
   * - 13
     - ``last``: decision of the burst's last symbol, or the aborted word
   * - 14
     - ``aborted``: the burst was cut, symbol bits are zero
   * - 15
     - 0

Each burst that sends a word sends exactly one word with ``first`` set, its
first, and ends with a word that has ``last`` set, except across a core reset:
a burst whose words had started before the reset sends nothing more, and its
symbols after the reset are never decoded. A framer that is not reset with the
core domain therefore treats a word with ``first`` set as the end of any
unfinished burst of that channel, and counts that burst as aborted.

Configuration
-------------

The AXI4-Lite port uses 13-bit byte addresses and 32-bit data and has no
protection signals. Writes take their address and data in any order and answer
once both have arrived. A write and a read can be in progress at once. Every
write must set all four ``axil_wstrb`` bits, and a write with a strobe low is
ignored and answered SLVERR. An address outside the map reads zero and answers
SLVERR, as does an address that is not a multiple of four. A write to a
read-only register is ignored and answered OKAY. Registers and window halves are
32 bits. Bits to which the address map gives no field read as zero, and writes
to them are ignored. Each of AW, W and AR is registered at the port, and its
ready is high at most every second ``ctl_clk`` cycle. ``axil_bready`` and ``axil_rready``
drive only the enables of the response registers.

.. list-table:: Address map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - R
     - 0x42444D31
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``, bit 1 ``ADAPT_INGRESS``, bit 2 ``ADAPT_EQ``,
       bit 3 ``ADAPT_PRED``
   * - 0x008
     - ``MU``
     - RW
     - 0
     - bits 3..0 ``mu_a``, bits 11..8 ``mu_w``, bits 19..16 ``mu_b``
   * - 0x00C
     - ``MODULATION``
     - RW
     - 0
     - bits ``2c+1..2c`` modulation of channel *c*
   * - 0x010
     - ``LAG_CLEAR``
     - RW
     - 0
     - writing 1 to bit *c* clears channel *c*'s lags and idle count; the
       bit reads 1 until the clear is done
   * - 0x014
     - ``STATUS``
     - R
     - 1
     - bit 0 core reset indication (the core domain in reset, and three
       ``core_clk`` cycles after), bit 1 engine busy, bit 2 some record waiting
   * - 0x020
     - ``DISCARDED``
     - R
     - 0
     - samples discarded, 16 bits, saturating
   * - 0x024
     - ``DROPPED``
     - R
     - 0
     - pieces dropped after an abort, 16 bits, saturating
   * - 0x028
     - ``ABORTED``
     - R
     - 0
     - bursts aborted, 16 bits, saturating
   * - 0x02C
     - ``SKIPPED``
     - R
     - 0
     - idle spans skipped or cut short, 16 bits, saturating
   * - 0x1000 .. 0x17FF
     - filter-state window
     - RW
     -
     - word *w* at ``0x1000 + 8*w``, low half at +0 and high half at +4
   * - 0x1800 .. 0x1FFF
     - lag window
     - RW
     -
     - word *w* at ``0x1800 + 8*w``, low half at +0 and high half at +4

The counters and ``STATUS`` bits 1 and 2 live in the core domain. They read
zero while the core reset indication is high.

RAM windows
^^^^^^^^^^^

Both windows reach 64-bit RAM words through one pair of holding registers. A
read of a low half reads the RAM word, returns bits 31..0 and keeps bits 63..32.
A read of a high half returns the kept bits without a RAM access. A write of a
high half is kept, and a write of a low half writes the kept high half together
with the new low half in one RAM write. Firmware therefore reads a word low half
first and writes it high half first.

.. list-table:: Filter-state words of channel *c* (word ``16c + i``)
   :header-rows: 1

   * - *i*
     - Bits 31..0
     - Bits 63..32
   * - 0 .. 11
     - tap ``2i``: I in 15..0, Q in 31..16
     - tap ``2i+1``, same layout
   * - 12
     - ``v[n-1]``: I in 11..0, Q in 23..12
     - ``v[n-2]``
   * - 13
     - ``v[n-3]``
     - ``v[n-4]``
   * - 14
     - idle symbols summed into the lags
     - 0
   * - 15
     - LFSR state in 6..0
     - 0

Taps 0 to 23 are ``a1`` .. ``a8``, ``w0`` .. ``w11`` and ``b1`` .. ``b4``. Words
12, 13 and 15 are the engine's saved burst state. The engine writes zero into
the bits for which the table names no field. Lag word ``16c + k`` holds lag
*k* of channel *c*, I in bits 31..0 and Q in bits 63..32.

The RAMs are not cleared by a reset. Firmware writes the taps of every channel,
clears the lags and word 14, and then sets ``ENABLE``.

Where requests meet
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - engine and window on one filter-state or lag RAM cycle
     - The engine goes first, and the window access waits for a free cycle.
       Each RAM word is read or written whole.
   * - window write to a tap word of a channel whose record is in progress
     - The RAM is written, and the engine's write-back at the end of the record
       overwrites it. Firmware changes taps only for channels with no unfinished
       record.
   * - ``LAG_CLEAR`` for a channel whose idle span is in progress or in its end
       sequence (its lag words are written up to *E*\ +38, word 14 later when
       a start sequence holds the filter-state port)
     - The clear is applied after that span's lag addition, never between its
       words. Otherwise it is applied in free RAM cycles at once. The span in
       progress of one channel and the end sequence of another hold both
       channels.
   * - window write to a lag word or word 14 of a channel whose lag addition is
       running
     - A write that lands between the addition's read and write of that word is
       overwritten by the addition.
   * - window read, window write and ``LAG_CLEAR`` outstanding together
     - The window serves one RAM job at a time. A read sees every window write
       whose response came before the read's AR transfer, and every
       ``LAG_CLEAR`` whose bit read 0 before that transfer. The order of
       requests outstanding at the same time is otherwise not fixed. A clear
       that has started finishes even if the engine's lag addition for that
       channel becomes due, because that addition comes at least 56 cycles
       later.
   * - writer and reader on one sample RAM
     - The reader goes first. The write waits in a two-entry holding stage of
       that RAM and goes in at the next free cycle, and a read of a word that is
       still held returns the held data. No slot is ever stalled.
   * - write to ``CTRL``, ``MU`` or ``MODULATION`` while the engine runs
     - The engine samples them when it picks a record, so the record in
       progress keeps the values it started with. A write is in force for the
       picks after the edge at which its response is given.
   * - window access while the core domain is in reset
     - The control domain sees the core reset indication at every ``ctl_clk``
       edge from the one after the core domain enters reset to the fourth
       ``core_clk`` edge after its last edge in reset. A low-half access whose last
       transfer (AR, or the later of AW and W) is taken at such an edge, or
       that is unanswered at one, is answered SLVERR, and a read returns zero.
       An access taken at such an edge does not touch the RAM, and a write
       already under way may have been carried out, whole (see Resets). A
       high-half access is refused likewise when the edge at which its
       response is given (``axil_bvalid`` or ``axil_rvalid`` rises) sees the
       indication, and a refused high-half write is not kept. A refused access
       leaves both kept halves as they were. Accesses taken later are served
       normally.

Resets
------

While the control domain is in reset, ``axil_awready``, ``axil_wready``,
``axil_arready``, ``axil_bvalid`` and ``axil_rvalid`` are low, so the port takes
no transfer and gives no response. The port takes its first transfer at
``ctl_clk`` edge 3 after ``ctl_rst_n`` rises. A response that was pending when
the domain entered reset is never given.

A control reset can cut a window access that firmware has started. The outcome
depends on how far the access had come at the edge at which the domain enters
reset:

.. list-table:: Window access cut by a control reset
   :header-rows: 1

   * - Progress at that edge
     - Low-half write
     - Low-half read
   * - Address or data not yet taken
     - Dropped, the RAM word keeps its value
     - Not made
   * - Address and data taken, no response given
     - Carried out or dropped, either way whole
     - Made or not, the response is lost
   * - Response given
     - Carried out
     - Made

In the middle row the request may or may not have reached the core domain,
because the time a window access takes is not fixed here. A read never changes
a RAM word. The reset also clears both kept halves. A high half written before
the reset is lost, so a low half written after it alone writes zero into bits
63..32, and a high half read after the reset returns zero until a low half has
been read. Firmware that was writing a word when the control domain was reset
therefore writes both halves again.

A core reset that comes while a window access is under way, before it is
answered, makes the answer SLVERR, as for an access made during the reset,
however short the reset. Only a response given at the edge at which the core
domain enters reset, or earlier, is OKAY. A write answered SLVERR may still have
been carried out, whole, because it can reach the RAM before the core domain
enters reset, or at that edge, and be answered after it. Firmware therefore
writes the word again after any SLVERR from a window. The engine's own RAM
writes that a core reset cuts are described under clocks and resets in
:doc:`specification`.

A core reset leaves a ``LAG_CLEAR`` request standing, so a clear that the reset
cuts is made again, whole, after the reset, and its bit reads 1 until then. A
control reset drops a clear that has not yet started in the core domain, and a
clear that has started there finishes.
