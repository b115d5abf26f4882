name,figure,value
pic,bench_lanes,16
pic,bench_window_cycles,2557
pic,cell_area_um2,2.68462e+06
pic,core_area_um2,6.0429e+06
pic,die_area_um2,6.15799e+06
pic,excepted_endpoints,26956
pic,exceptions,13
pic,hold_slack_ns,0.037778
pic,max_delays_ns,8.68
pic,period_ns,8.68
pic,power_mw,62.9726
pic,setup_slack_ns,0.784375
pic,synth_cells,137107
pic,timed_endpoints,115387
pic,window_cycles_at_16_lanes,2557
pic,wire_length_um,9.91067e+06
pic_b,bench_lanes,16
pic_b,bench_window_cycles,2557
pic_b,cell_area_um2,2.73863e+06
pic_b,core_area_um2,6.0429e+06
pic_b,die_area_um2,6.15799e+06
pic_b,excepted_endpoints,26956
pic_b,exceptions,13
pic_b,hold_slack_ns,0.042439
pic_b,max_delays_ns,8.68
pic_b,period_ns,8.68
pic_b,power_mw,62.9819
pic_b,setup_slack_ns,0.917831
pic_b,synth_cells,137107
pic_b,timed_endpoints,115387
pic_b,window_cycles_at_16_lanes,2557
pic_b,wire_length_um,9.92045e+06
pic_c,bench_lanes,16
pic_c,bench_window_cycles,2557
pic_c,cell_area_um2,2.73863e+06
pic_c,core_area_um2,6.0429e+06
pic_c,die_area_um2,6.15799e+06
pic_c,excepted_endpoints,26958
pic_c,exceptions,13
pic_c,hold_slack_ns,0.042439
pic_c,max_delays_ns,8.68
pic_c,period_ns,8.68
pic_c,power_mw,62.9956
pic_c,setup_slack_ns,0.91783
pic_c,synth_cells,137491
pic_c,timed_endpoints,115393
pic_c,window_cycles_at_16_lanes,2557
pic_c,wire_length_um,9.92588e+06
pic_compact,bench_lanes,16
pic_compact,bench_window_cycles,2557
pic_compact,cell_area_um2,2.69714e+06
pic_compact,core_area_um2,5.12397e+06
pic_compact,die_area_um2,5.22999e+06
pic_compact,excepted_endpoints,26956
pic_compact,exceptions,13
pic_compact,hold_slack_ns,0.027623
pic_compact,max_delays_ns,8.68
pic_compact,period_ns,8.68
pic_compact,power_mw,62.1831
pic_compact,setup_slack_ns,0.515786
pic_compact,synth_cells,137107
pic_compact,timed_endpoints,115387
pic_compact,window_cycles_at_16_lanes,2557
pic_compact,wire_length_um,9.42037e+06
