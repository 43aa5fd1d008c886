# TESTER CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 50 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# Capture: the domain that test_occ_sel names takes two PLL pulses, and the cfg domain runs on scan_clk.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# INTERFACE CLOCKS
set tx_clock clk_tx
set rx_clock clk_rx
set cfg_clock scan_clk

# SCAN PORTS
# With scan_en low no flop takes its scan input, and the scan outputs are held low.
set_false_path -from [get_ports {scan_in[*]}]

# CAPTURE SELECT
# test_occ_sel is set before scan_en falls and held through the pattern, so its path into the controllers' pulse
# counters is bounded to one fast period and has no hold check.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports test_occ_sel]
set_false_path -hold -from [get_ports test_occ_sel]

# CFG AGAINST THE PULSED DOMAINS
# The cfg domain holds still on scan_clk while the selected domain takes its two pulses, and captures on a later
# scan_clk edge, so paths between them are bounded to one fast period and have no hold check.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {clk_tx clk_rx}]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_tx clk_rx}]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks {clk_tx clk_rx}] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks {clk_tx clk_rx}] -to [get_clocks scan_clk]
