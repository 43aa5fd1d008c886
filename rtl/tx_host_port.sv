// Input register of the host transmit stream and its registered ready.
module tx_host_port (
  input  logic         clk,
  input  logic         rst,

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

  always_ff @(posedge clk) begin
    if (rst) begin
      host_tx_ready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      host_tx_ready <= accept ? ready_after_accept : ready_after_idle;
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) beat_data <= host_tx_data;
  end

endmodule
