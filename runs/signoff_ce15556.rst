Sign-off timing on the routed layout of ce15556
===============================================

The routed layout of run route_ce15556 was written by the final stage and judged by sign-off's slack,
electrical and clocks groups, with parasitics extracted afresh, in both modes at the SS, TT and FF
corners (28 minutes on 8 threads).

::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 110 ports meet logic with no buffer or pad between: axil_araddr[0], ... and 105 more
    PASS  slack        42 of 42 items passed
            note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
    PASS  clocks       16 of 16 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - Setup slack, SS
     - 64.4 ps
     - 230.9 ps
   * - Hold slack, SS / TT / FF
     - 16.4 / 7.1 / 4.3 ps
     - 16.4 / 7.1 / 4.3 ps
   * - Mean clock arrival at SS, core_clk / ctl_clk
     - 267.8 / 283.4 ps
     - 267.8 / 283.4 ps

Clock skew was 28.4 ps, port skew 6.1 ps and the worst clock slew 51.3 ps. Setup at SS came out
5 ps better than the flow's own figure on placement wires, and hold at FF keeps 4.3 ps of the 10 ps
that the flow aims for.

The failing item is a missing buffer at most ports: placement's repair had buffered only the ports
whose nets broke a limit. The detailed-placement stage now runs ``buffer_ports`` ahead of design
repair, which put 109 input and 66 output buffers on the RTL of 04e9fb9 (run final_04e9fb9). The
SRAM paths rest on the kit's typical-only SRAM views, so their slack is an estimate.
