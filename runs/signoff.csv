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
ul_cwm_eco2,bench_backpressure_frames_counted,272
ul_cwm_eco2,bench_errors_frames_counted,42
ul_cwm_eco2,bench_flush_frames_counted,52
ul_cwm_eco2,bench_flush_port0_resume_rx_cycles,16
ul_cwm_eco2,bench_flush_port1_resume_rx_cycles,16
ul_cwm_eco2,bench_flush_port2_resume_rx_cycles,16
ul_cwm_eco2,bench_flush_port3_resume_rx_cycles,16
ul_cwm_eco2,bench_linerate_new_drop_credit,0
ul_cwm_eco2,bench_linerate_new_drop_early,0
ul_cwm_eco2,bench_linerate_new_drop_late,0
ul_cwm_eco2,bench_linerate_new_drop_pool,0
ul_cwm_eco2,bench_linerate_new_drop_stream,0
ul_cwm_eco2,bench_linerate_new_drop_table,1856
ul_cwm_eco2,bench_linerate_new_drop_time,0
ul_cwm_eco2,bench_linerate_new_frames_counted,64
ul_cwm_eco2,bench_linerate_new_frames_lost,0
ul_cwm_eco2,bench_linerate_new_hub_cycles_per_header,3.79
ul_cwm_eco2,bench_linerate_new_sections_admitted,192
ul_cwm_eco2,bench_linerate_new_sections_dropped,1856
ul_cwm_eco2,bench_linerate_new_sections_left,192
ul_cwm_eco2,bench_linerate_new_sections_sent,2048
ul_cwm_eco2,bench_linerate_new_sections_skipped,0
ul_cwm_eco2,bench_mprb_per_s,446.27
ul_cwm_eco2,bench_overflow_frames_counted,200
ul_cwm_eco2,cell_area_um2,19052.2
ul_cwm_eco2,core_area_um2,66148.9
ul_cwm_eco2,die_area_um2,68409.4
ul_cwm_eco2,excepted_endpoints,696
ul_cwm_eco2,exceptions,38
ul_cwm_eco2,hold_slack_ns,0.001417
ul_cwm_eco2,max_delays_ns,1.7
ul_cwm_eco2,period_ns,0.709
ul_cwm_eco2,power_mw,186.401
ul_cwm_eco2,setup_slack_ns,0.009045
ul_cwm_eco2,synth_cells,114013
ul_cwm_eco2,timed_endpoints,118466
ul_cwm_eco2,wire_length_um,1.51047e+06
ul_cwm_eco3,bench_backpressure_frames_counted,272
ul_cwm_eco3,bench_clock_stop_frames_counted,392
ul_cwm_eco3,bench_clock_stop_others_frames_lost_after_reset,0
ul_cwm_eco3,bench_clock_stop_port0_frames_lost_after_reset,0
ul_cwm_eco3,bench_clock_stop_port0_resume_rx_cycles,10
ul_cwm_eco3,bench_clock_stop_port2_frames_lost_after_reset,0
ul_cwm_eco3,bench_clock_stop_port2_resume_rx_cycles,10
ul_cwm_eco3,bench_clock_stop_port3_frames_lost_after_reset,0
ul_cwm_eco3,bench_clock_stop_port3_resume_rx_cycles,10
ul_cwm_eco3,bench_errors_frames_counted,42
ul_cwm_eco3,bench_flush_frames_counted,52
ul_cwm_eco3,bench_flush_long_frames_counted,187
ul_cwm_eco3,bench_flush_long_port2_resume_rx_cycles,13
ul_cwm_eco3,bench_flush_long_port3_resume_rx_cycles,33
ul_cwm_eco3,bench_flush_port0_resume_rx_cycles,16
ul_cwm_eco3,bench_flush_port1_resume_rx_cycles,16
ul_cwm_eco3,bench_flush_port2_resume_rx_cycles,16
ul_cwm_eco3,bench_flush_port3_resume_rx_cycles,16
ul_cwm_eco3,bench_linerate_new_drop_credit,0
ul_cwm_eco3,bench_linerate_new_drop_early,0
ul_cwm_eco3,bench_linerate_new_drop_late,0
ul_cwm_eco3,bench_linerate_new_drop_pool,0
ul_cwm_eco3,bench_linerate_new_drop_stream,0
ul_cwm_eco3,bench_linerate_new_drop_table,1856
ul_cwm_eco3,bench_linerate_new_drop_time,0
ul_cwm_eco3,bench_linerate_new_frames_counted,64
ul_cwm_eco3,bench_linerate_new_frames_lost,0
ul_cwm_eco3,bench_linerate_new_hub_cycles_per_header,3.79
ul_cwm_eco3,bench_linerate_new_sections_admitted,192
ul_cwm_eco3,bench_linerate_new_sections_dropped,1856
ul_cwm_eco3,bench_linerate_new_sections_left,192
ul_cwm_eco3,bench_linerate_new_sections_sent,2048
ul_cwm_eco3,bench_linerate_new_sections_skipped,0
ul_cwm_eco3,bench_mprb_per_s,446.27
ul_cwm_eco3,bench_overflow_frames_counted,200
ul_cwm_eco3,bench_resume_ports_frames_counted,160
ul_cwm_eco3,bench_resume_ports_port0_frames_lost_after_reset,0
ul_cwm_eco3,bench_resume_ports_port0_resume_rx_cycles,10
ul_cwm_eco3,bench_resume_ports_port1_frames_lost_after_reset,0
ul_cwm_eco3,bench_resume_ports_port1_resume_rx_cycles,10
ul_cwm_eco3,bench_resume_ports_port2_frames_lost_after_reset,0
ul_cwm_eco3,bench_resume_ports_port2_resume_rx_cycles,10
ul_cwm_eco3,bench_resume_ports_port3_frames_lost_after_reset,0
ul_cwm_eco3,bench_resume_ports_port3_resume_rx_cycles,10
ul_cwm_eco3,bench_resume_time_core_frames_lost_after_reset,0
ul_cwm_eco3,bench_resume_time_tod_frames_lost_after_reset,0
ul_cwm_eco3,cell_area_um2,19084.9
ul_cwm_eco3,core_area_um2,66148.9
ul_cwm_eco3,die_area_um2,68409.4
ul_cwm_eco3,excepted_endpoints,712
ul_cwm_eco3,exceptions,40
ul_cwm_eco3,frames_lost_after_resets,0
ul_cwm_eco3,hold_slack_ns,0.000397
ul_cwm_eco3,max_delays_ns,1.7
ul_cwm_eco3,period_ns,0.709
ul_cwm_eco3,power_mw,186.504
ul_cwm_eco3,setup_slack_ns,-0.086395
ul_cwm_eco3,synth_cells,114518
ul_cwm_eco3,timed_endpoints,118482
ul_cwm_eco3,wire_length_um,1.53075e+06
ul_cwm_r14,bench_backpressure_frames_counted,272
ul_cwm_r14,bench_clock_stop_frames_counted,392
ul_cwm_r14,bench_clock_stop_others_frames_lost_after_reset,0
ul_cwm_r14,bench_clock_stop_port0_frames_lost_after_reset,0
ul_cwm_r14,bench_clock_stop_port0_resume_rx_cycles,10
ul_cwm_r14,bench_clock_stop_port2_frames_lost_after_reset,0
ul_cwm_r14,bench_clock_stop_port2_resume_rx_cycles,10
ul_cwm_r14,bench_clock_stop_port3_frames_lost_after_reset,0
ul_cwm_r14,bench_clock_stop_port3_resume_rx_cycles,10
ul_cwm_r14,bench_correction_hold_incomplete_sent,2
ul_cwm_r14,bench_correction_hold_stale_commits,0
ul_cwm_r14,bench_cut_prb_port0_sections_skipped,0
ul_cwm_r14,bench_cut_prb_port1_sections_skipped,0
ul_cwm_r14,bench_cut_prb_port2_sections_skipped,0
ul_cwm_r14,bench_drop_counts_port0_malformed,260
ul_cwm_r14,bench_errors_frames_counted,42
ul_cwm_r14,bench_flush_frames_counted,52
ul_cwm_r14,bench_flush_long_frames_counted,189
ul_cwm_r14,bench_flush_long_port2_resume_rx_cycles,13
ul_cwm_r14,bench_flush_long_port3_resume_rx_cycles,25
ul_cwm_r14,bench_flush_port0_resume_rx_cycles,16
ul_cwm_r14,bench_flush_port1_resume_rx_cycles,16
ul_cwm_r14,bench_flush_port2_resume_rx_cycles,16
ul_cwm_r14,bench_flush_port3_resume_rx_cycles,16
ul_cwm_r14,bench_linerate_new_drop_credit,0
ul_cwm_r14,bench_linerate_new_drop_early,0
ul_cwm_r14,bench_linerate_new_drop_late,0
ul_cwm_r14,bench_linerate_new_drop_pool,0
ul_cwm_r14,bench_linerate_new_drop_stream,0
ul_cwm_r14,bench_linerate_new_drop_table,1856
ul_cwm_r14,bench_linerate_new_drop_time,0
ul_cwm_r14,bench_linerate_new_frames_counted,64
ul_cwm_r14,bench_linerate_new_frames_lost,0
ul_cwm_r14,bench_linerate_new_hub_cycles_per_header,3.79
ul_cwm_r14,bench_linerate_new_sections_admitted,192
ul_cwm_r14,bench_linerate_new_sections_dropped,1856
ul_cwm_r14,bench_linerate_new_sections_left,192
ul_cwm_r14,bench_linerate_new_sections_sent,2048
ul_cwm_r14,bench_linerate_new_sections_skipped,0
ul_cwm_r14,bench_mprb_per_s,446.27
ul_cwm_r14,bench_offset_negative_incomplete_sent,2
ul_cwm_r14,bench_offset_wrap_incomplete_sent,1
ul_cwm_r14,bench_overflow_frames_counted,200
ul_cwm_r14,bench_padded_frame_errored_sent,1
ul_cwm_r14,bench_padded_frame_port0_frames_bad,0
ul_cwm_r14,bench_padded_frame_port0_frames_good,3
ul_cwm_r14,bench_reset_glitch_core_resets,16
ul_cwm_r14,bench_reset_glitch_errored_sent,4
ul_cwm_r14,bench_reset_glitch_ready_edges_in_core_reset,0
ul_cwm_r14,bench_reset_glitch_sections_sent,9
ul_cwm_r14,bench_reset_pulse_core_resets,1
ul_cwm_r14,bench_reset_pulse_ready_edges_in_core_reset,0
ul_cwm_r14,bench_reset_ready_cfg_errors,0
ul_cwm_r14,bench_reset_ready_core_resets,8
ul_cwm_r14,bench_reset_ready_ready_edges_in_core_reset,0
ul_cwm_r14,bench_resets_core_resets,2
ul_cwm_r14,bench_resets_ready_edges_in_core_reset,0
ul_cwm_r14,bench_resume_ports_frames_counted,160
ul_cwm_r14,bench_resume_ports_port0_frames_lost_after_reset,0
ul_cwm_r14,bench_resume_ports_port0_resume_rx_cycles,10
ul_cwm_r14,bench_resume_ports_port1_frames_lost_after_reset,0
ul_cwm_r14,bench_resume_ports_port1_resume_rx_cycles,10
ul_cwm_r14,bench_resume_ports_port2_frames_lost_after_reset,0
ul_cwm_r14,bench_resume_ports_port2_resume_rx_cycles,10
ul_cwm_r14,bench_resume_ports_port3_frames_lost_after_reset,0
ul_cwm_r14,bench_resume_ports_port3_resume_rx_cycles,10
ul_cwm_r14,bench_resume_time_core_frames_lost_after_reset,0
ul_cwm_r14,bench_resume_time_core_resets,1
ul_cwm_r14,bench_resume_time_ready_edges_in_core_reset,0
ul_cwm_r14,bench_resume_time_tod_frames_lost_after_reset,0
ul_cwm_r14,cell_area_um2,18818.4
ul_cwm_r14,core_area_um2,66148.9
ul_cwm_r14,die_area_um2,68409.4
ul_cwm_r14,excepted_endpoints,944
ul_cwm_r14,exceptions,48
ul_cwm_r14,frames_lost_after_resets,0
ul_cwm_r14,hold_slack_ns,0.002325
ul_cwm_r14,max_delays_ns,1.7
ul_cwm_r14,period_ns,0.709
ul_cwm_r14,power_mw,184.944
ul_cwm_r14,setup_slack_ns,0.006803
ul_cwm_r14,synth_cells,115154
ul_cwm_r14,timed_endpoints,118660
ul_cwm_r14,wire_length_um,1.37798e+06
