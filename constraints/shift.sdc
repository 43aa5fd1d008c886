# TESTER CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 50 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# Shift: every domain runs on scan_clk, through its controller's scan gate or the cfg multiplexer.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The capture domain select acts only in capture mode.
set_case_analysis 0 [get_ports test_occ_sel]

# INTERFACE CLOCKS
set tx_clock scan_clk
set rx_clock scan_clk
set cfg_clock scan_clk

# SCAN PORTS
# The tester drives and samples the chains within a quarter of the shift period.
set_input_delay -clock scan_clk -max 2500 [get_ports {scan_in[*]}]
set_input_delay -clock scan_clk -min 0 [get_ports {scan_in[*]}]
set_output_delay -clock scan_clk -max 2500 [get_ports {scan_out[*]}]
set_output_delay -clock scan_clk -min 0 [get_ports {scan_out[*]}]
