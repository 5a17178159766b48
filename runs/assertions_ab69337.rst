Assertions from random starts, and one driver for the queue view
================================================================

The RTL of ab69337 changes the RTL frozen at 508f019 in two ways. The assertions of the core domain
wait for their reset to have acted, and the span queue writes its view from one process. The logic is
unchanged: synthesis gives a netlist byte-identical to the frozen one, and the equivalence tool
proves the frozen netlist equal to the new RTL.

Cause
-----

Every assertion in the RTL sits in the core_clk domain (writer, scheduler and its queues, reader,
engine, sample RAM arbitration). The control domain has none. They were guarded by the synchronized
reset alone. From a random start that reset is itself random for the first two edges, because the
synchronizer has no asynchronous clear, so a check could run on random registers. The scheduler's
look-back properties had a second hole: ``$past(eng_start, 47)`` at the 48th edge reads the state
before the first reset, and a disable condition does not cancel a look-back. The writer already
waited for a reset with a two-state flag and did not fire.

The sign-off bench starts Verilator from zeros, so it did not see this. Its runs were repeated from
its own build with random starts (``+verilator+seed+N +verilator+rand+reset+2`` added to each
``run.*.log.cmd``). On 508f019, seeds 1 and 4 passed and seeds 2, 3 and 5 failed all twelve runs:

::

    seed 2: [1000] %Error: bdm_ram_arb.sv:138: Assertion failed in bdm_tb.dut.u_ram_arb.g_ram[1]: sample RAM 1: holding stage out of order
    seed 3: [48000] %Error: bdm_sched.sv:558: Assertion failed in bdm_tb.dut.u_sched: first slot boundary not 48 edges after the pick
    seed 5: [1000] %Error: bdm_reader.sv:317: Assertion failed in bdm_tb.dut.u_reader: 'assert' failed.

The four-state simulator also warned that ``view`` in ``bdm_sched_queue.sv`` had a second writer:
entry 0 came from an ``assign`` and entries 1 to 3 from an ``always_comb``.

Fix
---

Each unit with checks holds a two-state flag ``reset_seen``, set at an edge with its synchronized
reset low, and ``in_reset = !rst_n || !reset_seen``. A two-state variable starts at 0 in Verilator
also under ``+verilator+rand+reset+2`` and at all ones, and in the four-state simulator. Immediate
checks run under ``if (!in_reset)``, concurrent ones under ``disable iff (in_reset)``. The
scheduler also counts edges out of reset (saturating at 63), and each look-back property waits for
its own depth (47, 15, 8, 7 or 3). Verilator refuses the forward form ``x |-> ##47 y`` ("Unsupported:
Implication with sequence expression"), so the properties keep ``$past``. The counter also keeps a
look-back from reaching across a reset in the middle of a run.

The head of the queue view now sits in the same ``always_comb`` as the other entries. The other RTL
files were searched for any name written from two processes, by a script over the sources and by an
elaboration of the whole design with slang and Yosys's ``check``. Nothing else was found. The
per-bit generate assigns of ``bdm_sched_pick_class.sv`` and the per-entry ones in
``bdm_ram_arb.sv`` drive every bit or element exactly once and were left alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - 508f019 (at 5719288)
     - ab69337
   * - Sign-off bench from zeros, ``signoff run signoff/bdm.toml --only bench -j 3``
     - 16 of 16 items
     - 16 of 16 items
   * - The twelve listed runs from random starts
     - 24 of 60 pass (seeds 1 to 5)
     - 120 of 120 pass (seeds 1 to 10)
   * - The twelve listed runs from all ones (``+verilator+rand+reset+1``)
     - not run
     - 12 of 12 pass
   * - ``make bench`` (Verilator, 20 cases from zeros)
     - not run
     - 20 passed
   * - ``make bench-fourstate`` (20 cases)
     - not run
     - 20 passed, no error or warning line in any log
   * - Second-writer warnings of the four-state simulator
     - 1 (``view``)
     - 0
   * - Synthesis, ``make synth THREADS=4``
     - 73,066 cells, 14,761 registers, 17,562.4 um2
     - the same, netlist byte-identical to ``bdm_508f019.v``
   * - Frozen netlist against the RTL
     - n/a
     - equivalent, exit 0, 51 s
   * - ``signoff run signoff/bdm.toml --only design,coverage,mutants -j 3``
     - 98.9% of lines, 97.4% of branches, 29 of 30 and 18 of 20 mutants (README)
     - design passes, 98.9% (2,121 of 2,145) and 97.4% (866 of 889), 29 of 30 and 18 of 20

The proof was run as

::

    make equivalence-frozen FROZEN_NETLIST=/var/cache/bdm-frozen/bdm_508f019.v \
        FROZEN_STAGES=/var/cache/bdm-frozen/synth_508f019/stages THREADS=4

which reported ``passed in 51 s``. It runs the same job as the placed-netlist equivalence, with
scan_en held at 0, both clocks listed, glitches on clocks and resets not looked for, registers
matched freely and the six SRAMs compared at their pins. An earlier run on the same RTL through
``tools/equiv.sh`` directly took 54 s. The synthesis stage log differs from the frozen one only in
a line that lists ``u_engine.reset_seen`` as removed, unused.

Planted fault
-------------

A copy of the RTL of ab69337 under the build folder has ``START_DELAY`` raised from 48 to 49 in
``bdm_sched.sv``, so the first slot starts one edge late. Built with the project's Verilator
command on that copy and run once from a random start:

::

    build/planted/obj/Vbdm_tb +test=workload +period_ns=1.0 +verilator+seed+2 +verilator+rand+reset+2

    [15719000] %Error: bdm_sched.sv:582: Assertion failed in bdm_tb.dut.u_sched: first slot boundary not 48 edges after the pick
    %Error: build/planted/rtl/bdm_sched.sv:582: Verilog $stop
    Aborting...

The run exits with 1 and ``tests/bench/run_cases.sh`` counts it as failed. In the four-state
simulator the same case reports the assertion 85 times and runs on to the end. There it fails only
because the bench's own check also catches the fault (``BENCH FAIL at cycle 40669``). The
equivalence tool, given the frozen netlist and this copy, found no proof and ended with exit 2 after
1,012 s, its search budget used up. That counts as a failure, but it is no counterexample.

Open
----

* Neither simulator stops the project's bench on a failed assertion in the same way. Verilator stops
  the run at the first failure with exit 1. The four-state simulator reports every failure, runs on
  and exits with 1, but ``tests/bench/run_cases.sh`` judges a run by its last line alone. A run
  whose assertions fail can therefore pass the four-state bench. This was shown with a minimal
  module whose two assertions fail before it prints ``BENCH PASS``: the runner counted it as passed.
  Passing runs exit with 0 in both simulators.
* The sign-off bench starts from zeros only, and gate-level runs carry no assertions. No sign-off
  check therefore runs the RTL assertions from a random start. The random starts above were run
  from the sign-off's build by hand.
* The four-state runs were held to one thread each by overriding the bench's simulator command on
  the make command line, because ``tools/sim.mk`` pins no thread count.
