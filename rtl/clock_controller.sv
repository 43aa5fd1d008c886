// On-chip clock controller of one fast domain: the PLL clock in function, scan_clk in shift, two PLL pulses in capture.
module clock_controller (
  input  logic clk_func,     // free-running PLL clock
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic select,       // this domain captures
  input  logic root_enable,  // root gate enable in function, a flop on clk_free
  output logic clk_out,      // domain clock, closed in function while root_enable is low
  output logic clk_free      // domain clock without the root gate
);

  localparam logic [2:0] OPEN_COUNT = 3'd5;  // the gate opens after this count, for two edges
  localparam logic [2:0] LAST_COUNT = 3'd7;

  logic       scan_enable_sync;
  logic [2:0] capture_count;
  logic       capture_enable;
  logic       func_enable;
  logic       free_enable;
  logic       scan_enable;
  logic       clk_func_gated;
  logic       clk_func_free;
  logic       scan_clk_gated;

  // SCAN ENABLE INTO THE PLL DOMAIN
  synchronizer #(
    .WIDTH(1)
  ) u_scan_enable_sync (
    .clk(clk_func),
    .rst(1'b0),
    .d  (scan_en),
    .q  (scan_enable_sync)
  );

  // CAPTURE PULSE COUNTER
  // The pulses come on the 7th and 8th edges after the synchronized scan_en falls. The wait of more than 6 ns covers
  // the 5 ns high phase of a 100 MHz shift pulse that the fall of scan_en may have caught, so they never merge.
  always_ff @(posedge clk_func) begin
    if (scan_enable_sync) begin
      capture_count <= 3'd0;
      capture_enable <= 1'b0;
    end else if (capture_count != LAST_COUNT) begin
      capture_count <= capture_count + 3'd1;
      capture_enable <= select && (capture_count == OPEN_COUNT || capture_count == OPEN_COUNT + 3'd1);
    end else begin
      capture_enable <= 1'b0;
    end
  end

  // GATES
  // The functional gate is also the domain's root gate, so the tree sees one gate and the OR. In test mode the
  // root enable is ignored and the gate passes the capture pulses only.
  assign func_enable = test_mode ? capture_enable : root_enable;
  assign free_enable = !test_mode || capture_enable;
  assign scan_enable = test_mode && scan_en;

  clock_gate u_func_gate (
    .clk        (clk_func),
    .enable     (func_enable),
    .test_enable(1'b0),
    .gated_clk  (clk_func_gated)
  );

  clock_gate u_free_gate (
    .clk        (clk_func),
    .enable     (free_enable),
    .test_enable(1'b0),
    .gated_clk  (clk_func_free)
  );

  clock_gate u_scan_gate (
    .clk        (scan_clk),
    .enable     (scan_enable),
    .test_enable(1'b0),
    .gated_clk  (scan_clk_gated)
  );

  clock_or u_combine (
    .clk_a  (clk_func_gated),
    .clk_b  (scan_clk_gated),
    .clk_out(clk_out)
  );

  clock_or u_combine_free (
    .clk_a  (clk_func_free),
    .clk_b  (scan_clk_gated),
    .clk_out(clk_free)
  );

endmodule
