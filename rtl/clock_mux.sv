// Static two-way clock multiplexer built from one AND-OR cell of the kit.
module clock_mux (
  input  logic clk_0,
  input  logic clk_1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no multiplexer cell, so an AO22 takes clk_0 with the inverted select and clk_1 with the select
  assign select_n = !select;

  AO22x2_ASAP7_75t_L u_cell (
    .A1(clk_0),
    .A2(select_n),
    .B1(clk_1),
    .B2(select),
    .Y (clk_out)
  );

endmodule
