// Model of the two-clock 128 x 64 register file macro with the ports of its LEF, read data registered on rclk.
module fakeregfile_128x64 (rclk, wclk, ren_in, raddr_in, rdata_out, wen_in, waddr_in, wdata_in, wmask_in);
  input         rclk;
  input         wclk;
  input         ren_in;
  input  [6:0]  raddr_in;
  output [63:0] rdata_out;
  input         wen_in;
  input  [6:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;   // 1 writes the bit

  reg [63:0] memory [0:127];
  reg [63:0] read_data;

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // Output is unknown after a cycle without a read, so that no design relies on it holding
  always @(posedge rclk) begin
    if (ren_in) begin
      read_data <= memory[raddr_in];
    end else begin
      read_data <= 64'bx;
    end
  end

  assign rdata_out = read_data;

endmodule
