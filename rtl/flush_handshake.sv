// One end's part of the flush that a reset of either end of a crossing starts at both ends.
module flush_handshake (
  input  logic clk,
  input  logic rst,
  input  logic remote_request,      // flop of the other end
  input  logic remote_acknowledge,  // flop of the other end
  output logic request,             // this end was reset and waits for the other end to flush
  output logic acknowledge,         // this end holds itself flushed for the other end
  output logic closed               // clear this end and keep its domain's clock on
);

  logic remote_request_sync;
  logic remote_acknowledge_sync;

  synchronizer #(
    .WIDTH(2)
  ) u_remote_sync (
    .clk(clk),
    .rst(rst),
    .d  ({remote_request, remote_acknowledge}),
    .q  ({remote_request_sync, remote_acknowledge_sync})
  );

  // The request stays up until the other end has flushed, and the acknowledgement until that end stops asking.
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b1;
      acknowledge <= 1'b0;
    end else begin
      request <= request && !remote_acknowledge_sync;
      acknowledge <= remote_request_sync;
    end
  end

  assign closed = request || acknowledge;

endmodule
