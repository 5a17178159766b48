Whole sign-off at 0dc15da: SIGNOFF PASS
=======================================

A clean clone of 0dc15da ran the whole sign-off (``signoff run signoff/bdm.toml -j 4``) on the same
routed layout and synthesized netlist as `signoff_87efd80 <signoff_87efd80.rst>`_ (the RTL frozen at
508f019, the flow and constraints of 5a60c5c), now with ``runs/signoff.csv`` recorded, an empty
pending list and twelve listed bench runs. It took 76 minutes with four jobs::

    PASS  record       16 of 16 items passed
    figures: bench_payload_msps=125 synth_cells=73060 die_area_um2=34117 core_area_um2=34117 cell_area_um2=13223
             wire_length_um=6.3824e+05 power_mw=50.666 period_ns=1 setup_slack_ns=0.050331 hold_slack_ns=0.013158
             timed_endpoints=60746 exceptions=7 excepted_endpoints=29717 max_delays_ns=1
    SIGNOFF PASS bdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals the whole run at 87efd80: setup +50.3 ps at SS, hold +13.2 ps at FF, 50.67 mW,
IR 1.93%. The bench checks ran the twelve runs of 0dc15da, before the mutant stimuli were folded into
``ctl_reset`` and ``ingress`` (9693727), so this run's mutant notes still list the lane-bank and
write-response mutants; the partial run at 9693727 in `signoff_87efd80 <signoff_87efd80.rst>`_ shows
them caught. The notes of the earlier run apply unchanged: DRC on 74 of 368 windows with 13 rules
that stock blocks break too left unjudged, SRAMs as black boxes with typical-only views, no LVS deck
for the kit, and 1,078 of 45,047 compare points of the RTL check on random runs.
