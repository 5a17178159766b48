Surviving mutants after the LAG_CLEAR sweep in ``window``
=========================================================

The sign-off's mutant check on the RTL of 508f019 had left three survivors with the twelve listed
runs: the window clear mutant ``bdm_window.sv:139``, an open miss, and the writer and engine mutants
``bdm_writer.sv:282`` and ``bdm_engine_start.sv:211``, argued equivalent. The design check allows at
most twelve listed runs and all twelve are used, so the new stimulus went into ``window``, and the
two arguments were given to the equivalence tool.

The window mutant
-----------------

With the mutant, a clear that starts at the first idle edge of the window after a window write's RAM
access writes that write's data into the channel's 16 lag words and its idle count, where zero
belongs. A ``LAG_CLEAR`` that ``lag_hold`` holds back during an idle record becomes ready when the
record's end sequence finishes, so we release 24 such clears at the end of ``window`` (f8c6ba5),
each with a window write whose low half starts 20 to 43 cycles after the end of the record's last
slot, one offset a record, and read the lags back after each record. The generator checks that every
offset of the range is used. A probe of the RTL (a scratch copy of the testbench, not committed)
showed the hold falling 39 cycles after the end of the last slot, and the write reaching the window
7 or 9 cycles after its bus operation starts, with the port's ready phase. The records at offsets 30
and 32 start the write in the very edge at which the clear becomes ready, and both fail with the
mutant. The mutant shows when the write starts two edges before the clear becomes ready, one edge
before or in the same edge, so offset 30 catches it at either ready phase.

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL
     - Window mutant
   * - Verilator (``make bench BENCH_CASES=window``)
     - PASS, 1.4 s
     - FAIL at cycle 69,169: ``READ 0x1e80 read 0x2add0997, expected 0x00000000``
   * - Four-state (``make bench-fourstate BENCH_CASES=window``)
     - PASS, 1.3 s
     - the same failure
   * - Verilator, ``window`` of 5719288 (before the sweep)
     - PASS
     - PASS

``python3 tests/cases/generate.py --check --out build/model/cases`` gave the same files for every
other run.

Sign-off checks
---------------

``signoff run signoff/bdm.toml --only design,bench,mutants --out build/signoff-mutants -j 3`` at
f8c6ba5 took 9.4 minutes::

    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        16 of 16 items passed, 90 s
    PASS  mutants      2 of 2 items passed, 563 s
            note: survivor 1 (all): rtl/bdm_engine_start.sv:211: u_engine.u_start.record_burst stuck at 1 ...
            note: control: set aside by rule, without proof, and redrawn: 99. Each changes only a RAM's idle pins, ...
            note: survivor 102 (control): rtl/bdm_writer.sv:282: 'region_word == piece_word[port_channel]' stuck at 0 ...
    SIGNOFF PARTIAL bdm (not signed off): 3 passed; not run: lock, coverage, gatesim, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - 9693727 (``signoff_87efd80``)
     - f8c6ba5
   * - ``window`` run, model cycles
     - 45,790
     - 89,398
   * - ``window`` in the sign-off bench
     - not recorded
     - 2.2 s, the twelve runs 14.3 s together
   * - mutants caught, all
     - 29 of 30
     - 29 of 30 (96.7%)
   * - mutants caught, control
     - 18 of 20
     - 19 of 20 (95%), one set aside by rule
   * - survivors
     - 3
     - 2

Proofs of the two argued-equivalent mutants
-------------------------------------------

``tools/mutant_equiv.sh`` proves a mutated copy against the RTL from reset with both resets low at
the start, the scan inputs held at 0 and a wall-clock budget (``make mutant-proofs``, 4 threads). The
writer mutant was proved in ``bdm_writer`` alone, whose inputs are free after reset. The engine
mutant rests on the scheduler's timing, so it needs the whole block. A copy that differs only by a
comment proves equal in each setup, and the window mutant must end with a difference (``make
mutant-proofs-fail``).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Module
     - Budget
     - Exit
     - Time
     - Verdict
   * - ``bdm_writer.sv:282``
     - ``bdm``
     - 900 s
     - 2
     - 891 s
     - no answer, no relation between the registers found
   * - ``bdm_writer.sv:282``
     - ``bdm_writer``
     - 600 s
     - 2
     - 574 s
     - no answer, no trace in which the two differ
   * - ``bdm_writer.sv:282``
     - ``bdm_writer``
     - 1,500 s
     - 2
     - 1,401 s
     - no answer, no relation between the registers found (3 threads)
   * - ``bdm_engine_start.sv:211``
     - ``bdm``
     - 1,200 s
     - 2
     - 1,063 s
     - no answer, no relation between the registers found
   * - ``bdm_window.sv:139``
     - ``bdm_window``
     - 300 s
     - 1
     - 2 s
     - a difference at ``fs_ram_wdata[0]``, trace in ``difference.vcd``
   * - control copy
     - ``bdm``, ``bdm_writer``, ``bdm_window``
     - 600, 600, 300 s
     - 0
     - 44, 9, 2 s
     - equal

The first ``bdm`` run of the writer mutant used a job written by hand with the same settings as
the job template in ``tools/`` and 3 threads. A first version of the script synthesized the whole block from the
command line rather than through ``tools/synth.tcl``, and its control copy gave a false difference at
a sample RAM's write data in one frame, so the script now uses the flow's synthesis script for the
whole block.

The window difference is at the module's RAM pins, where the mutant clears the write data of an idle
window, so it shows that the setup finds a difference but is not the lag-word failure of the bench.

Open
----

Both argued-equivalent mutants stay survivors, since no answer is no proof, and ``make
mutant-proofs`` fails. If the arguments hold, no run can catch them. The gate-level and coverage
checks were not run with the longer ``window``, nor was ``make ci``. In the sweep only the phase at
which the write and the clear meet in one edge was reached, twice. The phases with the write one or
two edges ahead of the release fell between records, because the write moves by a ``ctl_clk`` cycle
with the port's ready phase.

Later attempts
--------------

Two more attempts on each mutant ran at 61045eb (the RTL is unchanged for both files), three
threads each and niced, beside the whole sign-off run:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Attempt
     - Exit
     - Time
   * - engine ``:211``, whole block
     - ``make mutant-proof-bdm_engine_start_211 MUTANT_BUDGET_S=4800 MUTANT_THREADS=3``
     - 2
     - 3,333 s
   * - engine ``:211``, whole block
     - the same job with ``unset_registers: chosen_after_reset``, budget 2,400 s
     - 2
     - 1,831 s
   * - writer ``:282``, ``bdm_writer``
     - the same job with ``unset_registers: chosen_after_reset``, budget 2,400 s
     - 2
     - 2,239 s

The first engine run ended with the tool's remark that the reset leaves registers unset, so the
equivalence might hold with ``unset_registers: chosen_after_reset``. With that key (now
``MUTANT_UNSET=chosen_after_reset``) both proofs still ended with "no relation between the registers
was found". A writer run with a budget of 4,800 s was stopped after 20 minutes to make room for the
key's run. Every attempt is thus undecided, and both mutants stand in ``signoff/pending`` as
``mutant_proofs``. The whole runs' mutant check passes (29 of 30 and 19 of 20), so the survivors do
not fail sign-off's own bar.

In the whole run at 61045eb the gate-level and coverage checks ran with the longer
``window`` and passed (24 of 24, 98.9% of lines and 97.4% of branches), and CI passed at 61045eb.
