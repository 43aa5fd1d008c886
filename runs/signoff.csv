name,figure,value
mousehole_fec,bench_idle_end_ns,4616.8
mousehole_fec,bench_idle_start_ns,1416.4
mousehole_fec,bench_rx_flit_interval_cycles,4
mousehole_fec,bench_rx_latency_cycles,9
mousehole_fec,bench_tx_flit_interval_cycles,4
mousehole_fec,bench_tx_latency_cycles,8
mousehole_fec,cell_area_um2,16192.5
mousehole_fec,core_area_um2,54358.9
mousehole_fec,die_area_um2,55432.2
mousehole_fec,excepted_endpoints,3910
mousehole_fec,exceptions,52
mousehole_fec,hold_slack_ns,-0.353165
mousehole_fec,max_delays_ns,0.8889
mousehole_fec,period_ns,0.8889
mousehole_fec,power_mw,136.403
mousehole_fec,setup_slack_ns,-2.48339
mousehole_fec,synth_cells,92785
mousehole_fec,timed_endpoints,110067
mousehole_fec,wire_length_um,1.72287e+06
