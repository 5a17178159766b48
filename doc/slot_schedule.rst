Engine slot schedule
====================

The engine works through one record at a time with a register file of 12-bit
complex entries, two tap banks, four multiply-accumulate lanes, a lane sum, one
LMS update path, the decision loop and the lag bank. Every symbol runs a fixed
*slot program*, timed from the edge *S* at which the scheduler registers
``eng_slot``. The engine samples that edge at *S*\ +1, so the first action of a
program is registered at *S*\ +1. Programs of consecutive slots overlap. A slot
that starts late, for a credit, shifts only its own program, because the work
for symbol *n*\ +1 that must be ready early is done by the program of symbol *n*.

Edges in the tables below are the edges at which a register takes the value
named. A read port returns its entry in the cycle after its address is
registered, so the lane or loop operand that uses the data is registered one
edge after the address. A value written at an edge can be read through a port
whose address is registered at that same edge. There is no bypass around the
register file.

Register file
-------------

The register file holds only rounded 12-bit values. Sums, ``Y[n]``, ``P[n]``
and the LMS errors stay in full-width registers. The delay lines are rings
addressed by position, with positions counted from the record's first symbol
*s* (position 0 for ``x[s]``).

.. list-table:: Entry map
   :header-rows: 1

   * - Entries
     - Burst
     - Idle span
   * - 0 to 7
     - raw line, ``x[n]`` at *n* mod 8
     - raw line, ``x[n]`` at *n* mod 16
   * - 8 to 11
     - noise line, ``v[n]`` at 8 + *n* mod 4
     - raw line
   * - 12 to 15
     - whitened line, ``u[n]`` at 12 + (*n* + 4) mod 12
     - raw line
   * - 16 to 23
     - whitened line
     - unused
   * - 24 and up
     - history ``x[s-20]`` .. ``x[s-9]`` during the start sequence, as far as
       the entries reach
     - unused

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Use
   * - R0 to R3
     - sample operand of lanes 0 to 3
   * - R4
     - LMS regressor
   * - R5
     - ``x[n]`` broadcast to all lanes for the lags, and the history sample
       during whitening
   * - R6
     - ``v[n-1]`` for the predictor first tap
   * - R7
     - noise line for the write-back of words 12 and 13
   * - W0
     - ``x[n]`` of each slot, and history
   * - W1
     - ``u[n]`` of each burst slot, and the whitened history
   * - W2
     - ``v[n]`` of each burst slot, and the restored noise line
   * - W3
     - history into the entries from 24 up

Burst slots
-----------

Preamble and payload slots run the same program. A payload slot lasts 8 cycles
and a preamble slot 16. Apart from the two products ``w0 * u[n]`` and
``b1 * v[n-1]``, the sums of symbol *n* are prepared by the program of symbol
*n*\ -1 (or by the start sequence for the record's first symbol): the ingress sum
``I[n] + 4095``, the equalizer sum ``Y[n] - w0 u[n] + 4096`` and the partial
``b2 v[n-2] + b3 v[n-3] + b4 v[n-4]``. This is needed because ``x[n]`` only
arrives at *S*\ +1 and the decision word must leave at *S*\ +9. The start values
4095 and 4096 carry the rounding of ``rnd13``, so ``u[n]`` is
``sat12(x[n] - (I >>> 13))`` and the held equalizer output ``Yr`` is
``Y[n] + 4096``.

.. list-table:: Burst slot program of symbol n
   :header-rows: 1

   * - Edge
     - Lanes (operands)
     - Register file
     - Sums, loop and LMS
   * - S+1
     -
     -
     - ``x[n]`` registered
   * - S+2
     -
     - W0 ``x[n]``, R6 ``v[n-1]``
     - ``u[n]`` registered
   * - S+3
     - lane 0: ``w0 * u[n]`` from the ``u`` register
     - W1 ``u[n]``, R0..R3 ``x[n]`` .. ``x[n-3]``
     - loop operand ``b1``, ``v[n-1]``
   * - S+4
     - a1..a4 (ingress of *n*\ +1, start 4095)
     - R0..R3 ``x[n-4]`` .. ``x[n-7]``
     - loop multiply 1
   * - S+5
     - a5..a8
     - R0..R3 ``u[n]`` .. ``u[n-3]``
     - loop multiply 2
   * - S+6
     - w1..w4 (equalizer of *n*\ +1, start 4096), ``w0`` copied
     - R0..R3 ``u[n-4]`` .. ``u[n-7]``
     - ``w0 u[n]`` in lane 0, ``b1 v[n-1]`` in the loop
   * - S+7
     - w5..w8
     - R0..R2 ``u[n-8]`` .. ``u[n-10]``, R4 (preamble)
     - ``Yr = Y + 4096``, ``P = b1 v[n-1] + partial``
   * - S+8
     - w9..w11 on lanes 0..2
     - R4
     - ``D = Yr - P`` (33 bits), preamble: ``e_w``, training symbol
   * - S+9
     -
     - R1..R3 ``v[n-1]`` .. ``v[n-3]``, R4
     - ingress sum of *n*\ +1, payload: ``z``, decision, ``e_b``,
       ``eng_dec_push``
   * - S+10
     - b2..b4 on lanes 1..3 (partial of *n*\ +1), ``b1`` copied
     - W2 ``v[n]`` into the entry of ``v[n-4]``, R4
     - ``v[n] = sat12((Yr >>> 13) - d)`` written
   * - S+12
     -
     -
     - equalizer sum of *n*\ +1
   * - S+14
     -
     -
     - partial of *n*\ +1

The decision loop closes in one payload slot: ``v[n-1]`` is written at *S*\ +2 of
slot *n* (the *E*\ +2 of the previous symbol, with the R6 address registered at
the same edge), its operand is registered at *S*\ +3, three multiply stages end
at *S*\ +6, ``P`` is formed at *S*\ +7 and the slicer input at *S*\ +8, which is
the *E* of symbol *n*. The slicer input register holds the full 33-bit difference
``Yr - P``. Saturation to 12 bits is the first step of the slicer stage, so
``z``, the decision and ``e_b`` are registered together at *S*\ +9. The value of
``z`` is the one the specification defines.

A preamble symbol takes its decision from the training sequence at *S*\ +8, when
the LFSR takes its two steps. ``v[n]`` is written at *S*\ +10 in both kinds.

Idle slots
----------

An idle slot lasts 8 cycles and idle slots follow each other without a gap.
The program computes its own ingress sum, then the 16 lag products with ``x[n]``
broadcast through R5 as the lane's tap operand and ``x[n-k]`` conjugated.

.. list-table:: Idle slot program of symbol n
   :header-rows: 1

   * - Edge
     - Lanes (operands)
     - Register file
     - Sums, lag bank and LMS
   * - S+1
     -
     - R0..R3 ``x[n-1]`` .. ``x[n-4]``
     - ``x[n]`` registered
   * - S+2
     - a1..a4 (start 4095)
     - W0 ``x[n]``, R0..R3 ``x[n-5]`` .. ``x[n-8]``
     -
   * - S+3
     - a5..a8
     - R5 ``x[n]``, R0..R3 ``x[n]`` .. ``x[n-3]``
     -
   * - S+4 .. S+7
     - lags 0..3, 4..7, 8..11, 12..15
     - R0..R3 the next four ``x[n-k]``
     -
   * - S+7
     -
     - R4 ``x[n-1]``
     - ingress sum
   * - S+8
     -
     - R4 ``x[n-2]``
     - ``u[n]`` registered as the LMS error, lags 0..3 added
   * - S+9 .. S+11
     -
     - R4
     - lags 4..7, 8..11, 12..15 added

Tap updates
-----------

The LMS path updates one tap per cycle. A regressor address is registered on R4,
the regressor and tap index one edge later, the four 12x12 products after one
more, the shifted delta and the current tap after another, and the tap is
written at the next edge. The error is taken from its full-width register: the
whitened sample for idle, ``e_w`` for preamble and ``e_b`` for payload. The
``b4`` update reads ``v[n-4]`` at *S*\ +8, before ``v[n]`` replaces it at *S*\ +10,
and keeps it in the regressor register.

.. list-table:: Updates of symbol n
   :header-rows: 1

   * - Slot
     - R4 addresses
     - Taps written
   * - idle (``ADAPT_INGRESS``)
     - S+7 .. S+14, ``x[n-1]`` .. ``x[n-8]``
     - a1..a8 at S+11 .. S+18
   * - preamble (``ADAPT_EQ``)
     - S+7 .. S+18, ``u[n]`` .. ``u[n-11]``
     - w0..w11 at S+11 .. S+22
   * - payload (``ADAPT_PRED``)
     - S+8 .. S+11, ``v[n-4]``, ``v[n-1]``, ``v[n-2]``, ``v[n-3]``
     - b4, b1, b2, b3 at S+12 .. S+15

Each update lands after the last read of its tap for symbol *n*\ +1 and before
the first read for symbol *n*\ +2, so the updates of symbol *n* take effect from
symbol *n*\ +2 on. No pending copy of the taps is kept. A tap written at an edge
is seen by an operand registered at a later edge.

.. list-table:: Read times of the taps, with S the start of slot n
   :header-rows: 1

   * - Taps
     - Read for n+1
     - Earliest read for n+2
     - Written by n
   * - a1..a4
     - S+10
     - S+18
     - S+11 .. S+14
   * - a5..a8
     - S+11
     - S+19
     - S+15 .. S+18
   * - w0, w1..w4
     - S+6
     - S+22
     - S+11 .. S+15
   * - w5..w8
     - S+7
     - S+23
     - S+16 .. S+19
   * - w9..w11
     - S+8
     - S+24
     - S+20 .. S+22
   * - b1..b4
     - S+10
     - S+18
     - S+12 .. S+15

The burst taps for symbol *n*\ +1 are read by the program of symbol *n*, so a
later slot start only moves the read for *n*\ +2 later. ``w0`` and ``b1`` are
used by the symbol's own slot, so they are copied into registers when the other
taps of their filter are read (*S*\ +6 and *S*\ +10). The idle window has no slack,
which is why the lane sum adds all four lanes in one stage and the LMS path takes
the whitened sample straight from its register.

A burst piece that is neither the burst's last piece nor aborted ends at a cut,
and the updates of its last two symbols are omitted. Their LMS sequences run
with the adaptation enable cleared, so the regressors are read but no tap is
written. The following symbols therefore start from the taps that the piece's
last symbol used, whether the next piece follows by direct continuation in the
same bank or loads the written-back taps later. The engine counts the symbols
left in the piece from the record length and marks the last two slots as they
start, in the slot's context. The count is needed because ``eng_slot_last``
comes only with the last slot, and a last payload slot that waits for a credit
can start after the slot before it has finished its LMS sequence. The mark is
taken from the piece's own record at the slot start, because at a direct
continuation the next record is loaded while the sequence of the piece's last
symbol is still running.

Tap banks
---------

Each tap bank holds the 24 taps of one channel. The lanes read one group of four
consecutive taps per cycle (a1..a4, a5..a8, w1..w4, w5..w8, w9..w11, b1..b4),
so the taps step past the lanes four at a time. A group select is used in place
of a shifting ring because the LMS writes and the copies of ``w0`` and ``b1``
must find each tap at fixed times while slots can start late.

A record works in one bank. A record of another channel takes the other bank,
so its ``a`` taps can be loaded for the whitening while the ending record's last
updates land and its write-back reads the first bank. A record of the same
channel that is picked while the end sequence of the previous record is still
running keeps the bank and needs no load. That forwards the final taps exactly
as a write-back and load would. For the next piece of the same burst it also
forwards the noise line and the LFSR in place of words 12, 13 and 15.

Start sequence
--------------

The start sequence runs from the pick at edge *t* to the first slot at *t*\ +48.
It writes the 20 history symbols as the reader delivers them
(``x[s-20+j]`` at *t*\ +5+*j*). For a burst it rebuilds the whitened history in
place: ``u[s-12+i]`` overwrites the entry of ``x[s-20+i]``, which no later
whitening step reads, unless that history symbol went to a spare entry. It then
prepares the three sums of the first symbol as a slot program would.

.. list-table:: Start sequence (burst), t the pick
   :header-rows: 1

   * - Edge
     - Step
   * - t+1
     - record and configuration registered, bank chosen, ring positions reset
   * - t+2 .. t+13
     - filter-state reads of words 0..11, loaded into the bank at t+4 .. t+15
   * - t+14 .. t+16
     - reads of words 12, 15 and 13 for a later piece of a burst
   * - t+5 .. t+24
     - history, W0 into the rings or W3 into the spare entries
   * - t+16 .. t+19
     - W2 ``v[s-1]`` .. ``v[s-4]`` (zero for a first piece), LFSR at t+17
   * - t+12+2i, t+13+2i
     - whitening of ``u[s-12+i]``, i = 0..11: a5..a8, then a1..a4
   * - t+17+2i .. t+19+2i
     - ingress sum, ``u`` registered, W1
   * - t+36, t+37
     - ingress of the first symbol, sum at t+41
   * - t+38
     - partial of the first symbol on lanes 1..3, ``b1`` copied, sum at t+42
   * - t+42 .. t+44
     - equalizer of the first symbol, ``w0`` copied, sum at t+48

An idle record needs only the tap load and the history ``x[s-16]`` ..
``x[s-1]``. The first slot can also start later than *t*\ +48 when it waits for a
credit. The prepared sums are held until then.

End sequence
------------

The end sequence starts at the edge *E* that ends the last slot, or the slot
boundary of an idle preemption. It runs alongside the start sequence of a
record picked at *E*.

.. list-table:: End sequence, E the end of the last slot
   :header-rows: 1

   * - Edge
     - Step
   * - E+1
     - channel, bank, noise position, LFSR and idle count registered
   * - E+2 .. E+5
     - R7 reads ``v[n-1]`` .. ``v[n-4]`` (burst), ``v[n-1]`` written at E+2
   * - from E+11
     - write-back of words 0..11, then 12, 13 and 15 (burst) or 14 (idle)
   * - E+4+2k, E+6+2k, E+7+2k
     - lag *k* read, added with saturation, written, k = 0..15
   * - E+37
     - last lag word written

The write-back waits until *E*\ +11 because the last LMS update of any slot
lands by *E*\ +10. A cut piece has no update in flight at its end, so its
write-back holds the taps that its last symbol used. The write-back takes the
filter-state cycles that the start sequence leaves free, since the start
sequence has priority on that port. Word 14 of an idle record is read first
and written with ``min(count + symbols, 2^32 - 1)`` in its low half. An idle
record that ends before its first slot adds nothing to the lags. The clear
hold names two channels at once: that of the idle record in progress, and that
of the idle record whose end sequence runs, until that sequence has written
its last word. A ``LAG_CLEAR`` of either channel waits, so it lands after that
span's lag addition.

Register-file size
------------------

Every size from 24 to 40 entries runs the same schedule with the same results.
Entries from 24 up take the history symbols ``x[s-20]`` onwards, up to
``x[s-9]``, through W3, and the whitening reads them there. With 24 entries
every history symbol goes into the rings. This is safe when the records overlap
because the ending record reads its lines for the last time by *E*\ +6. The
history of a burst starts at *t*\ +5 in entries 16 to 23, which an idle span
never uses, and reaches entries 0 to 15 only from *t*\ +13 on. The history of an
idle span starts at *t*\ +9.
