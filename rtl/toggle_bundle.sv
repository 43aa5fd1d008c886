// Held bundle of data carried to another clock domain, qualified by a synchronized toggle and acknowledged back.
module toggle_bundle #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0  // destination value after a reset or flush
) (
  // SOURCE SIDE
  input  logic             source_clk,
  input  logic             source_rst,
  input  logic [WIDTH-1:0] source_data,
  input  logic             source_send,          // the data change, send them again afterwards
  output logic             source_launch,        // the data of this cycle are taken
  output logic             source_active,        // a bundle waits or travels, or the crossing flushes
  output logic             source_flush_request,

  // DESTINATION SIDE
  input  logic             destination_clk,
  input  logic             destination_rst,
  output logic [WIDTH-1:0] destination_data,
  output logic             destination_update,   // one cycle, with new data
  output logic             destination_closed,
  output logic             destination_flush_request
);

  logic             source_acknowledge;
  logic             source_closed;
  logic             source_flush;
  logic             source_clear;
  logic             source_pending;
  logic             source_send_last;
  logic             source_idle;
  logic             request_toggle;
  logic             acknowledge_toggle_sync;
  logic [WIDTH-1:0] held_data;
  logic             destination_acknowledge;
  logic             destination_clear;
  logic             destination_flush;
  logic             destination_capture;
  logic             destination_toggle;
  logic             request_toggle_sync;

  // FLUSH AT BOTH ENDS
  flush_handshake u_source_flush (
    .clk               (source_clk),
    .rst               (source_rst),
    .remote_request    (destination_flush_request),
    .remote_acknowledge(destination_acknowledge),
    .request           (source_flush_request),
    .acknowledge       (source_acknowledge),
    .closed            (source_closed),
    .flush             (source_flush)
  );

  flush_handshake u_destination_flush (
    .clk               (destination_clk),
    .rst               (destination_rst),
    .remote_request    (source_flush_request),
    .remote_acknowledge(source_acknowledge),
    .request           (destination_flush_request),
    .acknowledge       (destination_acknowledge),
    .closed            (destination_closed),
    .flush             (destination_flush)
  );

  // SOURCE SIDE
  assign source_clear = source_rst || source_closed;

  synchronizer #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(source_clk),
    .rst(source_clear),
    .d  (destination_toggle),
    .q  (acknowledge_toggle_sync)
  );

  assign source_idle = request_toggle == acknowledge_toggle_sync;
  assign source_launch = source_pending && source_idle && !source_clear;
  assign source_active = source_pending || !source_idle || source_closed;

  // A bundle is sent at least two cycles after the last request, so that data which change a cycle after the
  // request are taken. A flush leaves the destination at its reset value, so the data are sent again after it.
  always_ff @(posedge source_clk) begin
    if (source_clear) begin
      source_pending <= 1'b1;
      source_send_last <= 1'b0;
    end else begin
      source_pending <= source_send || source_send_last || (source_pending && !source_launch);
      source_send_last <= source_send;
    end
  end

  // A reset alone leaves the toggle as it is until the flush, since the destination still watches it
  always_ff @(posedge source_clk) begin
    if (source_flush) begin
      request_toggle <= 1'b0;
    end else begin
      request_toggle <= request_toggle ^ source_launch;
    end
  end

  always_ff @(posedge source_clk) begin
    if (source_launch) begin
      held_data <= source_data;
    end
  end

  // DESTINATION SIDE
  assign destination_clear = destination_rst || destination_closed;

  synchronizer #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(destination_clk),
    .rst(destination_clear),
    .d  (request_toggle),
    .q  (request_toggle_sync)
  );

  assign destination_capture = request_toggle_sync != destination_toggle && !destination_clear;

  always_ff @(posedge destination_clk) begin
    if (destination_flush) begin
      destination_toggle <= 1'b0;
    end else if (destination_capture) begin
      destination_toggle <= request_toggle_sync;
    end
  end

  always_ff @(posedge destination_clk) begin
    if (destination_rst || destination_flush) begin
      destination_data <= RESET_VALUE;
      destination_update <= 1'b0;
    end else begin
      destination_update <= destination_capture;
      if (destination_capture) begin
        destination_data <= held_data;
      end
    end
  end

endmodule
