// Testbench of one clock controller: pulses in function, shift and capture, and no glitch at any hand-over.
module clock_controller_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real FUNC_HIGH = 0.444;
  localparam real FUNC_LOW = 0.445;
  localparam real FUNC_PERIOD = FUNC_HIGH + FUNC_LOW;
  localparam real SCAN_HALF = 5.0;
  localparam real SHORTEST_PHASE = 0.4;  // below this, a phase of clk_out is a glitch
  localparam int PATTERNS = 30;
  localparam int SHIFT_PULSES = 4;

  logic clk_func = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic select = 1'b1;
  logic root_enable = 1'b1;
  logic clk_out;
  logic clk_free;

  clock_controller dut (
    .clk_func   (clk_func),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .select     (select),
    .root_enable(root_enable),
    .clk_out    (clk_out),
    .clk_free   (clk_free)
  );

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) $display("CHECK FAILED at %0.3f ns: %s", $realtime, message);
  endfunction

  // CLOCKS
  initial begin
    #0.2;
    forever begin
      clk_func = 1'b1;
      #(FUNC_HIGH);
      clk_func = 1'b0;
      #(FUNC_LOW);
    end
  end

  bit scan_run = 0;

  always begin
    wait (scan_run);
    scan_clk = 1'b1;
    #(SCAN_HALF);
    scan_clk = 1'b0;
    #(SCAN_HALF);
  end

  // EDGES OF CLK_OUT
  // Each rise must come with a rise of the clock that should pass, and no phase may be short.
  realtime func_rise = -1.0;
  realtime scan_rise = -1.0;
  realtime out_rise = -1.0;
  realtime out_fall = -1.0;
  realtime func_pulse_time [$];
  int scan_pulses = 0;
  int scan_expected = 0;

  always @(posedge clk_func) func_rise = $realtime;

  always @(posedge scan_clk) begin
    scan_rise = $realtime;
    if (test_mode && scan_en) scan_expected++;
  end

  always @(posedge clk_out) begin
    if (out_fall >= 0.0 && $realtime - out_fall < SHORTEST_PHASE) begin
      fail($sformatf("clk_out low for only %0.3f ns", $realtime - out_fall));
    end
    out_rise = $realtime;
    if ($realtime == func_rise && $realtime == scan_rise) fail("clk_out rose with both input clocks");
    else if ($realtime == func_rise) func_pulse_time.push_back($realtime);
    else if ($realtime == scan_rise) scan_pulses++;
    else fail("clk_out rose on no edge of either input clock");
  end

  always @(negedge clk_out) begin
    if ($realtime - out_rise < SHORTEST_PHASE) fail($sformatf("clk_out high for only %0.3f ns", $realtime - out_rise));
    out_fall = $realtime;
  end

  // FREE OUTPUT
  // In function clk_free follows clk_func. In test mode it carries the same clock as clk_out.
  always @(posedge clk_func) begin
    #0.001;
    if (!test_mode && clk_free !== 1'b1) fail("clk_free missed a clk_func rise in function");
  end

  always @(clk_out or clk_free) begin
    #0.001;
    if (test_mode && clk_free !== clk_out) fail("clk_free differs from clk_out in test mode");
  end

  task automatic expect_pulses(input int func_expected, input string what);
    if (func_pulse_time.size() != func_expected) begin
      fail($sformatf("%s: %0d clk_func pulses, expected %0d", what, func_pulse_time.size(), func_expected));
    end
    if (scan_pulses != scan_expected) fail($sformatf("%s: %0d scan_clk pulses, expected %0d", what, scan_pulses, scan_expected));
    func_pulse_time.delete();
    scan_pulses = 0;
    scan_expected = 0;
  endtask

  // Function: every clk_func pulse passes, scan_clk and scan_en have no effect
  int func_rises = 0;

  always @(posedge clk_func) func_rises++;

  task automatic check_function(input string what);
    int first;
    func_pulse_time.delete();
    scan_pulses = 0;
    scan_expected = 0;
    first = func_rises;
    scan_run = 1;
    for (int i = 0; i < 60; i++) begin
      @(posedge clk_func);
      #0.1;
      if (i % 7 == 3) scan_en = !scan_en;
    end
    scan_run = 0;
    wait (!scan_clk);
    scan_en = 1'b0;
    #0.01;
    expect_pulses(func_rises - first, what);
  endtask

  // Root enable: it changes a little after a clk_func rise, as from a flop on clk_free, and clk_out passes exactly
  // the rises at which it was high.
  task automatic check_root_enable();
    int expected;
    func_pulse_time.delete();
    scan_pulses = 0;
    scan_expected = 0;
    expected = 0;
    for (int i = 0; i < 80; i++) begin
      @(posedge clk_func);
      if (root_enable) expected++;
      #(0.02 + 0.005 * (i % 60));
      if (i % 5 == 1 || i % 7 == 2 || i > 70) root_enable = !root_enable;
    end
    @(posedge clk_func);
    if (root_enable) expected++;
    #0.1;
    root_enable = 1'b1;
    expect_pulses(expected, "root enable toggled in function");
  endtask

  initial begin
    realtime fall_offset;
    bit capture_select;
    int patterns_with_scan_high;

    // FUNCTION
    #3.0;
    check_function("function before test mode");
    check_root_enable();

    // ENTRY INTO TEST MODE
    // scan_en first, then test_mode while scan_clk is low
    scan_en = 1'b1;
    #5.3;
    test_mode = 1'b1;
    root_enable = 1'b0;
    func_pulse_time.delete();
    #20.0;
    expect_pulses(0, "entry into shift");

    // SHIFT AND CAPTURE
    // scan_en falls at an offset that walks across both clocks' phases, while scan_clk keeps running.
    patterns_with_scan_high = 0;
    for (int p = 0; p < PATTERNS; p++) begin
      capture_select = (p % 3) != 2;
      select = capture_select;
      scan_run = 1;
      repeat (SHIFT_PULSES) @(posedge scan_clk);
      fall_offset = 0.011 + 0.37 * p;
      while (fall_offset >= 2.0 * SCAN_HALF) fall_offset -= 2.0 * SCAN_HALF;
      #(fall_offset);
      if (scan_clk) patterns_with_scan_high++;
      scan_en = 1'b0;
      #(25.0 + 0.13 * p);
      scan_en = 1'b1;
      #0.01;
      if (func_pulse_time.size() == 2 && func_pulse_time[1] - func_pulse_time[0] > FUNC_PERIOD + 0.002) begin
        fail($sformatf("pattern %0d: capture pulses %0.3f ns apart, not on consecutive clk_func edges", p,
                       func_pulse_time[1] - func_pulse_time[0]));
      end
      expect_pulses(capture_select ? 2 : 0, $sformatf("pattern %0d, scan_en falling %0.3f ns after a scan_clk rise", p,
                                                      fall_offset));
    end
    if (patterns_with_scan_high == 0 || patterns_with_scan_high == PATTERNS) begin
      fail("scan_en never fell in one of the two phases of scan_clk");
    end

    // EXIT FROM TEST MODE
    scan_run = 0;
    wait (!scan_clk);
    #1.7;
    test_mode = 1'b0;
    scan_en = 1'b0;
    root_enable = 1'b1;
    #0.01;
    expect_pulses(0, "exit from test mode");
    check_function("function after test mode");

    $display("SUMMARY clock controller: %0d patterns, %0d failed checks", PATTERNS, failures);
    if (failures != 0) begin
      $display("OCC FAIL");
      $fatal(1, "clock controller checks failed");
    end
    $display("OCC PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #5000.0;
    $display("OCC FAIL");
    $fatal(1, "watchdog");
  end

endmodule
