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
