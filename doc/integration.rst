Integration notes
=================

Sandfly-BDM is one flat block of the receiver's upstream quarter. It sits
between the channelizer on its west side and the burst framer on its east side,
with the configuration fabric and the clock spine to its north.

Clocks
------

``core_clk`` runs at 1.0 GHz and ``ctl_clk`` at 500 MHz. The chip's clock unit
divides ``ctl_clk`` from ``core_clk`` and must deliver the two edge-aligned,
because every path between them is timed as synchronous with 1 ns for the worst
edge pair. The block's trees are built from the north edge and balanced to each
other, with at most 350 ps of insertion delay to every flop and SRAM clock pin.
The channelizer and the framer run at that latency from the shared spine.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget inside the block
   * - ``smp_valid``, ``smp_data``
     - ``core_clk``
     - input arrives 400 ps after the clock
   * - ``dec_valid``, ``dec_data``
     - ``core_clk``
     - output leaves 450 ps before the next clock
   * - ``dec_ready``
     - ``core_clk``
     - input arrives 450 ps after the clock, drives only the skid buffer's
       enables
   * - ``axil_*``
     - ``ctl_clk``
     - 1.0 ns in and out, 10 fF load on outputs
   * - ``scan_*``
     - the clock they are timed against
     - 40% of its period in every mode

Budgets count from the mean clock arrival at the block's registers. Inputs are
assumed to be driven by ``BUFx2_ASAP7_75t_L`` and outputs to see 4 fF unless
stated.

Resets
------

Both resets are asynchronous, active low, and can be asserted alone. Each is
sampled by a synchronizer on its own clock for assertion and release alike, so
the clock must run while the reset is low, and a reset must be low at one
rising edge at least. A domain enters reset at the third rising edge of its
clock after its reset port is first sampled low, and leaves it at the third
rising edge after the port is sampled high. The chip must not present samples
in the first two core edges after ``core_rst_n`` rises, because they are lost.

A core reset abandons every burst in progress without a last or aborted word.
The framer, which is not reset with the core domain, treats a word with
``first`` set as the end of any unfinished burst of its channel and counts that
burst as aborted.

Neither reset clears the filter-state or lag RAM, and a reset in the middle of
an access leaves every word whole, either with its new value or with its old
one. A core reset during the end of a record can leave that channel with some
tap and lag words updated and the others not, and a control reset can drop a
window write that firmware had started and clears the kept window halves.
After a core reset, firmware that needs exact taps and lags therefore writes
the taps again and clears the lags with ``LAG_CLEAR``, and it repeats every
window write that was answered SLVERR. After a control reset, it repeats every
window write that had not been answered, both halves.

Firmware start-up
-----------------

The SRAMs are not cleared by a reset. After both resets, firmware writes the 24
taps of every channel through the filter-state window (for example ``w0`` = 1.0,
that is 8192, and every other tap 0), clears the lag words and word 14 through
``LAG_CLEAR`` or the lag window, sets ``MODULATION`` and ``MU``, and then sets
``ENABLE`` with the adaptation enables it wants. Taps of a channel are changed
only while that channel has no unfinished record, or with ``ENABLE`` clear and
``STATUS`` showing the engine idle.

Test
----

``scan_mode`` and ``scan_en`` must be low in functional operation. In shift
mode both clocks run at 100 MHz. The eight chains each stay inside one clock
domain.
