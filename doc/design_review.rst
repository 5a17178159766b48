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
