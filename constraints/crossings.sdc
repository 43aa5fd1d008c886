# CLOCK DOMAIN CROSSINGS
# clk_rx is asynchronous to clk_tx and clk_cfg. Each crossing ends in a two-flop synchronizer, or carries a word
# that a synchronized pointer or toggle qualifies at least two destination cycles later. Each is bounded to one
# fast period, without clock latency, and has no hold check. cfg and tx are synchronous and have no exception.

# RECEIVE TO TRANSMIT FIFO
# The Gray write pointer and the flush handshake enter tx synchronizers. One period keeps the pointer bits within
# one capture edge of each other.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_cells {u_rx_to_tx.*stage_first*}]
set_false_path -hold -from [get_clocks clk_rx] -to [get_cells {u_rx_to_tx.*stage_first*}]

# The Gray read pointer and the flush handshake enter rx synchronizers.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_cells {u_rx_to_tx.*stage_first*}]
set_false_path -hold -from [get_clocks clk_tx] -to [get_cells {u_rx_to_tx.*stage_first*}]

# A FIFO word is read only after its write pointer has passed the synchronizer.
set_max_delay 888.9 -ignore_clock_latency -from [get_cells {u_rx_to_tx.storage*}] -to [get_clocks clk_tx]
set_false_path -hold -from [get_cells {u_rx_to_tx.storage*}] -to [get_clocks clk_tx]

# TRANSMIT TO RECEIVE FIFO
# The Gray write pointer and the flush handshake enter rx synchronizers.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_cells {u_tx_to_rx.*stage_first*}]
set_false_path -hold -from [get_clocks clk_tx] -to [get_cells {u_tx_to_rx.*stage_first*}]

# The Gray read pointer and the flush handshake enter tx synchronizers.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_cells {u_tx_to_rx.*stage_first*}]
set_false_path -hold -from [get_clocks clk_rx] -to [get_cells {u_tx_to_rx.*stage_first*}]

# A FIFO word is read only after its write pointer has passed the synchronizer.
set_max_delay 888.9 -ignore_clock_latency -from [get_cells {u_tx_to_rx.storage*}] -to [get_clocks clk_rx]
set_false_path -hold -from [get_cells {u_tx_to_rx.storage*}] -to [get_clocks clk_rx]

# CONFIGURATION TO RECEIVE BUNDLE
# The request toggle and the flush handshake enter rx synchronizers.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_cells {u_cfg_to_rx.*stage_first*}]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_cells {u_cfg_to_rx.*stage_first*}]

# The acknowledge toggle and the flush handshake enter cfg synchronizers.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_cells {u_cfg_to_rx.*stage_first*}]
set_false_path -hold -from [get_clocks clk_rx] -to [get_cells {u_cfg_to_rx.*stage_first*}]

# The held bundle is taken only after its request toggle has passed the synchronizer.
set_max_delay 888.9 -ignore_clock_latency -from [get_cells {u_cfg_to_rx.held_data*}] -to [get_cells {u_cfg_to_rx.destination_data*}]
set_false_path -hold -from [get_cells {u_cfg_to_rx.held_data*}] -to [get_cells {u_cfg_to_rx.destination_data*}]

# RECEIVE TO CONFIGURATION BUNDLE
# The request toggle and the flush handshake enter cfg synchronizers.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_cells {u_rx_to_cfg.*stage_first*}]
set_false_path -hold -from [get_clocks clk_rx] -to [get_cells {u_rx_to_cfg.*stage_first*}]

# The acknowledge toggle and the flush handshake enter rx synchronizers.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_cells {u_rx_to_cfg.*stage_first*}]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_cells {u_rx_to_cfg.*stage_first*}]

# The held snapshot is taken only after its request toggle has passed the synchronizer.
set_max_delay 888.9 -ignore_clock_latency -from [get_cells {u_rx_to_cfg.held_data*}] -to [get_cells {u_rx_to_cfg.destination_data*}]
set_false_path -hold -from [get_cells {u_rx_to_cfg.held_data*}] -to [get_cells {u_rx_to_cfg.destination_data*}]

# EVENT LOG POINTERS
# The log's words stay in the two-clock macro. Its Gray write pointer and flush handshake enter cfg synchronizers.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_cells {u_event_log.*stage_first*}]
set_false_path -hold -from [get_clocks clk_rx] -to [get_cells {u_event_log.*stage_first*}]

# Its Gray read pointer and flush handshake enter rx synchronizers.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_cells {u_event_log.*stage_first*}]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_cells {u_event_log.*stage_first*}]

# ROOT GATE REQUESTS
# Flush requests of asynchronous domains keep a root gate open. They enter the gate control's synchronizer.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_cells {u_root_control_tx.*stage_first*}]
set_false_path -hold -from [get_clocks clk_rx] -to [get_cells {u_root_control_tx.*stage_first*}]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks {clk_tx clk_cfg}] -to [get_cells {u_root_control_rx.*stage_first*}]
set_false_path -hold -from [get_clocks {clk_tx clk_cfg}] -to [get_cells {u_root_control_rx.*stage_first*}]

# RESET PINS
# Each reset pin is asserted asynchronously into its synchronizer and released through two stages. In test mode it
# bypasses the synchronizer into the first ordinary stage, which the tester holds long before the pulses.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {rst_tx_n rst_rx_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_tx_n rst_rx_n rst_cfg_n}]
