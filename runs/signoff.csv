name,figure,value
ul_cwm,bench_mprb_per_s,446.27
ul_cwm,cell_area_um2,20002
ul_cwm,core_area_um2,66148.9
ul_cwm,die_area_um2,68409.4
ul_cwm,excepted_endpoints,696
ul_cwm,exceptions,38
ul_cwm,hold_slack_ns,0.001345
ul_cwm,max_delays_ns,1.7
ul_cwm,period_ns,0.709
ul_cwm,power_mw,191.538
ul_cwm,setup_slack_ns,0.017274
ul_cwm,synth_cells,120000
ul_cwm,timed_endpoints,126826
ul_cwm,wire_length_um,1.45737e+06
ul_cwm_eco,bench_mprb_per_s,446.27
ul_cwm_eco,cell_area_um2,18682.9
ul_cwm_eco,core_area_um2,66148.9
ul_cwm_eco,die_area_um2,68409.4
ul_cwm_eco,excepted_endpoints,696
ul_cwm_eco,exceptions,38
ul_cwm_eco,hold_slack_ns,0.002728
ul_cwm_eco,max_delays_ns,1.7
ul_cwm_eco,period_ns,0.709
ul_cwm_eco,power_mw,185.338
ul_cwm_eco,setup_slack_ns,0.011083
ul_cwm_eco,synth_cells,113157
ul_cwm_eco,timed_endpoints,117034
ul_cwm_eco,wire_length_um,1.46045e+06
