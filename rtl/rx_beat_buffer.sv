// Beat buffer that holds received beats until their flit's correction is known.
module rx_beat_buffer
  import mousehole_pkg::*;
#(
  // Eight entries are enough: a beat is read at most eight accepted beats after it was written, because a flit's beat
  // b is read 5 + b cycles after its last beat and later beats arrive at most one a cycle.
  parameter int ENTRIES = 8
) (
  input  logic                  clk,
  input  logic                  rst,

  // WRITE SIDE
  input  logic                  write_enable,
  input  logic [BEAT_BITS-1:0]  write_data,
  output logic [2:0]            write_index,   // entry that the next write fills

  // READ SIDE
  input  logic [ENTRIES-1:0]    read_select,   // one-hot
  output logic [BEAT_BITS-1:0]  read_data
);

  logic [ENTRIES-1:0][BEAT_BITS-1:0] entry;

  // WRITE POINTER
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 3'd0;
    end else if (write_enable) begin
      write_index <= write_index + 3'd1;
    end
  end

  // ENTRIES
  // Each entry loads only when written, so synthesis gates its clock.
  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    always_ff @(posedge clk) begin
      if (write_enable && write_index == 3'(e)) begin
        entry[e] <= write_data;
      end
    end
  end

  // READ
  // An AND-OR of the one-hot select maps to AOI22 and NAND4, about half the cells of a mux tree.
  always_comb begin
    read_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      read_data = read_data | (entry[e] & {BEAT_BITS{read_select[e]}});
    end
  end

endmodule
