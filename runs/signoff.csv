name,figure,value
bdm,bench_payload_msps,125
bdm,cell_area_um2,12501.5
bdm,core_area_um2,34116.8
bdm,die_area_um2,34116.8
bdm,excepted_endpoints,29781
bdm,exceptions,6
bdm,hold_slack_ns,0.009602
bdm,max_delays_ns,1
bdm,period_ns,1
bdm,power_mw,30.0243
bdm,setup_slack_ns,0.037382
bdm,synth_cells,71784
bdm,timed_endpoints,75721
bdm,wire_length_um,627422
