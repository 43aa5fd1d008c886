# FUNCTIONAL CLOCKS
# Times in ps, capacitances in fF.
create_clock -name clk_tx -period 888.9 [get_ports clk_tx]
create_clock -name clk_rx -period 888.9 [get_ports clk_rx]

# clk_cfg comes from the transmit PLL at half its rate with aligned rising edges, so cfg and tx paths are timed
# together at 888.9 ps without an exception.
create_clock -name clk_cfg -period 1777.8 -waveform {0 888.9} [get_ports clk_cfg]

set_clock_uncertainty -setup 27 [get_clocks {clk_tx clk_rx}]
set_clock_uncertainty -setup 50 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks {clk_tx clk_rx clk_cfg}]

# TESTER CLOCK
# Defined in every mode. In function its gates are closed and the cfg multiplexer passes clk_cfg, so it reaches no
# register and only times the scan ports.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 50 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register file models are typical only, so they take twice the derate of the cells, and their setup
# and hold times grow by the same amount.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only
set_timing_derate -early -cell_check 1.10 $typical_only
set_timing_derate -late -cell_check 1.10 $typical_only
