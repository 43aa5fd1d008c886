// Reset of one clock domain, asserted asynchronously and released on the domain's clock.
module reset_synchronizer (
  input  logic clk,        // domain clock without the root gate
  input  logic rst_n,      // reset pin
  input  logic test_mode,
  output logic rst_early,  // one cycle ahead of rst, for the root gate
  output logic rst
);

  logic [1:0] u_sync;
  logic       released;
  logic       stage_a;
  logic       stage_b;

  // ASYNCHRONOUS ASSERTION, NOT SCANNED
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_sync <= 2'b00;
    end else begin
      u_sync <= {u_sync[0], 1'b1};
    end
  end

  // Scan controls the reset from the pin, so the synchronizer is bypassed in test mode.
  assign released = test_mode ? rst_n : u_sync[1];

  // ORDINARY FLOPS, SCANNED
  always_ff @(posedge clk) begin
    stage_a <= !released;
    stage_b <= stage_a;
  end

  assign rst_early = stage_a;
  assign rst = stage_b;

endmodule
