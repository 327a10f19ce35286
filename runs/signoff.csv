name,figure,value
beam_pair,bench_active_streams,768
beam_pair,bench_busy_from_ns,2497.6
beam_pair,bench_busy_to_ns,8096
beam_pair,bench_dac_cycles_per_sample,4
beam_pair,bench_start_latency_cycles,75
beam_pair,bench_start_latency_spread_cycles,0
beam_pair,cell_area_um2,9330.68
beam_pair,core_area_um2,23063.9
beam_pair,die_area_um2,24420.2
beam_pair,excepted_endpoints,0
beam_pair,exceptions,4
beam_pair,hold_slack_ns,0.007781
beam_pair,period_ns,0.714
beam_pair,power_mw,163.293
beam_pair,setup_slack_ns,0.021493
beam_pair,synth_cells,54748
beam_pair,timed_endpoints,52332
beam_pair,wire_length_um,343287
beam_pair_compact,bench_active_streams,768
beam_pair_compact,bench_busy_from_ns,2497.6
beam_pair_compact,bench_busy_to_ns,8096
beam_pair_compact,bench_dac_cycles_per_sample,4
beam_pair_compact,bench_start_latency_cycles,75
beam_pair_compact,bench_start_latency_spread_cycles,0
beam_pair_compact,cell_area_um2,9263.96
beam_pair_compact,core_area_um2,16136.9
beam_pair_compact,die_area_um2,17279.5
beam_pair_compact,excepted_endpoints,0
beam_pair_compact,exceptions,4
beam_pair_compact,hold_slack_ns,0.005154
beam_pair_compact,period_ns,0.714
beam_pair_compact,power_mw,163.168
beam_pair_compact,setup_slack_ns,0.014642
beam_pair_compact,synth_cells,54748
beam_pair_compact,timed_endpoints,52332
beam_pair_compact,wire_length_um,318709
downlink_synth,bench_active_streams,768
downlink_synth,bench_busy_from_ns,2497.6
downlink_synth,bench_busy_to_ns,8096
downlink_synth,bench_dac_cycles_per_sample,4
downlink_synth,bench_start_latency_cycles,75
downlink_synth,bench_start_latency_spread_cycles,0
downlink_synth,cell_area_um2,7591.46
downlink_synth,core_area_um2,171531
downlink_synth,die_area_um2,175356
downlink_synth,excepted_endpoints,1281
downlink_synth,exceptions,17
downlink_synth,hold_slack_ns,0.008992
downlink_synth,max_delays_ns,10.714
downlink_synth,period_ns,0.714
downlink_synth,power_mw,1003.81
downlink_synth,setup_slack_ns,0.017009
downlink_synth,synth_cells,34077
downlink_synth,timed_endpoints,45174
downlink_synth,wire_length_um,468654
downlink_synth_compact,bench_active_streams,768
downlink_synth_compact,bench_busy_from_ns,2497.6
downlink_synth_compact,bench_busy_to_ns,8096
downlink_synth_compact,bench_dac_cycles_per_sample,4
downlink_synth_compact,bench_start_latency_cycles,75
downlink_synth_compact,bench_start_latency_spread_cycles,0
downlink_synth_compact,cell_area_um2,7592
downlink_synth_compact,core_area_um2,15530.1
downlink_synth_compact,die_area_um2,123592
downlink_synth_compact,excepted_endpoints,1281
downlink_synth_compact,exceptions,17
downlink_synth_compact,hold_slack_ns,0.01011
downlink_synth_compact,max_delays_ns,10.714
downlink_synth_compact,period_ns,0.714
downlink_synth_compact,power_mw,1002.39
downlink_synth_compact,setup_slack_ns,0.009417
downlink_synth_compact,synth_cells,33927
downlink_synth_compact,timed_endpoints,45126
downlink_synth_compact,wire_length_um,398798
downlink_synth_eco,bench_active_streams,768
downlink_synth_eco,bench_busy_from_ns,2497.6
downlink_synth_eco,bench_busy_to_ns,8096
downlink_synth_eco,bench_dac_cycles_per_sample,4
downlink_synth_eco,bench_start_latency_cycles,75
downlink_synth_eco,bench_start_latency_spread_cycles,0
downlink_synth_eco,cell_area_um2,7648.36
downlink_synth_eco,core_area_um2,171531
downlink_synth_eco,die_area_um2,175356
downlink_synth_eco,excepted_endpoints,1285
downlink_synth_eco,exceptions,17
downlink_synth_eco,hold_slack_ns,0.009471
downlink_synth_eco,max_delays_ns,10.714
downlink_synth_eco,period_ns,0.714
downlink_synth_eco,power_mw,1004.04
downlink_synth_eco,setup_slack_ns,0.008271
downlink_synth_eco,synth_cells,33762
downlink_synth_eco,timed_endpoints,45128
downlink_synth_eco,wire_length_um,452976
