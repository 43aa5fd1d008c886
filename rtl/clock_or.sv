// OR of two clocks, of which at most one runs at a time.
module clock_or (
  input  logic clk_a,
  input  logic clk_b,
  output logic clk_out
);

  OR2x2_ASAP7_75t_L u_cell (
    .A(clk_a),
    .B(clk_b),
    .Y(clk_out)
  );

endmodule
