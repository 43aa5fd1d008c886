// Self-checking top-level testbench: host on both streams, register master and link partner.
module mousehole_fec_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import flit_pkg::*;

  localparam int GENERATORS = mousehole_pkg::INJECTORS;
  localparam real DRIVE_DELAY = 0.1;
  localparam int MAX_FAILURES = 25;
  localparam int TX_LATENCY_LIMIT = 9;
  localparam int RX_LATENCY_LIMIT = 10;
  localparam int RESET_GRACE_CYCLES = 2;  // the internal reset rises at the second edge after the pin falls
  // Partner flits from the first whole one to the first reported: three slips, each costing the bad window and the two
  // begun before its verdict 7 cycles later, then two good windows and the two begun before the lock.
  localparam int LOCK_FLIT_LIMIT = 13;
  localparam int WINDOW = 128;
  localparam int RX_SNAPSHOT_SLACK = 16;  // a reported flit counts in the DUT a few cycles after the bench sees it
  localparam int STALE_ACK_CYCLES = 24;  // rx reset pin to the last flit that may carry the ACK from before it
  localparam int ACK_LATENCY_LIMIT = 32;  // report of an advance on host_rx to the start of our first flit with its ACK

  // REGISTER MAP
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_PACE = 16'h000C;
  localparam logic [15:0] ADDRESS_REPLAY_TIMEOUT = 16'h0010;
  localparam logic [15:0] ADDRESS_LOG_MASK = 16'h0014;
  localparam logic [15:0] ADDRESS_COUNTER_CLEAR = 16'h0018;
  localparam logic [15:0] ADDRESS_GEN_START = 16'h001C;
  localparam logic [15:0] ADDRESS_GEN_ENTRY = 16'h0020;
  localparam logic [15:0] ADDRESS_SCHED_DATA = 16'h0040;
  localparam logic [15:0] ADDRESS_SCHED_CMD = 16'h0050;
  localparam logic [15:0] ADDRESS_LOG_COUNT = 16'h0060;
  localparam logic [15:0] ADDRESS_LOG_POP = 16'h0064;
  localparam logic [15:0] ADDRESS_LOG_DATA = 16'h0070;
  localparam logic [15:0] ADDRESS_COUNTER = 16'h0100;

  localparam logic [31:0] ID_VALUE = 32'h4D48_0100;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] DECERR = 2'b11;

  localparam int STATUS_RX_LOCKED = 0;
  localparam int STATUS_TX_CLOCK_ON = 1;
  localparam int STATUS_RX_CLOCK_ON = 2;
  localparam int STATUS_TX_WINDOW_FULL = 3;
  localparam int STATUS_TX_IN_RESET = 4;
  localparam int STATUS_RX_IN_RESET = 5;
  localparam int STATUS_COMMAND_BUSY = 6;

  // COUNTERS
  localparam int COUNTERS = 14;
  localparam int TX_PAYLOAD = 0;
  localparam int TX_NOP = 1;
  localparam int TX_REPLAY = 2;
  localparam int TX_INJECT_CORRECTABLE = 3;
  localparam int TX_INJECT_UNCORRECTABLE = 4;
  localparam int RX_CLEAN = 5;
  localparam int RX_CORRECTED = 6;
  localparam int RX_UNCORRECTABLE = 7;
  localparam int RX_CRC_ERROR = 8;
  localparam int RX_NAK_MATCHED = 9;
  localparam int RX_NAK_UNMATCHED = 10;
  localparam int RX_NAK_MISSED = 11;
  localparam int RX_LOCK_LOST = 12;
  localparam int LOG_DROPPED = 13;

  // EVENT CODES
  localparam logic [3:0] EVENT_UNCORRECTABLE = 4'd1;
  localparam logic [3:0] EVENT_CRC_ERROR = 4'd2;
  localparam logic [3:0] EVENT_NAK_UNMATCHED = 4'd3;
  localparam logic [3:0] EVENT_NAK_MISSED = 4'd4;
  localparam logic [3:0] EVENT_LOCK_ACQUIRED = 4'd5;
  localparam logic [3:0] EVENT_LOCK_LOST = 4'd6;

  // FLIT CLASSES ON PHY_TX
  localparam int CLASS_NEW = 0;
  localparam int CLASS_REPLAY = 1;
  localparam int CLASS_NOP = 2;

  // PARTNER CORRUPTIONS
  localparam int CORRUPT_NONE = 0;
  localparam int CORRUPT_ONE_SYMBOL = 1;
  localparam int CORRUPT_TWO_SYMBOLS = 2;
  localparam int CORRUPT_CRC = 3;
  localparam int CORRUPT_EVERY_CODEWORD = 4;
  localparam int CORRUPT_EQUAL_PAIR = 5;
  localparam int CORRUPT_LOST = 6;
  localparam int CORRUPT_AT_DEGREE = 7;  // one symbol at a planned degree in every codeword that has it

  // PORTS
  logic clk_tx;
  logic clk_rx;
  logic clk_cfg;
  logic scan_clk;
  logic rst_tx_n;
  logic rst_rx_n;
  logic rst_cfg_n;
  logic test_mode;
  logic test_occ_sel;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [511:0] phy_tx_data;
  logic phy_tx_valid;
  logic [511:0] phy_rx_data;
  logic phy_rx_valid;
  logic [511:0] host_tx_data;
  logic host_tx_valid;
  logic host_tx_ready;
  logic [511:0] host_rx_data;
  logic host_rx_valid;
  logic host_rx_last;
  logic [1:0] host_rx_verdict;
  logic [15:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;

  mousehole_fec dut (
    .clk_tx(clk_tx),
    .clk_rx(clk_rx),
    .clk_cfg(clk_cfg),
    .scan_clk(scan_clk),
    .rst_tx_n(rst_tx_n),
    .rst_rx_n(rst_rx_n),
    .rst_cfg_n(rst_cfg_n),
    .test_mode(test_mode),
    .test_occ_sel(test_occ_sel),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .phy_tx_data(phy_tx_data),
    .phy_tx_valid(phy_tx_valid),
    .phy_rx_data(phy_rx_data),
    .phy_rx_valid(phy_rx_valid),
    .host_tx_data(host_tx_data),
    .host_tx_valid(host_tx_valid),
    .host_tx_ready(host_tx_ready),
    .host_rx_data(host_rx_data),
    .host_rx_valid(host_rx_valid),
    .host_rx_last(host_rx_last),
    .host_rx_verdict(host_rx_verdict),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready)
  );

  // RUN STATE
  string test_name;
  bit trace = 0;  // +trace prints every flit on phy_tx
  int failures = 0;
  longint tx_cycle = 0;
  longint rx_cycle = 0;
  longint cfg_cycle = 0;

  function automatic void finish_run();
    note($sformatf("ACK latency measured after %0d advances in order and %0d gap fills", ack_latency_count[0],
                   ack_latency_count[1]));
    $display("FIGURE ack_latency_in_order_cycles %0d", ack_latency_max[0]);
    $display("FIGURE ack_latency_gap_fill_cycles %0d", ack_latency_max[1]);
    $display("SUMMARY test %s: %0d failed checks, tx cycle %0d, rx cycle %0d", test_name, failures, tx_cycle, rx_cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= MAX_FAILURES) begin
      $display("CHECK FAILED at %0.3f ns (tx cycle %0d, rx cycle %0d): %s", $realtime, tx_cycle, rx_cycle, message);
    end
    if (failures == MAX_FAILURES) begin
      $display("too many failed checks, run stopped");
      finish_run();
    end
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // CLOCKS
  // clk_cfg rises with every other clk_tx edge in the same time step, so the pair stays edge-aligned.
  realtime tx_high;
  realtime tx_low;
  realtime rx_high;
  realtime rx_low;
  realtime rx_phase;
  int rx_drift_interval = 32;  // one extra picosecond on clk_rx every this many cycles

  function automatic void set_periods(real period_ns);
    int period_ps;
    period_ps = int'(period_ns * 1000.0);
    tx_high = (period_ps / 2) / 1000.0;
    tx_low = (period_ps - period_ps / 2) / 1000.0;
    rx_high = tx_high;
    rx_low = tx_low;
  endfunction

  initial begin
    clk_tx = 1'b0;
    clk_cfg = 1'b0;
    #1;
    forever begin
      clk_tx = 1'b1;
      clk_cfg = ~clk_cfg;
      #(tx_high);
      clk_tx = 1'b0;
      #(tx_low);
    end
  end

  initial begin
    clk_rx = 1'b0;
    #(1.0 + rx_phase);
    forever begin
      clk_rx = 1'b1;
      #(rx_high);
      clk_rx = 1'b0;
      if (rx_drift_interval > 0 && rx_cycle % rx_drift_interval == 0) #(rx_low + 0.001);
      else #(rx_low);
    end
  end

  // scan_clk runs at 100 MHz while the clock control run asks for it, and stops low
  bit scan_clock_run = 0;

  always begin
    wait (scan_clock_run);
    scan_clk = 1'b1;
    #5.0;
    scan_clk = 1'b0;
    #5.0;
  end

  always @(posedge clk_tx) tx_cycle++;
  always @(posedge clk_rx) rx_cycle++;
  always @(posedge clk_cfg) cfg_cycle++;

  // Inputs change DRIVE_DELAY after an edge; outputs and handshakes are sampled at the falling edge.
  task automatic tx_drive_point();
    @(posedge clk_tx);
    #(DRIVE_DELAY);
  endtask

  task automatic cfg_drive_point();
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
  endtask

  // cfg samples at the clk_tx falling edge in the second half of its cycle
  task automatic cfg_sample_point();
    do @(negedge clk_tx); while (clk_cfg);
  endtask

  task automatic tx_cycles(int count);
    repeat (count) @(posedge clk_tx);
    #(DRIVE_DELAY);
  endtask

  task automatic rx_cycles(int count);
    repeat (count) @(posedge clk_rx);
    #(DRIVE_DELAY);
  endtask

  // RESETS
  longint tx_reset_assert_cycle = 0;
  longint rx_reset_assert_cycle = 0;
  longint cfg_reset_assert_cycle = 0;
  longint tx_reset_release_cycle = 0;
  longint rx_reset_release_cycle = 0;
  longint cfg_reset_release_cycle = 0;

  // A pulse shorter than two cycles still holds the internal reset up to the fourth edge after the pin falls
  function automatic bit tx_in_reset_window();
    return !rst_tx_n || tx_cycle <= tx_reset_release_cycle || tx_cycle <= tx_reset_assert_cycle + 4;
  endfunction

  // MODEL VECTORS
  // Receive cases and ACK refresh cases written by the reference model.
  logic [2047:0] vector_flits [64];
  logic [2047:0] vector_expected [64];
  logic [15:0] vector_status [64];
  logic [1039:0] vector_refresh [16];
  int vector_count = 0;

  task automatic check_model_vectors();
    decode_t outcome;
    logic [15:0] status;
    flit_t delta;
    flit_t change;
    logic [511:0] refresh_before;
    logic [511:0] refresh_after;
    logic [10:0] field;
    logic [10:0] old_field;
    int refresh_count;
    for (int i = 0; i < 64; i++) vector_status[i] = 16'hFFFF;
    for (int i = 0; i < 16; i++) vector_refresh[i] = '1;
    $readmemh("tests/cases/rx_flits.hex", vector_flits);
    $readmemh("tests/cases/rx_expected.hex", vector_expected);
    $readmemh("tests/cases/rx_status.hex", vector_status);
    $readmemh("tests/cases/ack_refresh.hex", vector_refresh);
    vector_count = 0;
    while (vector_count < 64 && vector_status[vector_count] != 16'hFFFF) vector_count++;
    if (vector_count < 20) fail($sformatf("model receive vectors missing or short: %0d cases read", vector_count));
    for (int i = 0; i < vector_count; i++) begin
      outcome = decode(vector_flits[i]);
      status = {8'd0, outcome.failed, outcome.corrected, outcome.verdict};
      if (status != vector_status[i] || outcome.data != vector_expected[i]) begin
        fail($sformatf("bench decoder disagrees with model vector %0d: status %h against %h", i, status, vector_status[i]));
      end
    end
    refresh_count = 0;
    for (int i = 0; i < 16; i++) begin
      if (vector_refresh[i] == '1) break;
      refresh_count++;
      refresh_after = vector_refresh[i][1039:528];
      refresh_before = vector_refresh[i][527:16];
      field = vector_refresh[i][10:0];
      old_field = refresh_before[8*(DLP_FIRST-192)+12+:11];
      change = '0;
      change[8*DLP_FIRST+12+:11] = old_field ^ field;
      delta = seal(change) ^ seal('0);
      if (delta[1535:0] != '0 || (refresh_before ^ delta[2047:1536]) != refresh_after) begin
        fail($sformatf("bench ACK refresh disagrees with model vector %0d", i));
      end
    end
    if (refresh_count < 4) fail($sformatf("model ACK refresh vectors missing or short: %0d cases read", refresh_count));
    note($sformatf("bench arithmetic agrees with %0d receive and %0d ACK refresh vectors of the model", vector_count,
                   refresh_count));
  endtask

  // REGISTER MASTER
  // Every access runs from the main thread.
  bit cfg_reset_expected_ready_low = 0;
  longint axi_read_taken_edge = 0;  // clk_tx edge of the last read address handshake

  task automatic axi_do_write(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected);
    bit aw_done;
    bit w_done;
    bit aw_handshake;
    bit w_handshake;
    bit b_handshake;
    logic [1:0] response;
    int waited;
    cfg_drive_point();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    aw_done = 0;
    w_done = 0;
    waited = 0;
    forever begin
      cfg_sample_point();
      aw_handshake = s_axi_awvalid && s_axi_awready;
      w_handshake = s_axi_wvalid && s_axi_wready;
      b_handshake = s_axi_bvalid && s_axi_bready && aw_done && w_done;
      response = s_axi_bresp;
      cfg_drive_point();
      if (aw_handshake) begin
        s_axi_awvalid = 1'b0;
        aw_done = 1;
      end
      if (w_handshake) begin
        s_axi_wvalid = 1'b0;
        w_done = 1;
      end
      if (b_handshake) begin
        s_axi_bready = 1'b0;
        if (response != expected) begin
          fail($sformatf("write of %h to %h: response %0d, expected %0d", data, address, response, expected));
        end
        break;
      end
      if (++waited > 200) begin
        fail($sformatf("write of %h to %h: no response in 200 cycles", data, address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        break;
      end
    end
  endtask

  task automatic axi_do_read(input logic [15:0] address, output logic [31:0] data, input logic [1:0] expected,
                             input int rready_delay);
    bit ar_done;
    int held;
    bit ar_handshake;
    bit r_handshake;
    logic [1:0] response;
    int waited;
    cfg_drive_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = rready_delay == 0;
    ar_done = 0;
    held = 0;
    waited = 0;
    data = '0;
    forever begin
      cfg_sample_point();
      ar_handshake = s_axi_arvalid && s_axi_arready;
      r_handshake = s_axi_rvalid && s_axi_rready && ar_done;
      response = s_axi_rresp;
      data = s_axi_rdata;
      cfg_drive_point();
      if (ar_handshake) begin
        s_axi_arvalid = 1'b0;
        ar_done = 1;
        axi_read_taken_edge = tx_cycle;
      end
      if (r_handshake) begin
        s_axi_rready = 1'b0;
        if (response != expected) begin
          fail($sformatf("read of %h: response %0d, expected %0d", address, response, expected));
        end
        break;
      end
      // the response waits with rready low for a few cycles
      if (ar_done && !s_axi_rready) begin
        held++;
        if (held >= rready_delay) s_axi_rready = 1'b1;
      end
      if (++waited > 200) begin
        fail($sformatf("read of %h: no response in 200 cycles", address));
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        break;
      end
    end
  endtask

  // Write and read offered on the same edge, or the read a few cycles after the write
  task automatic axi_do_write_and_read(input logic [15:0] address, input logic [31:0] data,
                                       input logic [15:0] read_address, output logic [31:0] read_data,
                                       input int read_delay, input bit at_drive_point = 0);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    bit aw_handshake;
    bit w_handshake;
    bit ar_handshake;
    bit b_handshake;
    bit r_handshake;
    logic [31:0] sampled;
    int waited;
    if (!at_drive_point) cfg_drive_point();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_araddr = read_address;
    s_axi_arvalid = read_delay == 0;
    s_axi_rready = 1'b1;
    {aw_done, w_done, ar_done, b_done, r_done} = '0;
    waited = 0;
    read_data = '0;
    while (!(b_done && r_done)) begin
      cfg_sample_point();
      aw_handshake = s_axi_awvalid && s_axi_awready;
      w_handshake = s_axi_wvalid && s_axi_wready;
      ar_handshake = s_axi_arvalid && s_axi_arready;
      b_handshake = s_axi_bvalid && s_axi_bready && aw_done && w_done;
      r_handshake = s_axi_rvalid && s_axi_rready && ar_done;
      sampled = s_axi_rdata;
      if (waited == 0 && !(aw_handshake && w_handshake && (ar_handshake || read_delay > 0))) begin
        note($sformatf("write and read of %h were not both taken on the first edge", address));
      end
      cfg_drive_point();
      if (aw_handshake) begin
        s_axi_awvalid = 1'b0;
        aw_done = 1;
      end
      if (w_handshake) begin
        s_axi_wvalid = 1'b0;
        w_done = 1;
      end
      if (ar_handshake) begin
        s_axi_arvalid = 1'b0;
        ar_done = 1;
        axi_read_taken_edge = tx_cycle;
      end
      if (b_handshake) begin
        s_axi_bready = 1'b0;
        b_done = 1;
      end
      if (r_handshake) begin
        s_axi_rready = 1'b0;
        r_done = 1;
        read_data = sampled;
      end
      if (waited + 1 == read_delay) s_axi_arvalid = 1'b1;
      if (++waited > 200) begin
        fail($sformatf("write and read of %h: no response in 200 cycles", address));
        {s_axi_awvalid, s_axi_wvalid, s_axi_arvalid, s_axi_bready, s_axi_rready} = '0;
        break;
      end
    end
  endtask

  // Two writes back to back: the second, and a read offered with it, follow the first's response at once
  task automatic axi_do_write_pair(input logic [15:0] first_address, input logic [31:0] first_data,
                                   input logic [15:0] address, input logic [31:0] data,
                                   input logic [15:0] read_address, output logic [31:0] read_data);
    bit first_done;
    bit aw_handshake;
    bit w_handshake;
    bit b_handshake;
    logic [1:0] response;
    int waited;
    cfg_drive_point();
    s_axi_awaddr = first_address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = first_data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    first_done = 0;
    waited = 0;
    while (!first_done) begin
      cfg_sample_point();
      aw_handshake = s_axi_awvalid && s_axi_awready;
      w_handshake = s_axi_wvalid && s_axi_wready;
      b_handshake = s_axi_bvalid && s_axi_bready && !s_axi_awvalid && !s_axi_wvalid;
      response = s_axi_bresp;
      cfg_drive_point();
      if (aw_handshake) s_axi_awvalid = 1'b0;
      if (w_handshake) s_axi_wvalid = 1'b0;
      if (b_handshake) begin
        first_done = 1;
        if (response != OKAY) fail($sformatf("first write of a pair to %h: response %0d", first_address, response));
      end
      if (++waited > 200) begin
        fail($sformatf("first write of a pair to %h: no response in 200 cycles", first_address));
        {s_axi_awvalid, s_axi_wvalid, s_axi_bready} = '0;
        return;
      end
    end
    s_axi_bready = 1'b0;
    axi_do_write_and_read(address, data, read_address, read_data, 0, 1);
  endtask

  // One process runs every access, so that the many call sites stay small.
  typedef struct {
    int kind;  // 0 write, 1 read, 2 write and read in one cycle, 3 read rready_delay cycles after the write,
               // 4 a write, then a write and read in one cycle at once
    logic [15:0] address;
    logic [15:0] read_address;
    int rready_delay;
    logic [31:0] data;
    logic [1:0] expected;
    logic [15:0] first_address;
    logic [31:0] first_data;
  } axi_request_t;

  axi_request_t axi_requests [$];
  int axi_issued = 0;
  int axi_completed = 0;
  logic [31:0] axi_result;

  initial begin
    axi_request_t request;
    forever begin
      wait (axi_issued > axi_completed);
      request = axi_requests.pop_front();
      case (request.kind)
        0: axi_do_write(request.address, request.data, request.expected);
        1: axi_do_read(request.address, axi_result, request.expected, request.rready_delay);
        2: axi_do_write_and_read(request.address, request.data, request.read_address, axi_result, 0);
        3: axi_do_write_and_read(request.address, request.data, request.read_address, axi_result,
                                 request.rready_delay);
        default: axi_do_write_pair(request.first_address, request.first_data, request.address, request.data,
                                   request.read_address, axi_result);
      endcase
      axi_completed++;
    end
  end

  task automatic axi_access(input int kind, input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected,
                            input logic [15:0] read_address = 16'h0, input int rready_delay = 0);
    axi_request_t request;
    int ticket;
    request.kind = kind;
    request.address = address;
    request.read_address = read_address;
    request.rready_delay = rready_delay;
    request.data = data;
    request.expected = expected;
    axi_requests.push_back(request);
    axi_issued++;
    ticket = axi_issued;
    wait (axi_completed >= ticket);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected = OKAY);
    axi_access(0, address, data, expected);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY,
                          input int rready_delay = 0);
    axi_access(1, address, '0, expected, 16'h0, rready_delay);
    data = axi_result;
  endtask

  task automatic axi_write_and_read(input logic [15:0] address, input logic [31:0] data, output logic [31:0] read_data);
    axi_access(2, address, data, OKAY, address);
    read_data = axi_result;
  endtask

  task automatic axi_write_and_read_other(input logic [15:0] address, input logic [31:0] data,
                                          input logic [15:0] read_address, output logic [31:0] read_data);
    axi_access(2, address, data, OKAY, read_address);
    read_data = axi_result;
  endtask

  task automatic axi_write_pair_and_read(input logic [15:0] first_address, input logic [31:0] first_data,
                                         input logic [15:0] address, input logic [31:0] data,
                                         input logic [15:0] read_address, output logic [31:0] read_data);
    axi_request_t request;
    int ticket;
    request.kind = 4;
    request.first_address = first_address;
    request.first_data = first_data;
    request.address = address;
    request.data = data;
    request.read_address = read_address;
    request.rready_delay = 0;
    request.expected = OKAY;
    axi_requests.push_back(request);
    axi_issued++;
    ticket = axi_issued;
    wait (axi_completed >= ticket);
    read_data = axi_result;
  endtask

  task automatic axi_write_then_read(input logic [15:0] address, input logic [31:0] data,
                                     input logic [15:0] read_address, input int delay, output logic [31:0] read_data);
    axi_access(3, address, data, OKAY, read_address, delay);
    read_data = axi_result;
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what,
                                 input logic [31:0] mask = '1);
    logic [31:0] value;
    axi_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
    end
  endtask

  // AXI ports during the cfg reset
  always @(negedge clk_tx) begin
    if (!clk_cfg && !rst_cfg_n && cfg_cycle > cfg_reset_assert_cycle + RESET_GRACE_CYCLES) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready) begin
        fail($sformatf("AXI ready high in cfg reset: awready %b wready %b arready %b", s_axi_awready, s_axi_wready,
                       s_axi_arready));
      end
    end
  end

  // BENCH COPY OF THE REGISTERS
  logic [31:0] ctrl_value = 32'h3;
  logic [7:0] pace_flits = 8'd8;
  logic [7:0] pace_cycles = 8'd36;
  logic [15:0] replay_timeout = 16'h400;
  logic [5:0] log_mask = 6'h3F;
  logic [127:0] schedule_model [256];
  logic [127:0] schedule_previous [256];
  bit schedule_previous_valid [256];

  function automatic bit inject_enabled();
    return ctrl_value[2];
  endfunction

  // The ACK latency is not watched while a write that may hold flits back is on its way
  task automatic write_ctrl(input logic [31:0] value);
    ack_watch_hold++;
    axi_write(ADDRESS_CTRL, value);
    ctrl_value = value;
    ack_watch_hold--;
  endtask

  task automatic write_pace(input logic [7:0] flits, input logic [7:0] cycles);
    ack_watch_hold++;
    axi_write(ADDRESS_PACE, {16'd0, cycles, flits});
    pace_flits = flits;
    pace_cycles = cycles;
    ack_watch_hold--;
  endtask

  task automatic write_replay_timeout(input logic [15:0] cycles);
    axi_write(ADDRESS_REPLAY_TIMEOUT, {16'd0, cycles});
    replay_timeout = cycles;
  endtask

  task automatic write_log_mask(input logic [5:0] mask);
    axi_write(ADDRESS_LOG_MASK, {26'd0, mask});
    log_mask = mask;
  endtask

  task automatic wait_command_idle(input string what);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      axi_read(ADDRESS_SCHED_CMD, value);
      polls++;
    end while (value[31] && polls < 50);
    if (value[31]) fail($sformatf("%s: SCHED_CMD busy after 50 polls", what));
  endtask

  task automatic schedule_write(input int entry, input logic [127:0] value);
    for (int w = 0; w < 4; w++) axi_write(ADDRESS_SCHED_DATA + 16'(4 * w), value[32*w+:32]);
    axi_write(ADDRESS_SCHED_CMD, {23'd0, 1'b1, 8'(entry)});
    wait_command_idle($sformatf("schedule write of entry %0d", entry));
    schedule_model[entry] = value;
  endtask

  task automatic schedule_read(input int entry, output logic [127:0] value);
    logic [31:0] word;
    axi_write(ADDRESS_SCHED_CMD, {23'd0, 1'b0, 8'(entry)});
    wait_command_idle($sformatf("schedule read of entry %0d", entry));
    expect_register(ADDRESS_SCHED_CMD, {24'd0, 8'(entry)}, "SCHED_CMD last entry after a read", 32'h8000_00FF);
    for (int w = 0; w < 4; w++) begin
      axi_read(ADDRESS_SCHED_DATA + 16'(4 * w), word);
      value[32*w+:32] = word;
    end
  endtask

  function automatic logic [127:0] schedule_entry(int next, bit last, bit replays, bit nops, int first, int period,
                                                  int count, int byte0, int value0, int byte1 = 0, int value1 = 0,
                                                  int byte2 = 0, int value2 = 0, int byte3 = 0, int value3 = 0);
    logic [127:0] entry;
    entry = '0;
    entry[7:0] = 8'(next);
    entry[8] = last;
    entry[9] = replays;
    entry[10] = nops;
    entry[31:16] = 16'(first);
    entry[47:32] = 16'(period);
    entry[55:48] = 8'(count);
    entry[71:64] = 8'(byte0);
    entry[79:72] = 8'(value0);
    entry[87:80] = 8'(byte1);
    entry[95:88] = 8'(value1);
    entry[103:96] = 8'(byte2);
    entry[111:104] = 8'(value2);
    entry[119:112] = 8'(byte3);
    entry[127:120] = 8'(value3);
    return entry;
  endfunction

  // INJECTION MODEL
  // The generators are stepped once for every flit seen on phy_tx, in order.
  bit gen_running [GENERATORS];
  int gen_entry [GENERATORS];
  int gen_eligible [GENERATORS];
  int gen_injections [GENERATORS];
  logic [GENERATORS-1:0] last_injectors;

  function automatic flit_t entry_pattern(logic [127:0] entry);
    flit_t pattern;
    logic [7:0] position;
    pattern = '0;
    for (int s = 0; s < 4; s++) begin
      position = entry[64+16*s+:8];
      pattern[8*position+:8] = pattern[8*position+:8] ^ entry[72+16*s+:8];
    end
    return pattern;
  endfunction

  function automatic flit_t injection_step(int flit_class, bit use_previous, bit commit);
    flit_t pattern;
    logic [127:0] entry;
    int first;
    int period;
    int count;
    int offset;
    bit eligible;
    bit due;
    pattern = '0;
    if (commit) last_injectors = '0;
    if (!inject_enabled()) return pattern;
    for (int g = 0; g < GENERATORS; g++) begin
      if (!gen_running[g]) continue;
      entry = schedule_model[gen_entry[g]];
      if (use_previous && schedule_previous_valid[gen_entry[g]]) entry = schedule_previous[gen_entry[g]];
      eligible = flit_class == CLASS_NEW || (flit_class == CLASS_REPLAY && entry[9]) || (flit_class == CLASS_NOP && entry[10]);
      if (!eligible) continue;
      first = int'(entry[31:16]);
      period = entry[47:32] == 0 ? 1 : int'(entry[47:32]);
      count = entry[55:48] == 0 ? 1 : int'(entry[55:48]);
      offset = gen_eligible[g] - first;
      due = offset >= 0 && offset % period == 0;
      if (commit) gen_eligible[g]++;
      if (!due) continue;
      pattern = pattern ^ entry_pattern(entry);
      if (commit) begin
        last_injectors[g] = 1'b1;
        gen_injections[g]++;
        if (gen_injections[g] >= count) begin
          if (entry[8]) gen_running[g] = 0;
          else begin
            gen_entry[g] = int'(entry[7:0]);
            gen_eligible[g] = 0;
            gen_injections[g] = 0;
          end
        end
      end
    end
    return pattern;
  endfunction

  task automatic start_generators(input logic [GENERATORS-1:0] mask, input int entries [GENERATORS]);
    logic [31:0] running;
    for (int g = 0; g < GENERATORS; g++) begin
      if (mask[g]) axi_write(ADDRESS_GEN_ENTRY + 16'(4 * g), entries[g]);
    end
    axi_write(ADDRESS_GEN_START, 32'(mask));
    for (int g = 0; g < GENERATORS; g++) begin
      if (mask[g]) begin
        gen_running[g] = 1;
        gen_entry[g] = entries[g];
        gen_eligible[g] = 0;
        gen_injections[g] = 0;
      end
    end
    axi_read(ADDRESS_GEN_START, running);
    if ((running & 32'(mask)) != 32'(mask)) fail($sformatf("GEN_START reads %h after starting %h", running, mask));
  endtask

  // HOST TRANSMIT STREAM
  int host_mode = 0;  // 0 idle, 1 continuous, 2 random gaps, 3 a fresh unmodelled beat every cycle
  int host_gap_percent = 0;
  int unsigned tx_epoch = 1;
  longint host_beats = 0;  // accepted in this epoch
  longint host_beat_limit = -1;  // no beat offered beyond this count, when not negative
  longint host_accept_edge [$];
  bit host_ready_seen_low_in_reset = 0;

  function automatic logic [7:0] stream_byte(int unsigned epoch, longint index);
    logic [31:0] mixed;
    mixed = 32'(index) * 32'h9E37_79B1 ^ (epoch * 32'h85EB_CA6B);
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B_3C6D;
    mixed = mixed ^ (mixed >> 12);
    return mixed[7:0];
  endfunction

  function automatic logic [511:0] host_beat(int unsigned epoch, longint beat);
    logic [511:0] data;
    for (int k = 0; k < 64; k++) data[8*k+:8] = stream_byte(epoch, 64 * beat + k);
    return data;
  endfunction

  function automatic logic [8*TLP_BYTES-1:0] host_tlp(int unsigned epoch, longint flit);
    logic [8*TLP_BYTES-1:0] tlp;
    for (int k = 0; k < TLP_BYTES; k++) tlp[8*k+:8] = stream_byte(epoch, TLP_BYTES * flit + k);
    return tlp;
  endfunction

  bit host_accepted_last_edge = 0;
  bit tx_monitors_off = 0;  // host and PHY transmit streams not modelled
  bit host_refresh = 0;  // the held beat belongs to an epoch that a tx reset ended

  always @(posedge clk_tx) begin
    #(DRIVE_DELAY);
    if (host_mode == 3) begin
      for (int w = 0; w < 16; w++) host_tx_data[32*w+:32] = $urandom;
      host_tx_valid = 1'b1;
    end
    else if (host_accepted_last_edge || !host_tx_valid || host_refresh) begin
      host_refresh = 0;
      host_tx_data = host_beat(tx_epoch, host_beats);
      if (host_mode == 0 || (host_beat_limit >= 0 && host_beats >= host_beat_limit)) host_tx_valid = 1'b0;
      else if (host_mode == 1) host_tx_valid = 1'b1;
      else host_tx_valid = ($urandom % 100) >= host_gap_percent;
    end
    else if (host_mode == 0) begin
      host_tx_valid = 1'b0;
    end
    host_accepted_last_edge = 0;
  end

  // host_tx_ready is low in every cycle of the internal reset, from the second edge after the pin falls to the fourth
  // after it rises
  longint ready_fault_reset = -1;

  always @(negedge clk_tx) begin
    if (host_tx_ready && !test_mode && tx_cycle >= tx_reset_assert_cycle + RESET_GRACE_CYCLES &&
        (!rst_tx_n || tx_cycle < tx_reset_release_cycle + 4) && ready_fault_reset != tx_reset_assert_cycle) begin
      fail($sformatf("host_tx_ready high after tx edge %0d in the tx reset: rst_tx_n fell after edge %0d and %s", tx_cycle,
                     tx_reset_assert_cycle, rst_tx_n ? $sformatf("rose after edge %0d", tx_reset_release_cycle) : "is low"));
      ready_fault_reset = tx_reset_assert_cycle;
    end
  end

  always @(negedge clk_tx) begin
    if (host_tx_valid && host_tx_ready && !tx_monitors_off) begin
      if (!rst_tx_n && tx_cycle > tx_reset_assert_cycle + RESET_GRACE_CYCLES) begin
        fail("host beat accepted while tx is in reset");
      end
      // a beat taken up to the edge at which the internal reset rises is lost in it
      if (rst_tx_n && tx_cycle + 1 > tx_reset_assert_cycle + RESET_GRACE_CYCLES) begin
        host_accept_edge.push_back(tx_cycle + 1);
        host_beats++;
      end
      host_accepted_last_edge = 1;
    end
  end

  // DUT TRANSMIT MODEL
  logic [9:0] tx_next_seq = 0;
  longint tx_new_flits = 0;  // payload flits of this epoch
  flit_t tx_history [1024];
  bit tx_history_valid [1024];
  logic [9:0] dut_last_ack = 0;
  bit dut_last_ack_valid = 0;
  logic [9:0] dut_stale_ack = 0;
  logic [9:0] dut_stale_ack_last = 0;  // flits sent before an rx reset can still be acknowledged after it
  logic [9:0] dut_sent_ack = 0;  // last ACK field sent, whatever its numbering
  bit dut_sent_ack_valid = 0;
  longint rx_reset_tx_cycle = 0;
  bit stale_ack_reported = 0;
  bit dut_stale_ack_allowed = 0;
  int tx_latency_max = 0;
  int tx_latency_by_alignment [16];
  longint tx_flit_starts [$];
  longint tx_flit_count = 0;
  longint counter_expected [COUNTERS];
  longint rx_clean_history [256];  // by clk_rx cycle, modulo 256

  always @(posedge clk_rx) rx_clean_history[rx_cycle % 256] = counter_expected[RX_CLEAN];
  bit check_tx_latency = 1;
  int timer_replays = 0;
  int nak_replays = 0;
  int unexpected_replays = 0;
  bit allow_timer_replays = 0;
  int replay_requests [1024];  // partner NAKs decoded by the DUT, not yet replayed
  longint last_replay_cycle [1024];

  // NAK table of the link monitor
  int nak_table_seq [$];
  bit nak_table_naked [$];
  bit records_to_rx_paused = 0;  // rx gated: records wait in the crossing
  logic [9:0] nak_records_pending [$];
  longint tx_payload_edges [$];
  string flit_order [$];  // every flit seen on phy_tx, in order
  longint reservation_edges [$];  // tx edge accepting the host beat that completes a payload flit
  longint nak_arrival_edges [$];  // tx cycle in which the partner's NAK flit ends on phy_rx
  bit pace_check = 0;
  int pace_credit = 0;
  bit idle_watch = 0;
  bit tx_idle_watch = 0;
  bit idle_enabled_watch = 0;  // both domains enabled with nothing to do, so neither stream moves
  int first_timer_replay_seq = -1;
  int last_timer_replay_seq = -1;
  int next_number_requests [1024];  // NAKs of flits reserved or not yet sent, which the DUT may replay or ignore
  int next_number_replays = 0;
  longint nak_arrival_by_seq [1024];  // tx cycle in which the last partner NAK of a number ended on phy_rx
  int replay_wait_max = 0;

  // Expected events
  typedef struct packed {
    logic [3:0] code;
    logic [1:0] verdict;
    logic [9:0] seq;
    logic [2:0] corrected;
    logic [2:0] failed;
  } event_t;

  event_t events_expected [$];
  bit check_events_exact = 1;
  int log_occupancy = 0;
  bit log_closed = 0;  // the log flushes, so every enabled event is dropped
  bit log_uncertain = 0;  // every enabled event is either logged or dropped and counted, which the bench cannot tell
  int uncertain_events = 0;

  function automatic void expect_event(logic [3:0] code, logic [1:0] verdict, logic [9:0] seq, logic [2:0] corrected,
                                       logic [2:0] failed);
    event_t record;
    if (!log_mask[code-1]) return;
    if (log_uncertain) begin
      uncertain_events++;
      return;
    end
    if (log_closed || log_occupancy >= 128) begin
      counter_expected[LOG_DROPPED]++;
      return;
    end
    record.code = code;
    record.verdict = verdict;
    record.seq = seq;
    record.corrected = corrected;
    record.failed = failed;
    events_expected.push_back(record);
    log_occupancy++;
  endfunction

  function automatic void nak_table_record(logic [9:0] seq);
    for (int i = 0; i < nak_table_seq.size(); i++) begin
      if (nak_table_seq[i] == seq) begin
        nak_table_seq.delete(i);
        nak_table_naked.delete(i);
        break;
      end
    end
    nak_table_seq.push_back(seq);
    nak_table_naked.push_back(0);
    if (nak_table_seq.size() > 8) begin
      void'(nak_table_seq.pop_front());
      void'(nak_table_naked.pop_front());
    end
  endfunction

  // PARTNER STATE
  // Receive side: the partner's view of our flits
  logic [9:0] partner_expected = 0;
  bit partner_received [1024];
  bit partner_ack_valid = 0;
  bit partner_ack_due = 0;
  bit partner_nak_sent_valid = 0;
  logic [9:0] partner_nak_sent_for = 0;
  logic [9:0] partner_nak_queue [$];
  int partner_drop_naks = 0;  // our NAKs that the partner loses
  int partner_drop_ack_nops = 0;  // partner ACK NOP flits lost on the link
  bit partner_accept_generator [GENERATORS];  // accept flits injected by this generator as good
  bit partner_respond = 1;  // NAK bad flits and ACK good ones
  int partner_lose_count = 0;  // new payload flits that the link loses, so the partner NAKs N-1 right after N
  logic [9:0] partner_lose [$];  // our payload flits that the link loses, once for each entry
  logic [9:0] partner_extra_naks [$];  // deliberate NAKs to send
  logic [9:0] partner_ack_plan [$];  // ACK numbers for the next NOP flits, below what the partner holds

  // Transmit side: the partner's own flits
  logic [9:0] partner_next_seq = 0;
  logic [9:0] partner_oldest = 0;
  logic [8*TLP_BYTES-1:0] partner_history [1024];
  logic [9:0] partner_replay_queue [$];
  longint partner_last_progress = 0;
  int partner_replay_timeout = 400;
  bit partner_payload_enable = 0;
  bit partner_nop_fill = 0;  // NOP flits whenever nothing else is due
  int partner_gap_percent = 0;  // idle cycles between and inside flits
  int partner_rate_cycles = 0;  // extra idle cycles after each flit
  int partner_corrupt_percent = 0;
  int partner_corrupt_kinds = 3;  // random corruptions use kinds 1 to this
  int partner_corrupt_plan [int];  // partner flit number -> corruption
  int partner_degree_plan [int];  // partner flit number -> degree, for CORRUPT_AT_DEGREE
  int corrupt_degree = 0;
  int partner_flit_number = 0;
  int partner_skip_beats = 0;  // beats of the next flit left out, for a start at a beat phase
  logic [9:0] partner_nop_ack_counter = 0;
  bit partner_nop_counting_ack = 0;  // NOP flits carry a running ACK number, for the lock run
  int partner_duplicates = 0;  // resend the last payload flit as a duplicate
  bit partner_sent_any = 0;
  int partner_lose_every = 1;  // lose a new payload flit whose number is a multiple of this
  int partner_next_nak_interval = 0;  // rx cycles between NAKs of the next number, as after a bad NOP flit
  bit partner_double_nak = 0;  // the next NAK is sent twice
  bit partner_hold_acks = 0;  // no ACK NOP flits
  int partner_lose_nak_nops = 0;  // NAK NOP flits lost on the link
  int partner_vectors [$];  // model receive vectors to send, a good NOP flit after each
  bit partner_vector_turn = 1;
  bit partner_nop_plan [int];  // partner flit numbers sent as NOP flits
  int partner_nop_after_replay = 0;  // a bad NOP flit this many flits after the partner's next replay
  int partner_pause_flit = -1;  // phy_rx_valid low for partner_pause_cycles after beat partner_pause_beat of this flit
  int partner_pause_beat = 0;
  int partner_pause_cycles = 0;

  function automatic int partner_outstanding();
    return seq_distance(partner_oldest, partner_next_seq);
  endfunction

  // Prediction of the DUT's receive sequence from the flits sent, an upper bound for its ACK
  logic [9:0] predicted_expected = 0;
  bit predicted_received [1024];
  bit predicted_any = 0;

  function automatic void predicted_reset();
    predicted_expected = 0;
    predicted_any = 0;
    for (int i = 0; i < 1024; i++) predicted_received[i] = 0;
  endfunction

  function automatic void predicted_payload(logic [9:0] seq);
    int ahead;
    ahead = seq_distance(predicted_expected, seq);
    if (ahead == 0) begin
      predicted_expected++;
      while (predicted_received[predicted_expected]) begin
        predicted_received[predicted_expected] = 0;
        predicted_expected++;
      end
      predicted_any = 1;
    end
    else if (ahead <= WINDOW) begin
      predicted_received[seq] = 1;
    end
  endfunction

  // DUT RECEIVE MODEL
  // The link monitor's own receive sequence, stepped by the reported flits.
  logic [9:0] link_expected = 0;
  bit link_received [1024];
  bit link_nak_sent_valid = 0;
  logic [9:0] link_nak_sent_for = 0;
  bit link_ack_valid = 0;
  typedef struct {
    logic [9:0] seq;
    longint cycle;
    bit withdrawn;  // a later flit in order moved the expected number past it, so it need not be sent
  } request_t;
  request_t nak_requests [$];  // NAKs the DUT must send
  request_t dut_naks_early [$];  // NAKs seen on phy_tx before the bench asked for them
  int fresh_ack_requests = 0;
  longint fresh_ack_request_cycle = 0;
  int link_last_fill = 0;  // numbers passed after the last flit that filled a gap

  function automatic void link_reset();
    link_expected = 0;
    link_nak_sent_valid = 0;
    link_ack_valid = 0;
    for (int i = 0; i < 1024; i++) link_received[i] = 0;
    nak_table_seq.delete();
    nak_table_naked.delete();
  endfunction

  function automatic void link_request_nak();
    request_t request;
    if (link_nak_sent_valid && link_nak_sent_for == link_expected) return;
    link_nak_sent_valid = 1;
    link_nak_sent_for = link_expected;
    for (int i = 0; i < dut_naks_early.size(); i++) begin
      if (dut_naks_early[i].seq == link_expected) begin
        dut_naks_early.delete(i);
        return;
      end
    end
    request.seq = link_expected;
    request.cycle = tx_cycle;
    request.withdrawn = 0;
    nak_requests.push_back(request);
  endfunction

  function automatic void link_withdraw_naks();
    foreach (nak_requests[i]) begin
      if (seq_distance(nak_requests[i].seq, link_expected) > 0 && seq_distance(nak_requests[i].seq, link_expected) <= WINDOW) begin
        nak_requests[i].withdrawn = 1;
      end
    end
  endfunction

  // PARTNER FLITS SENT, AWAITING THEIR REPORT
  typedef struct {
    flit_t sent;
    flit_t clean;
    logic [1:0] verdict;
    logic [2:0] corrected;
    logic [2:0] failed;
    flit_t data;
    longint capture_edge;  // rx edge capturing the fourth beat
    int number;
  } sent_flit_t;

  sent_flit_t partner_sent [$];
  int rx_first_number = 0;  // first partner flit that may be reported after a reset or enable
  bit rx_synced = 0;
  int rx_bad_run = 0;
  int rx_latency_max = 0;
  longint rx_report_edges [$];
  longint rx_reported = 0;
  int rx_last_number = -1;  // partner flit of the last report

  // PHY TRANSMIT MONITOR
  flit_t tx_assembly;
  int tx_assembly_beats = 0;
  longint tx_assembly_start = 0;

  // Pacing credit: grows by PACE.flits a cycle up to cycles + flits - 1, and a flit start takes PACE.cycles.
  // A start is accepted with the credit of this cycle or of the next, since the order of the two steps is free.
  always @(negedge clk_tx) begin
    int limit;
    limit = int'(pace_cycles) + int'(pace_flits) - 1;
    if (!pace_check || tx_monitors_off) pace_credit = limit;
    else begin
      if (phy_tx_valid && tx_assembly_beats == 0 && !tx_in_reset_window()) begin
        if (pace_credit + int'(pace_flits) < int'(pace_cycles)) begin
          fail($sformatf("flit started with a pacing credit of %0d against PACE %0d flits in %0d cycles", pace_credit,
                         pace_flits, pace_cycles));
        end
        pace_credit -= int'(pace_cycles);
      end
      pace_credit += int'(pace_flits);
      if (pace_credit > limit) pace_credit = limit;
    end
    if ((idle_watch || tx_idle_watch) && (host_tx_ready || phy_tx_valid)) begin
      fail($sformatf("idle: host_tx_ready %b phy_tx_valid %b with tx disabled", host_tx_ready, phy_tx_valid));
    end
    if (idle_enabled_watch && phy_tx_valid) fail("idle: flit sent with nothing outstanding and no ACK due");
    if (scan_out != 0 && !(test_mode && scan_en)) fail($sformatf("scan_out %h outside shift", scan_out));
  end

  always @(negedge clk_rx) begin
    if (idle_watch && host_rx_valid) fail("idle: host_rx_valid high with rx disabled");
    if (idle_enabled_watch && host_rx_valid) fail("idle: host_rx_valid high with phy_rx quiet");
  end

  always @(negedge clk_tx) begin
    if (tx_in_reset_window() || tx_monitors_off) begin
      if (phy_tx_valid && tx_cycle > tx_reset_assert_cycle + RESET_GRACE_CYCLES && !rst_tx_n) begin
        fail("phy_tx_valid high while tx is in reset");
      end
      tx_assembly_beats = 0;
    end
    else if (phy_tx_valid) begin
      if (tx_assembly_beats == 0) tx_assembly_start = tx_cycle;
      tx_assembly[512*tx_assembly_beats+:512] = phy_tx_data;
      tx_assembly_beats++;
      if (tx_assembly_beats == 4) begin
        tx_assembly_beats = 0;
        tx_flit_starts.push_back(tx_assembly_start);
        tx_flit_count++;
        process_dut_flit(tx_assembly, tx_cycle);
      end
    end
    else if (tx_assembly_beats != 0) begin
      fail($sformatf("phy_tx_valid fell after %0d beats of a flit", tx_assembly_beats));
      tx_assembly_beats = 0;
    end
  end

  function automatic void check_dut_ack(dlp_t dlp, string what);
    if (!dlp.ack_valid) return;
    dut_sent_ack = dlp.ack;
    dut_sent_ack_valid = 1;
    if (dut_stale_ack_allowed && seq_distance(dut_stale_ack, dlp.ack) <= seq_distance(dut_stale_ack, dut_stale_ack_last)) begin
      // flits built before the reset's flush reached tx may still carry the old ACK, and no later flit
      if (tx_cycle > rx_reset_tx_cycle + STALE_ACK_CYCLES && !stale_ack_reported) begin
        fail($sformatf("%s carries ACK %0d %0d cycles after rst_rx_n fell, before a payload flit arrived in order after the rx reset",
                       what, dlp.ack, tx_cycle - rx_reset_tx_cycle));
        stale_ack_reported = 1;
      end
      return;
    end
    dut_stale_ack_allowed = 0;
    if (!predicted_any || seq_distance(dlp.ack, predicted_expected) == 0 || seq_distance(dlp.ack, predicted_expected) > WINDOW) begin
      fail($sformatf("%s carries ACK %0d but the partner has sent good flits only up to %0d", what, dlp.ack,
                     10'(predicted_expected - 1)));
    end
    if (dut_last_ack_valid && seq_distance(dut_last_ack, dlp.ack) >= 512) begin
      fail($sformatf("%s carries ACK %0d, older than the ACK %0d sent before", what, dlp.ack, dut_last_ack));
    end
    dut_last_ack = dlp.ack;
    dut_last_ack_valid = 1;
    ack_wait_end(dlp.ack, tx_assembly_start, what);
  endfunction

  // Requests are served in order. One that a later flit in order has withdrawn may be passed over.
  function automatic void check_dut_nak(dlp_t dlp);
    request_t early;
    if (dlp.ack_valid && seq_distance(dlp.nak, dlp.ack) < WINDOW) begin
      fail($sformatf("NOP flit starting at tx cycle %0d carries a NAK of partner flit %0d, which its own ACK %0d covers",
                     tx_assembly_start, dlp.nak, dlp.ack));
    end
    for (int i = 0; i < nak_requests.size(); i++) begin
      if (nak_requests[i].seq == dlp.nak) begin
        for (int k = 0; k < i; k++) begin
          if (!nak_requests[k].withdrawn) begin
            fail($sformatf("NAK of partner flit %0d sent, but the NAK of %0d asked for at tx cycle %0d was skipped",
                           dlp.nak, nak_requests[k].seq, nak_requests[k].cycle));
            break;
          end
        end
        repeat (i + 1) void'(nak_requests.pop_front());
        return;
      end
    end
    early.seq = dlp.nak;
    early.cycle = tx_cycle;
    early.withdrawn = 0;
    dut_naks_early.push_back(early);
  endfunction

  function automatic void process_dut_flit(flit_t observed, longint launch_edge);
    flit_t pattern;
    flit_t clean;
    decode_t outcome;
    dlp_t dlp;
    int chosen;
    bit chosen_previous;
    bit found;
    longint last_byte;
    longint beat;
    int latency;
    int alignment;
    logic [8*TLP_BYTES-1:0] expected_tlp;
    string what;

    // Classify by trying each kind of flit with the injection the schedule gives it
    found = 0;
    chosen = CLASS_NOP;
    chosen_previous = 0;
    for (int use_previous = 0; use_previous < 2 && !found; use_previous++) begin
      for (int flit_class = 0; flit_class < 3 && !found; flit_class++) begin
        pattern = injection_step(flit_class, use_previous[0], 0);
        clean = observed ^ pattern;
        outcome = decode(clean);
        if (outcome.verdict != VERDICT_CLEAN || outcome.corrected != 0) continue;
        dlp = get_dlp(clean);
        if (flit_class == CLASS_NEW && dlp.kind == TYPE_PAYLOAD && dlp.seq == tx_next_seq) found = 1;
        if (flit_class == CLASS_REPLAY && dlp.kind == TYPE_PAYLOAD && dlp.seq != tx_next_seq) found = 1;
        if (flit_class == CLASS_NOP && dlp.kind == TYPE_NOP) found = 1;
        if (found) begin
          chosen = flit_class;
          chosen_previous = use_previous[0];
        end
      end
    end
    if (!found) begin
      outcome = decode(observed);
      fail($sformatf("flit on phy_tx at tx cycle %0d fits no expected flit: verdict %0d (corrected %b failed %b) with no injection, %s, next new sequence %0d",
                     launch_edge, outcome.verdict, outcome.corrected, outcome.failed, dlp_text(get_dlp(outcome.data)),
                     tx_next_seq));
      partner_receive(observed, '0, CLASS_NOP);
      return;
    end
    pattern = injection_step(chosen, chosen_previous, 1);
    if (!chosen_previous) begin
      for (int g = 0; g < GENERATORS; g++) begin
        if (last_injectors[g]) schedule_previous_valid[gen_entry[g]] = 0;
      end
    end
    clean = observed ^ pattern;
    dlp = get_dlp(clean);
    if (pattern != '0) begin
      if (pattern_uncorrectable(pattern)) begin
        counter_expected[TX_INJECT_UNCORRECTABLE]++;
        if (chosen != CLASS_NOP) begin
          // the crossing holds eight records and drops a record that finds it full
          if (records_to_rx_paused) begin
            if (nak_records_pending.size() < 8) nak_records_pending.push_back(dlp.seq);
          end
          else nak_table_record(dlp.seq);
        end
      end
      else begin
        counter_expected[TX_INJECT_CORRECTABLE]++;
      end
    end
    if (dlp.reserved != 0) fail($sformatf("DLP reserved bits set: %s", dlp_text(dlp)));

    case (chosen)
      CLASS_NEW: begin
        what = $sformatf("new payload flit %0d", dlp.seq);
        counter_expected[TX_PAYLOAD]++;
        expected_tlp = host_tlp(tx_epoch, tx_new_flits);
        if (clean[8*TLP_BYTES-1:0] != expected_tlp) begin
          for (int k = 0; k < TLP_BYTES; k++) begin
            if (clean[8*k+:8] != expected_tlp[8*k+:8]) begin
              fail($sformatf("%s: TLP byte %0d is %h, host stream byte %0d is %h", what, k, clean[8*k+:8],
                             TLP_BYTES * tx_new_flits + k, expected_tlp[8*k+:8]));
              break;
            end
          end
        end
        if (dlp.nak_valid || dlp.nak != 0) fail($sformatf("%s carries a NAK field: %s", what, dlp_text(dlp)));
        last_byte = TLP_BYTES * tx_new_flits + TLP_BYTES - 1;
        beat = last_byte / 64;
        if (beat < host_accept_edge.size()) begin
          latency = int'(launch_edge - host_accept_edge[beat]);
          alignment = int'(tx_new_flits % 16);
          if (latency > tx_latency_by_alignment[alignment]) tx_latency_by_alignment[alignment] = latency;
          if (check_tx_latency) begin
            if (latency > tx_latency_max) tx_latency_max = latency;
            if (latency > TX_LATENCY_LIMIT) begin
              fail($sformatf("%s: beat 3 launched %0d cycles after the host beat with its last TLP byte (limit %0d)",
                             what, latency, TX_LATENCY_LIMIT));
            end
          end
        end
        else begin
          fail($sformatf("%s sent before the host beat with its last TLP byte was accepted", what));
        end
        tx_payload_edges.push_back(launch_edge);
        if (beat < host_accept_edge.size()) reservation_edges.push_back(host_accept_edge[beat]);
        tx_history[dlp.seq] = clean;
        tx_history_valid[dlp.seq] = 1;
        last_replay_cycle[dlp.seq] = launch_edge;
        replay_requests[dlp.seq] = 0;
        next_number_requests[10'(dlp.seq - 16)] = 0;
        tx_next_seq++;
        tx_new_flits++;
        check_dut_ack(dlp, what);
      end
      CLASS_REPLAY: begin
        what = $sformatf("replayed flit %0d", dlp.seq);
        counter_expected[TX_REPLAY]++;
        if (seq_distance(dlp.seq, tx_next_seq) > WINDOW || !tx_history_valid[dlp.seq]) begin
          fail($sformatf("%s is not one of the last 128 flits sent (next %0d)", what, tx_next_seq));
        end
        else if (clean[8*TLP_BYTES-1:0] != tx_history[dlp.seq][8*TLP_BYTES-1:0]) begin
          fail($sformatf("%s: TLP bytes differ from the flit first sent", what));
        end
        if (dlp.nak_valid || dlp.nak != 0) fail($sformatf("%s carries a NAK field: %s", what, dlp_text(dlp)));
        if (replay_requests[dlp.seq] > 0) begin
          replay_requests[dlp.seq]--;
          nak_replays++;
          if (launch_edge - 3 - nak_arrival_by_seq[dlp.seq] > replay_wait_max) begin
            replay_wait_max = int'(launch_edge - 3 - nak_arrival_by_seq[dlp.seq]);
          end
        end
        else if (next_number_requests[dlp.seq] > 0) begin
          next_number_requests[dlp.seq]--;
          next_number_replays++;
          if (trace) note($sformatf("replay of flit %0d after a NAK that came before it left", dlp.seq));
        end
        else if (allow_timer_replays) begin
          if (first_timer_replay_seq < 0) first_timer_replay_seq = dlp.seq;
          last_timer_replay_seq = dlp.seq;
          timer_replays++;
          note($sformatf("timed replay of flit %0d", dlp.seq));
        end
        else begin
          unexpected_replays++;
          fail($sformatf("%s was not asked for by a NAK", what));
        end
        last_replay_cycle[dlp.seq] = launch_edge;
        check_dut_ack(dlp, what);
      end
      default: begin
        what = "NOP flit";
        counter_expected[TX_NOP]++;
        if (clean[8*TLP_BYTES-1:0] != '0) fail("NOP flit with non-zero TLP bytes");
        if (dlp.seq != 0) fail($sformatf("NOP flit with a sequence number: %s", dlp_text(dlp)));
        if (!dlp.ack_valid && !dlp.nak_valid) fail($sformatf("NOP flit with neither ACK nor NAK: %s", dlp_text(dlp)));
        check_dut_ack(dlp, what);
        if (dlp.nak_valid) check_dut_nak(dlp);
      end
    endcase
    if (dlp.ack_valid && fresh_ack_requests > 0) fresh_ack_requests = 0;
    if (trace) note($sformatf("phy_tx: %s, %s, pattern %0s", what, dlp_text(dlp), pattern == 0 ? "none" : "injected"));
    flit_order.push_back(what);
    partner_receive(observed, clean, chosen);
  endfunction

  // PARTNER RECEIVE
  // The partner decodes our flit as a real link partner would, from what was on the wire.
  function automatic void partner_nak(logic [9:0] seq);
    if (partner_nak_sent_valid && partner_nak_sent_for == seq) return;
    partner_nak_sent_valid = 1;
    partner_nak_sent_for = seq;
    partner_nak_queue.push_back(seq);
    if (partner_double_nak) begin
      partner_double_nak = 0;
      partner_nak_queue.push_back(seq);
    end
  endfunction

  // A lost flit leaves no trace at the partner, which NAKs it when the next one arrives
  function automatic bit partner_loses(logic [9:0] seq, int flit_class);
    foreach (partner_lose[i]) begin
      if (partner_lose[i] == seq) begin
        partner_lose.delete(i);
        note($sformatf("the link loses our flit %0d", seq));
        return 1;
      end
    end
    if (flit_class == CLASS_NEW && partner_lose_count > 0 && seq % partner_lose_every == 0 && seq != 0) begin
      partner_lose_count--;
      return 1;
    end
    return 0;
  endfunction

  function automatic void partner_receive(flit_t observed, flit_t clean, int flit_class);
    decode_t outcome;
    dlp_t dlp;
    int ahead;
    bit accept;
    accept = 0;
    for (int g = 0; g < GENERATORS; g++) begin
      if (last_injectors[g] && partner_accept_generator[g] && flit_class != CLASS_NOP) accept = 1;
    end
    outcome = decode(observed);
    if (accept) begin
      outcome.data = clean;
      outcome.verdict = VERDICT_CLEAN;
    end
    if (!good(outcome.verdict)) begin
      if (partner_respond) partner_nak(partner_expected);
      return;
    end
    dlp = get_dlp(outcome.data);
    if (dlp.kind == TYPE_PAYLOAD && partner_loses(dlp.seq, flit_class)) return;
    if (dlp.ack_valid && seq_distance(partner_oldest, dlp.ack) < partner_outstanding()) begin
      partner_oldest = dlp.ack + 1;
      partner_last_progress = rx_cycle;
      for (int i = partner_replay_queue.size() - 1; i >= 0; i--) begin
        if (seq_distance(partner_oldest, partner_replay_queue[i]) >= partner_outstanding()) partner_replay_queue.delete(i);
      end
    end
    if (dlp.kind == TYPE_NOP && dlp.nak_valid) begin
      if (partner_drop_naks > 0) begin
        partner_drop_naks--;
        note($sformatf("partner loses our NAK of %0d", dlp.nak));
      end
      else if (seq_distance(partner_oldest, dlp.nak) < partner_outstanding()) begin
        bit queued;
        queued = 0;
        foreach (partner_replay_queue[i]) if (partner_replay_queue[i] == dlp.nak) queued = 1;
        if (!queued) partner_replay_queue.push_back(dlp.nak);
      end
    end
    if (dlp.kind != TYPE_PAYLOAD || !partner_respond) return;
    ahead = seq_distance(partner_expected, dlp.seq);
    if (ahead == 0) begin
      partner_expected++;
      while (partner_received[partner_expected]) begin
        partner_received[partner_expected] = 0;
        partner_expected++;
      end
      partner_ack_valid = 1;
      partner_ack_due = 1;
      partner_nak_sent_valid = 0;
      // a gap left behind flits already received is NAKed at once
      for (int k = 1; k < WINDOW; k++) begin
        if (partner_received[10'(partner_expected + k)]) begin
          partner_nak(partner_expected);
          break;
        end
      end
    end
    else if (ahead <= WINDOW) begin
      partner_received[dlp.seq] = 1;
      partner_nak(partner_expected);
    end
    else if (partner_ack_valid) begin
      partner_ack_due = 1;
    end
  endfunction

  // PARTNER TRANSMIT
  flit_t partner_flit;
  bit partner_flit_active = 0;
  int partner_beat = 0;
  int partner_last_beat = -1;  // beat of a flit driven in this cycle, -1 for none
  int partner_idle_after = 0;
  sent_flit_t partner_record;

  function automatic flit_t corruption(flit_t clean, int kind);
    flit_t pattern;
    flit_t changed;
    int codeword;
    int first;
    int second;
    logic [7:0] value;
    pattern = '0;
    codeword = $urandom % 3;
    case (kind)
      CORRUPT_ONE_SYMBOL: begin
        first = byte_at_degree(codeword, $urandom % codeword_length(codeword));
        pattern[8*first+:8] = 8'($urandom % 255 + 1);
      end
      CORRUPT_TWO_SYMBOLS: begin
        first = $urandom % codeword_length(codeword);
        second = (first + 1 + $urandom % (codeword_length(codeword) - 1)) % codeword_length(codeword);
        pattern[8*byte_at_degree(codeword, first)+:8] = 8'($urandom % 255 + 1);
        pattern[8*byte_at_degree(codeword, second)+:8] = 8'($urandom % 255 + 1);
      end
      CORRUPT_CRC: begin
        first = $urandom % TLP_BYTES;
        changed = clean;
        changed[8*first+:8] = changed[8*first+:8] ^ 8'($urandom % 255 + 1);
        return rs_encode(changed);
      end
      CORRUPT_EVERY_CODEWORD: begin
        for (int c = 0; c < 3; c++) begin
          first = byte_at_degree(c, $urandom % codeword_length(c));
          pattern[8*first+:8] = 8'($urandom % 255 + 1);
        end
      end
      CORRUPT_AT_DEGREE: begin
        for (int c = 0; c < 3; c++) begin
          if (corrupt_degree < codeword_length(c)) begin
            pattern[8*byte_at_degree(c, corrupt_degree)+:8] = 8'($urandom % 255 + 1);
          end
        end
      end
      CORRUPT_EQUAL_PAIR: begin
        value = 8'($urandom % 255 + 1);
        first = $urandom % codeword_length(codeword);
        second = (first + 1 + $urandom % (codeword_length(codeword) - 1)) % codeword_length(codeword);
        pattern[8*byte_at_degree(codeword, first)+:8] = value;
        pattern[8*byte_at_degree(codeword, second)+:8] = value;
      end
      default: ;
    endcase
    return clean ^ pattern;
  endfunction

  function automatic dlp_t partner_dlp(logic [1:0] kind, logic [9:0] seq);
    dlp_t dlp;
    dlp = '0;
    dlp.kind = kind;
    dlp.seq = kind == TYPE_PAYLOAD ? seq : 10'd0;
    dlp.ack_valid = partner_ack_valid;
    dlp.ack = partner_ack_valid ? 10'(partner_expected - 1) : 10'd0;
    if (partner_nop_counting_ack && kind == TYPE_NOP) begin
      dlp.ack_valid = 1;
      dlp.ack = partner_nop_ack_counter;
      partner_nop_ack_counter++;
    end
    if (partner_ack_plan.size() > 0 && kind == TYPE_NOP) begin
      dlp.ack_valid = 1;
      dlp.ack = partner_ack_plan.pop_front();
    end
    return dlp;
  endfunction

  // Build the partner's next flit, or return 0 when nothing is due
  function automatic bit partner_build();
    logic [8*TLP_BYTES-1:0] tlp;
    dlp_t dlp;
    int kind;
    bit lost;
    tlp = '0;
    if (partner_vectors.size() > 0 && partner_vector_turn) begin
      int index;
      index = partner_vectors.pop_front();
      partner_vector_turn = 0;
      partner_record.clean = vector_expected[index];
      partner_record.sent = vector_flits[index];
      partner_record.verdict = vector_status[index][1:0];
      partner_record.corrected = vector_status[index][4:2];
      partner_record.failed = vector_status[index][7:5];
      partner_record.data = vector_expected[index];
      partner_record.number = partner_flit_number;
      partner_flit_number++;
      partner_flit = partner_record.sent;
      return 1;
    end
    partner_vector_turn = 1;
    if (partner_nop_plan.exists(partner_flit_number)) begin
      partner_nop_plan.delete(partner_flit_number);
      dlp = partner_dlp(TYPE_NOP, 0);
    end
    else if (partner_replay_queue.size() > 0) begin
      if (partner_nop_after_replay > 0) begin
        partner_nop_plan[partner_flit_number + partner_nop_after_replay] = 1;
        partner_corrupt_plan[partner_flit_number + partner_nop_after_replay] = CORRUPT_TWO_SYMBOLS;
        partner_nop_after_replay = 0;
      end
      dlp = partner_dlp(TYPE_PAYLOAD, partner_replay_queue[0]);
      tlp = partner_history[partner_replay_queue[0]];
      void'(partner_replay_queue.pop_front());
    end
    else if (partner_duplicates > 0 && partner_outstanding() == 0 && partner_sent_any) begin
      partner_duplicates--;
      dlp = partner_dlp(TYPE_PAYLOAD, partner_next_seq - 1);
      tlp = partner_history[10'(partner_next_seq - 1)];
      note($sformatf("partner sends a duplicate of its flit %0d", dlp.seq));
    end
    else if (partner_nak_queue.size() > 0 || partner_extra_naks.size() > 0) begin
      dlp = partner_dlp(TYPE_NOP, 0);
      dlp.nak_valid = 1;
      if (partner_extra_naks.size() > 0) dlp.nak = partner_extra_naks.pop_front();
      else dlp.nak = partner_nak_queue.pop_front();
      if (trace) note($sformatf("partner sends a NAK of %0d", dlp.nak));
      if (partner_lose_nak_nops > 0) begin
        partner_lose_nak_nops--;
        note($sformatf("partner NAK NOP with NAK %0d lost on the link", dlp.nak));
        return 0;
      end
    end
    else if (partner_payload_enable && partner_outstanding() < WINDOW) begin
      for (int k = 0; k < TLP_BYTES; k++) tlp[8*k+:8] = 8'($urandom);
      dlp = partner_dlp(TYPE_PAYLOAD, partner_next_seq);
      partner_history[partner_next_seq] = tlp;
      if (partner_outstanding() == 0) partner_last_progress = rx_cycle;
      partner_next_seq++;
      partner_sent_any = 1;
    end
    else if ((partner_ack_due && !partner_hold_acks) || partner_nop_fill) begin
      dlp = partner_dlp(TYPE_NOP, 0);
      if (partner_ack_due && partner_drop_ack_nops > 0) begin
        partner_drop_ack_nops--;
        partner_ack_due = 0;
        note($sformatf("partner ACK NOP with ACK %0d lost on the link", dlp.ack));
        return 0;
      end
    end
    else begin
      return 0;
    end
    if (dlp.kind == TYPE_PAYLOAD || dlp.ack_valid) partner_ack_due = 0;

    partner_record.clean = make_flit(tlp, dlp);
    kind = CORRUPT_NONE;
    if (partner_degree_plan.exists(partner_flit_number)) corrupt_degree = partner_degree_plan[partner_flit_number];
    if (partner_corrupt_plan.exists(partner_flit_number)) kind = partner_corrupt_plan[partner_flit_number];
    else if (partner_corrupt_percent > 0 && ($urandom % 100) < partner_corrupt_percent) kind = 1 + $urandom % partner_corrupt_kinds;
    lost = kind == CORRUPT_LOST;
    partner_record.sent = corruption(partner_record.clean, kind);
    begin
      decode_t outcome;
      outcome = decode(partner_record.sent);
      partner_record.verdict = outcome.verdict;
      partner_record.corrected = outcome.corrected;
      partner_record.failed = outcome.failed;
      partner_record.data = outcome.data;
    end
    partner_record.number = partner_flit_number;
    partner_flit_number++;
    if (lost) return 0;
    partner_flit = partner_record.sent;
    return 1;
  endfunction

  always @(posedge clk_rx) begin
    #(DRIVE_DELAY);
    phy_rx_valid = 1'b0;
    partner_last_beat = -1;

    // partner replay timer
    if (partner_outstanding() > 0 && partner_replay_timeout > 0 && rx_cycle - partner_last_progress > partner_replay_timeout) begin
      if (partner_replay_queue.size() == 0) begin
        partner_replay_queue.push_back(partner_oldest);
        note($sformatf("partner replay timer resends its flit %0d", partner_oldest));
      end
      partner_last_progress = rx_cycle;
    end

    if (partner_next_nak_interval > 0 && rx_cycle % partner_next_nak_interval == 0 && partner_expected == tx_next_seq) begin
      partner_extra_naks.push_back(partner_expected);
    end

    if (partner_idle_after > 0) begin
      partner_idle_after--;
    end
    else if (!partner_flit_active) begin
      if (partner_build()) begin
        partner_flit_active = 1;
        partner_beat = partner_skip_beats;
        partner_skip_beats = 0;
      end
    end
    if (partner_flit_active && partner_idle_after == 0) begin
      if (partner_gap_percent > 0 && ($urandom % 100) < partner_gap_percent) begin
        phy_rx_valid = 1'b0;
      end
      else begin
        phy_rx_valid = 1'b1;
        phy_rx_data = partner_flit[512*partner_beat+:512];
        partner_last_beat = partner_beat;
        partner_beat++;
        if (partner_beat == 4) begin
          partner_flit_active = 0;
          partner_record.capture_edge = rx_cycle + 1;
          partner_flit_sent(partner_record);
          partner_idle_after = partner_rate_cycles;
        end
        // a pause inside a flit ends with the next beat in the cycle in which the count reaches zero
        if (partner_record.number == partner_pause_flit && partner_last_beat == partner_pause_beat) begin
          partner_idle_after = partner_pause_cycles + (partner_flit_active ? 1 : 0);
          partner_pause_flit = -1;
        end
      end
    end
    if (!phy_rx_valid) phy_rx_data = {16{32'hDEAD_BEEF}};
  end

  function automatic void partner_flit_sent(sent_flit_t record);
    dlp_t dlp;
    if (trace) note($sformatf("phy_rx: partner flit %0d, verdict %0d, %s", record.number, record.verdict,
                              dlp_text(get_dlp(record.data))));
    partner_sent.push_back(record);
    if (partner_sent.size() > 400) void'(partner_sent.pop_front());
    if (good(record.verdict)) begin
      dlp = get_dlp(record.data);
      if (dlp.kind == TYPE_PAYLOAD) predicted_payload(dlp.seq);
      if (dlp.kind == TYPE_NOP && dlp.nak_valid) nak_arrival_edges.push_back(tx_cycle);
      // a NAK of a flit not yet sent is replayed only if that flit holds a reservation when the NAK arrives
      if (dlp.kind == TYPE_NOP && dlp.nak_valid && seq_distance(tx_next_seq, dlp.nak) < 4) next_number_requests[dlp.nak]++;
      if (dlp.kind == TYPE_NOP && dlp.nak_valid && seq_distance(dlp.nak, tx_next_seq) <= WINDOW &&
          seq_distance(dlp.nak, tx_next_seq) > 0) begin
        replay_requests[dlp.nak]++;
        nak_arrival_by_seq[dlp.nak] = tx_cycle;
      end
    end
  endfunction

  // CLOCK CONTROL WATCH
  // With a fresh beat at every edge both ways, each edge that reaches the transmit domain moves phy_tx_data, and each
  // edge that reaches the receive domain moves host_rx_data.
  bit clock_watch = 0;
  realtime tx_rise_time = 0;
  realtime rx_rise_time = 0;
  longint tx_change_cycles [$];
  longint rx_change_cycles [$];

  always @(posedge clk_tx) tx_rise_time = $realtime;
  always @(posedge clk_rx) rx_rise_time = $realtime;

  always @(phy_tx_data) begin
    if (clock_watch) begin
      if ($realtime != tx_rise_time) begin
        fail($sformatf("phy_tx_data moved at %0.3f ns, which is no clk_tx rising edge", $realtime));
      end
      tx_change_cycles.push_back(tx_cycle);
    end
  end

  always @(host_rx_data) begin
    if (clock_watch) begin
      if ($realtime != rx_rise_time) begin
        fail($sformatf("host_rx_data moved at %0.3f ns, which is no clk_rx rising edge", $realtime));
      end
      rx_change_cycles.push_back(rx_cycle);
    end
  end

  // SHIFT WATCH
  // In shift the transmit domain takes scan_clk, so phy_tx moves only at its rising edges.
  bit shift_watch = 0;
  realtime scan_rise_time = -1.0;
  int shift_tx_changes = 0;

  always @(posedge scan_clk) scan_rise_time = $realtime;

  always @(phy_tx_data or phy_tx_valid) begin
    if (shift_watch) begin
      if ($realtime != scan_rise_time) begin
        fail($sformatf("phy_tx moved at %0.3f ns in shift, which is no scan_clk rising edge", $realtime));
      end
      shift_tx_changes++;
    end
  end

  // OUTPUT EDGES
  // Outside test mode every registered output moves only at a rising edge of its own clock.
  realtime cfg_rise_time = 0;
  realtime cfg_mux_edge_time = -1.0;  // test_mode fell while clk_cfg was high

  always @(posedge clk_cfg) cfg_rise_time = $realtime;

  always @(phy_tx_data or phy_tx_valid) begin
    if (!test_mode && $realtime > 0 && $realtime != tx_rise_time) begin
      fail($sformatf("phy_tx moved at %0.3f ns, away from a rising edge of clk_tx", $realtime));
    end
  end

  always @(host_rx_data or host_rx_valid or host_rx_last or host_rx_verdict) begin
    if (!test_mode && $realtime > 0 && $realtime != rx_rise_time) begin
      fail($sformatf("host_rx moved at %0.3f ns, away from a rising edge of clk_rx", $realtime));
    end
  end

  always @(s_axi_rdata or s_axi_rresp or s_axi_rvalid or s_axi_bresp or s_axi_bvalid or s_axi_awready or s_axi_wready or
           s_axi_arready) begin
    if (!test_mode && $realtime > 0 && $realtime != cfg_rise_time && $realtime != cfg_mux_edge_time) begin
      fail($sformatf("AXI outputs moved at %0.3f ns, away from a rising edge of clk_cfg", $realtime));
    end
  end

  // ACK LATENCY
  // Each advance of the expected number waits for our first flit that starts with its ACK or a later one, counted in
  // clk_tx edges from the report on host_rx to that flit's beat 0 on phy_tx. Waits are kept only while tx is enabled,
  // out of reset and paced at the default rate or faster, since a disabled tx or a slow PACE holds every flit back.
  typedef struct {
    logic [9:0] seq;  // the reported flit
    logic [9:0] ack;
    longint report_edge;  // last clk_tx edge at or before the report
    bit fill;  // the flit filled a gap, so the ACK moved past numbers received before it
  } ack_wait_t;

  ack_wait_t ack_waits [$];
  int ack_watch_hold = 0;  // a CTRL or PACE write under way
  int ack_latency_max [2];  // in order, gap fill
  longint ack_latency_count [2];

  function automatic bit ack_latency_watched();
    return ack_watch_hold == 0 && ctrl_value[0] && pace_flits != 0 && 36 * int'(pace_flits) >= 8 * int'(pace_cycles) &&
           !tx_monitors_off && !test_mode && !tx_in_reset_window() && rst_rx_n;
  endfunction

  function automatic void ack_wait_start(logic [9:0] seq, bit fill);
    ack_wait_t wait_entry;
    if (!ack_latency_watched()) return;
    wait_entry.seq = seq;
    wait_entry.ack = 10'(link_expected - 1);
    wait_entry.report_edge = tx_rise_time > rx_rise_time ? tx_cycle - 1 : tx_cycle;
    wait_entry.fill = fill;
    ack_waits.push_back(wait_entry);
  endfunction

  // Every wait that the ACK of a flit starting at start_edge covers ends
  function automatic void ack_wait_end(logic [9:0] ack, longint start_edge, string what);
    int latency;
    while (ack_waits.size() > 0 && seq_distance(ack_waits[0].ack, ack) < WINDOW) begin
      latency = int'(start_edge - ack_waits[0].report_edge);
      if (latency > ack_latency_max[ack_waits[0].fill]) ack_latency_max[ack_waits[0].fill] = latency;
      ack_latency_count[ack_waits[0].fill]++;
      if (latency > ACK_LATENCY_LIMIT) begin
        fail($sformatf("%s starts with ACK %0d, %0d cycles after partner flit %0d%s was reported (limit %0d)", what, ack,
                       latency, ack_waits[0].seq, ack_waits[0].fill ? ", which filled a gap," : "", ACK_LATENCY_LIMIT));
      end
      void'(ack_waits.pop_front());
    end
  endfunction

  always @(negedge clk_tx) begin
    if (!ack_latency_watched()) ack_waits.delete();
    else if (ack_waits.size() > 0 && tx_cycle > ack_waits[0].report_edge + ACK_LATENCY_LIMIT + 3) begin
      // a flit that starts by the limit has shown all four beats by now
      fail($sformatf("no flit started with ACK %0d or later within %0d cycles of the report of partner flit %0d%s",
                     ack_waits[0].ack, ACK_LATENCY_LIMIT, ack_waits[0].seq, ack_waits[0].fill ? ", which filled a gap" : ""));
      ack_waits.delete();
    end
  end

  // HOST RECEIVE MONITOR
  flit_t rx_assembly;
  int rx_assembly_beats = 0;

  bit rx_monitor_off = 0;  // host receive stream not modelled

  always @(negedge clk_rx) begin
    if (rx_monitor_off) begin
      rx_assembly_beats = 0;
    end
    else if (!rst_rx_n || rx_cycle <= rx_reset_release_cycle) begin
      if (host_rx_valid && rx_cycle > rx_reset_assert_cycle + RESET_GRACE_CYCLES && !rst_rx_n) begin
        fail("host_rx_valid high while rx is in reset");
      end
      rx_assembly_beats = 0;
    end
    else begin
      if (!host_rx_valid && (host_rx_last || host_rx_verdict != 0)) begin
        fail($sformatf("host_rx_last %b or verdict %0d without host_rx_valid", host_rx_last, host_rx_verdict));
      end
      if (host_rx_valid) begin
        rx_assembly[512*rx_assembly_beats+:512] = host_rx_data;
        rx_assembly_beats++;
        if (rx_assembly_beats < 4 && (host_rx_last || host_rx_verdict != 0)) begin
          fail($sformatf("host_rx_last %b verdict %0d on beat %0d of a flit", host_rx_last, host_rx_verdict,
                         rx_assembly_beats - 1));
        end
        if (rx_assembly_beats == 4) begin
          if (!host_rx_last) fail("host_rx_last low on the fourth beat of a flit");
          rx_assembly_beats = 0;
          process_report(rx_assembly, host_rx_verdict, rx_cycle);
        end
      end
      else if (rx_assembly_beats != 0) begin
        fail($sformatf("host_rx_valid fell after %0d beats of a flit", rx_assembly_beats));
        rx_assembly_beats = 0;
      end
    end
  end

  function automatic string first_difference(flit_t seen, flit_t expected);
    for (int k = 0; k < FLIT_BYTES; k++) begin
      if (seen[8*k+:8] != expected[8*k+:8]) return $sformatf("byte %0d is %h, expected %h", k, seen[8*k+:8], expected[8*k+:8]);
    end
    return "no byte differs";
  endfunction

  function automatic void process_report(flit_t data, logic [1:0] verdict, longint launch_edge);
    sent_flit_t record;
    int found;
    int latency;
    dlp_t dlp;
    int ahead;
    if (!rx_synced) begin
      found = -1;
      for (int i = 0; i < partner_sent.size(); i++) begin
        // identical NOP flits are told apart by the verdict latency
        if (partner_sent[i].number >= rx_first_number && partner_sent[i].data == data &&
            partner_sent[i].verdict == verdict && launch_edge - partner_sent[i].capture_edge <= RX_LATENCY_LIMIT) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("reported flit with verdict %0d matches no flit that the partner sent since the receiver started and within %0d cycles (%s)",
                       verdict, RX_LATENCY_LIMIT, dlp_text(get_dlp(data))));
        return;
      end
      if (partner_sent[found].number - rx_first_number > LOCK_FLIT_LIMIT) begin
        fail($sformatf("first report after %0d partner flits, limit %0d", partner_sent[found].number - rx_first_number,
                       LOCK_FLIT_LIMIT));
      end
      note($sformatf("receiver reports from partner flit %0d on, %0d flits after it started", partner_sent[found].number,
                     partner_sent[found].number - rx_first_number));
      partner_sent = partner_sent[found:$];
      rx_synced = 1;
      rx_bad_run = 0;
      expect_event(EVENT_LOCK_ACQUIRED, 0, 0, 0, 0);
    end
    if (partner_sent.size() == 0) begin
      fail("flit reported on host_rx that the partner never sent");
      return;
    end
    record = partner_sent.pop_front();
    if (verdict != record.verdict) begin
      fail($sformatf("partner flit %0d reported with verdict %0d, expected %0d (corrected %b failed %b)", record.number,
                     verdict, record.verdict, record.corrected, record.failed));
    end
    else if (data != record.data) begin
      fail($sformatf("partner flit %0d with verdict %0d reported with wrong data: %s", record.number, verdict,
                     first_difference(data, record.data)));
    end
    latency = int'(launch_edge - record.capture_edge);
    if (latency > rx_latency_max) rx_latency_max = latency;
    if (latency > RX_LATENCY_LIMIT) begin
      fail($sformatf("partner flit %0d: verdict %0d cycles after its fourth beat, limit %0d", record.number, latency,
                     RX_LATENCY_LIMIT));
    end
    rx_report_edges.push_back(launch_edge);
    rx_reported++;
    rx_last_number = record.number;
    counter_expected[RX_CLEAN + int'(record.verdict)]++;

    // Link monitor model
    if (!good(record.verdict)) begin
      expect_event(record.verdict == VERDICT_UNCORRECTABLE ? EVENT_UNCORRECTABLE : EVENT_CRC_ERROR, record.verdict, 0,
                   record.corrected, record.failed);
      link_request_nak();
      rx_bad_run++;
      if (rx_bad_run >= 4) begin
        note("four bad flits in a row: lock lost");
        counter_expected[RX_LOCK_LOST]++;
        expect_event(EVENT_LOCK_LOST, 0, 0, 0, 0);
        rx_synced = 0;
        rx_first_number = record.number + 1;
      end
      return;
    end
    rx_bad_run = 0;
    dlp = get_dlp(record.data);
    if (dlp.kind == TYPE_PAYLOAD || dlp.kind == TYPE_NOP) begin
      if (dlp.ack_valid) begin
        for (int i = 0; i < nak_table_seq.size(); i++) begin
          if (seq_distance(10'(nak_table_seq[i]), dlp.ack) < WINDOW) begin
            if (!nak_table_naked[i]) begin
              counter_expected[RX_NAK_MISSED]++;
              expect_event(EVENT_NAK_MISSED, 0, 10'(nak_table_seq[i]), 0, 0);
            end
            nak_table_seq.delete(i);
            nak_table_naked.delete(i);
            i--;
          end
        end
      end
      if (dlp.kind == TYPE_NOP && dlp.nak_valid) begin
        found = -1;
        for (int i = 0; i < nak_table_seq.size(); i++) begin
          if (nak_table_seq[i] == dlp.nak) found = i;
        end
        if (found < 0) begin
          counter_expected[RX_NAK_UNMATCHED]++;
          expect_event(EVENT_NAK_UNMATCHED, 0, dlp.nak, 0, 0);
        end
        else if (!nak_table_naked[found]) begin
          nak_table_naked[found] = 1;
          counter_expected[RX_NAK_MATCHED]++;
        end
      end
    end
    if (dlp.kind == TYPE_PAYLOAD) begin
      ahead = seq_distance(link_expected, dlp.seq);
      if (ahead == 0) begin
        bit fill;
        fill = link_received[10'(link_expected + 1)];
        link_expected++;
        while (link_received[link_expected]) begin
          link_received[link_expected] = 0;
          link_expected++;
        end
        if (fill) link_last_fill = seq_distance(dlp.seq, link_expected) - 1;
        link_ack_valid = 1;
        link_withdraw_naks();
        ack_wait_start(dlp.seq, fill);
      end
      else if (ahead <= WINDOW) begin
        link_received[dlp.seq] = 1;
        link_request_nak();
      end
      else if (link_ack_valid) begin
        fresh_ack_requests++;
        fresh_ack_request_cycle = rx_cycle;
      end
    end
  endfunction

  // RESET PULSES
  // Pins fall at an arbitrary point of a cycle and rise through the synchronizers.
  task automatic reset_tx_pulse(int cycles, bit keep_generators = 0, real fall_delay = 0.31, real rise_delay = 0.27);
    #(fall_delay);
    rst_tx_n = 1'b0;
    tx_reset_assert_cycle = tx_cycle;
    tx_reset_release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    note("rst_tx_n asserted");
    tx_model_reset();
    repeat (cycles) @(posedge clk_tx);
    #(rise_delay);
    rst_tx_n = 1'b1;
    tx_reset_release_cycle = tx_cycle;
    note("rst_tx_n released");
  endtask

  function automatic void tx_model_reset();
    tx_epoch++;
    host_refresh = 1;
    host_beats = 0;
    host_accept_edge.delete();
    tx_next_seq = 0;
    tx_new_flits = 0;
    for (int i = 0; i < 1024; i++) begin
      tx_history_valid[i] = 0;
      replay_requests[i] = 0;
      next_number_requests[i] = 0;
    end
    for (int g = 0; g < GENERATORS; g++) gen_running[g] = 0;
    nak_records_pending.delete();
    for (int k = TX_PAYLOAD; k <= TX_INJECT_UNCORRECTABLE; k++) counter_expected[k] = 0;
    dut_last_ack_valid = 0;
    dut_sent_ack_valid = 0;
    dut_stale_ack_allowed = 0;
    ack_waits.delete();
    nak_requests.delete();
    dut_naks_early.delete();
    fresh_ack_requests = 0;
    // the partner resynchronises its receive side with our restarted sequence numbers
    partner_expected = 0;
    partner_ack_valid = 0;
    partner_ack_due = 0;
    partner_nak_sent_valid = 0;
    partner_nak_queue.delete();
    partner_extra_naks.delete();
    for (int i = 0; i < 1024; i++) partner_received[i] = 0;
  endfunction

  task automatic reset_rx_pulse(int cycles);
    #(0.23);
    rst_rx_n = 1'b0;
    rx_reset_assert_cycle = rx_cycle;
    rx_reset_tx_cycle = tx_cycle;
    stale_ack_reported = 0;
    rx_reset_release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    note("rst_rx_n asserted");
    rx_model_reset();
    repeat (cycles) @(posedge clk_rx);
    #(0.19);
    rst_rx_n = 1'b1;
    rx_reset_release_cycle = rx_cycle;
    note("rst_rx_n released");
    // the internal reset ends by the fifth edge, and the first whole flit after it counts towards the lock limit
    repeat (5) @(posedge clk_rx);
    #(DRIVE_DELAY);
    rx_first_number = partner_flit_number;
  endtask

  function automatic void rx_model_reset();
    rx_synced = 0;
    rx_bad_run = 0;
    for (int k = RX_CLEAN; k <= LOG_DROPPED; k++) counter_expected[k] = 0;
    events_expected.delete();
    log_occupancy = 0;
    link_reset();
    ack_waits.delete();
    nak_requests.delete();
    dut_naks_early.delete();
    fresh_ack_requests = 0;
    dut_stale_ack = dut_sent_ack;
    dut_stale_ack_last = dut_sent_ack;
    if (predicted_any && seq_distance(dut_sent_ack, 10'(predicted_expected - 1)) < WINDOW) begin
      dut_stale_ack_last = 10'(predicted_expected - 1);
    end
    predicted_reset();
    dut_stale_ack_allowed = dut_sent_ack_valid;
    dut_last_ack_valid = 0;
    // the partner restarts its own sequence numbers with the receiver
    partner_next_seq = 0;
    partner_oldest = 0;
    partner_replay_queue.delete();
  endfunction

  task automatic reset_cfg_pulse(int cycles);
    #(0.41);
    rst_cfg_n = 1'b0;
    cfg_reset_assert_cycle = cfg_cycle;
    note("rst_cfg_n asserted");
    ctrl_value = 32'h3;
    pace_flits = 8'd8;
    pace_cycles = 8'd36;
    replay_timeout = 16'h400;
    log_mask = 6'h3F;
    events_expected.delete();
    log_occupancy = 0;
    repeat (cycles) @(posedge clk_cfg);
    #(0.33);
    rst_cfg_n = 1'b1;
    cfg_reset_release_cycle = cfg_cycle;
    note("rst_cfg_n released");
  endtask

  // CHECK HELPERS
  task automatic check_id_and_defaults();
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    expect_register(ADDRESS_CTRL, 32'h3, "CTRL reset value");
    expect_register(ADDRESS_PACE, 32'h2408, "PACE reset value");
    expect_register(ADDRESS_REPLAY_TIMEOUT, 32'h400, "REPLAY_TIMEOUT reset value");
    expect_register(ADDRESS_LOG_MASK, 32'h3F, "LOG_MASK reset value");
    expect_register(ADDRESS_LOG_COUNT, 32'h0, "LOG_COUNT after reset", 32'hFF);
  endtask

  task automatic check_counters(input int first, input int last, input string what);
    logic [31:0] value;
    for (int k = first; k <= last; k++) begin
      axi_read(ADDRESS_COUNTER + 16'(4 * k), value);
      if (value != 32'(counter_expected[k])) begin
        fail($sformatf("%s: COUNTER[%0d] reads %0d, expected %0d", what, k, value, counter_expected[k]));
      end
    end
  endtask

  // Reads the rx counters once the snapshot has had time to cross
  task automatic check_all_counters(input string what);
    rx_cycles(200);
    check_counters(0, COUNTERS - 1, what);
  endtask

  task automatic clear_counters(input logic [13:0] mask);
    axi_write(ADDRESS_COUNTER_CLEAR, {18'd0, mask});
    for (int k = 0; k < COUNTERS; k++) if (mask[k]) counter_expected[k] = 0;
  endtask

  // Pops every record and compares it with the expected events
  task automatic drain_event_log(input string what, input bit exact = 1);
    logic [31:0] count;
    logic [31:0] word;
    logic [127:0] record;
    event_t expected;
    logic [31:0] last_time;
    bit have_time;
    have_time = 0;
    rx_cycles(100);
    axi_read(ADDRESS_LOG_COUNT, count);
    if (count > 128) fail($sformatf("%s: LOG_COUNT reads %0d, above 128", what, count));
    if (exact && count != 32'(events_expected.size())) begin
      fail($sformatf("%s: LOG_COUNT reads %0d, expected %0d records", what, count, events_expected.size()));
    end
    for (int i = 0; i < int'(count[7:0]); i++) begin
      for (int w = 0; w < 4; w++) begin
        axi_read(ADDRESS_LOG_DATA + 16'(4 * w), word);
        record[32*w+:32] = word;
      end
      axi_write(ADDRESS_LOG_POP, 32'h1);
      if (record[127:54] != 0) fail($sformatf("%s: record %0d has reserved bits set: %h", what, i, record));
      if (record[35:32] < 1 || record[35:32] > 6) fail($sformatf("%s: record %0d has code %0d", what, i, record[35:32]));
      if (have_time && record[31:0] < last_time) fail($sformatf("%s: record %0d time %0d before %0d", what, i,
                                                               record[31:0], last_time));
      last_time = record[31:0];
      have_time = 1;
      if (!exact) continue;
      if (events_expected.size() == 0) begin
        fail($sformatf("%s: unexpected record %0d: code %0d seq %0d verdict %0d", what, i, record[35:32], record[47:38],
                       record[37:36]));
        continue;
      end
      expected = events_expected.pop_front();
      log_occupancy--;
      if (record[35:32] != expected.code || record[37:36] != expected.verdict || record[47:38] != expected.seq ||
          record[50:48] != expected.corrected || record[53:51] != expected.failed) begin
        fail($sformatf("%s: record %0d (time %0d) is code %0d verdict %0d seq %0d corrected %b failed %b, expected code %0d verdict %0d seq %0d corrected %b failed %b",
                       what, i, record[31:0], record[35:32], record[37:36], record[47:38], record[50:48], record[53:51], expected.code,
                       expected.verdict, expected.seq, expected.corrected, expected.failed));
      end
    end
    if (!exact) begin
      events_expected.delete();
      log_occupancy = 0;
    end
    else if (events_expected.size() != 0) begin
      fail($sformatf("%s: %0d expected records missing, first code %0d", what, events_expected.size(),
                     events_expected[0].code));
      events_expected.delete();
      log_occupancy = 0;
    end
    expect_register(ADDRESS_LOG_COUNT, 32'h0, {what, ": LOG_COUNT after popping every record"}, 32'hFF);
  endtask

  task automatic wait_rx_synced(input string what, input int limit = 2000);
    int waited;
    waited = 0;
    while (!rx_synced && waited < limit) begin
      @(posedge clk_rx);
      waited++;
    end
    #(DRIVE_DELAY);
    if (!rx_synced) fail($sformatf("%s: no flit reported on host_rx within %0d rx cycles", what, limit));
  endtask

  // Waits until every flit is acknowledged both ways and no request is left over
  task automatic wait_quiet(input string what, input int limit = 3000);
    int waited;
    waited = 0;
    while (waited < limit && (partner_outstanding() != 0 || partner_expected != tx_next_seq ||
                              partner_replay_queue.size() != 0 || partner_flit_active)) begin
      @(posedge clk_tx);
      waited++;
    end
    #(DRIVE_DELAY);
    if (partner_outstanding() != 0) begin
      fail($sformatf("%s: %0d partner flits never acknowledged, oldest %0d", what, partner_outstanding(), partner_oldest));
    end
    if (partner_expected != tx_next_seq) begin
      fail($sformatf("%s: the partner holds our flits only up to %0d of %0d", what, 10'(partner_expected - 1),
                     10'(tx_next_seq - 1)));
    end
    tx_cycles(60);
    while (nak_requests.size() != 0 && nak_requests[0].withdrawn) void'(nak_requests.pop_front());
    if (nak_requests.size() != 0) begin
      fail($sformatf("%s: NAK of partner flit %0d asked for at tx cycle %0d never sent", what, nak_requests[0].seq,
                     nak_requests[0].cycle));
      nak_requests.delete();
    end
    if (dut_naks_early.size() != 0) begin
      fail($sformatf("%s: NAK of partner flit %0d sent at tx cycle %0d without cause", what, dut_naks_early[0].seq,
                     dut_naks_early[0].cycle));
      dut_naks_early.delete();
    end
  endtask

  function automatic real mean_interval(longint edges [$], int skip);
    if (edges.size() < skip + 2) return 0.0;
    return real'(edges[edges.size()-1] - edges[skip]) / real'(edges.size() - 1 - skip);
  endfunction

  // Starts traffic in both directions
  task automatic traffic_on(input int host = 1, input bit partner = 1);
    host_mode = host;
    partner_payload_enable = partner;
  endtask

  task automatic traffic_off();
    host_mode = 0;
    partner_payload_enable = 0;
  endtask

  // Offers the host beats that complete the next payload flits, and waits until they have left
  task automatic send_payload_flits(input int count, input string what, input int mode = 1);
    longint last;
    int waited;
    last = tx_new_flits + count - 1;
    host_beat_limit = (TLP_BYTES * last + TLP_BYTES - 1) / 64 + 1;
    host_mode = mode;
    waited = 0;
    while (tx_new_flits <= last && waited < 200 * count) begin
      tx_cycles(1);
      waited++;
    end
    host_mode = 0;
    host_beat_limit = -1;
    if (tx_new_flits <= last) fail($sformatf("%s: %0d of %0d payload flits sent", what, tx_new_flits + count - 1 - last, count));
  endtask

  // RUNS
  int run_started = 0;
  bit run_finished = 0;

  `include "mousehole_fec_runs.svh"

  // MAIN
  initial begin
    real period_ns;
    int seed;
    longint watchdog_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    set_periods(period_ns);
    rx_phase = 0.37;

    rst_tx_n = 1'b1;
    rst_rx_n = 1'b1;
    rst_cfg_n = 1'b1;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    test_occ_sel = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    phy_rx_valid = 1'b0;
    phy_rx_data = '0;
    host_tx_valid = 1'b0;
    host_tx_data = '0;
    {s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready} = '0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_araddr = '0;
    for (int i = 0; i < 256; i++) begin
      schedule_model[i] = '0;
      schedule_previous_valid[i] = 0;
    end
    for (int k = 0; k < COUNTERS; k++) counter_expected[k] = 0;
    for (int g = 0; g < GENERATORS; g++) begin
      gen_running[g] = 0;
      partner_accept_generator[g] = 0;
    end
    for (int i = 0; i < 16; i++) tx_latency_by_alignment[i] = 0;
    ack_latency_max = '{0, 0};
    ack_latency_count = '{0, 0};
    for (int i = 0; i < 1024; i++) begin
      tx_history_valid[i] = 0;
      replay_requests[i] = 0;
      next_number_requests[i] = 0;
      partner_received[i] = 0;
      predicted_received[i] = 0;
      link_received[i] = 0;
    end

    watchdog_ns = 40000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    fork
      begin
        #(watchdog_ns * 1.0);
        fail($sformatf("watchdog: run %s still going after %0d ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    if (self_test(seed) != 0) fail("bench arithmetic self-test failed");
    check_model_vectors();

    // Power-on reset, each domain released at its own time
    // The pins fall before the first clock edge instead of starting low. A two-state simulation starts the
    // synchronizers at random values and clears them only on an edge of the pin, where silicon clears them on the level.
    tx_reset_release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    rx_reset_release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    #0.5;
    rst_tx_n = 1'b0;
    rst_rx_n = 1'b0;
    rst_cfg_n = 1'b0;
    #19.63;
    rst_cfg_n = 1'b1;
    cfg_reset_release_cycle = cfg_cycle;
    #3.71;
    rst_tx_n = 1'b1;
    tx_reset_release_cycle = tx_cycle;
    #2.29;
    rst_rx_n = 1'b1;
    rx_reset_release_cycle = rx_cycle;
    rx_first_number = partner_flit_number;
    tx_cycles(8);

    case (test_name)
      "workload": run_started = 1;
      "injection": run_started = 2;
      "replay": run_started = 3;
      "alignments": run_started = 4;
      "resets": run_started = 5;
      "gated_resets": run_started = 6;
      "registers": run_started = 7;
      "idle": run_started = 8;
      "lock": run_started = 9;
      "lost_ack": run_started = 10;
      "clock_control": run_started = 11;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    wait (run_finished);
    finish_run();
  end

  // Each run is its own process, which keeps the simulator's functions small.
  initial begin
    wait (run_started == 1);
    run_workload();
    run_finished = 1;
  end

  initial begin
    wait (run_started == 2);
    run_injection();
    run_finished = 1;
  end

  initial begin
    wait (run_started == 3);
    run_replay();
    run_finished = 1;
  end

  initial begin
    wait (run_started == 4);
    run_alignments();
    run_finished = 1;
  end

  initial begin
    wait (run_started == 5);
    run_resets();
    run_finished = 1;
  end

  initial begin
    wait (run_started == 6);
    run_gated_resets();
    run_finished = 1;
  end

  initial begin
    wait (run_started == 7);
    run_registers();
    run_finished = 1;
  end

  initial begin
    wait (run_started == 8);
    run_idle();
    run_finished = 1;
  end

  initial begin
    wait (run_started == 9);
    run_lock();
    run_finished = 1;
  end

  initial begin
    wait (run_started == 10);
    run_lost_ack();
    run_finished = 1;
  end

  initial begin
    wait (run_started == 11);
    run_clock_control();
    run_finished = 1;
  end

endmodule
