// One end's part of the flush that a reset of either end of a crossing starts at both ends.
module flush_handshake (
  input  logic clk,
  input  logic rst,
  input  logic remote_request,      // flop of the other end
  input  logic remote_acknowledge,  // flop of the other end
  output logic request,             // this end was reset and waits for the other end to flush
  output logic acknowledge,         // this end has flushed itself for the other end
  output logic closed,              // this end takes no transfer and keeps its domain's clock on
  output logic flush                // clear what the other end sees of this end
);

  logic remote_request_sync;
  logic remote_acknowledge_sync;
  logic holding;

  synchronizer #(
    .WIDTH(2)
  ) u_remote_sync (
    .clk(clk),
    .rst(rst),
    .d  ({remote_request, remote_acknowledge}),
    .q  ({remote_request_sync, remote_acknowledge_sync})
  );

  // The request stays up until the other end has flushed, and this end holds itself flushed while the other end
  // asks. The acknowledgement leaves a cycle after the hold starts, once this end's pointers are clear.
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b1;
      holding <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request <= request && !remote_acknowledge_sync;
      holding <= remote_request_sync;
      acknowledge <= holding && remote_request_sync;
    end
  end

  // What the other end sees of this end changes only while the other end ignores it. That is while this end holds
  // for it, or once it has acknowledged this end's request. The end closes in the cycle in which the other end's
  // request arrives, since the other end's pointer can pass its synchronizer at the same edge, as when a flush
  // opens a gated clock.
  assign closed = request || holding || remote_request_sync;
  assign flush = holding || (request && remote_acknowledge_sync);

endmodule
