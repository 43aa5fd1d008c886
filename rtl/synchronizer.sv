// Two-flop synchronizer for signals from another clock domain.
module synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_first;
  logic [WIDTH-1:0] stage_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_first <= '0;
      stage_last <= '0;
    end else begin
      stage_first <= d;
      stage_last <= stage_first;
    end
  end

  assign q = stage_last;

endmodule
