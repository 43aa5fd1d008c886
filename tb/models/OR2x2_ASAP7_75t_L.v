// Model of the kit's two-input OR cell, for the project's own simulations.
module OR2x2_ASAP7_75t_L (Y, A, B);
  output Y;
  input A;
  input B;

  assign Y = A | B;

endmodule
