name,figure,value
bdm,bench_payload_msps,125
bdm,cell_area_um2,12379.3
bdm,core_area_um2,34116.8
bdm,die_area_um2,34116.8
bdm,excepted_endpoints,29781
bdm,exceptions,7
bdm,hold_slack_ns,0.005231
bdm,max_delays_ns,1
bdm,period_ns,1
bdm,power_mw,29.9366
bdm,setup_slack_ns,0.035342
bdm,synth_cells,71784
bdm,timed_endpoints,60822
bdm,wire_length_um,625824
