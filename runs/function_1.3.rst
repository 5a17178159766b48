Function defects of release 1.2 and their mends
===============================================

Four defects of the release 1.2 RTL (f26e5f7) were shown at the ports, each at both ends of the
register-file range. Each now has a bench run that fails on that RTL and passes on the mended one.
The mends are in b0f8e8f and its parents (fcd32f5, 97d3faa, b468d1c, a5c2fe2), the model and the
runs in 0a7b4f3 and its parents, and the runs extended for the mutants in 9267d71.

Short core reset during a window access
---------------------------------------

The control domain learned of a core reset only from ``core_in_reset``, a ``core_clk`` register high
for exactly as many cycles as the core domain was in reset, which ``ctl_clk`` samples at every second
edge. A one-edge reset between two ``ctl_clk`` edges was never seen, while the core side dropped the
job, forced both acknowledges high and cleared the read data, so the waiting path took the forced
acknowledge as its answer (OKAY with data 0, or OKAY for a write that was not done). A reset of up to
three edges seen once while the path was issuing its request moved it on without the request, and it
then waited for an acknowledge that could not come: the port hung.

The indication is now held for three edges after the last edge in reset, so every reset is seen at
two ``ctl_clk`` edges or more. The issuing state answers SLVERR when it sees the indication, and an
access also keeps a sighting from the edge that takes its last transfer, so it is refused even when
the indication has fallen before the access leaves the holding registers. ``STATUS`` bit 0 and the
counters' zero reads use the held indication. Two new assertions check that a window path waits for
an acknowledge only with its request raised and that no second response is given.

Sign-off's bench could not show this, so ``core_reset_window`` sweeps core resets of one, two and three
edges over every phase of a low-half read and write of filter-state word 100, 512 reset windows in
all, and judges each answer: SLVERR where the reset meets the access well inside it, OKAY with the
right data where it clearly misses it, either near the edges, always exactly one answer within a
2,000-cycle watchdog and a refused write leaving the word old or new whole. Beside the bench, a sweep
outside it (one read and one write, the port low for 1 to 5 edges at offsets -10 to +16 from the
edge that takes the access, 270 runs) found 11 misses on the old RTL (8 hangs, 2 OKAY reads with
data 0, 1 OKAY write not done) and none on the mended one.

Preamble storm with continuations
---------------------------------

A piece whose next piece was queued at its end *E* continued directly, ahead of the channels waiting
in the round robin. In the storm of ``continuation_storm`` (16 channels, each 24 gap symbols then 128
preamble and 384 payload symbols, all starting in one frame) channels 11 to 14 each ran a second,
1,024-cycle payload piece before channel 15 was picked, which then gained 182 symbols, filled its
320 positions, discarded one sample and cut its burst. A piece now continues directly only when no
burst record of another channel can be picked at *E*; otherwise it ends with its write-back and the
round robin picks. The pick at *E* now loads the record for a pick or a continuation alike, which
keeps the continuation condition off the record's data path, and an assertion checks that a
continuation is granted to its own channel. With the rule the model gives channel 15 at most 313 of
its 320 positions and no discard.

Five runs had continuations that the rule now turns into round-robin picks. Their words per channel
are the same, because a piece cut at 128 symbols gives the same decisions whether it continues or
is restored, but three runs had to keep a stated purpose: ``workload`` (the figure burst's other
channels send 16 more gap symbols, so its second piece still follows directly and
``payload_msps`` stays 125.0), ``predictor`` (channels 6 and 7 start 48 and 56 symbols later, and the
generator checks that exactly these two continue) and ``cut_tail`` (its pairs spaced further apart).
``backpressure`` and ``idle_wait`` changed only in the order of words across channels.

Late continuation
-----------------

At a continuation the scheduler took the first slot's kind (slot length, credit and decision) from
the reader's symbol register, and the engine took its sample from it too. The reader's buffer gets a
closing word only by copying the writer's RAM write, which leaves the writer at *k*\ +3 and is taken
at *k*\ +4, and the symbol register follows one edge later. For a piece closed by a symbol at *E*-5
to *E*-3 whose first symbol lay in the closing word, the first slot used the word as written at the
previous piece's close: an empty slot with kind bit 0. A 129th payload symbol with ``last`` at *E*-3
got a 16-cycle slot and no decision, and the burst never sent ``last``.

Each record now carries the kind bit of its piece's first symbol (one more bit per queue entry), and
a continued first slot takes its kind from the queue head. The reader registers its symbol from the
newest copy of its word: the write the writer builds in this cycle (one slot of it), then the write
it registered at the last edge, then the buffer. A new assertion checks that a continued first slot
has the kind of the symbol the reader presents. ``late_continuation`` sends 20 bursts of 129 payload
symbols on channel 0 whose 129th symbol arrives 3 to 6 edges before *E*, with the second piece
starting in every slot of a word. Outside the bench, 290 runs of closing symbols at *E*-8 to *E*-3
with second pieces of 1 to 9 symbols failed 72 times on the old RTL (all at *E*-5 to *E*-3) and not
on the mended one; removing either forwarding stage or the record's kind bit failed some of them at
*E*-3 or *E*-4.

LAG_CLEAR beside another idle end sequence
------------------------------------------

The engine named one channel for the clear hold: the one in its idle end sequence if there was one,
otherwise the idle record in progress. A record of channel 1 picked at channel 0's *E* was not held
while channel 0's end sequence ran, so its clear landed at once and the span's lag addition then
wrote its sums over the cleared words. The hold is now a mask of both channels.
``clear_end_sequence`` clears channel 1 beside channel 0's end sequence, with clears taken 4 to 16
edges after the pick, and reads the lags and word 14 back.

Runs
----

On the RTL of release 1.2, in the Verilator bench at ``RF_ENTRIES`` 24 and 40 and in the four-state
bench at both sizes, each new run fails, with these first failures. The bench stops at the first
failure, so later points of a run were not seen failing one by one.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - First failure on the RTL of release 1.2
   * - ``core_reset_window``
     - 103,492
     - cycle 16,301, ``READ_MET 0x1320`` answered OKAY, expected SLVERR, for a one-edge reset two
       edges before the read is taken (with the writes first, the first write fails at the same
       phase, cycle 15,819)
   * - ``continuation_storm``
     - 145,888
     - cycle 87,697, channel 15 word 168 received 0x6f00 (its burst cut), expected 0x0f01
   * - ``late_continuation``
     - 62,260
     - Verilator: cycle 17,200, channel 0 word 0x1003 opens a burst before the previous one ended
       with ``last``. Four-state: the scheduler's assertion ``credit taken that is not free`` from
       cycle 15,808, then the watchdog after 128 words
   * - ``clear_end_sequence``
     - 56,740
     - cycle 14,701, ``READ 0x1880`` (lag 0 of channel 1) read 0x0001bfcf, expected 0

The other runs, regenerated or not, pass on that RTL. On the mended RTL (b0f8e8f) all 26 runs pass in
the Verilator bench at 24 and 40 entries and in the four-state bench at 24 entries, with
``FIGURE payload_msps 125.0``, and ``make bench-reset-fails`` still fails on every bad input. The
model's unit tests (61) pass, and the ten new ones fail on the previous model. The twelve sign-off
runs take 13.1 s together in the Verilator bench.

Mutants
-------

Sign-off's mutant draw on the mended RTL (``--only mutants``, b0f8e8f with the runs of 0a7b4f3)
passed its bars with 26 of 30 and 16 of 20 caught. Besides the two survivors argued equivalent
since release 1.0, it left six others, on the new lines or on paths that no sign-off run
exercised: ``reset_last`` held at 0 (``bdm_cfg.sv:173``), ``write_window`` stuck at 1 in the
reset refusal (``bdm_cfg.sv:231``), the clear of channel 3 never ready (``bdm_window.sv:94``),
channel 15 in the idle round robin (``bdm_sched_pick_class.sv:28``), and two of the sample RAM
arbiter (``bdm_ram_arb.sv:84`` and ``:91``). Four of the twelve sign-off runs were extended
(9267d71): ``window`` clears channel 3 and makes window accesses beside one-edge core resets,
``core_reset`` writes ``MU`` during the reset, ``aborts`` sends an idle span of channel 15, and
``short_spans`` fills the holding stage of every sample RAM. The bench's reset-met band also
starts at the edge that takes the access, as the interface says, instead of four edges later.
Each caught mutant was applied by hand to a copy of the RTL and seen failing its run. The draw of
the release run caught 29 of 30 and 18 of 20. ``bdm_ram_arb.sv:91`` (extra reads of sample RAM 3
in cycles that no access uses) survives, argued equivalent in ``tests/cases/README.rst`` and not
proved. ``make bench-reset-fails`` now also runs two RTL copies on ``core_reset_window``: one whose
indication is held six edges fails the check that an access clear of any reset is answered OKAY,
and one with ``reset_last`` held at 0 fails the SLVERR check.

Synthesis
---------

.. list-table:: Synthesis at the slow corner (``make synth``)
   :header-rows: 1

   * - RTL
     - Cells
     - Registers
     - Worst slack (ideal clocks)
   * - f26e5f7 (release 1.2)
     - 71,790
     - 14,761
     - -104.3 ps
   * - b0f8e8f (mended)
     - 72,865
     - 14,864
     - -149.5 ps

The 103 new registers are the held indication (2), the refusal flags (3) and the records' kind bits
(98, 16 of them in held length-0 records, whose value is never used). The worst path at synthesis
lies in the lag bank, through a net of 128 loads that synthesis leaves to the layout, and touches
none of the changed logic; single synthesis runs here move by tens of picoseconds for changes
elsewhere. The layout closes as before (see the release record).

Not checked: a continuation while another channel's length-0 record waits without a free credit, and
a clear that starts just before a short idle span is picked and then meets another channel's end
sequence. The outside-the-bench sweeps are not committed; the committed runs stand for them.
