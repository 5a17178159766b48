Sandfly-BDM specification
=========================

Sandfly-BDM is the upstream burst demodulator for 16 SC-QAM channels of the
headend receiver. The channelizer delivers one symbol-spaced sample per channel
every 195.3 ns (5.12 Msym/s), which the block parks in a circular buffer per
channel. A shared engine of four complex multiply-accumulate lanes processes
the buffered samples one span at a time. On idle spans it adapts an ingress
prediction filter and measures the ingress spectrum as autocorrelation lags. On
bursts it whitens the samples with that filter, equalizes, subtracts the
residual interference predicted from past slicer errors and slices. Decisions
leave on the east edge towards the burst framer.

The block runs at 1.0 GHz (``core_clk``) with a 500 MHz configuration clock
(``ctl_clk``), and is closed flat on ASAP7 at the SS corner. The ports and the
register map are in :doc:`interface`. This document is the reference for the
RTL, the reference model (``model/``) and the testbench. Where it gives a rule
bit for bit or cycle for cycle, all three follow it exactly.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Function
   * - Sample writer
     - ``u_writer``
     - Registers the sample port, packs five symbols per 128-bit word and
       channel, writes the four sample RAMs, opens and closes spans, enforces
       the protected region
   * - Scheduler
     - ``u_sched``
     - Span queues, span selection, slot sequencer, engine state
   * - Sample reader
     - ``u_reader``
     - Reads sample words, unpacks symbols, supplies history before a span
   * - Sample RAM arbiter
     - ``u_ram_arb``
     - Gives the reader each sample RAM first and holds the writer's writes
       that meet a read
   * - Engine
     - ``u_engine``
     - Register file, tap bank, four lanes, lane sum, LMS update path,
       predictor first tap and slicer, lag bank
   * - Decision output
     - ``u_dec_out``
     - Output FIFO and registered valid/ready skid buffer at the east edge
   * - Configuration
     - ``u_cfg``
     - AXI4-Lite slave on ``ctl_clk``, control and status registers, windows
       onto the filter-state and lag RAMs
   * - Reset synchronizers
     - ``u_core_rst_sync``, ``u_ctl_rst_sync``
     - Two-flop synchronizers that sample the port on the clock for assertion
       and release alike, with no asynchronous clear

Number formats
--------------

Samples, whitened samples, slicer inputs, decisions and errors are complex
12-bit two's-complement values (I and Q each in -2048..2047). Taps are complex
16-bit values with 13 fractional bits, so 1.0 is 8192. Products are formed at
full width and accumulated in 32-bit two's-complement registers that wrap.

Three functions are used below. All shifts of signed values are
arithmetic.

* ``rnd13(a)`` is ``(a + 4096) >> 13``, computed without overflow. This rounds
  half up.
* ``sat12(a)`` clamps to -2048..2047, and ``sat16(a)`` to -32768..32767.
* ``sat32(a)`` clamps to -2^31..2^31-1.

A complex product ``p * q`` is ``(pI*qI - pQ*qQ) + j(pI*qQ + pQ*qI)`` and
``conj(q)`` negates ``qQ``. Every function applies to I and Q separately unless
it is a product.

Sample and decision words
-------------------------

The sample word on ``smp_data`` and the decision word on ``dec_data`` are given
bit by bit in :doc:`interface`. The kind field of a sample is 0 for a gap, 1 for
idle, 2 for preamble and 3 for payload.

Spans
-----

A span is a run of symbols of one channel that the engine processes as a unit.
A *burst* is opened by a symbol of kind preamble or payload with ``first`` set
and ends with the symbol that has ``last`` set. Its preamble symbols come before
its payload symbols. An *idle span* is opened by an idle symbol with ``first``
set and ends with the next symbol of the span that has ``last`` set, whatever
its kind. Gap symbols, and
symbols that arrive while no span is open, are stored as history only.

The writer cuts spans into *pieces* of at most 128 symbols. The 128th symbol of
a piece closes it, and the next written symbol of the same span opens the next
piece. The pieces of one burst share taps and delay lines. Each idle piece is
processed as an idle span of its own.

A span also closes when, while it is open:

* a gap symbol arrives (an idle span closes normally, a burst is aborted),
* a symbol with ``first`` set arrives (the open idle span closes normally, an
  open burst is aborted), and the new symbol opens its own span.

The last symbol of a piece, whichever rule closes it, is the last symbol
written to it.

A closed piece becomes a *span record* in its channel's queue: channel, start
position, length (1 to 128), burst or idle, first piece, last piece, aborted,
and the number of valid history symbols (below). The queue holds at most four
records of a channel, counting the record of the open piece and the one in
progress. When a record of channel *c* is queued, every idle record of *c* that
is still waiting is removed and counted as skipped (``SKIPPED``). A channel's
queue therefore holds at most one idle record, at its tail.

Sample buffer
-------------

Each channel owns a circular region of 320 symbol positions, 64 words of five
symbols. Its write pointer starts at 0 after the core reset and advances by one
for each symbol written. Channel *c* uses sample RAM *c*/4, words
``64*(c mod 4)`` to ``64*(c mod 4)+63``. Position *p* is word ``p/5``, slot
``p mod 5``.

.. list-table:: Sample RAM word (128 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - ``24*i+11 .. 24*i``
     - symbol *i* (0 to 4), I
   * - ``24*i+23 .. 24*i+12``
     - symbol *i*, Q
   * - ``120+i``
     - symbol *i*, bit 0 of its kind (1 for idle and payload, 0 for gap and
       preamble)
   * - 127..125
     - written as 0

The writer writes a channel's packing word when its fifth symbol arrives, and
also whenever a piece of that channel closes, so that a closed piece is wholly
in the RAM before its record is queued. A partial word is written again,
complete, when its fifth symbol arrives. Slots that have not been filled yet
are written as zero.

**RAM access.** The reader gets a sample RAM whenever it asks, because the
engine takes a record's history at fixed edges after the pick. A write that
meets a read of its RAM waits in a holding stage of two entries per RAM, and
the held writes go to the RAM in order in the next cycles that the reader leaves
free. A later write to that RAM queues behind them. A read of a word that is
still held returns the newest held write, so a held write counts as written,
also for the closing word of a record that is picked while the write waits.

The samples of one channel must arrive at least five cycles apart, in any order
among the channels. A channelizer that sends all 16 channels in consecutive
cycles once per symbol period (time-division order) is well inside this limit.
Two entries are enough, as follows. A sample makes at most one write, so the
four channels of a RAM write it at most ``L - floor(L/5)`` times in any *L*
consecutive cycles. The reader reads a RAM at edges *t*\ +1 and *t*\ +2 after a
pick at *t*, next at *t*\ +5 or later and then at least five cycles apart, and
its last read for the record before is at *E*\ -6 or earlier, so it takes the
RAM at most ``2 + floor(L/5)`` times in *L* cycles. The stage grows by one only
in a cycle with both a write and a read and shrinks by one in a cycle with
neither, so it never holds more than ``(L - floor(L/5)) + (2 + floor(L/5)) - L``
= 2 writes. With samples four cycles apart, writes could fill every cycle and
the stage would have no bound.

**Valid history.** Each channel counts the symbols written since the core reset,
saturating at 20. When a piece opens, the count before its first symbol is
stored in its record as *h*. Positions ``s-1`` down to ``s-h`` (start position
*s*, modulo 320) are valid history. The engine uses zero for every history
position before ``s-h``, so no span reads a RAM word that was written before
the reset.

An idle piece takes a different *h*: the number of idle symbols written
directly before its first symbol, saturating at 20. Each channel counts the
idle symbols it writes in a row, whether or not an idle span is open, and the
count restarts at zero with the core reset, with every written symbol of
another kind and with every discarded symbol of that channel (a discard leaves
a hole in time). The kind field decides, whatever span takes the symbol: an
idle-kind symbol inside an open burst counts, and a payload-kind symbol inside
an open idle span restarts the count. A dropped symbol leaves the count as it
is, since every drop follows a discard. An idle span after a burst therefore
starts with zero history in its ingress taps and lags, not with burst samples,
whose power can be a thousand times the ingress power and would throw the idle
step size off and add burst products to the lags. A later piece of a long idle
span gets full history from the piece before it, unless a symbol of another
kind or a discard fell among the 20 positions before it. Burst pieces keep the written-symbol count.

**Protected region.** A channel's *unfinished* records are the open piece, the
waiting records and the record in progress. A waiting idle record counts
towards the four records of the queue but not towards the protected region
(below). The protected region of a channel with unfinished records other than
a waiting idle record starts at the first position of the word that lies four
words before the word holding the start of its oldest such record, which
is 20 to 24 positions before that start, and runs up to the write pointer. It
starts on a word boundary because a partial word is written with zeros in its
later slots, and such a write must never reach a protected position. When the
region already covers all 320 positions, that is, when the write pointer stands
at the region's first position, a new symbol of that channel is discarded,
never written, and counted (``DISCARDED``). A record stops being unfinished at
the edge that ends its last slot.

A record in progress of 24 symbols or more gives up its history words once the
engine holds its history, from edge *t*\ +24 after its pick (or at once for a
direct continuation). Its channel's region then starts at the first position of
the word holding its start. A shorter record keeps its history words, because
the next record's history could otherwise reach in front of it.

A symbol is also discarded and counted when it would open a new piece while its
channel already holds four unfinished records.

**Waiting idle records.** An idle record yields to every burst record, so under
load it can wait for tens of thousands of cycles while its channel keeps
writing gap and burst symbols. Were its history and symbols protected, the
region would fill behind it and the next burst of its channel would be cut
although that burst's own pieces could be served in time. A waiting idle record
is therefore not protected. Its *limit word* is the word five words before the
word holding its start (one word before the first word its history would take).
When a symbol of its channel arrives at edge *k* (written, discarded or dropped)
and the write pointer, before that symbol, stands at the first position of the
limit word, the idle record, if it is still waiting after edge *k*, is removed
at edge *k*\ +2 and counted as skipped (``SKIPPED``), in the same order as the
removal by a new record (the pick happens first). A record picked at *k* or
earlier is already in progress, and one picked at *k*\ +1 or *k*\ +2 runs.
Either is protected as the record in progress. Either way no write reaches its history before it has finished:
the pointer needs five more symbols, at least 25 cycles, to leave the limit
word, and a partial write of the limit word changes only that word. Such a
record is picked before its history is overwritten or not at all; an idle
span that waits that long holds no news for the ingress taps anyway.

**Aborted bursts.** When a symbol of an open burst, or a symbol that would open
a burst or its next piece, is discarded, the burst is cut there:

* the open piece, if it holds symbols, is closed with the aborted flag set,
* otherwise a record of length 0 with the aborted flag set is queued,
* the later symbols of that burst (up to its ``last`` symbol) are not written.
  Each time one of them would have opened a piece, ``DROPPED`` counts one piece.
* ``ABORTED`` counts the burst.

If the queue is full when a length-0 aborted record is needed, the record is
held and queued as soon as an entry frees. While it is held, every symbol of
that channel that would open a span is discarded and counted, and a burst that
starts so is dropped without any decision word (``DROPPED`` counts its pieces).

A burst that ends without ``last`` (a gap or a ``first`` symbol arrives) is
closed as aborted in the same way, with no symbol discarded.

After the engine processes an aborted record it sends one more decision word
with ``aborted`` and ``last`` set (and ``first`` set if the burst had sent no
word yet), symbol bits zero, and the modulation sampled for that record. A
burst with no payload symbol sends no decision word unless it is aborted.

**Bursts across a core reset.** A core reset loses the buffered symbols, the
records and the per-channel word-sent flags, so a burst whose words had started
before the reset sends no further word, not even an aborted one; the decision
port cannot send while the domain is in reset. Its symbols that arrive after the
reset carry no ``first`` and find no open span, so they are stored as history
only and never decoded: the framer never receives the tail of a burst without
its head. Each channel's next burst after the reset starts with a word that has
``first`` set. The framer therefore treats a word with ``first`` set as the end
of any unfinished burst of that channel, which it counts as aborted (see
:doc:`interface`). Outside a core reset every burst that sent a word ends with
a ``last`` word.

**Order of events and corner cases.** These rules settle what the ones above
leave open.

* A symbol arriving at edge *k* is judged against the records as they stand
  after edge *k*. Its records join the queue at edge *k*\ +2. At any edge the
  pick happens first, then queuing, then the removal of waiting idle records.
* One symbol can close a piece and open another (a ``first`` symbol ending an
  open burst, for instance). Both records queue in that order. An idle record
  followed at once by a length-0 record is removed and counted as skipped.
* A gap symbol with ``first`` set is a plain gap. A symbol that is neither a gap
  nor a ``first`` symbol belongs to the open burst, and its stored kind bit
  decides between preamble and payload. An idle ``last`` symbol that is
  discarded still closes its idle span. Any other discarded symbol of an open
  idle span leaves the span open.
* A discarded idle opener opens no span, and the idle symbols after it are
  history only.
* A length-0 record takes the write pointer as its start and the written-symbol
  count as *h*, has ``first piece`` set if it stands for the burst's first
  piece, and stays unfinished from its pick *t* until *t*\ +8.
* Aborted records have ``last piece`` clear. Idle records have it set only when
  the span's ``last`` symbol closed them.
* A held length-0 record joins the queue at the first edge, no earlier than
  *k*\ +3, at which its channel holds fewer than four records. It can remove a
  waiting idle record.
* A burst that is dropped while a record is held counts its opener in
  ``DISCARDED`` and its pieces in ``DROPPED``. It is not counted in ``ABORTED``
  and sends no word.
* A cut burst keeps counting its symbols (written, discarded or dropped) in
  128-symbol pieces from its first symbol, and ``DROPPED`` counts each piece
  that would have opened after the cut. Dropped symbols are not counted in
  ``DISCARDED``.
* The word written at a piece close is written only if it holds a symbol of the
  closed piece.
* ``DISCARDED``, ``DROPPED`` and ``ABORTED`` count a symbol that arrives at edge
  *k* from edge *k*\ +3 (the writer registers the increment at *k*\ +2 and the
  count at *k*\ +3). ``SKIPPED`` counts a removed idle record three edges
  after its removal, and an idle span preempted at the slot boundary *S* from
  edge *S*\ +2. ``STATUS`` follows the engine by one edge.

Scheduler and engine timing
---------------------------

Cycle numbers count rising edges of ``core_clk``. A symbol *arrives* at edge *k*
when ``smp_valid`` is sampled high at edge *k* into the port register. The
record of a piece closed by a symbol that arrives at edge *k* can be picked by
the scheduler from edge *k*\ +3 on. A record closed by a gap or ``first``
symbol arriving at edge *k* is also available from edge *k*\ +3.

The engine is *free* or *busy*. While it is free and ``ENABLE`` is set, the
scheduler picks at every edge, in this order of preference:

1. A burst record at the head of a channel's queue, taking channels in
   round-robin order starting after the channel picked last.
2. Otherwise an idle record, in the same round-robin order.

A record picked at edge *t* starts its first slot at edge *t*\ +48. A slot lasts
8 cycles, or 16 for a preamble symbol. When the last slot ends at edge *E* the
engine is free again from edge *E* on, so the next record can be picked at *E*.
A span change therefore costs 48 cycles. Inside the engine the end of one record
(its last tap updates, write-back and lag addition) overlaps the start of the
next (tap load, history prefill and whitening).
The engine samples ``MODULATION``, ``MU`` and the adaptation enables of
``CTRL`` when it picks a record and holds them for that record.

**Direct continuation.** When the last slot of a burst piece ends at edge *E*,
the next piece of the same burst is already available at edge *E*, and no burst
record of another channel can be picked at *E*, that piece starts its first slot
at edge *E* with no span change. Its taps and delay lines carry over as if it
were the same piece, and its first slot takes the kind and value of its own
first symbol. A continuation writes nothing back: the words are written when a
piece ends without one. When a burst record of another channel can be picked at
*E*, the piece ends as if no next piece were queued, the scheduler picks at *E*
in round-robin order, and the next piece waits in its queue for its channel's
turn. A continuation therefore happens only where round robin would pick the
same channel again, and it never makes another channel wait longer. For
example, when the first piece of a long burst of channel 3 ends while channel 9
has a burst record waiting, channel 9 is picked at *E*, and channel 3's second
piece waits for its turn. The cut at 128 symbols (below)
makes the decisions the same either way.

**Idle preemption.** At each slot boundary *S* inside an idle span, if any burst
record is waiting, the idle span ends there (*E* = *S*). Its unprocessed
symbols are dropped, and ``SKIPPED`` counts the span once.

**Output backpressure.** A payload slot starts only if the output has a free
credit. The block holds eight credits. A payload slot takes one when it starts
and an aborted word takes one, and each credit returns with the transfer of its
word at the port (see the details below). The last slot of an aborted
piece needs two free credits. If no credit is free at the slot boundary *S*,
the slot waits, and the check is repeated at every later edge. Other slots are
never held.

**Length-0 aborted record.** It is picked like a burst record, its word reaches
the output register at edge ``max(t+4, T)`` (*T* as below), and the engine is
free again from edge *t*\ +8. It reads and writes no RAM, and the engine's end
of the record before it goes on undisturbed.

**Decision timing.** The decision word of a payload slot that starts at edge *S*
is loaded into the output register at edge ``max(S+11, T)``, where *T* is the
edge at which the previous word was transferred. The aborted word of a piece
whose last slot ends at edge *E* is loaded at ``max(E+4, T)``. A word is
transferred at the first edge after its load at which ``dec_ready`` is high.

**Scheduler details.**

* Round robin starts with channel 0 after a core reset.
* A credit returned at transfer edge *X* can serve a slot that starts at
  *X*\ +1 or later. The first slot of a record, and the first slot of a
  continued piece, can therefore start later than *t*\ +48 or *E* when it waits
  for a credit.
* The last slot of an aborted piece needs two free credits whatever its kind.
  The aborted word's credit is taken when that slot starts.
* A length-0 record is picked only if a credit is free, otherwise the round
  robin passes over it. Its credit is taken at the edge after the pick. If it
  is picked at the edge *E* that ends an aborted piece, the piece's word is
  pushed at *E*\ +3 and the length-0 word at *E*\ +4.
* Idle preemption happens only between two slots of an idle span, and only when
  ``ENABLE`` is set and a burst can be picked at that edge.
* Direct continuation needs ``ENABLE``. The configuration sampled for the first
  piece stays in force.
* The per-channel word-sent flag is set when a payload slot of that channel
  starts and cleared when a first-piece burst record of that channel is picked.

Signal processing
-----------------

The delay lines below are indexed by symbol: ``x[n-k]`` is the sample *k*
symbols before symbol *n* of the same channel, in buffer order.

Taps
^^^^

Each channel has 24 complex taps, stored in its 16 filter-state words (see
:doc:`interface`):

.. list-table::
   :header-rows: 1

   * - Taps
     - Filter
     - Words
   * - ``a1`` .. ``a8``
     - ingress prediction filter
     - 0 to 3
   * - ``w0`` .. ``w11``
     - equalizer
     - 4 to 9
   * - ``b1`` .. ``b4``
     - noise predictor
     - 10 and 11

A record loads all 24 taps when it starts and writes them back when it ends.
Tap updates of symbol *n* take effect from symbol *n*\ +2 on. Symbol *n*\ +1
still uses the taps that symbol *n* used, plus the updates of symbol *n*\ -1.
When a record ends without a direct continuation, all pending updates are
applied before the write-back.

**Pieces cut at 128 symbols.** A burst piece that is neither the burst's last
piece nor aborted ends at a cut. The tap updates of its last two symbols would
take effect only after its last symbol, so they are omitted, whether or not the
next piece follows by direct continuation. The taps written back are then the
ones its last symbol used, and a direct continuation goes on with those same
taps. Without the rule, symbol 129 of a burst would use newer taps when another
channel was served between the pieces (the write-back applies the pending
updates) than when the next piece followed directly, so a burst's decisions
would depend on the other channels' traffic. With it, a burst's decisions and
taps depend only on its own samples and the taps it started with. The last
piece of a burst and an aborted piece apply all pending updates as before, and
an idle piece never continues directly, so it applies them too.

Ingress filter
^^^^^^^^^^^^^^

For every symbol of an idle span or a burst::

   I[n] = sum(k=1..8) a_k * x[n-k]          (32-bit accumulation)
   u[n] = sat12(rnd13((x[n] << 13) - I[n]))

Idle spans
^^^^^^^^^^

For each idle symbol the lag bank adds ``x[n] * conj(x[n-k])`` to lag *k* for
k = 0..15, in 32-bit registers, and when ``ADAPT_INGRESS`` is set the ingress
taps are updated::

   a_k += (u[n] * conj(x[n-k])) >> mu_a      k = 1..8, then sat16

When the span ends, each lag word of the channel becomes
``sat32(lag word + bank)`` for I and Q, and the channel's idle count (word 14)
grows by the number of symbols processed, saturating at 2^32-1. The bank holds
up to 128 symbols of 2^23, so it never wraps.

Bursts
^^^^^^

For every burst symbol::

   Y[n] = sum(k=0..11)  w_k * u[n-k]        (32-bit accumulation)
   P[n] = sum(k=1..4)   b_k * v[n-k]        (32-bit accumulation)
   z[n] = sat12(rnd13(Y[n] - P[n]))         (difference at 33 bits)

For a preamble symbol the decision ``d[n]`` is the training symbol. The training
sequence comes from a 7-bit LFSR, loaded with 0x7F at the first symbol of a
burst. Each step shifts ``s = {s[5:0], s[6] ^ s[5]}`` and outputs the new bit.
A preamble symbol takes two steps, the first for I and the second for Q, and a
bit of 0 gives +1024 and a bit of 1 gives -1024. When ``ADAPT_EQ`` is set::

   e_w[n] = sat12(d[n] - rnd13(Y[n]))
   w_k   += (e_w[n] * conj(u[n-k])) >> mu_w    k = 0..11, then sat16

For a payload symbol ``d[n]`` is the slicer's decision on ``z[n]``, and a
decision word is sent. When ``ADAPT_PRED`` is set::

   e_b[n] = sat12(z[n] - d[n])
   b_k   += (e_b[n] * conj(v[n-k])) >> mu_b    k = 1..4, then sat16

In both cases the noise estimate ``v[n] = sat12(rnd13(Y[n]) - d[n])`` then
enters the noise delay line. Note that the ``b4`` update needs ``v[n-4]``, the
entry that ``v[n]`` replaces.

The slicer works on each of ``zI`` and ``zQ`` alone:

.. list-table::
   :header-rows: 1

   * - ``MODULATION``
     - Index
     - Level
     - Symbol bits
   * - 0 (QPSK)
     - ``(z + 2048) >> 11``, 0..1
     - ``2048*idx - 1024``
     - bit 0 I, bit 1 Q
   * - 1 (16-QAM)
     - ``(z + 2048) >> 10``, 0..3
     - ``1024*idx - 1536``
     - bits 1..0 I, bits 3..2 Q
   * - 2 or 3 (64-QAM)
     - ``(z + 2048) >> 9``, 0..7
     - ``512*idx - 1792``
     - bits 2..0 I, bits 5..3 Q

Unused symbol bits are zero.

History and span state
^^^^^^^^^^^^^^^^^^^^^^

A piece that starts at position *s* without a direct continuation reads 20
history positions ``s-20`` .. ``s-1`` (zero before ``s-h``). For a burst, the
whitened history ``u[s-12]`` .. ``u[s-1]`` is computed from them with the
loaded ``a`` taps, exactly as for a burst symbol. An idle span uses ``x`` history
for its ingress filter and lags. The noise history ``v[s-4]`` .. ``v[s-1]``, the
LFSR are zero and 0x7F for the first piece of a burst, and are restored from
words 12, 13 and 15 for a later piece. The scheduler keeps a flag per channel
that the current burst has sent a word, for the ``first`` bit. Because the ``a`` taps do not change during a burst, the recomputed
whitened history equals the values the previous piece used.

Slot schedule
-------------

.. list-table:: Work per symbol
   :header-rows: 1

   * - Span kind
     - Lane multiplies
     - LMS updates
     - Slots
   * - idle
     - 8 ingress, 16 lags
     - 8 ingress taps
     - 1
   * - preamble
     - 8 ingress, 12 equalizer, 3 predictor
     - 12 equalizer taps
     - 2
   * - payload
     - 8 ingress, 12 equalizer, 3 predictor (``b2`` .. ``b4``)
     - 4 predictor taps
     - 1

The register file holds only rounded 12-bit values: 8 raw samples, 12 whitened
samples and 4 noise estimates for a burst, or 16 raw samples for an idle span,
in entries 0 to 23. Entries from 24 up hold the next record's prefetched raw
history. Sums, ``Y[n]``, ``P[n]`` and the LMS error stay in full-width
registers. Delay lines rotate by pointer.

``RF_ENTRIES`` is 24. Every size from 24 to 40 gives the same cycle timing and
results, and the spare entries only take history that would otherwise wait in
the delay lines. The planned 32 entries were set against an estimate of 50,000
cells, but the first synthesis of the whole RTL at the slow corner gave more at
every size, so the smallest size was taken:

.. list-table:: Synthesis by register-file size (RTL of 508f019, slow corner, LVT; ``make rf-sizes``)
   :header-rows: 1

   * - ``RF_ENTRIES``
     - Cells
     - Cells of the register file
   * - 24
     - 73,066
     - 4,126
   * - 32
     - 73,724
     - 5,039
   * - 40
     - 76,158
     - 6,386

The register file is a small share of the block (5.6% of the cells at
synthesis). The writer and scheduler (about 21,600 cells) and the rest of the
engine (about 38,300, of which the lanes, tap banks and LMS path take 23,600)
hold most of it. :doc:`register_file` gives the cells by unit and the read
ports' slack.

The decision loop closes in one slot. With ``z[n]`` registered at edge *E*, the
slicer decision is registered at *E*\ +1, the noise estimate ``v[n]`` is written
through write port W2 at *E*\ +2 with the R6 read address registered at the same
edge, the operand is registered at *E*\ +3, three multiply stages end at *E*\ +6,
the sum with the ``b2`` .. ``b4`` partial at *E*\ +7, and ``z[n+1]`` at *E*\ +8.
There is no bypass around the register file. The schedule of every slot, cycle
by cycle, with the register-file map and the start and end sequences, is in
:doc:`slot_schedule`.

Admissible schedule and throughput
----------------------------------

Arrivals average 12.2 cycles per symbol over the 16 channels. A burst symbol
costs ``8 + 8f + 48/L`` cycles for preamble share *f* and mean span length *L*,
so the engine keeps up while preamble symbols are at most a quarter of burst
symbols and spans average 24 symbols or more (8 + 2 + 2 = 12 cycles).

In the worst admissible case all 16 channels close a 128-symbol piece that is
all preamble while an idle span runs. A direct continuation happens only when no
other channel has a burst record to pick, so it never delays a waiting record,
and a waiting record waits for at most one piece of every other channel. The
last channel waits
``15 * (48 + 128*16) + 64`` = 31,504 cycles, gains 162 symbols meanwhile, and
holds 20 + 128 + 162 = 310 of its 320 positions when its record is picked,
plus up to four positions of word alignment. Once its history is in the engine
the region shrinks by four words, so the 11 symbols that arrive while the
record is processed fit as well. The reference model's ``preamble_storm`` run,
with the bursts starting in the last slot of a word, reaches 312 of the 320
positions and discards no sample. Without the release of the history words the
same run discards a sample. The ``continuation_storm`` run gives every burst
128 preamble and 384 payload symbols, so that the channels picked first have
their next pieces queued while the others still wait. The first pieces run in
round-robin order, channel 15 reaches 313 of its 320 positions, and no sample is
discarded. Were those queued pieces continued directly, four channels would each
run a 1,024-cycle payload piece ahead of channel 15, which would then discard a
sample.

The throughput figure ``payload_msps`` is ``1000 * (N - 1)`` divided by the
number of cycles between the first and the last of *N* decisions of one
uninterrupted payload run of a buffered burst with ``dec_ready`` high. A burst
is buffered when all its pieces are queued before its first slot, and its run is
uninterrupted when no other channel has a burst record to pick as each of its
pieces ends. With an
8-cycle slot the figure is exactly 125.0.

Clocks and resets
-----------------

``ctl_clk`` is ``core_clk`` divided by two in the chip's clock unit and arrives
edge-aligned, so every path between the two clocks is timed as synchronous. The
configuration block reads core-domain status directly. A window access crosses
as a request level, raised by the control domain and held until it has seen the
core domain's acknowledge level, which falls again once the request has fallen.
The core domain also drives a core reset indication, high at every edge at which
the core domain is in reset and for the three ``core_clk`` edges after the last
of them. It is thus high for at least four ``core_clk`` cycles, so at least two
``ctl_clk`` edges see even a reset of one edge, and the control domain answers
SLVERR to every window access that is taken or still unanswered at such an edge
(see :doc:`interface`). ``STATUS`` bit 0 reads this indication.

Each reset port may fall and rise at any time and enters a two-flop
synchronizer in its own domain that samples it on the clock, for assertion as
well as release. The synchronizer flops have no asynchronous clear, so the
domain's synchronous resets change only two edges after the port and are timed
like any other data. (An asynchronous clear of the synchronizer would carry a
falling port straight to the synchronous reset inputs of the whole domain as an
untimed change: at that edge some flops would take the reset and others not,
and a request flag could survive with its address half cleared, for instance a
filter-state write under way when ``ctl_rst_n`` falls, or a tap write-back when
``core_rst_n`` falls, landing in another channel's words. No reset clears those
RAMs, so the damage would stay.) Each clock must run while its reset is low, and
the port must be sampled low at one rising edge at least.

Counting the first rising edge at which the reset port is sampled low as edge 1,
the domain is in reset from edge 3: it runs normally at edges 1 and 2, and its
registers take their reset values at edge 3 and after. Counting the
first rising edge at which the port is sampled high as edge 1, the domain leaves
reset at edge 3. Samples presented at edges 1 and 2 after ``core_rst_n`` rises
are lost, and the sample presented at edge 3 is accepted. Likewise the AXI4-Lite
port accepts its first transfer at ``ctl_clk`` edge 3 after ``ctl_rst_n`` rises.
At power-up the synchronizers are unknown until the port has been sampled low
at two edges.

While the core domain is in reset, samples are discarded and ``dec_valid`` is
low. While the indication is high, window accesses end with SLVERR and the
counters read zero. While the control
domain is in reset, the AXI4-Lite port accepts nothing and the registers return
to their defaults, which clear ``ENABLE`` so that the engine finishes the record
in progress and picks no other.

**Accesses cut by a reset.** A reset of one domain can come in the middle of an
access to the filter-state or lag RAM. Every such access either completes or
is dropped, and either way whole: a RAM word takes all 64 bits of its new value
or keeps its old value, and no other word or channel is written. No port takes
a transfer while the logic behind it is in reset. Below, *R* is the edge at
which the domain enters reset, edge 3 with the port low.

A control reset alone cuts firmware accesses through the windows. Their
outcome is given with the AXI4-Lite port in :doc:`interface`. The core domain
runs on, so a window access that has already reached it finishes there.

A core reset alone cuts the end sequence of a record. The end sequence writes
its words one at a time, and the RAM takes each of them at a fixed edge after
the end *E* of the last slot, one edge after the engine registers the request
(see :doc:`slot_schedule`). A word whose edge is *R* or earlier is written, and
a word whose edge comes after *R* is not written at all:

.. list-table:: End-sequence writes, with no start sequence sharing the filter-state port
   :header-rows: 1

   * - Word
     - RAM edge
   * - filter-state words 0 to 11 (taps), burst and idle
     - *E*\ +12 to *E*\ +23
   * - words 12, 13 and 15 (burst state)
     - *E*\ +24, *E*\ +25, *E*\ +26
   * - word 14 (idle count, read at *E*\ +3)
     - *E*\ +24
   * - lag word *k* (read at *E*\ +5+2\ *k*)
     - *E*\ +8+2\ *k*, so *E*\ +8 to *E*\ +38

A lag word is added whole from the value read, so a reset between its read
and its write leaves the old sum. A reset at *E* or earlier ends the record in
progress, and nothing of it is written. A reset in the middle of a write-back
therefore leaves the channel with the new values in the words written so far
and the values from before in the others. When a record picked at *E* or later
loads its taps during the end sequence, the start sequence goes first on the
filter-state port and the write-back words move to the cycles it leaves free.
Their edges then depend on both records, so the outcome at a given *R* is not
fixed here, only that each word is written whole or not at all.

Clock gating
------------

Registers that hold their value in most cycles sit behind clock gates of the
kit (``clock_gate``), each enabled whenever its registers may load and in
reset, so every register takes the same value at every edge as it would on the
free clock. The gates take ``scan_en`` on their test enable.

.. list-table:: Clock gates and their enables
   :header-rows: 1

   * - Registers
     - Enabled when
   * - lane registers, tap banks, lag bank, register-file entries, writer's
       sample slots, RAM arbiter's holding stages and forwarded data
     - the unit's own load condition (a lane while busy)
   * - each scheduler queue's four entries
     - a head was picked at the last edge, or a record joins at this edge
   * - each scheduler queue's held record
     - a length-0 record is held at this edge
   * - each SRAM's clock
     - the SRAM is accessed (``ce``)

The scheduler queues and the SRAM clocks were gated in release 1.1. The power
report of release 1.0 showed the 16 queues as the largest ungated registers
(2,640 bits, 3.3 mW at TT on the workload) and the SRAM macros drawing their
clock power at every edge although each is accessed in under 7% of cycles. An
SRAM whose clock is stopped keeps its read data, where the macro's model makes
it unknown after an edge without access. Only the start sequence's
``noise_hold`` loads such data (at start counts 15 and 17 of a record that
reads no filter state), and ``noise_data`` takes it only when the state was
read, so nothing uses it.

Floorplan
---------

The outline is fixed at 226.044 by 150.930 um, 4186 sites of 0.054 um by 559
rows of 0.270 um (34,116.8 um2), and the die and the core coincide. It was
derived once from the frozen netlist, for cells and SRAMs covering 52% of the
core at 1.5 to 1, wider east-west. The netlist has 10,682.7 um2 of standard-cell
footprint and 7,022.4 um2 of SRAM, 17,705.1 um2 together, so at 52% the core
needs 17,705.1 / 0.52 = 34,048 um2. At 1.5 to 1 that is a width of
sqrt(1.5 x 34,048) = 225.99 um, rounded up to 4186 whole sites, and a height of
226.044 / 1.5 = 150.70 um, rounded up to 559 whole rows. The frozen netlist
then starts at 51.9% utilization, and the floorplan check fails outside 51 to
53%. A new synthesis keeps the outline, so the SRAMs and pins that the
neighbours see stay where they are.

The four sample RAMs stand flush on the south edge as two pairs whose pins face
each other across a 16.2 um channel: S0 (mirrored), C1, S1, then S2 (mirrored),
C2, S3, with only a halo between S1 and S2. The lag RAM and the filter-state RAM
stack in one column against the back of S3, both mirrored so that their pins
face east into the engine. The placer puts the writer and the reader above the
sample RAMs and the engine over the eastern half, where the register file, the
lanes and the tap banks meet the small RAMs.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``smp_valid``, ``smp_data``
   * - east
     - ``dec_valid``, ``dec_data``, ``dec_ready``
   * - north
     - ``axil_*``, ``core_clk``, ``ctl_clk``, ``core_rst_n``, ``ctl_rst_n`` (the
       clocks and resets from x = 145.5 um, over the engine's registers)
   * - south
     - ``scan_*``, east of the SRAMs

Every pin has a fixed place on its edge, in an order that the block sets, which
the pin order table of :doc:`integration` gives pin by pin.

The supply grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 strap pairs
at 10.8 um, and M8 and M9 straps at 10.8 um that carry the chip's grid. The M9
straps are the block's supply pins. The SRAMs' M4 supply pins are joined from
the M5 straps. Signals stay on M1 to M7.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - ``core_clk`` 1.0 ns, ``ctl_clk`` 2.0 ns
     - ``scan_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - both 10 ns
     - ``scan_mode`` = 1

Every flop but the four synchronizer flops has a synchronous reset, so it maps
to a scan flop. No flop has an asynchronous set or clear. The synchronizer flops
stay off the chains. ``scan_mode`` selects the reset port in place of the
synchronizer output. The clock gates take ``scan_en`` on their test enable.
There are eight chains, each inside one clock domain and of about equal length,
stitched by placement and ordered again by clock leaf once the clock tree is
built (see the layout flow below).

In shift mode ``scan_en`` is timed like the other scan inputs, from its port to
every SE pin and clock-gate test enable, because the tester switches it between
shift and capture. Its budget lets it change from the clock edge (minimum delay
0) up to 4 ns after it (40% of the 10 ns test clock), both counted from the mean
clock arrival at the registers, as for every port. The tester's timing of
``scan_en`` therefore has to fall inside that window at the pin, and the
integration notes turn it into an arrival against the clock at the block's
pins. A change then reaches every SE pin well before the next edge, since the
tree's slowest branch takes a few hundred picoseconds. Hold is the binding side:
a change launched at the edge must not reach a flop whose clock arrives later
than the mean, so no SE pin may sit right behind the port buffer. The tree is
built by design repair from a port buffer, and the ECO stage repairs hold once
more under the shift SDC, which puts delay cells in front of the SE pins
nearest the port. Functional paths that shift mode times as well keep the hold
margin of the functional mode.

Spare cells
-----------

The base layers carry spare cells, so that a fix found after the masks are made
needs new metal masks only. The fixes we plan for are small: a gate added on an
enable, select or clear, a signal inverted or taken from another source, a
two-input mux, a register bit with a synchronous reset, and a new decode of a
register address. Each of these needs a few gates, so the spares come in
modules of sixteen gates, one flop and two tie cells:

.. list-table:: Spare module
   :header-rows: 1

   * - Cells
     - Count
     - Serves
   * - ``INVx1``
     - 2
     - inversion, the select's complement of a mux
   * - ``BUFx2``
     - 1
     - a wire of up to about 20 um
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - gating an enable or clear, decode terms
   * - ``AND2x2``, ``OR2x2``
     - 1 each
     - gating with the stronger drive
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - a gated term joined to an existing one
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - two terms at once, a mux with an inverted output
   * - ``AO22x1``
     - 1
     - a two-input mux with ``INVx1`` on its select, or a hold mux in front of the flop
   * - ``XOR2x2``
     - 1
     - a compare bit, a polarity change under control
   * - ``NAND3x1``
     - 1
     - a decode of three address bits
   * - ``DFFHQNx1``
     - 1
     - a register bit; with ``AND2x2`` or ``NOR2x1`` on D it resets synchronously
   * - ``TIELOx1``
     - 1
     - holds every input of the module
   * - ``TIEHIx1``
     - 1
     - a 1 for the inputs that a fix leaves unused, such as the third of ``NAND3x1``

A decode of an 8-bit register address takes two ``NAND3x1`` and a ``NAND2x1``
on the address bits, with ``INVx1`` on the zero bits, and a three-input NOR of
their outputs built from ``NOR2x1``, ``INVx1`` and ``AND2x2``, so it spans two
or three modules. All spare cells are LVT, the threshold that synthesis maps to
and that closes the 1.0 GHz paths. A metal fix cannot change a threshold, and a
spare sits on whatever path the fix lands in, so it must be fast. The gates
have the drive of the logic that synthesis builds (x1, and x2 for the cells that
may drive a longer wire). The xp sizes, which the flow keeps out of repair
because their pins crowd, are not used.

The stage ``4_spares`` places the modules after the first global placement, on a
24 um grid over the standard-cell area, skipping points within 3 um of an SRAM
and points with no register within 20 um. A module belongs to the unit that
owns most registers within 10 um of it. A register with no module within 20 um
gets a module at its own place, and a unit with fewer than four modules gets
more at its registers that lie farthest from its own modules, so that a fix of
about 50 gates and 4 register bits fits inside the unit. Detailed placement
then legalizes the modules with everything else. Each cell is named
``spare_<unit>_<NN>_<kind>`` (``spare_sched_03_nand2_1``), and each module's tie
net ``spare_<unit>_<NN>_tie``, so that a patch and the sign-off's frozen check
can name them.

The gates and tie cells are dont_touch, so no repair removes or resizes them.
The flops cannot be, because the tree builder refuses a dont_touch sink. Each
spare flop takes its clock from the ungated root of the clock that most
registers around it use, before the tree is built. The tree builder then hangs it
on a leaf with its neighbours, so its clock arrives with theirs, and a fix that
needs an enable puts the ``AO22x1`` in front of D as a hold mux. The leakage
recovery stage leaves every spare at LVT.

The spare flops stay off the scan chains. Adding one to a chain in metal would
change the chain's length, which the test patterns depend on, and a flop on a
chain would need its SI and SE pins tied instead. A register added by a fix is
thus not scan-tested, which a fix of four bits can accept.

``make spares-table`` lists the spares of the final layout by unit and by
kind, the distance from every register to its nearest module, and the clock
leaf of every spare flop.

Layout flow
-----------

The layout is built in stages. Each stage reads the database of the one before
and writes its own (``build/flow/N_name.odb`` and a DEF beside it), and runs
again only when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - Work
   * - Floorplan
     - ``1_floorplan``
     - outline, SRAMs, rows and taps
   * - Power grid
     - ``2_power_grid``
     - rails on M1 and M2, straps on M5 to M9, pins
   * - Scan swap
     - ``3_scan_swap``
     - flops replaced by scan flops
   * - Global placement
     - ``4_global_place``
     - cells placed
   * - Spare cells
     - ``4_spares``
     - spare modules placed, inputs tied, flop clocks on the roots
   * - Scan stitch
     - ``5_scan_stitch``
     - eight chains stitched by placement
   * - Detailed placement
     - ``6_detail_place``
     - legal rows, slew, load and setup repair
   * - Clock trees
     - ``7_clock_tree``
     - both trees, chains ordered by clock leaf, hold repair at FF
   * - Routing
     - ``8_route``
     - global and detailed routing, repair on global routes
   * - ECO
     - ``9_eco``
     - slew, load, setup and hold repair on extracted wires, changed nets
       routed again
   * - Leakage recovery
     - ``10_leakage``
     - cells with setup slack to spare moved to a higher threshold
   * - Final
     - ``final/bdm``
     - flow checks, DEF, GDS

Setup is repaired at the slow corner and hold at the fast corner, against the functional
SDC with its 10 ps of hold uncertainty. The clock-tree and route stages time
estimated wires, and only the ECO times extracted ones, so each stage keeps a
margin of its own:

.. list-table:: Repair margins
   :header-rows: 1

   * - Stage
     - Wires timed
     - Hold repair
     - Setup repair
   * - clock tree
     - placement estimates
     - ends that miss, to 0 ps
     - to 0 ps
   * - route
     - global-route estimates
     - ends that miss, to 0 ps
     - to 0 ps
   * - ECO
     - extracted
     - ends under 10 ps, to 10 ps
     - to 40 ps

Hold is repaired where the wires are known. On the final layout of run
``hold_1.1``, the placement and global-route estimates came within 5 ps of the
ECO's extraction, either way, for 98% of the ends near the worst, so a margin on
the estimates would only buy cells for ends that turn out to meet. The clock-tree
and route stages therefore repair only the ends that miss on their estimates,
and the ECO adds the rest. Sign-off extracts the layout on its own, and it read
hold at most 4.2 ps below the ECO's extraction at any end near the worst (5.1 ps
on the 1.0 layout), and within 1.8 ps at 99% of them. Release 1.1 repaired to
5 ps and read +5.2 ps in sign-off. Since release 1.2 the ECO repairs to 10 ps,
so that sign-off's hold stays at that figure or better. That costs more hold
cells than sign-off's own figures suggest (42 ends lay under 10 ps at FF there
before the change): on the flow's extraction the ECO inserted 393, and the
release 1.2 layout has 802 hold cells against 575 in release 1.1. No hold repair pads
ends that already meet the margin, which the repair otherwise does for up to
0.6% of the cell area in each call.

The ECO repairs setup to 40 ps. Sign-off asks for 25 ps, the flow keeps 35 ps
after the ECO for a later leakage stage to spend, and the other 5 ps cover the
ECO's own wiring. The flow reads setup lower than sign-off does (+42.8 against
+51.8 ps in run ``hold_1.1``).

Three choices keep hold cells few:

* The chains are stitched by location after global placement, before the clock
  tree exists. A shift path from one flop's QN to the next flop's SI keeps 13 ps
  of hold slack or more at FF when both flops hang on one leaf, and may miss when
  the next flop's leaf is reached later. Once the tree is built, the clock-tree
  stage orders each chain again so that the flops of a leaf follow one another,
  keeping each chain's flops, its first and last flop and its ports.
* Hold repair may use the kit's delay cells HB1xp67 to HB4xp67, which are barred
  from every other repair. At FF an HB4xp67 delays about as much as three BUFx2,
  in the footprint of one BUFx4.
* Each SRAM's clock gate (see Clock gating) sits at the SRAM's clock pin beside
  the nearest register leaf, fed two levels above that leaf, so that the SRAM is
  clocked about 40 ps before the registers that feed it. The fakeram inputs ask
  for 50 ps of hold at every corner. Their setup keeps +47.5 ps at SS on the
  release 1.1 layout (the write data of ``u_smp_ram0`` from the arbiter's
  ``head``), an estimate on the SRAMs' typical-only views.

The layout of run ``hold_1.1`` has 272 hold cells, against 11,446 in release 1.0,
and the release 1.1 layout, with the SRAM clock gates, has 575.
``make hold-report`` counts them by kind of end and stage, and with
``HOLD_SIGNOFF`` compares the flow's hold slack with sign-off's end by end.

Synthesis maps to LVT cells. Repair may use SLVT cells for setup only, and at
most 28% of the standard cells may be SLVT. RVT cells never come from repair.
They enter only in the leakage recovery stage, and the stages before it do not
even load the RVT Liberty (``FLOW_VTS`` against ``FINAL_VTS`` in the Makefile),
because timing-driven global placement places differently with it loaded.

**Leakage recovery.** The stage works on the routed database with extracted
wires, timing setup at SS and hold at FF in one session. A cell may move one
threshold up at a time (SLVT to LVT, LVT to RVT), and only to the twin of the
same footprint, so no wire changes. Clock-tree buffers, clock gates, the
``scan_en`` tree, the reset synchronizer flops and cells on no timed path keep
their threshold. The cells are sorted by the worst setup slack through their
pins and swapped in batches, first every cell with 400 ps or more, then from
300, 200 ps and so on down to 40 ps. After each batch the stage times the
layout again in full. A path that now misses a bar takes back the batch's
swaps on it, or, where it has none, those on the nets it drives and on its
capture clock path (a lighter load speeds up its driver, and a lighter flop
clock pin makes its leaf earlier). The stage fails if the layout misses a bar
at the end.

.. list-table:: Bars of the leakage recovery stage
   :header-rows: 1

   * - Figure
     - Bar
   * - Setup slack at SS, extracted wires
     - at least +32 ps, or the ECO stage's figure if that is lower
   * - Hold slack at FF, extracted wires
     - at least +10 ps, or the ECO stage's figure if that is lower
   * - Slew and load violations, ``scan_en`` case lifted
     - no more than the ECO stage left
   * - Setup slack at SS in sign-off
     - at least +25 ps

The stage's setup bar sits above the sign-off bar because the flow's own
extraction reads setup lower than sign-off does. In release 1.0 the ECO stage
gave +38.4 ps and sign-off +46.3 ps on the same layout. The gap is not fixed,
though: after leakage recovery, +30.1 ps in the stage gave +33.9 ps in
sign-off (run ``leakage_1.1``), and +30.0 ps gave +36.5 ps on a first layout
with spares, so since release 1.2 the bar is 32 ps, to keep sign-off's setup at
the +35.3 ps of release 1.1 or better. Hold keeps the ECO stage's 10 ps margin. The
stage times the ``func`` mode only, so shift-mode paths lose slack unseen (the
reset tree under its 1 ns bound from ``core_rst_n`` went from +222 to +88 ps
in the same run).

Leakage at SS, as ``make leakage`` reports it, must be at most 1.51 mW. The six
SRAMs take 0.773 mW of it whatever the cells do.

Metal-only ECO
--------------

A fix that comes after the base layers are made goes in as a patch, a plain
file in ``eco/`` that takes spare cells (see Spare cells) and moves pins onto
other nets. ``make eco-metal ECO_PATCH=eco/NAME.patch`` applies it to the
final layout and writes the patched variant to ``build/eco/NAME/final``
(``bdm.odb``, ``bdm.def`` and ``bdm.gds``, merged as for the final layout),
with its reports in ``build/eco/NAME/reports``. The final layout is rebuilt
first if its inputs have changed, like every other result. Cells, places and
fill stay exactly as released, so only metal and via masks change.

A patch is read line by line, and ``#`` starts a comment. Names are written as
the database holds them, with the escapes of the DEF (``u_cfg.aw_addr\[3\]``).

.. list-table:: Patch commands
   :header-rows: 1

   * - Command
     - Meaning
   * - ``use SPARE as CELL``
     - The spare takes the function of base cell ``CELL``, or part of it.
       ``use SPARE`` alone takes a spare for new logic.
   * - ``net NAME``
     - A new net, such as the join between two spares that stand in for
       one base cell.
   * - ``connect CELL/PIN NET``
     - The pin leaves its net for ``NET``. A spare's input leaves its tie net.
   * - ``disconnect CELL/PIN``
     - The pin is left open.

A gate that keeps the function moves onto spares like this, taking the
output net of the base gate, which is left in place with its inputs and an
open output:

.. code-block:: text

   # _077753_ AND2x2: _018013_ = _017500_ & _018012_, as NAND2 and AOI21 with all inputs on one net
   use spare_cfg_01_nand2_1 as _077753_
   use spare_cfg_01_aoi21 as _077753_
   net eco_rehearsal_and2_n
   disconnect _077753_/Y
   connect spare_cfg_01_nand2_1/A _017500_
   connect spare_cfg_01_nand2_1/B _018012_
   connect spare_cfg_01_nand2_1/Y eco_rehearsal_and2_n
   connect spare_cfg_01_aoi21/A1 eco_rehearsal_and2_n
   connect spare_cfg_01_aoi21/A2 eco_rehearsal_and2_n
   connect spare_cfg_01_aoi21/B eco_rehearsal_and2_n
   connect spare_cfg_01_aoi21/Y _018013_

The module's kinds are few, so a complex cell often takes two to four spares.
Tying inputs together turns a gate into another: an ``AO22x1`` with both B
inputs on one net is an AO21, a ``NAND2x1``, ``NOR2x1``, ``AOI21x1`` or
``OAI21x1`` with all inputs on one net is an inverter, an ``OAI22x1`` with each
pair on one net is a NAND2, and an ``XOR2x2`` with one input on the
``TIEHIx1`` output inverts the other. Inputs left on the tie net read 0, so an
``AO22x1`` with its B pair left there is an AND2.

The stage works in this order. The times are those of the stage's run with
its timing check on 8 threads, recorded in ``eco_rehearsal``.

.. list-table:: Steps of the metal-only ECO
   :header-rows: 1

   * - Step
     - Work
     - Time
   * - load
     - final database, both corners, functional SDC
     - 24.5 s
   * - check
     - names, spares and pins of the patch, as described below
     - 0.006 s
   * - timing before
     - extraction, setup at SS and hold at FF, slack through every net the
       patch names
     - 5.0 s
   * - edits and global route
     - incremental global route around the edits, each touched net checked
       for one driver and no open input of a patched cell, the wires of
       every touched net removed
     - 1.2 s
   * - detailed route
     - the touched nets routed again, metal only
     - 2.1 s
   * - checks and save
     - base layers as at the start, router report empty, every touched net
       wired, no wiring fault, no more antenna violations than at the start,
       SRAMs and supplies
     - 3.3 s
   * - timing after
     - extraction, the same figures, then the shift SDC with ``scan_en``
       timed as the flow's ECO stage times it: worst setup and hold and the
       slack through every touched net; the stage fails if any of these is
       negative, and removes the layout it wrote
     - 26.7 s

The check step fails unless every cell, pin and net that the patch names exists
and every spare it takes is unused. It also refuses to move a pin on a clock net
or on a dont_touch base cell or net, and a pin of a spare that no earlier
``use`` line takes. A spare is unused while every input but the flop's clock is
on its module's tie net and no output is connected. A touched net is one that
gained or lost a pin, so the tie nets of the modules in use are routed again
too. The old wires of a touched net go before routing, because a piece left on a
moved pin would short it to its old net. Spares and tie nets are dont_touch,
which bars any change of their pins, so the stage lifts that for the edits alone
and sets it again. If the router stops at a pin that it finds no way into on a
net the patch did not touch, those nets lose their wires as well and the route
runs once more.

The stage adds and resizes no cell, because a metal fix cannot. The timing
repair that spares allow is the patch's own: where a fix needs more drive or a
shorter wire, the patch takes a spare ``BUFx2`` or the spares of a module
nearer the loads. The stage then judges it: a touched net with negative
setup or hold slack at either corner in either mode, or a worst slack that turns
negative in either mode, fails the stage, and no patched layout is left for
sign-off to read. The router cures antenna violations with metal bridges
alone. The flow has no metal fill, and the filler cells stay where they are.

``make eco-metal-check`` runs only the check step against the final layout (or
``ECO_LAYOUT``) and changes nothing. ``make eco-metal-fails`` shows the checks
failing: on a patch with a wrong name or use on each marked line, on the
rehearsal patch applied to its own result, whose spares are then in use, on a
patch that leaves a net with two drivers and an open input, on a route
after which a base cell has changed and a patched net has lost its wires, and on
a patch (``tests/cases/eco_slow_path.patch``) that takes the D input of the
worst ``core_clk`` endpoint through an inverter pair of a module about 270 um
away and back, which keeps the function and misses setup by 615 ps on the flow's
extraction.

The patched layout is signed off with ``signoff/bdm_eco.toml``, which holds the
settings of ``signoff/bdm.toml`` with the variant's DEF and GDS as the final
layout (``signoff run signoff/bdm_eco.toml -D patch=NAME``, with ``rehearsal``
as the default). ``bdm.toml`` names its own files, and an included file may not set
them again, so its other settings are repeated there and must be kept equal.
The synthesized netlist stays the release netlist as long as the patch keeps
the function. A patch that changes it needs the resynthesized netlist there.
Its ``[frozen]`` check starts from the release DEF (``build/flow/final/bdm.def``)
and keeps the base layers, pins, pin order and outline. Spares need no entry
under ``except``, because taking one changes no cell or place. The rehearsal,
a patch that keeps the function, is recorded in ``runs/eco_rehearsal.rst``.

RTL freeze
----------

The RTL was frozen at commit 1741135, with ``RF_ENTRIES`` at 24. It has changed
since only for cases 11 to 14 of :doc:`design_review` (the idle history count,
waiting idle records, the synchronizers' assertion and pieces cut at 128
symbols), each shown failing by a bench run or a layout check first, and it is
frozen again at commit 508f019. Synthesis at the slow corner with the
constraints of 5a60c5c gives 73,066 cells (14,761 registers) and 17,562.4 um2
including the SRAMs, against 71,113 cells at 1741135, and 52% starting
utilization at 1.5:1 gives the fixed outline of 226.044 by 150.930 um (see
the floorplan). A later RTL change needs a reason from a report, a review or a
failing test, named in its commit message.

Since 508f019 the RTL has changed only in its assertions, which now wait for
their domain's reset, and in the span queue, whose ``view`` array has one
driver (ab69337). Synthesis of ab69337 gives the netlist of 508f019 byte for
byte, and the equivalence tool proves that netlist equal to the RTL of
ab69337 (``make equivalence-frozen``, run record ``assertions_ab69337``).

Release 1.1 changes the RTL in two places, each for a figure of the power report
of release 1.0 (run record ``cells_power_1.0``), and the function not at all:
the scheduler queues' entries and held records sit behind clock gates (bff0285),
and each SRAM wrapper clocks its macro through a clock gate enabled by ``ce``
(81518c9). See the clock gating section and run record ``clock_gating_1.1``.
Every SRAM word and every register takes the value that it took before at
every edge, but for ``noise_hold`` in the start sequence, which may now hold an
old word where the SRAM model gave an unknown one, and which no logic then uses.
The locked testbench passes on the RTL in both simulators and on the
synthesized and final netlists. Synthesis now gives 71,790 cells (14,761
registers). The netlist of 508f019 is no longer that of the RTL, so the freeze
ends with release 1.0 (ab69337 stays its RTL), and ``make equivalence`` proves
each placed netlist equal to the RTL as it stands.

Release 1.0
-----------

Release 1.0 is the layout of commit 1ec9fc3, the RTL of ab69337 with the flow, constraints and
pin order of that commit. Its figures come from the whole sign-off runs on clean clones of 61045eb
(``make signoff``) and of 1ec9fc3 (``make release``), which build the same layout (the final DEF is
the same byte for byte). Both gave SIGNOFF PASS with 29 checks, the second with the release bars,
and the project checks passed on the layout. The README gives the targets against these figures, and
the run records are ``signoff_61045eb`` and ``release_1.0`` in ``runs/``.

Checks that were skipped, estimated or left unmet in this release:

.. list-table::
   :header-rows: 1

   * - Check
     - State
     - Reason
   * - DRC over the whole die
     - unmet
     - The sign-off deck judges 74 of the 368 windows a run, mostly over the logic. Seven draws
       judged 227 windows, with no marker outside the rules that stock blocks break, and the rest
       would take some 30 runs (``drc_windows_61045eb``).
   * - Proofs of the mutants ``bdm_engine_start.sv:211`` and ``bdm_writer.sv:282``
     - unmet
     - Argued equivalent, but the equivalence tool gave no answer within its budget
       in three attempts each (``mutants_f8c6ba5``). No bench run can catch them if the arguments
       hold.
   * - SRAM timing, power and IR drop
     - estimated
     - The kit's SRAM views are typical only, and the SRAMs are black boxes in DRC and LVS.
   * - Power
     - estimated
     - The activity comes from the workload run without cell delays, so glitch power is left out.
   * - RTL check
     - in part
     - 1,076 of 45,047 compare points rest on random cycles, not on a proof. The equivalence tool
       proves the placed netlist equal to the RTL in every CI run.
   * - Antenna, frozen layout, rebuilt views, levels, faults
     - not applicable
     - The kit has no antenna rules, and nothing is frozen, rebuilt, hardened below the block or
       listed as a fault.
   * - Hand-off views
     - in part
     - Not run: the LEF in a parent's placement and routing, LVS of the supplies netlist, timing
       through the TT model, and shift-mode timing through any model.

Release 1.1
-----------

Release 1.1 is the layout of commit 17320c3: the RTL with the scheduler queues and SRAM clocks gated
(81518c9), hold repaired where the wires are known, and the leakage recovery stage. Its pins,
outline and abstract are those of release 1.0. Its figures come from a clean clone of 17320c3, where
``make signoff`` (with ``--record``, renewing ``runs/signoff.csv``), the project checks, ``make
views`` and ``make views-check`` ran, and then the whole sign-off with the release bars
(run record ``release_1.1``). The whole run gave SIGNOFF PASS (28 checks), the project checks and the views' checks passed, and the run with the release bars gave SIGNOFF PASS with 29 checks.

.. list-table:: Targets of release 1.1
   :header-rows: 1

   * - Target
     - Bar
     - Release 1.1
   * - Hold buffers
     - at most 5,723
     - 575
   * - Hold slack at FF, both modes (sign-off)
     - not negative, hold uncertainty unchanged
     - +5.2 ps in both modes
   * - Leakage at SS (``make leakage``)
     - at most 1.51 mW
     - 1.080 mW
   * - Power at TT on the workload (sign-off ``power_mw``)
     - at most 49.07 mW
     - 29.94 mW (estimate)
   * - Cell area (sign-off ``cell_area_um2``)
     - at most 12,763 um2
     - 12,379 um2
   * - Setup slack at SS (sign-off)
     - at least +25 ps
     - +35.3 ps
   * - Insertion delay, both clocks
     - at most 350 ps
     - 312.8 and 280.6 ps (sign-off parasitics)
   * - SLVT share
     - at most 28% of cells
     - 0.58%
   * - IR drop
     - within 3% per rail
     - 1.25% (estimate)
   * - Abstract, pin table
     - those of release 1.0
     - the same (``make abstract-check``)
   * - Models against the flat block
     - never more than 1 ps kinder
     - at most 0.3 ps kinder

Checks that were skipped, estimated or left unmet in this release, beyond those of release 1.0 that
still hold (SRAM figures on typical-only views, power without glitches, the RTL check's random
cycles, the views' untried uses):

.. list-table::
   :header-rows: 1

   * - Check
     - State
     - Reason
   * - DRC over the whole die
     - unmet
     - Seven draws (the default and seeds 11 to 16) judged 233 of the 368 windows, with no marker
       outside the rules that stock blocks break (``drc_windows_17320c3``).
   * - Proofs of the mutants ``bdm_engine_start.sv:211`` and ``bdm_writer.sv:282``
     - unmet
     - As in release 1.0. The two lines did not change, and the mutants survive the bench again.
   * - Threshold of each cell in LVS
     - not checked
     - The kit has no LVS deck, so sign-off traces metal and vias to the cells' pins and extracts no
       device. A cell of the wrong threshold would pass. ``make check-vt`` counts the thresholds from
       the DEF, and the GDS merge takes each threshold's own layouts.
   * - Shift mode in the leakage recovery stage
     - not timed there
     - The stage times the functional mode only. Sign-off times shift at every corner, and the reset
       tree under its 1 ns bound from ``core_rst_n`` keeps +88 ps.
   * - SRAM power
     - estimated
     - The saving of the gated SRAM clocks rests on the kit model's single clock energy for every
       edge that reaches the macro.
   * - Scan enable at the SE pins
     - not timed
     - Both modes hold ``scan_en`` by case analysis, as in release 1.0. With the case lifted and the
       1 ns functional clock it reads -37.5 ps at SS (``cells_power_1.1``). The tester's timing of
       ``scan_en`` against the 10 ns shift clock was not studied.

Release 1.2
-----------

Release 1.2 is the layout of commit f26e5f7. The RTL is that of release 1.1, unchanged. The base
layers carry spare cells (see Spare cells), the metal-only ECO stage and its sign-off configuration
are rehearsed on a patch that keeps the function (see Metal-only ECO), ``scan_en`` is timed in
shift mode, and the ECO stage repairs hold to 10 ps. Pins, outline and abstract are those of release
1.0. Its figures come from a clean clone of f26e5f7, where ``make signoff`` (with ``--record``,
renewing ``runs/signoff.csv``), the project checks, ``make views``, ``make views-check`` and the
failing checks of the views ran, and then the whole sign-off with the release bars (run record
``release_1.2``). The whole run gave SIGNOFF PASS (28 checks), the project checks and the views' checks passed, and
the run with the release bars gave SIGNOFF PASS with 29 checks.

.. list-table:: Targets of release 1.2
   :header-rows: 1

   * - Target
     - Bar
     - Release 1.2
   * - Setup slack at SS (sign-off)
     - at least +25 ps, and not below the +35.3 ps of release 1.1
     - +37.4 ps
   * - Hold slack at FF, both modes (sign-off)
     - not negative, and not below the +5.2 ps of release 1.1
     - +9.6 ps in both modes
   * - Scan enable at the SE pins, shift mode
     - timed within the scan port budget at SS and FF
     - hold +16.0 ps at FF, setup +5.05 ns at SS
   * - Clock skew (sign-off)
     - not above the 47.8 ps of release 1.1
     - 42.6 ps
   * - Hold buffers
     - at most 5,723
     - 802 (none at a spare)
   * - Leakage at SS (``make leakage``)
     - at most 1.51 mW
     - 1.167 mW, of which the spares take 0.011 mW
   * - Power at TT on the workload (sign-off ``power_mw``)
     - at most 49.07 mW
     - 30.02 mW (estimate), of which the spares take 0.089 mW
   * - Cell area (sign-off ``cell_area_um2``)
     - at most 12,763 um2
     - 12,501.5 um2, of which the spares take 151.1 um2
   * - Insertion delay, both clocks
     - at most 350 ps
     - 307.5 and 284.4 ps (sign-off parasitics)
   * - SLVT share
     - at most 28% of cells
     - 2.43%
   * - IR drop
     - within 3% per rail
     - 1.14% (estimate)
   * - Abstract, pin table
     - those of release 1.0
     - the same (``make abstract-check``)
   * - Models against the flat block
     - never more than 1 ps kinder
     - at most 0.3 ps kinder
   * - Spare cells
     - a module within about 20 um of every register
     - 74 modules, 1,406 cells, every register within 19.1 um
   * - Metal-only ECO rehearsal
     - SIGNOFF PASS with the frozen check, both modes
     - SIGNOFF PASS (30 checks), frozen, equivalence and timing in both modes included, with the
       configuration's own record (``eco_rehearsal``)
   * - DRC over the whole die
     - every window judged
     - 182 windows by sign-off's draws, 186 by the flow's deck on clips, no marker outside the stock rules

Checks that were skipped, estimated or left unmet in this release, beyond those of release 1.1 that
still hold (SRAM figures on typical-only views, power without glitches, the RTL check's random
cycles, thresholds in LVS, the mutant proofs):

.. list-table::
   :header-rows: 1

   * - Check
     - State
     - Reason
   * - DRC over the whole die
     - judged, partly by the flow's deck (``tool:`` row)
     - Sign-off's draws (the default and seeds 21 to 23) judged 182 of the 368 windows. The other
       186 were judged by the flow's deck on clips of each window (``make drc-clips``), as sign-off
       clips its own, with the well taps within 31 um added for the latch-up rule
       (``drc_windows_f26e5f7``). The deck over the whole die at once (``make drc-deck``) did not
       finish: tried again for four and a half hours, 191 of its 279 rule outputs ran, and its
       latch-up rule ran over four hours on one core without ending. The 142 outputs of the parts
       that finished met no marker outside sign-off's stock rules but on the SRAMs' own pins.
   * - Spares inside a unit's region
     - partly met
     - Every register has a module within 19.1 um, and every unit has four modules or more, but a
       unit's modules are placed where its registers are most dense. Registers of a unit spread over
       the die can lie up to 89 um from that unit's nearest module (85 writer registers lie beyond
       20 um), and synthesized AO and OA cells take two to four spare gates each, so one module holds
       the logic of about ten base gates. The rehearsal moved 14 base gates onto 23 spares.
   * - Threshold mix
     - met, with a rise traced to the spares
     - SLVT cells rose from 451 to 1,928 (2.43% against the 28% limit). The rise starts in setup
       repair at detailed placement (2,411 SLVT against 497 in release 1.1), and costs 0.09 mW of
       leakage at SS, more than the spares themselves. The same global placement without the spare
       modules repeats release 1.1's repair to the cell; with them the repair ends 38 ps further
       and the tree stage's repair has nothing left to take back (``slvt_rise_1.2``).
   * - Models' pessimism bars
     - passed, bars derived on release 1.1
     - ``make views-check`` holds the models to 37 ps (setup) and 22 ps (hold) more pessimistic than
       the flat block, bars derived from the reference register's clock spread of release 1.1. On
       release 1.2 that spread is 38.2 and 23.3 ps. The largest gaps measured are 23.6 and 13.0 ps.
   * - Metal-only ECO timing repair
     - by the patch, judged by the stage
     - The stage adds and resizes nothing. It times both modes at both corners on the flow's
       extraction and fails a patch whose touched nets or worst slack go negative; the repair is the
       patch's own choice of spares. Sign-off times both modes of the patched layout.
   * - DRC seeds of release 1.1
     - corrected
     - The six seed runs of ``drc_windows_17320c3`` read a stale GDS of an earlier layout, so only
       the release run's 74 windows judged the release 1.1 layout (correction in that record).

Release 1.3
-----------

Release 1.3 is the layout of commit f46d2b7. Its RTL mends four function defects of release 1.2,
each shown by a bench run that fails on the RTL of 1.2 and passes on that of 1.3 (run record
``function_1.3``): a short core reset could leave a window access unanswered or answered OKAY, a
direct continuation could overtake channels waiting in the round robin and make the worst admissible
storm discard, a piece closed three to five edges before *E* started with a stale symbol, and a
``LAG_CLEAR`` beside another channel's idle end sequence landed before its own channel's lag
addition. The rules above (Direct continuation, Clocks and resets, and the window rows of
:doc:`interface`) are those of the mended RTL. The layout flow is that of release 1.2 but for the
balance of the two clock trees, which now buffers only the tree that starts shallower. Pins, outline
and abstract are those of release 1.0, and the base layers carry 80 spare modules. The figures come
from the layout of f46d2b7, built in the working build and again in a clean clone to the same final
DEF, with the whole sign-off, the project checks, ``make views`` and ``make views-check`` run on it
and then the whole sign-off with the release bars in the clean clone (run record ``release_1.3``).

.. list-table:: Targets of release 1.3
   :header-rows: 1

   * - Target
     - Bar
     - Release 1.3
   * - Setup slack at SS (sign-off)
     - at least +25 ps
     - +37.3 ps
   * - Hold slack at FF, both modes (sign-off)
     - not negative
     - +9.6 ps in both modes
   * - Scan enable at the SE pins, shift mode
     - timed within the scan port budget at SS and FF
     - hold +14.3 ps at FF, setup +4.75 ns at SS
   * - Clock skew (sign-off)
     - not above the 47.8 ps of release 1.1
     - 32.0 ps
   * - Hold buffers
     - at most 5,723
     - 656
   * - Leakage at SS (``make leakage``)
     - at most 1.51 mW
     - 1.094 mW, of which the spares take 0.012 mW
   * - Power at TT on the workload (sign-off ``power_mw``)
     - at most 49.07 mW
     - 30.18 mW (estimate)
   * - Cell area (sign-off ``cell_area_um2``)
     - at most 12,763 um2
     - 12,607.1 um2, of which the spares take 163.3 um2
   * - Insertion delay, both clocks
     - at most 350 ps
     - 311.4 and 310.0 ps (sign-off parasitics)
   * - SLVT share
     - at most 28% of cells
     - 0.42%
   * - IR drop
     - within 3% per rail
     - 1.32% (estimate)
   * - Abstract, pin table
     - those of release 1.0
     - the same (``make abstract-check``)
   * - Models against the flat block
     - never more than 1 ps kinder
     - at most 0.7 ps kinder
   * - Spare cells
     - a module within about 20 um of every register
     - 80 modules, 1,520 cells, every register within 18.9 um
   * - DRC over the whole die
     - every window judged
     - 253 windows by sign-off's draws, 115 by the flow's deck on clips, no marker outside the
       draws' stock rules

Checks that were skipped, estimated or left unmet in this release, beyond those of release 1.2 that
still hold (SRAM figures on typical-only views, power without glitches, the RTL check's random
cycles, thresholds in LVS, the mutant proofs, spares placed where a unit's registers are densest):

.. list-table::
   :header-rows: 1

   * - Check
     - State
     - Reason
   * - DRC over the whole die
     - judged, partly by the flow's deck (``tool:`` row)
     - Sign-off's draws (the default and seeds 21 to 32) judged 253 of the 368 windows, each draw
       passing. The other 115 were checked by the flow's deck on clips of each window (``make
       drc-clips``), with the well taps within 31 um added, and no marker lies outside the stock
       rules that the draws report (``drc_windows_f46d2b7``). Rules that reach past a window and
       its margin see only the clip. The deck over the whole die at once was not tried.
   * - Metal-only ECO rehearsal
     - not repeated
     - The rehearsal patch names cells of the release 1.2 netlist. The ECO stage and its sign-off
       configuration are unchanged, and the 1.3 base layers carry spares placed by the same rule.
   * - Mutants
     - passed, three survivors
     - ``bdm_engine_start.sv:211`` and ``bdm_writer.sv:293`` are argued equivalent as before. The
       draw of 1.3 also leaves ``bdm_ram_arb.sv:91``, extra reads of sample RAM 3 in cycles that no
       access uses, argued equivalent and not proved.
   * - Models' pessimism bars
     - passed, bars derived on release 1.0
     - The reference register's clock spread at SS is 39.4 ps on ``core_clk``, 2.4 ps over the 37 ps
       setup bar. The largest gaps measured are 30.3 ps (setup) and 16.9 ps (hold).
