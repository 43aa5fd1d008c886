# MODE
# Function: each controller passes its PLL clock and scan is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The capture domain select acts only in capture mode.
set_case_analysis 0 [get_ports test_occ_sel]

# INTERFACE CLOCKS
set tx_clock clk_tx
set rx_clock clk_rx
set cfg_clock clk_cfg

# SCAN PORTS
# With scan_en low no flop takes its scan input, and the scan outputs are held low.
set_false_path -from [get_ports {scan_in[*]}]
