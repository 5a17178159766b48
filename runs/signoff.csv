name,figure,value
bdm,bench_payload_msps,125
bdm,cell_area_um2,12607.1
bdm,core_area_um2,34116.8
bdm,die_area_um2,34116.8
bdm,excepted_endpoints,29987
bdm,exceptions,6
bdm,hold_slack_ns,0.009577
bdm,max_delays_ns,1
bdm,period_ns,1
bdm,power_mw,30.1765
bdm,setup_slack_ns,0.037298
bdm,synth_cells,72859
bdm,timed_endpoints,76236
bdm,wire_length_um,614520
bdm_eco,bench_payload_msps,125
bdm_eco,cell_area_um2,12501.5
bdm_eco,core_area_um2,34116.8
bdm_eco,die_area_um2,34116.8
bdm_eco,excepted_endpoints,29783
bdm_eco,exceptions,6
bdm_eco,hold_slack_ns,0.009602
bdm_eco,max_delays_ns,1
bdm_eco,period_ns,1
bdm_eco,power_mw,30.0251
bdm_eco,setup_slack_ns,0.037382
bdm_eco,synth_cells,71784
bdm_eco,timed_endpoints,75722
bdm_eco,wire_length_um,627733
