// Flit-mode FEC, CRC and error-injection checker of one x8 exerciser port.
module mousehole_fec
  import mousehole_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         clk_tx,
  input  logic         clk_rx,
  input  logic         clk_cfg,
  input  logic         scan_clk,
  input  logic         rst_tx_n,
  input  logic         rst_rx_n,
  input  logic         rst_cfg_n,

  // TEST
  input  logic         test_mode,
  input  logic         test_occ_sel,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // PHY TRANSMIT
  output logic [511:0] phy_tx_data,
  output logic         phy_tx_valid,

  // PHY RECEIVE
  input  logic [511:0] phy_rx_data,
  input  logic         phy_rx_valid,

  // HOST TRANSMIT
  input  logic [511:0] host_tx_data,
  input  logic         host_tx_valid,
  output logic         host_tx_ready,

  // HOST RECEIVE
  output logic [511:0] host_rx_data,
  output logic         host_rx_valid,
  output logic         host_rx_last,
  output logic [1:0]   host_rx_verdict,

  // REGISTERS
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready
);

endmodule
