# MODE
# Capture: the domain that test_occ_sel names takes two PLL pulses, and the cfg domain runs on scan_clk.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DOMAIN CLOCKS
# test_occ_sel is left free, so both fast domains are timed with their pulses.
create_generated_clock -name clk_tx_occ -source [get_ports clk_tx] -master_clock clk_tx -combinational \
  [get_pins {u_occ_tx.u_combine.u_cell/Y u_occ_tx.u_combine_free.u_cell/Y}]
create_generated_clock -name clk_rx_occ -source [get_ports clk_rx] -master_clock clk_rx -combinational \
  [get_pins {u_occ_rx.u_combine.u_cell/Y u_occ_rx.u_combine_free.u_cell/Y}]
create_generated_clock -name scan_clk_cfg -source [get_ports scan_clk] -master_clock scan_clk -combinational \
  [get_pins u_cfg_clock_mux.u_cell/Y]
set_clock_uncertainty -setup 27 [get_clocks {clk_tx_occ clk_rx_occ}]
set_clock_uncertainty -setup 50 [get_clocks scan_clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks {clk_tx_occ clk_rx_occ scan_clk_cfg}]

# INTERFACES
# The PHY and host ports keep their functional budgets. The register port runs on scan_clk with the tester's budget.
set tx_clock clk_tx_occ
set rx_clock clk_rx_occ
set cfg_clock scan_clk_cfg
array set budget {phy 355 host 445 axi 2500}

# CAPTURE SELECT
# test_occ_sel is set before scan_en falls and held through the pattern, so its path into the controllers' pulse
# counters is bounded to one fast period and has no hold check.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports test_occ_sel]
set_false_path -hold -from [get_ports test_occ_sel]

# CFG AGAINST THE PULSED DOMAINS
# The cfg domain holds still on scan_clk while the selected domain takes its two pulses, and captures on a later
# scan_clk edge, so paths between them are bounded to one fast period and have no hold check.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks scan_clk_cfg] -to [get_clocks {clk_tx_occ clk_rx_occ}]
set_false_path -hold -from [get_clocks scan_clk_cfg] -to [get_clocks {clk_tx_occ clk_rx_occ}]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks {clk_tx_occ clk_rx_occ}] -to [get_clocks scan_clk_cfg]
set_false_path -hold -from [get_clocks {clk_tx_occ clk_rx_occ}] -to [get_clocks scan_clk_cfg]

# SCAN INPUTS
# scan_en is held low, so the scan inputs are static here.
set static_scan_inputs 1
