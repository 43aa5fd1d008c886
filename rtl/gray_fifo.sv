// Asynchronous FIFO with Gray-coded pointers and a first-word fall-through read side.
module gray_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16  // a power of two, at least 4
) (
  // WRITE SIDE
  input  logic             write_clk,
  input  logic             write_rst,
  input  logic [WIDTH-1:0] write_data,
  input  logic             write_push,
  output logic             write_full,
  output logic             write_closed,
  output logic             write_flush_request,

  // READ SIDE
  input  logic             read_clk,
  input  logic             read_rst,
  output logic [WIDTH-1:0] read_data,
  output logic             read_valid,
  input  logic             read_pop,
  output logic             read_closed,
  output logic             read_flush_request
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  logic                    write_acknowledge;
  logic                    write_flush;
  logic                    write_clear;
  logic                    write_accept;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_pointer_gray;
  logic [POINTER_BITS-1:0] write_pointer_gray_sync;
  logic                    read_acknowledge;
  logic                    read_flush;
  logic                    read_clear;
  logic                    read_accept;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_pointer_gray;
  logic [POINTER_BITS-1:0] read_pointer_gray_sync;
  logic [WIDTH-1:0]        storage [DEPTH];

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

  // Full when the write pointer is a whole lap ahead of the read pointer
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

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      storage[write_pointer[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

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

  assign read_valid = !read_clear && read_pointer_gray != write_pointer_gray_sync;
  assign read_data = storage[read_pointer[ADDRESS_BITS-1:0]];  // qualified by read_valid at every consumer
  assign read_accept = read_pop && read_valid && !read_rst;
  assign read_pointer_next = read_pointer + POINTER_BITS'(1);

  always_ff @(posedge read_clk) begin
    if (read_flush) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
    end else if (read_accept) begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

endmodule
