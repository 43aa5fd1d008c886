// Clock controllers of the block's netlist with annotated delays: pulses in function, shift and capture, and phases.
`timescale 1ns / 1ps
module clock_controller_netlist_tb;

  localparam real FAST_PERIOD = 0.8889;
  localparam real RX_OFFSET = 0.371;     // clk_rx is asynchronous, so its edges sit apart from clk_tx's
  localparam real SCAN_PERIOD = 10.0;
  localparam real FAST_PULSE_LIMIT = 2.0;  // a longer high phase is a scan_clk pulse
  localparam real SHORTEST_PHASE = 0.4;    // below this, a phase is a glitch
  localparam real GUARD = 1.5;             // probe windows trail the bench's by more than any insertion delay
  localparam int SHIFT_PULSES = 3;
  localparam int PATTERNS = 12;

  // PORTS
  logic clk_tx = 1'b0;
  logic clk_rx = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_tx_n = 1'b0;
  logic rst_rx_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic test_occ_sel = 1'b0;

  wire [511:0] host_rx_data;
  wire [1:0] host_rx_verdict;
  wire host_rx_last;
  wire host_rx_valid;
  wire host_tx_ready;
  wire [511:0] phy_tx_data;
  wire phy_tx_valid;
  wire s_axi_arready;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire [15:0] scan_out;

  mousehole_fec dut (
    .clk_tx         (clk_tx),
    .clk_rx         (clk_rx),
    .clk_cfg        (clk_cfg),
    .scan_clk       (scan_clk),
    .rst_tx_n       (rst_tx_n),
    .rst_rx_n       (rst_rx_n),
    .rst_cfg_n      (rst_cfg_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .test_occ_sel   (test_occ_sel),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .host_tx_data   (512'd0),
    .host_tx_valid  (1'b0),
    .host_tx_ready  (host_tx_ready),
    .host_rx_data   (host_rx_data),
    .host_rx_valid  (host_rx_valid),
    .host_rx_last   (host_rx_last),
    .host_rx_verdict(host_rx_verdict),
    .phy_tx_data    (phy_tx_data),
    .phy_tx_valid   (phy_tx_valid),
    .phy_rx_data    (512'd0),
    .phy_rx_valid   (1'b0),
    .s_axi_awaddr   (16'd0),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b1),
    .s_axi_araddr   (16'd0),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b1)
  );

  // PROBES
  // Written by the SDF script from the netlist: each controller output, the output of every cell it drives that
  // passes the clock on, and for a probe behind a gate with an enable, that gate's clock input and enable.
  `include "probes.svh"

  // DELAYS
  string sdf_file;
  string corner;

  // The corner "zero" runs without delays.
  initial begin
    if (!$value$plusargs("corner=%s", corner)) begin
      $display("OCC FAIL: no +corner= given");
      $finish;
    end
    if (corner == "zero") begin
      $display("OCC zero delay: no SDF annotated");
    end else if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("OCC FAIL: no +sdf= given");
      $finish;
    end else if (corner == "fast") begin
      $sdf_annotate(sdf_file, dut, , , "MINIMUM");
    end else begin
      $sdf_annotate(sdf_file, dut, , , "MAXIMUM");
    end
  end

  // CLOCKS
  bit scan_run = 0;

  initial begin
    #1.0;
    forever begin
      clk_tx = 1'b1;
      #(FAST_PERIOD / 2);
      clk_tx = 1'b0;
      #(FAST_PERIOD / 2);
    end
  end

  initial begin
    #(1.0 + RX_OFFSET);
    forever begin
      clk_rx = 1'b1;
      #(FAST_PERIOD / 2);
      clk_rx = 1'b0;
      #(FAST_PERIOD / 2);
    end
  end

  initial begin
    #1.0;
    forever begin
      clk_cfg = 1'b1;
      #(FAST_PERIOD);
      clk_cfg = 1'b0;
      #(FAST_PERIOD);
    end
  end

  always begin
    wait (scan_run);
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2);
    scan_clk = 1'b0;
    #(SCAN_PERIOD / 2);
  end

  // EDGES AT EACH PROBE
  // A pulse counts, at its fall, into the window in which it rose, as a fast pulse or a scan_clk pulse by its width.
  // Windows open and close GUARD after the bench's own events, and are judged at the end.
  localparam int WINDOWS = 64;

  int failures = 0;
  real high_least [PROBE_COUNT];
  real low_least [PROBE_COUNT];
  real rise_time [PROBE_COUNT];
  real fall_time [PROBE_COUNT];
  int rise_window [PROBE_COUNT];
  int fast_count [WINDOWS][PROBE_COUNT];
  int scan_count [WINDOWS][PROBE_COUNT];
  int unknown_count [WINDOWS][PROBE_COUNT];
  int unknown_enable_count [WINDOWS][PROBE_COUNT];
  int window = -1;

  // In function each PLL rise must reach every probe of its domain once, before the next rise. Behind a gate with an
  // enable, each rise at the gate's clock input must pass when the enable was high just before it, and must not
  // pass when it was low. A gate that an output drives may go unknown while its enable is unknown, as the block's own
  // registers start unknown; that is counted apart, and an output itself must never go unknown.
  bit function_open = 0;
  real function_start;
  bit awaiting [PROBE_COUNT];
  int missed_count [WINDOWS][PROBE_COUNT];
  int extra_count [WINDOWS][PROBE_COUNT];
  int held_count [WINDOWS][PROBE_COUNT];
  wire [PROBE_COUNT - 1:0] enable_before;
  bit enable_unknown [PROBE_COUNT];

  task automatic fail(input string message);
    failures++;
    if (failures <= 30) $display("CHECK FAILED: %s", message);
  endtask

  initial begin
    for (int index = 0; index < PROBE_COUNT; index++) begin
      high_least[index] = 1.0e9;
      low_least[index] = 1.0e9;
      rise_time[index] = -1.0;
      fall_time[index] = -1.0;
    end
  end

  for (genvar index = 0; index < PROBE_COUNT; index++) begin : watch
    assign #(0.001) enable_before[index] = probe_gate_enable[index];

    always @(posedge probe_gate_clock[index]) begin
      enable_unknown[index] = probe_gated[index] && enable_before[index] !== 1'b0 && enable_before[index] !== 1'b1;
      if (function_open && probe_gated[index]) begin
        if (awaiting[index]) missed_count[window][index]++;
        awaiting[index] = enable_before[index] === 1'b1;
        if (enable_before[index] === 1'b0) held_count[window][index]++;
      end
    end

    always @(probe_signal[index]) begin
      if (probe_signal[index] === 1'b1) begin
        if (fall_time[index] >= 0.0 && $realtime - fall_time[index] < low_least[index]) begin
          low_least[index] = $realtime - fall_time[index];
        end
        rise_time[index] = $realtime;
        rise_window[index] = window;
        if (function_open && probe_domain[index] != "cfg") begin
          if (awaiting[index]) awaiting[index] = 0;
          else if ($realtime - function_start > 1.0) extra_count[window][index]++;
        end
      end else if (probe_signal[index] === 1'b0) begin
        if (rise_time[index] >= 0.0) begin
          if ($realtime - rise_time[index] < high_least[index]) high_least[index] = $realtime - rise_time[index];
          if (rise_window[index] >= 0) begin
            if ($realtime - rise_time[index] < FAST_PULSE_LIMIT) fast_count[rise_window[index]][index]++;
            else scan_count[rise_window[index]][index]++;
          end
        end
        fall_time[index] = $realtime;
      end else begin
        if (window >= 0 && probe_kind[index] != "output" && enable_unknown[index]) unknown_enable_count[window][index]++;
        else if (window >= 0) unknown_count[window][index]++;
        rise_time[index] = -1.0;
        fall_time[index] = -1.0;
      end
    end
  end

  // WINDOWS
  // Each window expects a number of fast pulses at every probe of a controller, and of scan_clk pulses. A function
  // window expects every PLL pulse once, and reports the count, which may gain or lose the pulse at either end.
  string window_name [WINDOWS];
  int expect_tx [WINDOWS];
  int expect_rx [WINDOWS];
  int expect_scan [WINDOWS];
  bit function_window [WINDOWS];
  bit shift_window [WINDOWS];
  int window_count = 0;
  int scan_rises = 0;
  int tx_rises = 0;
  int rx_rises = 0;
  int tx_first;
  int rx_first;
  int scan_first;

  always @(posedge scan_clk) scan_rises++;
  always @(posedge clk_tx) tx_rises++;
  always @(posedge clk_rx) rx_rises++;

  task automatic await_pulse(input string domain);
    if (!function_open) return;
    for (int index = 0; index < PROBE_COUNT; index++) begin
      if (probe_domain[index] != domain || probe_gated[index]) continue;
      if (awaiting[index]) missed_count[window][index]++;
      awaiting[index] = 1;
    end
  endtask

  always @(posedge clk_tx) await_pulse("tx");
  always @(posedge clk_rx) await_pulse("rx");

  task automatic open_window(input string name, input bit shift = 0, input bit whole = 0);
    #(GUARD);
    window_name[window_count] = name;
    shift_window[window_count] = shift;
    function_window[window_count] = whole;
    for (int index = 0; index < PROBE_COUNT; index++) awaiting[index] = 0;
    function_start = $realtime;
    function_open = whole;
    tx_first = tx_rises;
    rx_first = rx_rises;
    scan_first = scan_rises;
    window = window_count;
    window_count++;
    $display("progress: %s at %0.1f ns", name, $realtime);
    $fflush();
  endtask

  task automatic close_window(input int tx_fast, input int rx_fast, input bit whole);
    expect_tx[window] = tx_fast;
    expect_rx[window] = rx_fast;
    expect_scan[window] = shift_window[window] ? scan_rises - scan_first : 0;
    function_open = 0;
    if (whole) begin
      expect_tx[window] = tx_rises - tx_first;
      expect_rx[window] = rx_rises - rx_first;
      expect_scan[window] = 0;
    end
    #(GUARD);
    window = -1;
  endtask

  // Wait until just after a scan_clk rise, where the tester may change its inputs
  task automatic after_scan_rise(input real offset);
    @(posedge scan_clk);
    #(offset);
  endtask

  // SEQUENCE
  initial begin
    real offset;

    // POWER-ON
    // The controllers' pulse counters have no reset. scan_en is high through the first part of the reset, so that
    // they start from a known count in a four-state simulation, as they do in silicon within seven edges of any start.
    scan_en = 1'b1;
    #(20 * FAST_PERIOD);
    scan_en = 1'b0;
    #(20 * FAST_PERIOD);
    rst_tx_n = 1'b1;
    rst_rx_n = 1'b1;
    rst_cfg_n = 1'b1;
    #(20 * FAST_PERIOD);
    open_window("function before test mode", 0, 1);
    #(40 * FAST_PERIOD);
    close_window(0, 0, 1);

    // ENTRY INTO TEST MODE
    // test_mode rises with scan_en low, and then scan_clk starts.
    test_mode = 1'b1;
    #(20 * FAST_PERIOD);
    scan_run = 1;
    open_window("entry into test mode");
    #(3 * SCAN_PERIOD);
    close_window(0, 0, 0);

    // SHIFT AND CAPTURE
    // scan_en changes within the tester's 2.5 ns after a scan_clk rise, at an offset that walks across that range,
    // while the PLL clocks walk across scan_clk's phase by a quarter period a pattern. In shift only the scan_clk
    // pulses that rise while scan_en is high may pass, and in capture two fast pulses of the selected domain.
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      test_occ_sel = pattern % 2;
      offset = 0.15 + 0.19 * pattern;
      after_scan_rise(offset);
      scan_en = 1'b1;
      open_window($sformatf("shift %0d", pattern), 1);
      repeat (SHIFT_PULSES) @(posedge scan_clk);
      #(offset);
      scan_en = 1'b0;
      close_window(0, 0, 0);
      open_window($sformatf("capture %0d, %s selected, scan_en falls %0.2f ns after scan_clk", pattern,
                            test_occ_sel ? "rx" : "tx", offset));
      #(3 * SCAN_PERIOD - 2 * GUARD - 1.0);
      close_window(test_occ_sel ? 0 : 2, test_occ_sel ? 2 : 0, 0);
    end

    // RETURN TO FUNCTION
    // test_mode falls with scan_en low, after the last capture. Shift leaves the root enable flops and their cones
    // holding data of other flops, unknown in a four-state simulation, so every domain is reset before it runs in
    // function again.
    after_scan_rise(1.0);
    scan_run = 0;
    #(SCAN_PERIOD);
    test_mode = 1'b0;
    rst_tx_n = 1'b0;
    rst_rx_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(20 * FAST_PERIOD);
    rst_tx_n = 1'b1;
    rst_rx_n = 1'b1;
    rst_cfg_n = 1'b1;
    #(20 * FAST_PERIOD);
    open_window("function after test mode", 0, 1);
    #(40 * FAST_PERIOD);
    close_window(0, 0, 1);
    #(10 * FAST_PERIOD);
    judge();
    $finish;
  end

  // JUDGEMENT
  // Results are printed for each controller output, by domain and label: free, gated or muxed.
  function automatic string output_label(input int index);
    return {probe_domain[index], " ", probe_output[index]};
  endfunction

  task automatic judge();
    int shift_fast [PROBE_COUNT];
    int shift_scan [PROBE_COUNT];
    int shift_expected;
    string line;
    int unknown_gates;
    int unknown_total;
    unknown_gates = 0;
    unknown_total = 0;
    shift_expected = 0;
    for (int index = 0; index < PROBE_COUNT; index++) begin
      shift_fast[index] = 0;
      shift_scan[index] = 0;
    end
    for (int number = 0; number < window_count; number++) begin
      bit is_shift;
      is_shift = shift_window[number];
      if (is_shift) shift_expected += expect_scan[number];
      line = "";
      for (int index = 0; index < PROBE_COUNT; index++) begin
        int fast_expected;
        if (probe_domain[index] == "cfg") continue;
        fast_expected = probe_domain[index] == "tx" ? expect_tx[number] : expect_rx[number];
        if (unknown_count[number][index] != 0) fail($sformatf("%s: %s went unknown", window_name[number], probe_name[index]));
        if (function_window[number] && (missed_count[number][index] != 0 || extra_count[number][index] != 0)) begin
          fail($sformatf("%s: %0d PLL pulses missed and %0d extra at %s", window_name[number],
                         missed_count[number][index], extra_count[number][index], probe_name[index]));
        end
        if (!function_window[number] && fast_count[number][index] != fast_expected) begin
          fail($sformatf("%s: %0d fast pulses at %s, expected %0d", window_name[number], fast_count[number][index],
                         probe_name[index], fast_expected));
        end
        if (scan_count[number][index] != expect_scan[number]) begin
          fail($sformatf("%s: %0d scan_clk pulses at %s, expected %0d", window_name[number], scan_count[number][index],
                         probe_name[index], expect_scan[number]));
        end
        if (probe_kind[index] == "output") begin
          line = {line, line == "" ? " " : ", ", $sformatf("%s %0d", output_label(index), fast_count[number][index])};
          if (probe_gated[index] && function_window[number]) begin
            line = {line, $sformatf(" (%0d held)", held_count[number][index])};
          end
          if (is_shift) begin
            shift_fast[index] += fast_count[number][index];
            shift_scan[index] += scan_count[number][index];
          end
        end
      end
      if (function_window[number]) begin
        $display("OCC %s: fast pulses%s, each PLL pulse once while the gate is open", window_name[number], line);
      end else if (!is_shift) begin
        $display("OCC %s: fast pulses%s", window_name[number], line);
      end
    end
    for (int index = 0; index < PROBE_COUNT; index++) begin
      int count;
      count = 0;
      if (probe_domain[index] == "cfg") continue;
      for (int number = 0; number < window_count; number++) count += unknown_enable_count[number][index];
      if (count != 0) unknown_gates++;
      unknown_total += count;
    end
    $display("OCC unknown enables: %0d gates driven by the outputs went unknown %0d times, each with its enable unknown",
             unknown_gates, unknown_total);
    line = "";
    for (int index = 0; index < PROBE_COUNT; index++) begin
      if (probe_kind[index] != "output" || probe_domain[index] == "cfg") continue;
      line = {line, line == "" ? " " : ", ", $sformatf("%s %0d fast, %0d of %0d scan_clk", output_label(index),
                                                        shift_fast[index], shift_scan[index], shift_expected)};
    end
    $display("OCC shift, %0d patterns:%s", PATTERNS, line);

    // PHASES
    for (int index = 0; index < PROBE_COUNT; index++) begin
      $display("OCC phase %s %s %s (%s): narrowest high %0.3f ns, low %0.3f ns", corner, output_label(index),
               probe_name[index], probe_kind[index], high_least[index], low_least[index]);
      if (probe_domain[index] != "cfg" && (high_least[index] < SHORTEST_PHASE || low_least[index] < SHORTEST_PHASE)) begin
        fail($sformatf("%s has a phase shorter than %0.1f ns", probe_name[index], SHORTEST_PHASE));
      end
      if (high_least[index] > 1.0e6 || low_least[index] > 1.0e6) fail($sformatf("%s never toggled", probe_name[index]));
    end

    if (failures == 0) $display("OCC PASS %s", corner);
    else $display("OCC FAIL %s: %0d failures", corner, failures);
  endtask

endmodule
