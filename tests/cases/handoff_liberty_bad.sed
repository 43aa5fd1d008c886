# Faults put into a copy of a timing view, one of each kind that the Liberty check reports.
# clk_rx not marked as a clock
/^    pin("clk_rx") {$/,/^    }$/s/clock : true;/clock : false;/
# s_axi_rdata one bit narrower
/^  type ("s_axi_rdata") {$/,/^  }$/s/bit_width : 32;/bit_width : 31;/
# phy_tx_valid an input
/^    pin("phy_tx_valid") {$/,/^      timing() {$/s/direction : output;/direction : input;/
# host_tx_data[5] without hold arcs
/^    pin("host_tx_data\[5\]") {$/,/^    }$/s/timing_type : hold_rising;/timing_type : hold_falling;/
# host_rx_last launched by clk_cfg in place of clk_rx
/^    pin("host_rx_last") {$/,/^    }$/s/related_pin : "clk_rx";/related_pin : "clk_cfg";/
# scan_out[3] gone
/^    pin("scan_out\[3\]") {$/,/^    }$/d
