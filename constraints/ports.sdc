# DRIVERS AND LOADS
# Every input is driven as by a BUFx4 of the neighbouring block, every output drives 10 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the port registers. The mode file names the clock of each
# interface (tx_clock, rx_clock, cfg_clock).
source /opt/signoff/sdc.tcl

# PHY TRANSMIT
set outside [at_mean_arrival $tx_clock]
set_output_delay {*}$outside -max 355 [get_ports {phy_tx_data[*] phy_tx_valid}]
set_output_delay {*}$outside -min 0 [get_ports {phy_tx_data[*] phy_tx_valid}]

# HOST TRANSMIT
set_input_delay {*}$outside -max 445 [get_ports {host_tx_data[*] host_tx_valid}]
set_input_delay {*}$outside -min 0 [get_ports {host_tx_data[*] host_tx_valid}]
set_output_delay {*}$outside -max 445 [get_ports host_tx_ready]
set_output_delay {*}$outside -min 0 [get_ports host_tx_ready]

# PHY RECEIVE
set outside [at_mean_arrival $rx_clock]
set_input_delay {*}$outside -max 355 [get_ports {phy_rx_data[*] phy_rx_valid}]
set_input_delay {*}$outside -min 0 [get_ports {phy_rx_data[*] phy_rx_valid}]

# HOST RECEIVE
set_output_delay {*}$outside -max 445 [get_ports {host_rx_data[*] host_rx_valid host_rx_last host_rx_verdict[*]}]
set_output_delay {*}$outside -min 0 [get_ports {host_rx_data[*] host_rx_valid host_rx_last host_rx_verdict[*]}]

# REGISTERS
set outside [at_mean_arrival $cfg_clock]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$outside -max 890 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 890 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs
