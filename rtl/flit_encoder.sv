// CRC and Reed-Solomon check bytes of payload flits, with the buffer that holds beats 0 to 2.
module flit_encoder
  import mousehole_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // BEATS FROM THE BUILDER
  input  logic         body_valid,
  input  logic [1:0]   body_index,
  input  logic [511:0] body_data,
  input  logic         tail_valid,
  input  logic [351:0] tail_tlp,
  input  logic [9:0]   tail_seq,

  // FLIT BUFFER READ
  input  logic [SLICES-1:0][1:0] read_beat,  // a copy of the select for each 128-bit slice
  output logic [511:0] read_data,

  // ENCODED BEAT 3
  output logic [511:0] tail_beat,

  // STATUS
  output logic         busy
);

  // CONSTANT MATRICES
  // Row o of a CRC matrix selects the input bits whose column has bit o set. Matrices and tables are flat
  // vectors, row after row, since some simulators take no packed-array parameters.
  localparam int TAIL_BITS = 400;
  localparam int LANE_EXPONENT_TOP = 21;

  function automatic logic [64*128-1:0] slice_matrix(int top_degree, int width);
    logic [64*128-1:0] rows;
    logic [63:0] column;
    rows = '0;
    column = crc_xpow(top_degree - width + 1);
    for (int local_bit = width - 1; local_bit >= 0; local_bit--) begin
      for (int row = 0; row < 64; row++) begin
        rows[128*row+local_bit] = column[row];
      end
      column = {column[62:0], 1'b0} ^ ({64{column[63]}} & CRC_POLY);
    end
    return rows;
  endfunction

  function automatic logic [64*64-1:0] times_matrix(int shift);
    logic [64*64-1:0] rows;
    logic [63:0] column;
    rows = '0;
    column = crc_xpow(shift);
    for (int input_bit = 0; input_bit < 64; input_bit++) begin
      for (int row = 0; row < 64; row++) begin
        rows[64*row+input_bit] = column[row];
      end
      column = {column[62:0], 1'b0} ^ ({64{column[63]}} & CRC_POLY);
    end
    return rows;
  endfunction

  function automatic logic [63:0] apply_times(logic [64*64-1:0] rows, logic [63:0] value);
    logic [63:0] result;
    for (int row = 0; row < 64; row++) begin
      result[row] = ^(rows[64*row +: 64] & value);
    end
    return result;
  endfunction

  function automatic logic [63:0] apply_slice(logic [64*128-1:0] rows, logic [127:0] value);
    logic [63:0] result;
    for (int row = 0; row < 64; row++) begin
      result[row] = ^(rows[128*row +: 128] & value);
    end
    return result;
  endfunction

  function automatic logic [7:0] gf_inverse(logic [7:0] value);
    logic [7:0] inverse;
    inverse = 8'd0;
    for (int candidate = 1; candidate < 256; candidate++) begin
      if (gf_mul(value, 8'(candidate)) == 8'd1) inverse = 8'(candidate);
    end
    return inverse;
  endfunction

  function automatic logic [255*8-1:0] alpha_table();
    logic [255*8-1:0] table_values;
    table_values[7:0] = 8'd1;
    for (int exponent = 1; exponent < 255; exponent++) begin
      table_values[8*exponent +: 8] = gf_mul(table_values[8*(exponent-1) +: 8], 8'd2);
    end
    return table_values;
  endfunction

  // Lane offset of beat b: degree of byte 64b + lane less the lane exponent of bytes 0 to 2
  function automatic int lane_offset(int beat, int lane);
    return rs_degree(BEAT_BYTES * beat + lane) - LANE_EXPONENT_TOP;
  endfunction

  localparam logic [64*128-1:0] SLICE_RAW = slice_matrix(127, 128);
  localparam logic [64*128-1:0] SLICE_LAST_TAIL = slice_matrix(79, 16);
  localparam logic [64*64-1:0] TIMES_128 = times_matrix(128);
  localparam logic [64*64-1:0] TIMES_256 = times_matrix(256);
  localparam logic [64*64-1:0] TIMES_384 = times_matrix(384);
  localparam logic [64*64-1:0] TIMES_80 = times_matrix(80);
  localparam logic [64*64-1:0] TIMES_208 = times_matrix(208);
  localparam logic [64*64-1:0] TIMES_336 = times_matrix(336);
  localparam logic [64*64-1:0] TIMES_464 = times_matrix(464);
  localparam logic [64*64-1:0] TIMES_512 = times_matrix(512);
  localparam logic [64*64-1:0] TIMES_976 = times_matrix(976);
  localparam logic [63:0] CRC_INIT = crc_init_term();
  localparam logic [7:0] CHECK_DIVISOR = gf_inverse(8'd3);
  localparam logic [255*8-1:0] ALPHA = alpha_table();

  // BEAT 3 DATA
  // The DLP of a payload flit is encoded with its ACK fields clear, and the ACK is added at the slot.
  logic [399:0] tail_data;

  always_comb begin
    tail_data = '0;
    tail_data[351:0] = tail_tlp;
    tail_data[352 + DLP_TYPE +: 2] = FLIT_PAYLOAD;
    tail_data[352 + DLP_SEQ +: SEQ_BITS] = tail_seq;
  end

  // CRC STAGE 1: SLICE PARTIALS
  // Beats 0 to 2 and beat 3 have separate slice trees because the host beat that completes beat 3
  // can also complete beat 2, and both must reach the accumulator in the same cycle.
  logic [3:0][63:0] body_slice;
  logic [63:0] body_partial_next;
  logic [3:0][63:0] tail_slice;
  logic [63:0] tail_partial_next;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      body_slice[slice] = apply_slice(SLICE_RAW, body_data[SLICE_BITS*slice +: SLICE_BITS]);
    end
    body_partial_next = apply_times(TIMES_384, body_slice[0]) ^ apply_times(TIMES_256, body_slice[1])
                      ^ apply_times(TIMES_128, body_slice[2]) ^ body_slice[3];

    for (int slice = 0; slice < 3; slice++) begin
      tail_slice[slice] = apply_slice(SLICE_RAW, tail_data[SLICE_BITS*slice +: SLICE_BITS]);
    end
    tail_slice[3] = apply_slice(SLICE_LAST_TAIL, {112'd0, tail_data[TAIL_BITS-1:3*SLICE_BITS]});
    tail_partial_next = apply_times(TIMES_336, tail_slice[0]) ^ apply_times(TIMES_208, tail_slice[1])
                      ^ apply_times(TIMES_80, tail_slice[2]) ^ tail_slice[3];
  end

  // SYNDROME LANES
  // Body byte k adds to lane k mod 3 with exponent 21 - k/3; the beat offset is applied in stage 2.
  // Tail bytes use their final degree directly.
  logic [2:0][7:0] body_lane_zero_next;
  logic [2:0][7:0] body_lane_one_next;
  logic [2:0][7:0] tail_zero_next;
  logic [2:0][7:0] tail_one_next;

  always_comb begin
    body_lane_zero_next = '0;
    body_lane_one_next = '0;
    for (int k = 0; k < BEAT_BYTES; k++) begin
      body_lane_zero_next[k % 3] ^= body_data[8*k +: 8];
      body_lane_one_next[k % 3] ^= gf_mul(body_data[8*k +: 8], ALPHA[8 * (LANE_EXPONENT_TOP - k / 3) +: 8]);
    end

    tail_zero_next = '0;
    tail_one_next = '0;
    for (int k = 0; k < TAIL_BITS / 8; k++) begin
      tail_zero_next[(192 + k) % 3] ^= tail_data[8*k +: 8];
      tail_one_next[(192 + k) % 3] ^= gf_mul(tail_data[8*k +: 8], ALPHA[8 * rs_degree(192 + k) +: 8]);
    end
  end

  // CRC STAGE 1 REGISTERS
  logic         body_valid_1;
  logic [1:0]   body_index_1;
  logic [63:0]  body_partial;
  logic [2:0][7:0] body_lane_zero;
  logic [2:0][7:0] body_lane_one;
  logic         tail_valid_1;
  logic [63:0]  tail_partial;
  logic [2:0][7:0] tail_zero;
  logic [2:0][7:0] tail_one;
  logic [351:0] tail_tlp_hold;
  logic [9:0]   tail_seq_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      body_valid_1 <= 1'b0;
      tail_valid_1 <= 1'b0;
    end else begin
      body_valid_1 <= body_valid;
      tail_valid_1 <= tail_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (body_valid) begin
      body_index_1 <= body_index;
      body_partial <= body_partial_next;
      body_lane_zero <= body_lane_zero_next;
      body_lane_one <= body_lane_one_next;
    end
    if (tail_valid) begin
      tail_partial <= tail_partial_next;
      tail_zero <= tail_zero_next;
      tail_one <= tail_one_next;
      tail_tlp_hold <= tail_tlp;
      tail_seq_hold <= tail_seq;
    end
  end

  // FLIT BUFFER
  // Beats 0 to 2 wait here until their slot. An entry is rewritten no earlier than the cycle in
  // which its previous beat is read, because slots of payload flits are at least four cycles apart.
  logic [2:0][511:0] flit_buffer;

  always_ff @(posedge clk) begin
    if (body_valid) flit_buffer[body_index] <= body_data;
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      case (read_beat[slice])
        2'd0: read_data[SLICE_BITS*slice +: SLICE_BITS] = flit_buffer[0][SLICE_BITS*slice +: SLICE_BITS];
        2'd1: read_data[SLICE_BITS*slice +: SLICE_BITS] = flit_buffer[1][SLICE_BITS*slice +: SLICE_BITS];
        default: read_data[SLICE_BITS*slice +: SLICE_BITS] = flit_buffer[2][SLICE_BITS*slice +: SLICE_BITS];
      endcase
    end
  end

  // CRC STAGE 2: ACCUMULATION
  // The accumulator holds beats 0 to b in Horner form, so the flit CRC is the accumulator after
  // beat 2 times x^464, plus beat 3 and the initial value.
  logic [63:0] accumulator;
  logic [63:0] accumulator_next;
  logic [2:0][7:0] body_zero_routed;
  logic [2:0][7:0] body_one_routed;
  logic [2:0][7:0] syndrome_zero_sum;
  logic [2:0][7:0] syndrome_one_sum;
  logic [2:0][7:0] syndrome_zero_next;
  logic [2:0][7:0] syndrome_one_next;
  logic [63:0] crc_next;
  logic [2:0][7:0] data_zero_next;
  logic [2:0][7:0] data_one_next;
  logic        tail_with_body;

  always_comb begin
    body_zero_routed = '0;
    body_one_routed = '0;
    for (int lane = 0; lane < 3; lane++) begin
      for (int beat = 0; beat < 3; beat++) begin
        if (body_index_1 == 2'(beat)) begin
          body_zero_routed[(beat + lane) % 3] = body_lane_zero[lane];
          body_one_routed[(beat + lane) % 3] = gf_mul(body_lane_one[lane], ALPHA[8 * lane_offset(beat, lane) +: 8]);
        end
      end
    end

    if (body_index_1 == 2'd0) begin
      accumulator_next = body_partial;
      syndrome_zero_next = body_zero_routed;
      syndrome_one_next = body_one_routed;
    end else begin
      accumulator_next = apply_times(TIMES_512, accumulator) ^ body_partial;
      syndrome_zero_next = syndrome_zero_sum ^ body_zero_routed;
      syndrome_one_next = syndrome_one_sum ^ body_one_routed;
    end

    // Beat 2 and beat 3 arrive together when one host beat completes both
    tail_with_body = body_valid_1;
    if (tail_with_body) begin
      crc_next = CRC_INIT ^ tail_partial ^ apply_times(TIMES_976, accumulator)
               ^ apply_times(TIMES_464, body_partial);
      data_zero_next = tail_zero ^ syndrome_zero_sum ^ body_zero_routed;
      data_one_next = tail_one ^ syndrome_one_sum ^ body_one_routed;
    end else begin
      crc_next = CRC_INIT ^ tail_partial ^ apply_times(TIMES_464, accumulator);
      data_zero_next = tail_zero ^ syndrome_zero_sum;
      data_one_next = tail_one ^ syndrome_one_sum;
    end
  end

  logic         tail_valid_2;
  logic [63:0]  crc_2;
  logic [2:0][7:0] data_zero;
  logic [2:0][7:0] data_one;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_valid_2 <= 1'b0;
    end else begin
      tail_valid_2 <= tail_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (body_valid_1) begin
      accumulator <= accumulator_next;
      syndrome_zero_sum <= syndrome_zero_next;
      syndrome_one_sum <= syndrome_one_next;
    end
    if (tail_valid_1) begin
      crc_2 <= crc_next;
      data_zero <= data_zero_next;
      data_one <= data_one_next;
    end
  end

  // PARITY STAGE 1: SYNDROMES OF THE CRC BYTES
  logic [2:0][7:0] full_zero_next;
  logic [2:0][7:0] full_one_next;

  always_comb begin
    full_zero_next = data_zero;
    full_one_next = data_one;
    for (int k = 0; k < 8; k++) begin
      full_zero_next[(CRC_BYTE + k) % 3] ^= crc_2[8*k +: 8];
      full_one_next[(CRC_BYTE + k) % 3] ^= gf_mul(crc_2[8*k +: 8], ALPHA[8 * rs_degree(CRC_BYTE + k) +: 8]);
    end
  end

  logic         tail_valid_3;
  logic [63:0]  crc_3;
  logic [2:0][7:0] full_zero;
  logic [2:0][7:0] full_one;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_valid_3 <= 1'b0;
    end else begin
      tail_valid_3 <= tail_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_valid_2) begin
      crc_3 <= crc_2;
      full_zero <= full_zero_next;
      full_one <= full_one_next;
    end
  end

  // PARITY STAGE 2: CHECK BYTES
  // With S0 and S1 the syndromes of the data part, r1 = (S0 + S1) / (1 + alpha) and r0 = S0 + r1.
  logic [2:0][7:0] check_high_next;
  logic [2:0][7:0] check_low_next;

  always_comb begin
    for (int codeword = 0; codeword < 3; codeword++) begin
      check_high_next[codeword] = gf_mul(full_zero[codeword] ^ full_one[codeword], CHECK_DIVISOR);
      check_low_next[codeword] = full_zero[codeword] ^ check_high_next[codeword];
    end
  end

  logic         tail_valid_4;
  logic [63:0]  crc_4;
  logic [47:0]  check_bytes;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_valid_4 <= 1'b0;
    end else begin
      tail_valid_4 <= tail_valid_3;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_valid_3) begin
      crc_4 <= crc_3;
      for (int k = 0; k < 6; k++) begin
        if (rs_degree(FEC_BYTE + k) == 1) begin
          check_bytes[8*k +: 8] <= check_high_next[rs_codeword(FEC_BYTE + k)];
        end else begin
          check_bytes[8*k +: 8] <= check_low_next[rs_codeword(FEC_BYTE + k)];
        end
      end
    end
  end

  // ENCODED BEAT 3
  assign busy = body_valid_1 || tail_valid_1 || tail_valid_2 || tail_valid_3 || tail_valid_4;
  always_comb begin
    tail_beat = '0;
    tail_beat[351:0] = tail_tlp_hold;
    tail_beat[352 + DLP_TYPE +: 2] = FLIT_PAYLOAD;
    tail_beat[352 + DLP_SEQ +: SEQ_BITS] = tail_seq_hold;
    tail_beat[400 +: 64] = crc_4;
    tail_beat[464 +: 48] = check_bytes;
  end

endmodule
