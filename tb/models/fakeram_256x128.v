// Model of the single-port 256 x 128 SRAM macro with the kit's ports, where a write replaces the word.
module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [127:0] rd_out;
  input  [7:0]  addr_in;
  input         we_in;
  input  [127:0] wd_in;
  input         clk;
  input         ce_in;

  reg [127:0] memory [0:255];
  reg [127:0] read_data;

  // A write returns the old word, as the kit's model does. Output is unknown after a cycle without the chip enable.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      read_data <= memory[addr_in];
    end else begin
      read_data <= {128{1'bx}};
    end
  end

  assign rd_out = read_data;

endmodule
