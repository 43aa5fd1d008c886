name,figure,value
mousehole_fec,bench_idle_disabled_end_ns,7959.4
mousehole_fec,bench_idle_disabled_start_ns,4759
mousehole_fec,bench_idle_enabled_end_ns,4574.1
mousehole_fec,bench_idle_enabled_start_ns,1373.7
mousehole_fec,bench_rx_flit_interval_cycles,4
mousehole_fec,bench_rx_latency_cycles,9
mousehole_fec,bench_tx_flit_interval_cycles,4
mousehole_fec,bench_tx_latency_cycles,8
mousehole_fec,cell_area_um2,16352.5
mousehole_fec,core_area_um2,54323.3
mousehole_fec,die_area_um2,55396.2
mousehole_fec,excepted_endpoints,4000
mousehole_fec,exceptions,54
mousehole_fec,hold_slack_ns,0.009211
mousehole_fec,max_delays_ns,0.8889
mousehole_fec,period_ns,0.8889
mousehole_fec,power_mw,131.906
mousehole_fec,setup_slack_ns,0.035866
mousehole_fec,synth_cells,92826
mousehole_fec,timed_endpoints,109789
mousehole_fec,wire_length_um,1.41825e+06
