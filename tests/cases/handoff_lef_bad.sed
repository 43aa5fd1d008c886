# Faults put into a copy of the abstract, one of each kind that the LEF check reports.
# phy_rx_valid has no pin
/^  PIN phy_rx_valid$/,/^  END phy_rx_valid$/d
# host_rx_data[100] on M2
/^  PIN host_rx_data\[100\]$/,/^  END/s/LAYER M5 ;/LAYER M2 ;/
# scan_en on the north edge
/^  PIN scan_en$/,/^  END/s/RECT .*/RECT  100 166.46 100.024 166.86 ;/
# s_axi_rdata[0] an input
/^  PIN s_axi_rdata\[0\]$/,/^  END/s/DIRECTION OUTPUT ;/DIRECTION INPUT ;/
# phy_tx_data[7] moved 2 um east, past its neighbours
/^  PIN phy_tx_data\[7\]$/,/^  END/s/RECT  \([0-9.]*\) 0 \([0-9.]*\) 0.4 ;/RECT  55.0 0 55.024 0.4 ;/
# clk_tx among the test pins
/^  PIN clk_tx$/,/^  END/s/RECT .*/RECT  0 20.0 0.4 20.032 ;/
