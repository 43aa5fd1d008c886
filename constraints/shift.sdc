# MODE
# Shift: every domain runs on scan_clk, through its controller's scan gate or the cfg multiplexer.
set_case_analysis 1 [get_ports test_mode]

# The capture domain select acts only in capture mode.
set_case_analysis 0 [get_ports test_occ_sel]

# DOMAIN CLOCKS
# scan_clk reaches each domain under its own name. A clock defined at a controller's output also stops the PLL
# clock there, whose functional gate the synchronized scan_en keeps closed.
create_generated_clock -name scan_clk_tx -source [get_ports scan_clk] -master_clock scan_clk -combinational \
  [get_pins {u_occ_tx.u_combine.u_cell/Y u_occ_tx.u_combine_free.u_cell/Y}]
create_generated_clock -name scan_clk_rx -source [get_ports scan_clk] -master_clock scan_clk -combinational \
  [get_pins {u_occ_rx.u_combine.u_cell/Y u_occ_rx.u_combine_free.u_cell/Y}]
create_generated_clock -name scan_clk_cfg -source [get_ports scan_clk] -master_clock scan_clk -combinational \
  [get_pins u_cfg_clock_mux.u_cell/Y]
set_clock_uncertainty -setup 50 [get_clocks {scan_clk_tx scan_clk_rx scan_clk_cfg}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk_tx scan_clk_rx scan_clk_cfg}]

# INTERFACES
# The tester drives every input and samples every output a quarter of the shift period from the domain's clock.
set tx_clock scan_clk_tx
set rx_clock scan_clk_rx
set cfg_clock scan_clk_cfg
array set budget {phy 2500 host 2500 axi 2500}

# Chains 0 to 7 are in tx, 8 to 13 in rx, 14 and 15 in cfg, and each chain's ports are timed against its clock.
set chain_clocks {scan_clk_tx 0 7 scan_clk_rx 8 13 scan_clk_cfg 14 15}

# SCAN ENABLE
# scan_en is left free here, so that its paths to the scan enable pins are timed at the hand-over between shift and
# capture, against each domain's clock.
set scan_enable_clocks {scan_clk_tx scan_clk_rx scan_clk_cfg}

# The PLL clocks reach only the controllers' own flops here, and scan_en, the one signal from the tester's domain
# into them, enters each controller through a two-flop synchronizer. The tester's clock is asynchronous to both, and
# scan_en is bounded to one fast period after the tester's 2.5 ns, with no hold check.
set_clock_groups -asynchronous -allow_paths -group {clk_tx clk_rx clk_cfg} -group {scan_clk scan_clk_tx scan_clk_rx scan_clk_cfg}
set scan_enable_synchronizers [get_cells {u_occ_tx.u_scan_enable_sync.stage_first* u_occ_rx.u_scan_enable_sync.stage_first*}]
set_max_delay 3388.9 -ignore_clock_latency -from [get_ports scan_en] -to $scan_enable_synchronizers
set_false_path -hold -from [get_ports scan_en] -to $scan_enable_synchronizers
