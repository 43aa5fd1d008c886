// Four-state power-on run with no traffic, failing on any unknown control output once its domain is reset.
module power_on_tb;

  timeunit 1ns;
  timeprecision 1fs;

  localparam real TX_PERIOD = 0.8889;
  localparam real RX_PERIOD = 0.8889;
  localparam real CFG_PERIOD = 1.7778;
  localparam real SCAN_PERIOD = 10.0;
  localparam real RX_PHASE = 0.3;          // asynchronous to clk_tx
  localparam int RESET_CFG_CYCLES = 10;    // pins low for at least five edges of every domain clock
  localparam int ARMED_EDGE = 3;           // internal reset rises at edge 2, outputs take reset values at edge 3
  localparam int IDLE_CFG_CYCLES = 300;
  localparam int READ_TIMEOUT_CYCLES = 20;
  localparam real WATCHDOG = 2000.0;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;

  // PORTS
  logic clk_tx = 1'b0;
  logic clk_rx = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_tx_n;
  logic rst_rx_n;
  logic rst_cfg_n;
  logic [15:0] scan_out;
  logic [511:0] phy_tx_data;
  logic phy_tx_valid;
  logic host_tx_ready;
  logic [511:0] host_rx_data;
  logic host_rx_valid;
  logic host_rx_last;
  logic [1:0] host_rx_verdict;
  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  // CHECK STATE
  int unknowns = 0;
  bit tx_armed = 1'b0;
  bit rx_armed = 1'b0;
  bit cfg_armed = 1'b0;
  bit read_done = 1'b0;

  // CLOCKS
  always #(TX_PERIOD / 2) clk_tx = !clk_tx;
  always #(CFG_PERIOD / 2) clk_cfg = !clk_cfg;
  always #(SCAN_PERIOD / 2) scan_clk = !scan_clk;

  initial begin
    #(RX_PHASE);
    forever #(RX_PERIOD / 2) clk_rx = !clk_rx;
  end

  mousehole_fec u_dut (
    .clk_tx         (clk_tx),
    .clk_rx         (clk_rx),
    .clk_cfg        (clk_cfg),
    .scan_clk       (scan_clk),
    .rst_tx_n       (rst_tx_n),
    .rst_rx_n       (rst_rx_n),
    .rst_cfg_n      (rst_cfg_n),
    .test_mode      (1'b0),
    .test_occ_sel   (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out),
    .phy_tx_data    (phy_tx_data),
    .phy_tx_valid   (phy_tx_valid),
    .phy_rx_data    (512'b0),
    .phy_rx_valid   (1'b0),
    .host_tx_data   (512'b0),
    .host_tx_valid  (1'b0),
    .host_tx_ready  (host_tx_ready),
    .host_rx_data   (host_rx_data),
    .host_rx_valid  (host_rx_valid),
    .host_rx_last   (host_rx_last),
    .host_rx_verdict(host_rx_verdict),
    .s_axi_awaddr   (16'h0000),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (32'h0000_0000),
    .s_axi_wstrb    (4'h0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b0),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready)
  );

  task automatic check(string name, logic [1:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      $display("UNKNOWN %s = %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  // CONTROL OUTPUTS BY DOMAIN
  // Checked when armed and then at every change, so an unknown that lasts only part of a cycle is also caught.
  task automatic check_tx();
    check("phy_tx_valid", {1'b0, phy_tx_valid});
    check("host_tx_ready", {1'b0, host_tx_ready});
  endtask

  task automatic check_rx();
    check("host_rx_valid", {1'b0, host_rx_valid});
    check("host_rx_last", {1'b0, host_rx_last});
    check("host_rx_verdict", host_rx_verdict);
  endtask

  task automatic check_cfg();
    check("s_axi_awready", {1'b0, s_axi_awready});
    check("s_axi_wready", {1'b0, s_axi_wready});
    check("s_axi_bvalid", {1'b0, s_axi_bvalid});
    check("s_axi_bresp", s_axi_bresp);
    check("s_axi_arready", {1'b0, s_axi_arready});
    check("s_axi_rvalid", {1'b0, s_axi_rvalid});
    check("s_axi_rresp", s_axi_rresp);
  endtask

  always @(phy_tx_valid or host_tx_ready) begin
    if (tx_armed) begin
      check_tx();
    end
  end

  always @(host_rx_valid or host_rx_last or host_rx_verdict) begin
    if (rx_armed) begin
      check_rx();
    end
  end

  always @(s_axi_awready or s_axi_wready or s_axi_bvalid or s_axi_bresp or s_axi_arready or s_axi_rvalid
           or s_axi_rresp) begin
    if (cfg_armed) begin
      check_cfg();
    end
  end

  // ARMING
  // Pins are low from time 0, so each domain counts its edges from there. The check starts a little after the
  // edge, once that edge's updates have settled.
  initial begin
    repeat (ARMED_EDGE) @(posedge clk_tx);
    #0.1;
    tx_armed = 1'b1;
    check_tx();
  end

  initial begin
    repeat (ARMED_EDGE) @(posedge clk_rx);
    #0.1;
    rx_armed = 1'b1;
    check_rx();
  end

  initial begin
    repeat (ARMED_EDGE) @(posedge clk_cfg);
    #0.1;
    cfg_armed = 1'b1;
    check_cfg();
  end

  // RESET, IDLE AND ONE STATUS READ
  // The pins fall from unknown at time 0 by a nonblocking assignment, so every synchronizer sees the edge.
  initial begin
    rst_tx_n <= 1'b0;
    rst_rx_n <= 1'b0;
    rst_cfg_n <= 1'b0;
    $display("power-on: pins low for %0d clk_cfg cycles, then %0d idle cycles", RESET_CFG_CYCLES, IDLE_CFG_CYCLES);
    repeat (RESET_CFG_CYCLES) @(posedge clk_cfg);
    #0.2;
    rst_tx_n = 1'b1;
    rst_rx_n = 1'b1;
    rst_cfg_n = 1'b1;

    repeat (IDLE_CFG_CYCLES) @(posedge clk_cfg);
    #0.1;
    s_axi_araddr = ADDRESS_STATUS;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    fork
      begin
        do @(posedge clk_cfg); while (s_axi_arready !== 1'b1);
        #0.1;
        s_axi_arvalid = 1'b0;
        do @(posedge clk_cfg); while (s_axi_rvalid !== 1'b1);
        $display("STATUS = 0x%08h, rresp %b", s_axi_rdata, s_axi_rresp);
        if ($isunknown(s_axi_rdata)) begin
          unknowns++;
          $display("UNKNOWN s_axi_rdata = %b at %0.3f ns", s_axi_rdata, $realtime);
        end
        read_done = 1'b1;
      end
      begin
        repeat (READ_TIMEOUT_CYCLES) @(posedge clk_cfg);
      end
    join_any
    disable fork;
    #0.1;
    s_axi_rready = 1'b0;
    if (!read_done) begin
      $display("STATUS read gave no response within %0d clk_cfg cycles", READ_TIMEOUT_CYCLES);
    end

    repeat (IDLE_CFG_CYCLES) @(posedge clk_cfg);
    if (unknowns == 0 && read_done) begin
      $display("POWER-ON PASS");
    end else begin
      $display("POWER-ON FAIL (%0d unknown samples)", unknowns);
    end
    $finish(0);
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG);
    $display("watchdog at %0.3f ns", $realtime);
    $display("POWER-ON FAIL (watchdog)");
    $finish(0);
  end

endmodule
