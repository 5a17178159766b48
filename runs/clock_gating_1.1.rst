Clock gating of the scheduler queues and the SRAM clocks
========================================================

Two RTL changes, each taken from the power tables of the 1.0 layout
(`cells_power_1.0 <cells_power_1.0.rst>`_, sections "Clock gating" and "SRAMs").
Both leave every SRAM word and every register that the function uses at the same
value at every edge, and the function is unchanged.

Scheduler queues (commit bff0285)
---------------------------------

The 16 span queues were the largest ungated registers: 2,112 entry bits and 528
held-record bits, 3.3 mW at TT on the workload, while their contents changed in
under 1% of cycles. The queue's view equals its stored records unless a head was
picked at the last edge or a record joins at this edge, so the four entries now
sit behind a clock gate enabled on that condition, and the held record behind
one enabled when a record is held.

SRAM clocks (commit 81518c9)
----------------------------

The SRAM model charges 1.345 pJ at every clock edge whether or not the macro is
enabled, so the six macros drew 16.14 mW of clock power at duties of 0.8 to
6.4%. Each SRAM wrapper now clocks its macro through a clock gate enabled by
``ce``. The clock-tree stage keeps these gates off the clock while the tree is
built, as it did the SRAM pins in 1.0, then feeds each from the input of the
nearest register leaf and places it at the SRAM's clock pin as ICGx4, where 1.0
had a BUFx8.

Results
-------

Partial sign-off runs (``--only power,slack,clocks,electrical``) on the layout
of each step, built by the 1.0 flow otherwise. Power is at TT on the workload
and includes the fixed 16 mW that the limits add for the six SRAMs.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (1ec9fc3)
     - queues gated
     - SRAM clocks gated too
   * - power_mw
     - 50.86
     - 46.26
     - 30.41
   * - SRAMs (computed + 16 fixed)
     - 32.94
     - 32.94
     - 17.14
   * - registers (sequential)
     - 10.21
     - 6.96
     - 6.95
   * - clock trees
     - 5.30
     - 3.92
     - 3.85
   * - setup slack, SS (ps)
     - +46.3
     - +37.2
     - +71.4
   * - hold slack, FF (ps)
     - +13.2
     - +12.4
     - +13.1
   * - clock latency, SS (ps)
     - 283.5
     - 263.1
     - 263.7
   * - synthesized cells
     - 73,066
     - 71,412
     - 71,790

With both changes the logic checks (size, structure, equiv, crossings, gatesim
from three random starts and all ones, rtl) and the function checks (design,
bench, coverage, mutants) pass. Mutants keep the same two survivors as 1.0. All
22 bench cases pass in Verilator and in the four-state simulator.

An SRAM whose clock stops keeps its read data, where the macro's model makes it
unknown after an edge without access. Only ``noise_hold`` in the start sequence
loads such data, at start counts 15 and 17 of a record that reads no filter state,
and ``noise_data`` takes it only when the state was read, so no result depends on
it; the bench and gate-level runs agree. The computed SRAM power rests on the kit's
model, which has one clock energy for every edge; a real macro's idle-edge power
would differ, so this saving is an estimate as the SRAM power always was.

Not changed: the 227 of 841 sample-RAM reads whose data no logic uses keep their
enable. With the clock gated they cost 14 uW, too little to justify a change to
the reader.
