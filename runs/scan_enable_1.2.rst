Scan enable timed, spares in place
==================================

Release 1.2 takes the case analysis off ``scan_en`` in shift mode, so sign-off times it from the
port to every SE pin and clock-gate test enable under the scan port budget (0 to 4 ns after the
mean clock arrival, at the 10 ns test clock). The same builds added the spare-cell stage
``4_spares``. Three layouts were built in the working tree, each followed by a partial sign-off
run with its own ``--out``::

    signoff run signoff/bdm.toml --only slack,electrical,clocks -j 6 --out build/so-12c

The first layout (7561a77 with the new shift SDC) failed twice. Design repair had left one SE pin
on the port net itself, and the port had no buffer, since the flow's functional SDC holds
``scan_en`` at 0 and the port buffering skips inputs under case analysis::

    FAIL  electrical   12 of 13 items passed, 792 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    FAIL  slack        33 of 36 items passed, 795 s
            fail hold/shift/FF: -0.025765 ns (at least 0), scan_en to u_engine.u_lms.product_iq[22]$_SDFF_PP0_/SE

A change of the scan enable reached that flop 6.5 ps after the mean clock arrival at FF, while the
flop's own clock came 18 ps after the mean, and the check adds 10 ps of uncertainty and 4.3 ps of
hold time. Every other SE pin sat deeper in the tree and kept +36 ps or more.
The same run read hold at FF +4.4 ps on a shift path, under the +5.2 ps of release 1.1.

The second layout lifts the case for the port buffering and repairs hold in the ECO to 10 ps instead
of 5 ps. The port got its buffer, but repair hung the same SE pin right behind it (-29.3 ps at FF).
The third layout (f26e5f7) adds one more hold repair in the ECO under the shift SDC, with the scan
enable tree open to it. Its ECO inserted 393 hold cells under the functional SDC and 2 under the
shift SDC, in front of the SE pins nearest the port.

.. list-table::
   :header-rows: 1

   * - Layout
     - Port buffer
     - SE hold FF (ps)
     - SE setup SS (ns)
     - Hold FF (ps)
     - Setup SS (ps)
   * - spares, hold to 5 ps
     - none
     - -25.8
     - not read
     - +4.4
     - +36.5
   * - port buffer, hold to 10 ps
     - yes
     - -29.3
     - not read
     - +9.6
     - +37.4
   * - ECO hold under the shift SDC (f26e5f7)
     - yes
     - +16.0
     - +5.05
     - +9.6
     - +37.4

Hold and setup are the worst of both modes (both modes read the same hold at FF, on the scan path
``u_engine.g_lane[0].u_lane.operand_init[0]``). The scan enable has 29,798 timed ends in shift
mode, and the tree of 556 buffers that design repair built in the detailed placement stage keeps
within the slew and load limits (``electrical`` passed). The clocks check of the last run had not
finished when the release run started on the same layout, so clock figures come from that run.
