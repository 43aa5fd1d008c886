// Host receive port that sends the four corrected beats of each reported flit with its verdict on the last.
module rx_host_port
  import mousehole_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // NEXT FLIT, one cycle ahead of its correction
  input  logic                  report_flit,
  input  logic [2:0]            report_index,

  // CORRECTION, stable while the flit is sent
  input  logic [255:0]          correction_byte,
  input  logic [2:0][7:0]       correction_value,

  // VERDICT, stable from the third beat on
  input  logic [1:0]            verdict,
  input  logic [2:0]            codeword_corrected,
  input  logic [2:0]            codeword_failed,

  // BEAT BUFFER
  output logic [7:0]            read_select,
  input  logic [BEAT_BITS-1:0]  read_data,

  // HOST
  output logic [BEAT_BITS-1:0]  host_rx_data,
  output logic                  host_rx_valid,
  output logic                  host_rx_last,
  output logic [1:0]            host_rx_verdict,
  output logic [2:0]            flit_corrected,   // with host_rx_last
  output logic [2:0]            flit_failed,
  output logic                  busy
);

  // BEAT SEQUENCE
  // The flit is known one cycle before its correction arrives, so the buffer entry of each beat is selected from a
  // register, one-hot, and rotates by one entry a beat.
  logic active;
  logic [1:0] beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      beat <= 2'd0;
      read_select <= 8'd0;
    end else if (report_flit) begin
      active <= 1'b1;
      beat <= 2'd0;
      read_select <= 8'd1 << report_index;
    end else if (active) begin
      active <= beat != 2'd3;
      beat <= beat + 2'd1;
      read_select <= {read_select[6:0], read_select[7]};
    end
  end

  // CORRECTION
  // Byte k of beat b is flit byte 64b+k, in codeword (b+k) mod 3, so the three error values are rotated once by the
  // beat number and shared by lane class.
  logic [2:0][7:0] lane_value;
  logic [BEAT_BYTES-1:0] byte_hit;
  logic [BEAT_BITS-1:0] corrected;

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      lane_value[q] = correction_value[q];
      for (int b = 1; b < FLIT_BEATS; b++) begin
        if (beat == 2'(b)) begin
          lane_value[q] = correction_value[(b + q) % 3];
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < BEAT_BYTES; k++) begin
      byte_hit[k] = correction_byte[k];
      for (int b = 1; b < FLIT_BEATS; b++) begin
        if (beat == 2'(b)) begin
          byte_hit[k] = correction_byte[BEAT_BYTES*b + k];
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < BEAT_BYTES; k++) begin
      corrected[8*k +: 8] = read_data[8*k +: 8] ^ (lane_value[k % 3] & {8{byte_hit[k]}});
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (active) begin
      host_rx_data <= corrected;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      host_rx_valid <= 1'b0;
      host_rx_last <= 1'b0;
      host_rx_verdict <= VERDICT_CLEAN;
      flit_corrected <= 3'd0;
      flit_failed <= 3'd0;
    end else begin
      host_rx_valid <= active;
      host_rx_last <= active & (beat == 2'd3);
      if (active & (beat == 2'd3)) begin
        host_rx_verdict <= verdict;
        flit_corrected <= codeword_corrected;
        flit_failed <= codeword_failed;
      end else begin
        host_rx_verdict <= VERDICT_CLEAN;
        flit_corrected <= 3'd0;
        flit_failed <= 3'd0;
      end
    end
  end

  assign busy = active | host_rx_valid;

endmodule
