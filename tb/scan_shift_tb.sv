// Scan shift of the final netlist, printing every chain output and every scan flop's output once the chains are full.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real FAST_PERIOD = 0.8889;
  localparam real SCAN_PERIOD = 10.0;
  localparam real SAMPLE_TIME = 4.0;       // scan_out sampled 1 ns before the rising edge
  localparam int SETTLE_CYCLES = 16;       // PLL edges for the controllers to see scan_en
  localparam int MAXIMUM_CYCLES = 65536;
  localparam int LINE_BITS = 1024;         // below the simulator's limit for one display

  // PORTS
  logic clk_tx = 1'b0;
  logic clk_rx = 1'b0;
  logic scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // PATTERN
  logic [15:0] pattern [0:MAXIMUM_CYCLES-1];
  string pattern_file;
  int cycles;
  int snapshot;

  // SCAN FLOP OUTPUTS
  // The generated file declares the vector flop_outputs, a whole number of lines wide, and ties each bit to one
  // flop's QN.
  `include "scan_shift_probes.svh"

  mousehole_fec dut (
    .clk_tx         (clk_tx),
    .clk_rx         (clk_rx),
    .clk_cfg        (1'b0),
    .scan_clk       (scan_clk),
    .rst_tx_n       (1'b1),
    .rst_rx_n       (1'b1),
    .rst_cfg_n      (1'b1),
    .test_mode      (1'b1),
    .test_occ_sel   (1'b0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .phy_tx_data    (),
    .phy_tx_valid   (),
    .phy_rx_data    (512'b0),
    .phy_rx_valid   (1'b0),
    .host_tx_data   (512'b0),
    .host_tx_valid  (1'b0),
    .host_tx_ready  (),
    .host_rx_data   (),
    .host_rx_valid  (),
    .host_rx_last   (),
    .host_rx_verdict(),
    .s_axi_awaddr   (16'h0000),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (),
    .s_axi_wdata    (32'h0000_0000),
    .s_axi_wstrb    (4'h0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (),
    .s_axi_bresp    (),
    .s_axi_bvalid   (),
    .s_axi_bready   (1'b0),
    .s_axi_araddr   (16'h0000),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (),
    .s_axi_rdata    (),
    .s_axi_rresp    (),
    .s_axi_rvalid   (),
    .s_axi_rready   (1'b0)
  );

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("snapshot=%d", snapshot)) begin
      $display("ERROR +pattern, +cycles and +snapshot are required");
      $finish;
    end
    if (cycles < 1 || cycles > MAXIMUM_CYCLES || snapshot >= cycles) begin
      $display("ERROR cycles %0d or snapshot %0d out of range", cycles, snapshot);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);

    // CONTROLLERS
    // The controllers' own flops are not scanned and start unknown, so the PLL clocks run until the synchronized
    // scan_en has closed each functional gate. They stay low after that, as in shift on a tester.
    repeat (SETTLE_CYCLES) begin
      #(FAST_PERIOD / 2);
      clk_tx = 1'b1;
      clk_rx = 1'b1;
      #(FAST_PERIOD / 2);
      clk_tx = 1'b0;
      clk_rx = 1'b0;
    end
    #(SCAN_PERIOD);

    // SHIFT
    // A line is printed after each number of rising edges, so that SHIFT n shows the outputs after n edges.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(SAMPLE_TIME);
      $display("SHIFT %0d %04h %04h", cycle, scan_in, scan_out);
      if (cycle == snapshot) begin
        for (int base = 0; base < $bits(flop_outputs); base += LINE_BITS) begin
          $display("FLOPS %0d %h", base, flop_outputs[base+:LINE_BITS]);
        end
      end
      #(SCAN_PERIOD / 2 - SAMPLE_TIME);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
    end
    $display("DONE %0d", cycles);
    $finish;
  end

endmodule
