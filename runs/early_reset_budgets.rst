Early sign-off on the reset pins (daca90e)
==========================================

The RTL at daca90e was placed with the scan chains stitched, and sign-off's early run judged the
placed DEF. The constraints then gave both reset pins an input delay of 0 on their own clock and
bounded only their paths into register pins. Sign-off failed:

::

    FAIL  constrained  18 of 19 items passed
            fail port_hold: 2 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): core_rst_n, ctl_rst_n
    FAIL  sdc          21 of 23 items passed
            fail input_delay/func: core_rst_n, ctl_rst_n: no [[timing.port]] gives input_ns (the SDC has [0, 0] ns as written at SS)
            fail input_delay/shift: core_rst_n, ctl_rst_n: [0, 0] ns as written at SS (min at most 0, max at least 4)

A reset pin is asynchronous, so it must be bounded by ``set_max_delay`` on all its paths and carry no
port budget. The reset pins now have no input delay, the 1 ns bound covers every path from them, and
their paths to the outputs, which the configuration's reset gating creates, are false with the
written reason. The flow's own constraint check leaves out the missing input delay, since the
maximum delay bounds those pins. Run placed_ce15556 passes.

The placement itself: WNS +60.0 ps on core_clk and +492.7 ps on ctl_clk with ideal clocks, no
failing endpoint, 74,493 cells, 52.0% utilization at the floorplan and 55.9% once placed. The
equivalence check of the placed netlist against the RTL passed in 49 s:

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers
    free (not paired one to one), assuming inputs held at constants: scan_en=0 ...; boxes, compared at their pins alone: 6
