Runs
====

One row for each run that decided something. Slack is setup slack in ps at the slow corner (SS,
0.63 V, 100 C) with 5% derates and 30 ps uncertainty; before the clock tree the clocks are ideal and
wires are estimated from the placement. Hold is the worst hold slack in ps (fast corner once the
fast corner is loaded). Area is the standard-cell area in um2 without taps and SRAMs; cells count
standard cells without taps. Overflow is the global placer's final density overflow. DRC is the
router's own count of violations left; sign-off's DRC has not been run.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS core_clk
     - WNS ctl_clk
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Cells
   * - `synth_daca90e <synth_daca90e.rst>`_
     - daca90e
     - synthesis
     - +24 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10,346
     - 71,220
   * - `reset_outputs <reset_outputs.rst>`_
     - working tree after 3ec8278
     - detailed placement
     - +229.2
     - -110.4
     - -531.4
     - +8.7 (ideal)
     - n/a
     - n/a
     - 3,999 (partial RTL)
     - 23,012
   * - `early_reset_budgets <early_reset_budgets.rst>`_
     - daca90e
     - detailed placement, early sign-off FAIL
     - +60.0
     - +492.7
     - 0
     - +4.4 (ideal)
     - 0.0996
     - n/a
     - 11,656
     - 74,493
   * - `placed_ce15556 <placed_ce15556.rst>`_
     - ce15556
     - detailed placement, early sign-off PARTIAL (passes)
     - +59.5
     - +407.7
     - 0
     - +8.2 (ideal)
     - 0.0996
     - n/a
     - 11,644
     - 74,928
   * - `clock_tree_ce15556 <clock_tree_ce15556.rst>`_
     - ce15556
     - clock tree and hold repair
     - +60.4
     - +485.0
     - 0
     - +10.0
     - 0.0996
     - n/a
     - 12,078
     - 78,934
   * - `route_ce15556 <route_ce15556.rst>`_
     - ce15556
     - detailed route
     - +35.3 (global-route wires)
     - +466.8
     - 0
     - +10.0
     - 0.0996
     - 0
     - 12,184
     - 80,097
   * - `ci_flow_04e9fb9 <ci_flow_04e9fb9.rst>`_
     - 04e9fb9
     - detailed placement, CI flow from a clean clone, all checks pass
     - +59.2
     - +440.6
     - 0
     - +6.4 (ideal)
     - 0.0991
     - n/a
     - 12,051
     - 75,935
   * - `signoff_ce15556 <signoff_ce15556.rst>`_
     - ce15556
     - routed, sign-off slack, electrical and clocks (electrical FAIL)
     - +64.4 (extracted)
     - met
     - 0
     - +4.3 (FF)
     - 0.0996
     - 0
     - 12,184
     - 80,097
   * - `final_04e9fb9 <final_04e9fb9.rst>`_
     - 04e9fb9
     - routed and streamed out, sign-off slack, electrical and clocks PASS
     - +77.9 (extracted)
     - met
     - 0
     - +1.3 (FF)
     - 0.0991
     - 0
     - 12,728
     - 82,413
   * - `hold_margin_04e9fb9 <hold_margin_04e9fb9.rst>`_
     - 04e9fb9
     - routed, sign-off slack PASS
     - +75.8 (extracted)
     - met
     - 0
     - +9.4 (FF)
     - 0.0991
     - 0
     - 13,062
     - 86,667
   * - `signoff_35b3fad <signoff_35b3fad.rst>`_
     - 35b3fad
     - GDS, whole sign-off FAIL (crossings, clocks, electrical, record)
     - +51.8 (extracted)
     - met
     - 0
     - +6.1 (FF)
     - not read
     - 0
     - 13,147
     - 88,481
   * - `signoff_6290c09 <signoff_6290c09.rst>`_
     - 6dac513
     - routed with the ECO stage and streamed out, sign-off electrical, slack, clocks and routing
       PASS
     - +50.5 (extracted)
     - met
     - 0
     - +12.6 (FF)
     - 0.0993
     - 0
     - 12,965
     - 85,801
   * - `signoff_87efd80 <signoff_87efd80.rst>`_
     - 508f019
     - GDS, whole sign-off OPEN (only the record, written afterwards), project checks pass
     - +50.3 (extracted)
     - met
     - 0
     - +13.2 (FF)
     - 0.0999
     - 0
     - 13,223
     - 89,027
   * - `signoff_0dc15da <signoff_0dc15da.rst>`_
     - 508f019
     - same layout, whole sign-off PASS
     - +50.3 (extracted)
     - met
     - 0
     - +13.2 (FF)
     - 0.0999
     - 0
     - 13,223
     - 89,027
   * - `assertions_ab69337 <assertions_ab69337.rst>`_
     - ab69337
     - synthesis, equivalence with the frozen netlist, bench from random starts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 73,066
   * - `rf_d894077 <rf_d894077.rst>`_
     - 508f019
     - register-file report on the layout of f477024
     - +43.5 (extracted)
     - n/a
     - 0
     - +13.8 (FF)
     - n/a
     - n/a
     - 13,223
     - 89,033
   * - `views_0810338 <views_0810338.rst>`_
     - 508f019
     - hand-off views and model check on the layout of f477024
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `pins_87414ee <pins_87414ee.rst>`_
     - 508f019 (netlist)
     - ECO on extracted wires, pin order and fixed outline
     - +38.4 (extracted)
     - +286.1
     - 0
     - +14.0 (FF)
     - 0.0996
     - 0
     - 13,158
     - 89,072
   * - `mutants_f8c6ba5 <mutants_f8c6ba5.rst>`_
     - ab69337
     - bench, design and mutant checks, mutant proofs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `rf_61045eb <rf_61045eb.rst>`_
     - ab69337
     - register-file report on the release layout
     - +38.4 (extracted)
     - n/a
     - 0
     - +14.0 (FF)
     - n/a
     - n/a
     - 13,158
     - 89,078
   * - `signoff_61045eb <signoff_61045eb.rst>`_
     - ab69337
     - GDS, whole sign-off PASS on a clean clone, project checks pass
     - +46.3 (extracted)
     - met
     - 0
     - +13.2 (FF)
     - 0.0996
     - 0
     - 13,158
     - 89,072
   * - `drc_windows_61045eb <drc_windows_61045eb.rst>`_
     - ab69337
     - DRC check with seven draws on the release layout, 227 of 368 windows
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (sign-off DRC)
     - n/a
     - n/a
   * - `release_1.0 <release_1.0.rst>`_
     - ab69337 (commit 1ec9fc3)
     - GDS, views, whole sign-off with the release bars PASS, project checks pass
     - +46.3 (extracted)
     - met
     - 0
     - +13.2 (FF)
     - 0.0996
     - 0
     - 13,158
     - 89,072
   * - `views_1.1_models <views_1.1_models.rst>`_
     - ab69337 (layout of 1ec9fc3)
     - hand-off views with derated models, model and abstract checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `cells_power_1.0 <cells_power_1.0.rst>`_
     - ab69337 (commit 1ec9fc3)
     - tables of the release layout and sign-off run: hold and repair buffers, power by group, clock
       gating, SRAM use
     - n/a
     - n/a
     - n/a
     - +13.2 (FF, recomputed)
     - n/a
     - n/a
     - 13,158
     - 89,072
   * - `clock_gating_1.1 <clock_gating_1.1.rst>`_
     - 81518c9
     - routed, partial sign-off
     - +71.4
     - n/a
     - 0
     - +13.1 (FF)
     - n/a
     - 0
     - 13,379
     - 89,521
   * - `leakage_1.1 <leakage_1.1.rst>`_
     - ab69337 (flow of aa0e89e)
     - GDS, leakage recovery, sign-off slack, electrical, power and LVS PASS, project checks
       other than xprop pass; leakage at SS 1.180 mW
     - +33.9 (extracted)
     - met
     - 0
     - +13.5 (FF)
     - 0.0996
     - 0
     - 13,158
     - 89,072
   * - `hold_1.1 <hold_1.1.rst>`_
     - ab69337 (flow at a4dd5ce)
     - GDS, sign-off slack, electrical and clocks PASS, 272 hold cells
     - +51.8 (extracted)
     - met
     - 0
     - +3.8 (FF)
     - 0.0996
     - 0
     - 12,262
     - 77,891
   * - `rf_17320c3 <rf_17320c3.rst>`_
     - 17320c3
     - register-file report on the release 1.1 layout
     - +30.0 (extracted)
     - n/a
     - 0
     - +5.1 (FF)
     - n/a
     - n/a
     - 12,379
     - 77,256
   * - `views_17320c3 <views_17320c3.rst>`_
     - 17320c3
     - hand-off views, model and abstract checks on the release 1.1 layout (limit 38 ps there; the
       release keeps 37 ps)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `cells_power_1.1 <cells_power_1.1.rst>`_
     - 17320c3
     - tables of the release 1.1 layout and the partial sign-off so-int: hold and repair buffers,
       power by group, leakage, clock gating, SRAM use, and 1.0 against 1.1
     - +35.3 (extracted)
     - met
     - 0
     - +5.2 (FF)
     - n/a
     - 0
     - 12,379
     - 77,250
   * - `release_1.1 <release_1.1.rst>`_
     - 81518c9 (commit 17320c3)
     - GDS, whole sign-off PASS, project checks, views, whole sign-off with the release bars PASS
     - +35.3 (extracted)
     - met
     - 0
     - +5.2 (FF)
     - n/a
     - 0
     - 12,379
     - 77,250
   * - `drc_windows_17320c3 <drc_windows_17320c3.rst>`_
     - 81518c9 (commit 17320c3)
     - DRC of the release 1.1 layout, default draw and seeds 11 to 16, 233 of 368 windows judged
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - `eco_rehearsal <eco_rehearsal.rst>`_
     - f26e5f7
     - metal-only ECO of 14 base gates onto 23 spares; whole sign-off of ``bdm_eco`` with its own
       record: SIGNOFF PASS, 30 checks, frozen and both modes included
     - +37.4 (extracted)
     - met
     - 0
     - +9.6 (FF)
     - n/a
     - 0
     - 12,502
     - 79,271
   * - `rf_f26e5f7 <rf_f26e5f7.rst>`_
     - f26e5f7
     - register-file report on the release 1.2 layout
     - +32.1 (extracted)
     - n/a
     - 0
     - +10.0 (FF)
     - n/a
     - n/a
     - 12,502
     - 79,277
   * - `spares_1.2 <spares_1.2.rst>`_
     - f26e5f7
     - spare cells of the release 1.2 layout by unit and kind, reach, clock leaves and cost (1.8% of
       the cells, 0.9% of the leakage at SS), floorplan picture
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,502
     - 79,271
   * - `cells_power_1.2 <cells_power_1.2.rst>`_
     - f26e5f7
     - tables of the release 1.2 layout and its whole sign-off run (SIGNOFF PASS, 28 checks): hold
       and repair buffers, power by group, leakage, views and port slack, and 1.1 against 1.2
     - +37.4 (extracted)
     - met
     - 0
     - +9.6 (FF)
     - n/a
     - 0
     - 12,502
     - 79,271
   * - `slvt_rise_1.2 <slvt_rise_1.2.rst>`_
     - f26e5f7
     - experiment: the release's global placement without the spare modules, through the clock
       tree; 497 SLVT cells after detailed placement (2,411 with spares), 262 after the tree
     - +40.9 (estimate)
     - +450.5 (estimate)
     - 0
     - +0.4 (estimate)
     - n/a
     - n/a
     - 12,339
     - 77,031
   * - `scan_enable_1.2 <scan_enable_1.2.rst>`_
     - 81518c9 (commits 7561a77 to f26e5f7)
     - three layouts with spares and the scan enable timed in shift mode, partial sign-off runs
     - +37.4 (extracted)
     - met
     - 0
     - +9.6 (FF)
     - n/a
     - 0
     - 12,502
     - 79,271
   * - `release_1.2 <release_1.2.rst>`_
     - 81518c9 (commit f26e5f7)
     - GDS, whole sign-off PASS, project checks, views, whole sign-off with the release bars PASS
     - +37.4 (extracted)
     - met
     - 0
     - +9.6 (FF)
     - n/a
     - 0
     - 12,502
     - 79,271
   * - `drc_windows_f26e5f7 <drc_windows_f26e5f7.rst>`_
     - 81518c9 (commit f26e5f7)
     - DRC of the release 1.2 layout, sign-off's default draw and seeds 21 to 23, and the flow's deck
       on the windows that they left
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - `function_1.3 <function_1.3.rst>`_
     - b0f8e8f
     - four function defects of release 1.2: bench runs that fail on its RTL and pass on the mended
       RTL, in both simulators at 24 and 40 entries; synthesis of the mended RTL
     - -149.5 (synthesis, ideal clocks)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 72,865
   * - `release_1.3 <release_1.3.rst>`_
     - b0f8e8f (commit f46d2b7)
     - GDS with the clock-tree balance fixed, whole sign-off PASS with the record, project checks,
       views, recovery tables; clean clone to the same DEF and whole sign-off with the release bars
     - +37.3 (extracted)
     - met
     - 0
     - +9.6 (FF)
     - n/a
     - 0
     - 12,607
     - 79,532
   * - `drc_windows_f46d2b7 <drc_windows_f46d2b7.rst>`_
     - b0f8e8f (commit f46d2b7)
     - DRC of the release 1.3 layout, sign-off's default draw and seeds 21 to 23, and the flow's deck
       on clips of the windows that they left
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - `drc_windows_f46d2b7 <drc_windows_f46d2b7.rst>`_ (second pass)
     - 068739c (layout of f46d2b7)
     - DRC of the release 1.3 layout, sign-off's default draw and seeds 21 to 32 (253 of 368 windows),
       and the flow's deck on clips of the 115 left: window check passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - `mutant_queue_4deae58 <mutant_queue_4deae58.rst>`_
     - 4deae58 (RTL of f46d2b7)
     - span queue mutant bdm_sched_queue.sv:123: aborts catches it in both simulators; design, bench,
       mutants and coverage checks passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
