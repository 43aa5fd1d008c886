# CLOCK DOMAIN CROSSINGS
# clk_rx is asynchronous to clk_tx and clk_cfg. Each crossing ends in a two-flop synchronizer, or carries a word
# that a synchronized pointer or toggle qualifies at least two destination cycles later. Each is bounded to one
# fast period, without clock latency, and has no hold check. cfg and tx are synchronous and have no exception.
# The mode file names the clock of each domain (tx_clock, rx_clock, cfg_clock). Shift does not read this file,
# since every domain then runs on scan_clk and these paths are ordinary ones.

# RECEIVE TO TRANSMIT FIFO
# The Gray write pointer and the write end's flush handshake enter the read end's synchronizers in tx. One period
# keeps the pointer bits within one capture edge of each other.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks $rx_clock] -to [get_cells {u_rx_to_tx.u_write_pointer_sync.stage_first* u_rx_to_tx.u_read_flush.u_remote_sync.stage_first*}]
set_false_path -hold -from [get_clocks $rx_clock] -to [get_cells {u_rx_to_tx.u_write_pointer_sync.stage_first* u_rx_to_tx.u_read_flush.u_remote_sync.stage_first*}]

# The Gray read pointer and the read end's flush handshake enter the write end's synchronizers in rx.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks $tx_clock] -to [get_cells {u_rx_to_tx.u_read_pointer_sync.stage_first* u_rx_to_tx.u_write_flush.u_remote_sync.stage_first*}]
set_false_path -hold -from [get_clocks $tx_clock] -to [get_cells {u_rx_to_tx.u_read_pointer_sync.stage_first* u_rx_to_tx.u_write_flush.u_remote_sync.stage_first*}]

# A FIFO word is read only after its write pointer has passed the synchronizer.
set_max_delay 888.9 -ignore_clock_latency -from [get_cells {u_rx_to_tx.storage*}] -to [get_clocks $tx_clock]
set_false_path -hold -from [get_cells {u_rx_to_tx.storage*}] -to [get_clocks $tx_clock]

# TRANSMIT TO RECEIVE FIFO
# The Gray write pointer and the write end's flush handshake enter the read end's synchronizers in rx.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks $tx_clock] -to [get_cells {u_tx_to_rx.u_write_pointer_sync.stage_first* u_tx_to_rx.u_read_flush.u_remote_sync.stage_first*}]
set_false_path -hold -from [get_clocks $tx_clock] -to [get_cells {u_tx_to_rx.u_write_pointer_sync.stage_first* u_tx_to_rx.u_read_flush.u_remote_sync.stage_first*}]

# The Gray read pointer and the read end's flush handshake enter the write end's synchronizers in tx.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks $rx_clock] -to [get_cells {u_tx_to_rx.u_read_pointer_sync.stage_first* u_tx_to_rx.u_write_flush.u_remote_sync.stage_first*}]
set_false_path -hold -from [get_clocks $rx_clock] -to [get_cells {u_tx_to_rx.u_read_pointer_sync.stage_first* u_tx_to_rx.u_write_flush.u_remote_sync.stage_first*}]

# A FIFO word is read only after its write pointer has passed the synchronizer.
set_max_delay 888.9 -ignore_clock_latency -from [get_cells {u_tx_to_rx.storage*}] -to [get_clocks $rx_clock]
set_false_path -hold -from [get_cells {u_tx_to_rx.storage*}] -to [get_clocks $rx_clock]

# CONFIGURATION TO RECEIVE BUNDLE
# The request toggle and the source's flush handshake enter the destination's synchronizers in rx.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks $cfg_clock] -to [get_cells {u_cfg_to_rx.u_request_sync.stage_first* u_cfg_to_rx.u_destination_flush.u_remote_sync.stage_first*}]
set_false_path -hold -from [get_clocks $cfg_clock] -to [get_cells {u_cfg_to_rx.u_request_sync.stage_first* u_cfg_to_rx.u_destination_flush.u_remote_sync.stage_first*}]

# The acknowledge toggle and the destination's flush handshake enter the source's synchronizers in cfg.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks $rx_clock] -to [get_cells {u_cfg_to_rx.u_acknowledge_sync.stage_first* u_cfg_to_rx.u_source_flush.u_remote_sync.stage_first*}]
set_false_path -hold -from [get_clocks $rx_clock] -to [get_cells {u_cfg_to_rx.u_acknowledge_sync.stage_first* u_cfg_to_rx.u_source_flush.u_remote_sync.stage_first*}]

# The held bundle is taken only after its request toggle has passed the synchronizer.
set_max_delay 888.9 -ignore_clock_latency -from [get_cells {u_cfg_to_rx.held_data*}] -to [get_cells {u_cfg_to_rx.destination_data*}]
set_false_path -hold -from [get_cells {u_cfg_to_rx.held_data*}] -to [get_cells {u_cfg_to_rx.destination_data*}]

# RECEIVE ENABLE
# A level from the cfg register into an rx synchronizer without reset.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks $cfg_clock] -to [get_cells {u_rx_enable_sync.stage_first*}]
set_false_path -hold -from [get_clocks $cfg_clock] -to [get_cells {u_rx_enable_sync.stage_first*}]

# RECEIVE TO CONFIGURATION BUNDLE
# The request toggle and the source's flush handshake enter the destination's synchronizers in cfg.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks $rx_clock] -to [get_cells {u_rx_to_cfg.u_request_sync.stage_first* u_rx_to_cfg.u_destination_flush.u_remote_sync.stage_first*}]
set_false_path -hold -from [get_clocks $rx_clock] -to [get_cells {u_rx_to_cfg.u_request_sync.stage_first* u_rx_to_cfg.u_destination_flush.u_remote_sync.stage_first*}]

# The acknowledge toggle and the destination's flush handshake enter the source's synchronizers in rx.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks $cfg_clock] -to [get_cells {u_rx_to_cfg.u_acknowledge_sync.stage_first* u_rx_to_cfg.u_source_flush.u_remote_sync.stage_first*}]
set_false_path -hold -from [get_clocks $cfg_clock] -to [get_cells {u_rx_to_cfg.u_acknowledge_sync.stage_first* u_rx_to_cfg.u_source_flush.u_remote_sync.stage_first*}]

# The held snapshot is taken only after its request toggle has passed the synchronizer.
set_max_delay 888.9 -ignore_clock_latency -from [get_cells {u_rx_to_cfg.held_data*}] -to [get_cells {u_rx_to_cfg.destination_data*}]
set_false_path -hold -from [get_cells {u_rx_to_cfg.held_data*}] -to [get_cells {u_rx_to_cfg.destination_data*}]

# RECEIVE STATUS
# The receive reset and root gate enable enter cfg synchronizers for the status register.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks $rx_clock] -to [get_cells {u_cfg_regs.u_rx_status_sync.stage_first*}]
set_false_path -hold -from [get_clocks $rx_clock] -to [get_cells {u_cfg_regs.u_rx_status_sync.stage_first*}]

# EVENT LOG POINTERS
# The log's words stay in the two-clock macro. Its Gray write pointer and the write end's flush handshake enter the
# read end's synchronizers in cfg.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks $rx_clock] -to [get_cells {u_event_log.u_write_pointer_sync.stage_first* u_event_log.u_read_flush.u_remote_sync.stage_first*}]
set_false_path -hold -from [get_clocks $rx_clock] -to [get_cells {u_event_log.u_write_pointer_sync.stage_first* u_event_log.u_read_flush.u_remote_sync.stage_first*}]

# Its Gray read pointer and the read end's flush handshake enter the write end's synchronizers in rx.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks $cfg_clock] -to [get_cells {u_event_log.u_read_pointer_sync.stage_first* u_event_log.u_write_flush.u_remote_sync.stage_first*}]
set_false_path -hold -from [get_clocks $cfg_clock] -to [get_cells {u_event_log.u_read_pointer_sync.stage_first* u_event_log.u_write_flush.u_remote_sync.stage_first*}]

# ROOT GATE REQUESTS
# Flush requests of asynchronous domains keep a root gate open. They enter the gate control's synchronizer.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks $rx_clock] -to [get_cells {u_root_control_tx.u_remote_sync.stage_first*}]
set_false_path -hold -from [get_clocks $rx_clock] -to [get_cells {u_root_control_tx.u_remote_sync.stage_first*}]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks [list $tx_clock $cfg_clock]] -to [get_cells {u_root_control_rx.u_remote_sync.stage_first*}]
set_false_path -hold -from [get_clocks [list $tx_clock $cfg_clock]] -to [get_cells {u_root_control_rx.u_remote_sync.stage_first*}]
