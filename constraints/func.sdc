# MODE
# Function: each controller passes its PLL clock and scan is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The capture domain select acts only in capture mode.
set_case_analysis 0 [get_ports test_occ_sel]

# CONTROLLER OUTPUTS
# Each fast domain's registers are clocked from its controller's two outputs, where the PLL clock passes unchanged.
create_generated_clock -name clk_tx_occ -source [get_ports clk_tx] -master_clock clk_tx -combinational \
  [get_pins {u_occ_tx.u_combine.u_cell/Y u_occ_tx.u_combine_free.u_cell/Y}]
create_generated_clock -name clk_rx_occ -source [get_ports clk_rx] -master_clock clk_rx -combinational \
  [get_pins {u_occ_rx.u_combine.u_cell/Y u_occ_rx.u_combine_free.u_cell/Y}]
set_clock_uncertainty -setup 27 [get_clocks {clk_tx_occ clk_rx_occ}]
set_clock_uncertainty -hold 8 [get_clocks {clk_tx_occ clk_rx_occ}]

# INTERFACES
# Clock and budget outside the block of each interface, in ps.
set tx_clock clk_tx_occ
set rx_clock clk_rx_occ
set cfg_clock clk_cfg
array set budget {phy 355 host 445 axi 890}

# SCAN INPUTS
# scan_en is held low, so the scan inputs are static here.
set static_scan_inputs 1
