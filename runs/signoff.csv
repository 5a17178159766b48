name,figure,value
bdm,bench_payload_msps,125
bdm,cell_area_um2,13223.2
bdm,core_area_um2,34116.8
bdm,die_area_um2,34116.8
bdm,excepted_endpoints,29717
bdm,exceptions,7
bdm,hold_slack_ns,0.013158
bdm,max_delays_ns,1
bdm,period_ns,1
bdm,power_mw,50.6662
bdm,setup_slack_ns,0.050331
bdm,synth_cells,73060
bdm,timed_endpoints,60746
bdm,wire_length_um,638237
