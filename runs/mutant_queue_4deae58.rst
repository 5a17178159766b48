Span queue mutant: second joining record one position low
=========================================================

The mutant changes one line of ``rtl/bdm_sched_queue.sv`` (line 123)::

    old: if (take_second && base + 3'd1 == 3'(i)) begin
    new: if (take_second && base + 3'd0 == 3'(i)) begin

It passed every run at f9e6ea8. The RTL is unchanged; the new stimulus is in ``aborts`` (4deae58).

Why no run caught it
--------------------

``take_second`` is true when the writer's push register holds two records for one channel and the
first is a burst record. From ``rtl/bdm_writer.sv`` that needs a symbol with ``first`` that ends an
open burst piece of its channel (the cut record) and, at the same edge, either opens and closes a span
with ``last`` or is discarded as a burst opener (a length-0 aborted record). The queue writes the cut
record at position *base* and the second record at *base* + 1, where *base* counts the records of the
channel still waiting, less a waiting idle tail that the pair removes. With the mutant:

* *base* 1 or 2: the second record overwrites the cut record, and position *base* + 1 keeps the
  stale entry that was there, counted as a record;
* *base* 0: the cut record stays at position 0, the second record is lost, and position 1 keeps a
  stale entry.

The runs at f9e6ea8 had bursts cut by a ``first`` symbol (``aborts``, channel 2) and one-symbol
bursts after gap symbols (``aborts``, channel 4; ``short_spans``), but never a one-symbol span that
cuts a burst. A copy of the queue that printed every edge with ``take_second`` (a scratch probe, not
committed) printed nothing in any of the 26 runs before the change.

Stimulus
--------

``aborts`` now cuts a burst with the first symbol of a one-symbol burst three times:

.. list-table::
   :header-rows: 1

   * - Channel
     - Cut burst
     - Pair closes (model cycle)
     - Records of the channel waiting
   * - 6
     - 1 symbol
     - 25,894
     - 1
   * - 7
     - 1 symbol
     - 26,102
     - 2
   * - 10
     - 8 symbols
     - 32,148
     - 0 (engine idle)

Channels 6 and 7 close their pairs while channel 3's 128-symbol record holds the engine (model pick
25,281, end 26,481), so the one-symbol bursts before them still wait. The generator checks each
pair's lengths and flags and the waiting count, and ``ABORTED`` now reads 9. The probe above saw
``take_second`` at 25,897, 26,105 and 32,151 with *base* 1, 2 and 0, three edges after the model's
closing cycles, and at no other edge of any run. ``aborts`` keeps its 36,158 model cycles and now
expects 358 decision words (341 before). ``python3 tests/cases/generate.py --check --out
build/model/cases`` gave the same files for the other 25 runs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL as it is
     - Mutant
   * - Verilator, ``aborts`` of f9e6ea8
     - PASS
     - PASS
   * - Verilator, ``aborts`` of 4deae58 (``make bench-mutant-fails``)
     - PASS
     - FAIL at cycle 26,660: channel 6 word 41 received 0x36bc, expected 0x168e
   * - Four-state, ``aborts`` of 4deae58
     - PASS
     - the same failure
   * - Verilator, ``aborts`` with the channel 6 pair only
     - PASS
     - FAIL at cycle 26,604: channel 6 word 41 received 0x36bc, expected 0x168e
   * - Verilator, ``aborts`` with the channel 7 pair only
     - PASS
     - FAIL at cycle 26,660: channel 7 word 42 received 0x374c, expected 0x174e
   * - Verilator, ``aborts`` with the channel 10 pair only
     - PASS
     - FAIL at cycle 84,421: no progress for 50,000 cycles, 348 of 349 decisions received

In the first failures the one-symbol burst's word (``first`` and ``last`` set, bit 13) arrives where
the cut burst's word belongs. The three one-pair versions were written by a scratch copy of the
generator and are not committed. On the RTL as it is, ``make bench`` passed all 26 runs
(``FIGURE payload_msps 125.0``), and ``aborts`` passed in the four-state bench and in the Verilator
bench at 24 and 40 register-file entries. ``make bench-mutant-fails`` fails when ``aborts`` of
f9e6ea8 is put back (the run passes with the mutant), as it must; ``make ci`` now runs it.

Sign-off checks
---------------

``signoff run signoff/bdm.toml --only design,bench,mutants,coverage -j 4 --out
build/signoff-mut`` on 4deae58's tree, 4.3 minutes::

    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 37 s
    PASS  coverage     3 of 3 items passed, 39 s
    PASS  mutants      2 of 2 items passed, 256 s
            note: survivor 1 (all): rtl/bdm_engine_start.sv:211: u_engine.u_start.record_burst stuck at 1 ...
            note: control: set aside by rule, without proof, and redrawn: 100. Each changes only a RAM's idle pins, ...
            note: survivor 103 (control): rtl/bdm_writer.sv:293: 'region_word == piece_word[port_channel]' stuck at 0 ...

The draw caught 29 of 30 mutants over all modules and 19 of 20 in control logic. The queue mutant
of this record is not among the drawn ones. Mutant 100 (``bdm_ram_arb.sv:91``), a survivor in the
release 1.3 run (18 of 20 there), was set aside by the check's own rule in this run and redrawn, so
the control draw lists 21 mutants (90 to 110). Why the check set mutant 100 aside here and not in
the release run was not traced, and the argument for it in ``tests/cases/README.rst`` stays without
a proof.
