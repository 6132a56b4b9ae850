name,figure,value
fec_lane,bench_cycles,3575
fec_lane,bench_symbols_per_cycle,80
fec_lane,bench_window_end_ns,3107.48
fec_lane,bench_window_start_ns,1978.28
fec_lane,cell_area_um2,2526.8
fec_lane,core_area_um2,3995.5
fec_lane,die_area_um2,4296.78
fec_lane,excepted_endpoints,1896
fec_lane,exceptions,36
fec_lane,hold_slack_ns,0.008048
fec_lane,max_delays_ns,0.941
fec_lane,period_ns,0.941
fec_lane,power_mw,8.10049
fec_lane,setup_slack_ns,0.073608
fec_lane,synth_cells,12270
fec_lane,timed_endpoints,15736
fec_lane,wire_length_um,117457
fec_rx,aspect_ratio,5.00131
fec_rx,bench_cycles,3575
fec_rx,bench_symbols_per_cycle,80
fec_rx,bench_window_end_ns,3107.48
fec_rx,bench_window_start_ns,1978.28
fec_rx,cell_area_um2,3371.77
fec_rx,core_area_um2,33604.9
fec_rx,die_area_um2,34139.2
fec_rx,excepted_endpoints,1016
fec_rx,exceptions,20
fec_rx,hold_slack_ns,0.009274
fec_rx,max_delays_ns,0.941
fec_rx,period_ns,0.941
fec_rx,power_mw,175.807
fec_rx,setup_slack_ns,0.141662
fec_rx,synth_cells,16216
fec_rx,timed_endpoints,27426
fec_rx,wire_length_um,345008
fec_rx_eco,aspect_ratio,5.00131
fec_rx_eco,bench_cycles,4228
fec_rx_eco,bench_symbols_per_cycle,80
fec_rx_eco,bench_window_end_ns,3107.48
fec_rx_eco,bench_window_start_ns,1978.28
fec_rx_eco,cell_area_um2,3498.24
fec_rx_eco,core_area_um2,33604.9
fec_rx_eco,die_area_um2,34139.2
fec_rx_eco,excepted_endpoints,1016
fec_rx_eco,exceptions,20
fec_rx_eco,hold_slack_ns,0.007739
fec_rx_eco,max_delays_ns,0.941
fec_rx_eco,period_ns,0.941
fec_rx_eco,power_mw,175.494
fec_rx_eco,setup_slack_ns,0.128749
fec_rx_eco,synth_cells,16727
fec_rx_eco,timed_endpoints,27938
fec_rx_eco,wire_length_um,360245
