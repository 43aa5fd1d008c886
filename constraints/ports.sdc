# DRIVERS AND LOADS
# Every input is driven as by a BUFx4 of the neighbouring block, every output drives 10 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the port registers. The mode file names the clock of each
# interface (tx_clock, rx_clock, cfg_clock) and the budget outside the block (budget).
source /opt/signoff/sdc.tcl

# PHY TRANSMIT
set outside [at_mean_arrival $tx_clock]
set_output_delay {*}$outside -max $budget(phy) [get_ports {phy_tx_data[*] phy_tx_valid}]
set_output_delay {*}$outside -min 0 [get_ports {phy_tx_data[*] phy_tx_valid}]

# HOST TRANSMIT
set_input_delay {*}$outside -max $budget(host) [get_ports {host_tx_data[*] host_tx_valid}]
set_input_delay {*}$outside -min 0 [get_ports {host_tx_data[*] host_tx_valid}]
set_output_delay {*}$outside -max $budget(host) [get_ports host_tx_ready]
set_output_delay {*}$outside -min 0 [get_ports host_tx_ready]

# PHY RECEIVE
set outside [at_mean_arrival $rx_clock]
set_input_delay {*}$outside -max $budget(phy) [get_ports {phy_rx_data[*] phy_rx_valid}]
set_input_delay {*}$outside -min 0 [get_ports {phy_rx_data[*] phy_rx_valid}]

# HOST RECEIVE
set_output_delay {*}$outside -max $budget(host) [get_ports {host_rx_data[*] host_rx_valid host_rx_last host_rx_verdict[*]}]
set_output_delay {*}$outside -min 0 [get_ports {host_rx_data[*] host_rx_valid host_rx_last host_rx_verdict[*]}]

# REGISTERS
set outside [at_mean_arrival $cfg_clock]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$outside -max $budget(axi) $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max $budget(axi) $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# SCAN CHAINS
# The tester drives each chain's input and samples its output a quarter of the shift period from the chain's
# clock. In shift the mode file lists each chain clock with its first and last chain (chain_clocks). In the other
# modes scan_en holds every scan flop on its functional input, and the outputs are timed against scan_clk alone.
if { ![info exists chain_clocks] } {
  set chain_clocks {scan_clk 0 15}
}
if { ![info exists static_scan_inputs] } {
  set static_scan_inputs 0
}
if { ![info exists chain_input_hold_margin] } {
  set chain_input_hold_margin 0
}
foreach {clock first last} $chain_clocks {
  set chain_inputs {}
  set chain_outputs {}
  for { set index $first } { $index <= $last } { incr index } {
    lappend chain_inputs [get_ports "scan_in\[$index\]"]
    lappend chain_outputs [get_ports "scan_out\[$index\]"]
  }
  set outside [at_mean_arrival $clock]
  if { !$static_scan_inputs } {
    set_input_delay {*}$outside -max 2500 $chain_inputs
    set_input_delay {*}$outside -min [expr {-$chain_input_hold_margin}] $chain_inputs
  }
  set_output_delay {*}$outside -max 2500 $chain_outputs
  set_output_delay {*}$outside -min 0 $chain_outputs
}

# SCAN ENABLE
# Where the mode leaves scan_en free, the tester changes it within 2.5 ns of a scan_clk edge, counted in each domain
# that the mode lists (scan_enable_clocks) from the mean arrival.
if { [info exists scan_enable_clocks] } {
  foreach clock $scan_enable_clocks {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max 2500 -add_delay [get_ports scan_en]
    set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]
  }
}

# Outside shift the scan inputs reach only scan flop inputs that scan_en leaves unselected, and the tester holds
# them still. They are bounded to one fast period like the other static test inputs, with no hold check.
if { $static_scan_inputs } {
  set_max_delay 888.9 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
}

# RESET PINS
# Each reset pin is asserted asynchronously into its synchronizer and released through two stages. In test mode it
# bypasses the synchronizer into the first ordinary stage, which the tester holds long before the pulses.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {rst_tx_n rst_rx_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_tx_n rst_rx_n rst_cfg_n}]
