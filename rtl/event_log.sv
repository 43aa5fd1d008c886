// Event log of 128 records of 128 bits, written in the receive domain and read in the register domain.
module event_log (
  // WRITE SIDE
  input  logic         write_clk,
  input  logic         write_rst,
  input  logic [127:0] write_record,
  input  logic         write_push,
  output logic         write_full,
  output logic         write_closed,
  output logic         write_flush_request,

  // READ SIDE
  input  logic         read_clk,
  input  logic         read_rst,
  input  logic         read_pop,
  output logic [7:0]   read_count,           // records available, 0 to 128
  output logic [127:0] read_record,          // oldest record, zero when the log is empty
  output logic         read_flush_request
);

  localparam int POINTER_BITS = 8;

  logic                    write_acknowledge;
  logic                    write_flush;
  logic                    write_clear;
  logic                    write_accept;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_pointer_gray;
  logic [POINTER_BITS-1:0] write_pointer_gray_sync;
  logic [POINTER_BITS-1:0] write_pointer_sync;
  logic                    read_acknowledge;
  logic                    read_flush;
  logic                    read_closed;
  logic                    read_clear;
  logic                    read_accept;
  logic                    read_enable;
  logic                    record_valid;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_pointer_gray;
  logic [POINTER_BITS-1:0] read_pointer_gray_sync;
  logic [POINTER_BITS-1:0] available;
  logic [POINTER_BITS-1:0] available_next;
  logic [127:0]            macro_data;

  // FLUSH AT BOTH ENDS
  flush_handshake u_write_flush (
    .clk               (write_clk),
    .rst               (write_rst),
    .remote_request    (read_flush_request),
    .remote_acknowledge(read_acknowledge),
    .request           (write_flush_request),
    .acknowledge       (write_acknowledge),
    .closed            (write_closed),
    .flush             (write_flush)
  );

  flush_handshake u_read_flush (
    .clk               (read_clk),
    .rst               (read_rst),
    .remote_request    (write_flush_request),
    .remote_acknowledge(write_acknowledge),
    .request           (read_flush_request),
    .acknowledge       (read_acknowledge),
    .closed            (read_closed),
    .flush             (read_flush)
  );

  // WRITE SIDE
  assign write_clear = write_rst || write_closed;

  synchronizer #(
    .WIDTH(POINTER_BITS)
  ) u_read_pointer_sync (
    .clk(write_clk),
    .rst(write_clear),
    .d  (read_pointer_gray),
    .q  (read_pointer_gray_sync)
  );

  assign write_full = write_closed
    || write_pointer_gray == {~read_pointer_gray_sync[POINTER_BITS-1:POINTER_BITS-2],
                              read_pointer_gray_sync[POINTER_BITS-3:0]};
  assign write_accept = write_push && !write_full && !write_rst;
  assign write_pointer_next = write_pointer + POINTER_BITS'(1);

  // A reset alone leaves the pointer as it is until the flush, since the read side still watches it
  always_ff @(posedge write_clk) begin
    if (write_flush) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // STORAGE
  // A record is read only once its pointer has crossed, and a write never reaches the oldest record, so the two
  // ports never meet on one address.
  regfile_128x64 u_regfile_low (
    .write_clk    (write_clk),
    .write_enable (write_accept),
    .write_address(write_pointer[6:0]),
    .write_data   (write_record[63:0]),
    .read_clk     (read_clk),
    .read_enable  (read_enable),
    .read_address (read_pointer_next[6:0]),
    .read_data    (macro_data[63:0])
  );

  regfile_128x64 u_regfile_high (
    .write_clk    (write_clk),
    .write_enable (write_accept),
    .write_address(write_pointer[6:0]),
    .write_data   (write_record[127:64]),
    .read_clk     (read_clk),
    .read_enable  (read_enable),
    .read_address (read_pointer_next[6:0]),
    .read_data    (macro_data[127:64])
  );

  // READ SIDE
  assign read_clear = read_rst || read_closed;

  synchronizer #(
    .WIDTH(POINTER_BITS)
  ) u_write_pointer_sync (
    .clk(read_clk),
    .rst(read_clear),
    .d  (write_pointer_gray),
    .q  (write_pointer_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < POINTER_BITS; i++) begin
      write_pointer_sync[i] = ^(write_pointer_gray_sync >> i);
    end
  end

  // The macro always reads the record that will be the oldest after this cycle's pop
  assign available = write_pointer_sync - read_pointer;
  assign read_accept = read_pop && available != '0 && !read_clear;
  assign read_pointer_next = read_pointer + POINTER_BITS'(read_accept);
  assign available_next = write_pointer_sync - read_pointer_next;
  assign read_enable = available_next != '0 && !read_clear;

  always_ff @(posedge read_clk) begin
    if (read_flush) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
    end else if (read_accept) begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_count <= '0;
      record_valid <= 1'b0;
    end else begin
      read_count <= available_next;
      record_valid <= read_enable;
    end
  end

  assign read_record = record_valid ? macro_data : '0;

endmodule
