Design review
=============

The plan was reviewed once before design work by three reviewers who had no
part in it, each looking for one kind of failure: ordinary operation, limits
and mode changes, and budgets. Every finding came with a failing case. The
table keeps each finding, the fix that went into the plan and this
specification, and the bench run or sign-off check that would fail if the fix
were undone. Run names are the bench's ``+test`` names (``tests/cases``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A 16-symbol burst ends on the first symbol of a word. The idle engine
       needs the tail word about 200 cycles after the close, but the word was
       written only when four more symbols arrived, so the reader got the word
       from 320 symbols earlier.
     - serious
     - The writer writes the packing word at every piece close and again when
       it completes. A record is queued only once its last word is in the RAM,
       and positions stay contiguous.
     - Run ``short_spans``: bursts ending at every position within a word with
       the engine otherwise idle. Decisions and written-back taps are compared
       with the model.
   * - 2
     - With ``dec_ready`` low the writer wrapped onto the span in progress or a
       waiting span's history, nothing was counted, and a dropped piece left the
       framer without a first or a last word.
     - serious
     - Protected region from 20 positions before the oldest unfinished record
       to the write pointer. Samples that would enter it are discarded and
       counted. A burst that loses a symbol ends with an aborted word, and its
       later pieces are dropped and counted.
     - Run ``backpressure``: ``dec_ready`` held low until several channels
       overflow, then released. Counters, framing and every word are compared
       with the model, and the bench checks first and last on every burst.
   * - 3
     - At 24 register-file entries the delay lines fill the file, and partial
       sums stored as 12-bit entries are rounded twice.
     - serious
     - The register file holds only rounded 12-bit values. Sums, ``Y``, ``P``
       and the LMS error stay in full-width registers, and entries from 24 up
       hold prefetched history.
     - ``make bench-rf24`` and ``make bench-rf40`` run every bench run at both
       sizes, each compared bit for bit with the model.
   * - 4
     - The ``b4`` update needs ``v[n-4]``, which ``v[n]`` overwrites before the
       LMS path reads it.
     - serious
     - ``v[n-4]`` is read with its address registered by E+1 and held in the LMS
       path.
     - Run ``predictor``: long payloads with predictor adaptation. The taps read
       back through the window are compared with the model.
   * - 5
     - After a core reset in mid-traffic the first burst's history read
       positions never written since the reset, and a sample in the first cycle
       after release was discarded without a rule saying so.
     - serious
     - Each channel counts symbols written since reset (saturating at 20) and
       uses zero history beyond it. The discard window is two edges after
       release.
     - Run ``core_reset``: core reset alone in mid-traffic, a burst as the first
       span after it, samples at edges 1, 2 and 3 after release. Gate-level runs
       of the sign-off start from random states.
   * - 6
     - The throughput goal failed whenever a span change fell in the window: a
       256-symbol buffered burst cut into two pieces gave 119.4 Msym/s.
     - serious
     - The figure is taken over one uninterrupted payload run, and a directly
       following piece keeps taps and delay lines with no span change.
     - Run ``workload`` prints ``FIGURE payload_msps`` over a two-piece
       buffered burst and fails on any slot longer than 8 cycles in it. Sign-off
       goal ``bench_payload_msps``.
   * - 7
     - In an idle slot the eight tap updates landed while the next symbol was
       already reading taps, so it mixed taps of two ages.
     - minor
     - All updates of a symbol take effect together, two symbols later. The
       model copies that delay.
     - Runs ``ingress``, ``workload`` and ``predictor``: adapted taps equal the
       model's after idle and preamble spans.
   * - 8
     - A full-scale ingress wrapped the 32-bit lag sum after two 128-symbol
       spans, and firmware had no symbol count.
     - minor
     - Lag sums saturate, firmware clears a channel's lags through
       ``LAG_CLEAR``, and each channel counts its summed idle symbols in
       filter-state word 14.
     - Run ``ingress``: full-scale CW over many idle spans, lag words and counts
       read over AXI4-Lite and compared with the model.
   * - 9
     - The buffer worst case was understated at 314 of 320 positions, with up to
       8 more lost to word alignment.
     - minor
     - Waiting bursts take the engine from an idle span at a slot boundary, and
       positions stay contiguous. The worst case is 310 of 320 at the pick.
       The word-aligned region and the record's own processing time would add
       up to 15 more, so a record in progress gives up its history words once
       the engine holds them (312 of 320 in the model).
     - Run ``preamble_storm``: all 16 channels close all-preamble pieces during
       an idle span, starting in the last slot of a word, and ``DISCARDED``
       must read zero.
   * - 10
     - The test ports were given 40% of the shift period in every mode, which
       fails in ``func`` by about 3 ns.
     - minor
     - Test ports take 40% of the period of the clock they are timed against,
       in every mode.
     - ``signoff run --early`` in CI and the sign-off timing check, both modes.

Second reading of the plan
--------------------------

A second reading of the plan and the requirements found six more cases, worked
on paper from the plan's text. Each case below held for the plan. Each got a
directed bench run or a layout check, run first on the design as it then stood
(the RTL frozen at 1741135) and then on the design with the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - An idle span after a burst of its channel was prefilled with burst
       samples, because only history from before a reset was zeroed. With a
       burst 30 dB above the ingress, the first idle updates used regressors a
       thousand times too strong and lag 15 gained about as much as a whole
       span's lag 0.
     - serious
     - An idle piece counts as history only the idle symbols written directly
       before it (up to 20), and zero is used beyond them, in the RTL and the
       model alike.
     - Run ``idle_after_burst``: an idle span right after a strong burst, lags
       and ingress taps read back and compared with the model, and a generator
       check that lag 15 holds no burst product. Run ``idle_pieces`` covers
       later pieces of long idle spans after a symbol of another kind or a
       discard.
   * - 12
     - A waiting idle record stayed protected. Idle records yield to every
       burst, so under a preamble storm it waited past 33,000 cycles while its
       channel kept writing, the region filled and the channel's next burst was
       cut although its own pieces could be served in time.
     - serious
     - A waiting idle record is left out of the protected region. It is removed
       and counted as skipped when the write pointer reaches the word before its
       history, and so it is picked before its history is overwritten or not at
       all.
     - Run ``idle_wait``: channel 0 closes a 128-symbol idle span and writes
       gaps and then a burst while the other fifteen channels keep the engine
       busy; no symbol of the burst is discarded and ``SKIPPED`` counts the
       idle span. Run ``idle_pieces`` places the limit symbol at and up to three
       edges before the pick.
   * - 13
     - The reset synchronizers cleared asynchronously, so a falling reset port
       reached the synchronous resets of the whole domain as an untimed change.
       A filter-state write or a tap write-back could then land half reset in
       another channel's words, which no reset repairs. Simulation resets every
       flop at one edge and timing does not follow the clear, so nothing showed
       it.
     - serious
     - The synchronizers sample assertion as well as release and have no clear.
       The domain enters reset at the third edge after the port is first
       sampled low.
     - Layout check ``check-async``: no register of the final layout has an
       asynchronous set or clear. It fails on the layout of 1741135 (four
       synchronizer flops) and in ``check-async-fails``. No bench run can show
       the hazard, since simulation resets every flop at one edge. The runs
       ``core_reset`` and ``ctl_reset`` follow the new entry into reset. The
       specification now settles an access met by a reset (completed or
       dropped whole, no other word written, no port ready in reset). Run
       ``core_reset_access`` steps a core reset edge by edge over tap
       write-backs, lag writes and window writes, and run
       ``ctl_reset_access`` steps a control reset over window writes and
       reads. Both read the RAMs back through the windows and make an access
       in the first cycle out of reset; ``bench-reset-fails`` shows each check
       failing on a bad input.
   * - 14
     - At a 128-symbol cut the next piece used the update of the piece's last
       symbol only if another channel was served in between, because the
       write-back applied pending updates that a direct continuation had not yet
       applied. A burst's decisions depended on the other channels' traffic.
     - minor
     - A piece that ends at a cut omits the updates of its last two symbols,
       with or without direct continuation, in the RTL and the model.
     - Run ``cut_contention``: one 200-symbol payload burst with and without
       another channel served between its pieces. The generator checks that both
       give the same decisions and taps, and the bench compares each with the
       RTL. Run ``cut_tail`` cuts bursts inside the preamble and holds the last
       slot of a cut piece for a credit.
   * - 15
     - After a core reset in mid-burst the framer, which was not reset, could
       receive the burst's tail as a burst with a hole, or never get its last
       word.
     - minor
     - After a core reset no span is open, so the tail of a burst (without
       ``first``) is stored as history only and never decoded. The interface
       states that a word with ``first`` ends any unfinished burst of its
       channel, which the framer counts as aborted.
     - Run ``reset_mid_burst``: a core reset after 100 decisions of a
       300-symbol burst, and one that covers a burst's end. The generator checks
       that after a reset each channel's first word has ``first`` set.
   * - 16
     - A partial word written at a span close, with the buffer nearly full, could
       overwrite the first history symbols of the oldest waiting span if the
       region started in the middle of a word.
     - minor
     - Already in the specification before this reading: the protected region
       starts on a word boundary, and the history words of a long record in
       progress are released once the engine holds them.
     - Run ``partial_word``: ``dec_ready`` held low while a channel fills its
       region with the oldest span's history starting mid-word. The model keeps
       a symbol-level copy of the buffer and checks every history and span
       sample it reads against it, which fails with the word alignment
       switched off.

The clock gating of release 1.1 (the scheduler queues and the SRAM clocks) was
reviewed in the same way before the release, by a reader who had no part in it.
The 1.0 and 1.1 queues, driven side by side with the same random pushes, pops,
holds, limit flags and resets, agreed on every output and stored record for
2,000,000 cycles in Verilator and 300,000 in the four-state simulator, and
differed at 1,854,592 compared values once ``popped`` was left out of the
enable.
Gate enables keep +253.8 ps of setup at SS and +134.9 ps of hold at FF on the
release layout. Two findings remained, both in the documents:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - The start sequence's ``noise_hold`` loads filter-state read data at
       start counts 15 and 17 also when the record reads no filter state, so
       with the SRAM clock stopped it now holds an old word where the model gave
       an unknown one. The specification said that no logic reads such data.
     - minor
     - None in the RTL: ``noise_data`` takes ``noise_hold`` only when the state
       was read. The specification now names the register and why its value is
       never used.
     - A bench build whose SRAM wrappers invert the read data after every edge
       without access passed all 22 cases, while inverting all filter-state
       read data fails runs ``window`` and ``workload`` (not kept as a target).
   * - 18
     - The specification gave over 120 ps of setup into the SRAMs once they are
       clocked ahead of their registers. With the clock gates the worst is
       +47.5 ps at SS (write data of ``u_smp_ram0`` from the arbiter's
       ``head``).
     - minor
     - Figure corrected in the specification and the clock-tree script.
     - Sign-off's slack check at SS, which times every SRAM input.

