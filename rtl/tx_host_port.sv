// Input register of the host transmit stream and its registered ready.
module tx_host_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,   // one cycle ahead of rst

  // HOST STREAM
  input  logic [511:0] host_tx_data,
  input  logic         host_tx_valid,
  output logic         host_tx_ready,

  // READY DECISION FOR THE NEXT CYCLE
  input  logic         ready_after_idle,
  input  logic         ready_after_accept,

  // ACCEPTED BEATS
  output logic         accept,
  output logic         beat_valid,
  output logic [511:0] beat_data
);

  // The slot control decides both outcomes ahead, so the late host_tx_valid only steers the last mux
  // in front of the ready register.
  assign accept = host_tx_valid && host_tx_ready;

  // Ready takes its reset from the early stage, so that it is low in the first cycle of the reset and no beat is
  // taken at the edge that ends it.
  always_ff @(posedge clk) begin
    if (rst_early) begin
      host_tx_ready <= 1'b0;
    end else begin
      host_tx_ready <= accept ? ready_after_accept : ready_after_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) beat_data <= host_tx_data;
  end

endmodule
