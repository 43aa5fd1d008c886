# FAULTS
# clk_rx and clk_cfg are never defined, so their registers are unclocked, and the crossing bound names synchronizer
# stages that the design lacks. The constraint check must reject both.
create_clock -name clk_tx -period 888.9 [get_ports clk_tx]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_cells {u_rx_to_tx.*stage_one*}]
