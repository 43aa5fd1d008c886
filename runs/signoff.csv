name,figure,value
mousehole_fec,bench_ack_latency_gap_fill_cycles,13
mousehole_fec,bench_ack_latency_in_order_cycles,30
mousehole_fec,bench_idle_disabled_end_ns,7957.6
mousehole_fec,bench_idle_disabled_start_ns,4757.2
mousehole_fec,bench_idle_enabled_end_ns,4572.3
mousehole_fec,bench_idle_enabled_start_ns,1371.9
mousehole_fec,bench_rx_flit_interval_cycles,4
mousehole_fec,bench_rx_latency_cycles,9
mousehole_fec,bench_tx_flit_interval_cycles,4
mousehole_fec,bench_tx_latency_cycles,8
mousehole_fec,cell_area_um2,16517.4
mousehole_fec,core_area_um2,54358.9
mousehole_fec,die_area_um2,55432.2
mousehole_fec,excepted_endpoints,3998
mousehole_fec,exceptions,56
mousehole_fec,hold_slack_ns,0.007983
mousehole_fec,max_delays_ns,4.2778
mousehole_fec,period_ns,0.8889
mousehole_fec,power_mw,132.77
mousehole_fec,setup_slack_ns,0.003962
mousehole_fec,synth_cells,94870
mousehole_fec,timed_endpoints,126436
mousehole_fec,wire_length_um,1.40642e+06
