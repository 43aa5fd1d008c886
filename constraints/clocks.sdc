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

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register file models are typical only, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_check 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
