// Receive input registers, flit lock, slice compressors and the syndrome and CRC accumulation of each flit.
module rx_front
  import mousehole_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // PHY
  input  logic [511:0]      phy_rx_data,
  input  logic              phy_rx_valid,
  input  logic              rx_enable,

  // BEAT BUFFER
  output logic              beat_write,
  output logic [511:0]      beat_data,
  input  logic [2:0]        beat_index,     // entry that the next write fills

  // ACCUMULATED FLIT
  output logic              flit_valid,
  output logic [2:0][7:0]   syndrome0,      // c(1) of each codeword
  output logic [2:0][7:0]   syndrome1,      // c(alpha) of each codeword
  output logic [63:0]       crc_sum,        // x^48 times the CRC difference, initial value not yet added

  // VERDICT AND REPORTING
  input  logic              verdict_valid,
  input  logic              verdict_good,
  output logic              report_flit,    // the flit at the location stage is reported
  output logic [2:0]        report_index,   // its beat 0 entry in the beat buffer
  output logic              locked,
  output logic              lock_acquired,
  output logic              lock_lost,
  output logic              busy
);

  // CRC CONSTANTS
  // Slice partials weight local bit l by x^(127-l). The accumulator shifts each slice by its place in the beat and the
  // running sum by one beat, so the final sum is x^48 times the message part of the CRC. In beat 3 the slice that holds
  // bytes 240 to 255 weights the received CRC field by x^(48+p) instead, and drops the check bytes.

  localparam int SLICE_BYTES = SLICE_BITS / 8;
  localparam int CRC_FIELD_FIRST = 8 * (CRC_BYTE - 3 * BEAT_BYTES - 3 * SLICE_BYTES);  // local bit 16 of slice 3
  localparam int CHECK_FIRST = 8 * (FEC_BYTE - 3 * BEAT_BYTES - 3 * SLICE_BYTES);      // local bit 80 of slice 3

  function automatic logic [63:0] crc_times_x(logic [63:0] value);
    return {value[62:0], 1'b0} ^ ({64{value[63]}} & CRC_POLY);
  endfunction

  // Tables are flat vectors, row after row, since some simulators take no packed-array parameters
  function automatic logic [64*SLICE_BITS-1:0] slice_crc_masks(bit last_slice_of_flit);
    logic [64*SLICE_BITS-1:0] rows;
    logic [63:0] column;
    column = 64'd1;
    for (int l = SLICE_BITS - 1; l >= 0; l--) begin
      for (int p = 0; p < 64; p++) begin
        rows[SLICE_BITS*p+l] = column[p];
      end
      column = crc_times_x(column);
    end
    if (last_slice_of_flit) begin
      column = crc_xpow(48);
      for (int l = CRC_FIELD_FIRST; l < SLICE_BITS; l++) begin
        for (int p = 0; p < 64; p++) begin
          rows[SLICE_BITS*p+l] = l < CHECK_FIRST ? column[p] : 1'b0;
        end
        column = crc_times_x(column);
      end
    end
    return rows;
  endfunction

  // Rows of the accumulator: feedback times x^512, slice s times x^(384-128s)
  localparam int ACCUMULATE_TERMS = 5 * 64;

  function automatic logic [64*ACCUMULATE_TERMS-1:0] accumulate_crc_masks();
    logic [64*ACCUMULATE_TERMS-1:0] rows;
    logic [63:0] column;
    for (int term = 0; term < 5; term++) begin
      column = crc_xpow(term == 0 ? BEAT_BITS : BEAT_BITS - SLICE_BITS * term);
      for (int j = 0; j < 64; j++) begin
        for (int p = 0; p < 64; p++) begin
          rows[ACCUMULATE_TERMS*p+64*term+j] = column[p];
        end
        column = crc_times_x(column);
      end
    end
    return rows;
  endfunction

  localparam logic [64*SLICE_BITS-1:0] CRC_SLICE_MASK = slice_crc_masks(1'b0);
  localparam logic [64*SLICE_BITS-1:0] CRC_LAST_MASK = slice_crc_masks(1'b1);
  localparam logic [64*ACCUMULATE_TERMS-1:0] CRC_ACCUMULATE_MASK = accumulate_crc_masks();

  // SYNDROME CONSTANTS
  // Byte k of beat b is flit byte 64b+k, in codeword (b+k) mod 3 at degree 85 - 21b - k/3 - ceil((b + k mod 3)/3).
  // A slice sums its bytes by lane class (k mod 3), weighting byte k by alpha^(21-k/3). The accumulator rotates
  // the lane classes to codewords by the beat number and multiplies by alpha^(64 - 21b - ceil((b+q)/3)).

  function automatic int field_exponent(int value);
    return ((value % 255) + 255) % 255;
  endfunction

  // Bit 8o+t: bit t of the input feeds bit o of the product
  function automatic logic [63:0] gf_constant_rows(logic [7:0] constant);
    logic [63:0] rows;
    logic [7:0] product;
    for (int t = 0; t < 8; t++) begin
      product = gf_mul(8'(1 << t), constant);
      for (int o = 0; o < 8; o++) begin
        rows[8*o+t] = product[o];
      end
    end
    return rows;
  endfunction

  // Row of output bit o of lane class q in slice s
  function automatic int syndrome_row(int s, int q, int o);
    return SLICE_BITS * (8 * (3 * s + q) + o);
  endfunction

  function automatic logic [SLICES*24*SLICE_BITS-1:0] syndrome_masks(bit weighted);
    logic [SLICES*24*SLICE_BITS-1:0] masks;
    logic [63:0] rows;
    int k;
    for (int r = 0; r < SLICES * 24; r++) begin
      masks[SLICE_BITS*r +: SLICE_BITS] = '0;
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int j = 0; j < SLICE_BYTES; j++) begin
        k = SLICE_BYTES * s + j;
        rows = gf_constant_rows(weighted ? gf_alpha_pow(field_exponent(21 - k / 3)) : 8'd1);
        for (int o = 0; o < 8; o++) begin
          for (int t = 0; t < 8; t++) begin
            masks[syndrome_row(s, k % 3, o)+8*j+t] = rows[8*o+t];
          end
        end
      end
    end
    return masks;
  endfunction

  // Beat factor rows by beat and codeword
  function automatic logic [4*3*64-1:0] beat_factor_rows();
    logic [4*3*64-1:0] rows;
    int lane;
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < 3; c++) begin
        lane = (c - b + 6) % 3;
        rows[64*(3*b+c) +: 64] = gf_constant_rows(gf_alpha_pow(field_exponent(64 - 21 * b - (b + lane + 2) / 3)));
      end
    end
    return rows;
  endfunction

  localparam logic [SLICES*24*SLICE_BITS-1:0] SYNDROME0_MASK = syndrome_masks(1'b0);
  localparam logic [SLICES*24*SLICE_BITS-1:0] SYNDROME1_MASK = syndrome_masks(1'b1);
  localparam logic [4*3*64-1:0] BEAT_FACTOR = beat_factor_rows();

  // INPUT REGISTERS
  logic [511:0] in_data;
  logic in_valid;

  always_ff @(posedge clk) begin
    if (phy_rx_valid) begin
      in_data <= phy_rx_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= phy_rx_valid & rx_enable;
    end
  end

  // BEAT COUNT AND SLIP
  // A slip drops the next valid beat, which moves every later flit window by one beat.
  logic slip_pending;
  logic accept;
  logic [1:0] beat;
  logic first_beat;
  logic last_beat;

  assign accept = in_valid & ~slip_pending;
  assign first_beat = beat == 2'd0;
  assign last_beat = beat == 2'd3;

  assign beat_write = accept;
  assign beat_data = in_data;

  // LOCK DECISIONS
  // Each flit window carries two flags from its first beat. report: the lock was held, so the flit is reported unless
  // the lock is lost before its verdict. search: the lock was not held, so its verdict may slip or acquire the lock.
  // A decision clears the flags of every window still in flight, since they were framed before it. Disabling clears
  // only the search flags, so that complete flits still in the pipeline are reported.
  logic decide;
  logic entry_report;
  logic entry_search;
  logic good_seen;
  logic [1:0] bad_run;
  logic acquire;
  logic lose;
  logic slip;
  logic kill_report;
  logic kill_search;

  // SHADOW PIPELINE
  // Entry k holds the flags of the flit whose last beat was accepted k cycles ago, so entry 7 meets its verdict and
  // entry 4 its error locations. Entry 4 is final, since the verdict of the flit ahead came at least one cycle
  // earlier.
  localparam int SHADOW = 7;
  logic [SHADOW:1] shadow_valid;
  logic [SHADOW:1] shadow_report;
  logic [SHADOW:1] shadow_search;
  logic [4:1][2:0] shadow_index;

  logic window_report;
  logic window_search;
  logic [2:0] window_index;

  assign entry_report = shadow_valid[SHADOW] & shadow_report[SHADOW];
  assign entry_search = shadow_valid[SHADOW] & shadow_search[SHADOW];
  assign decide = verdict_valid & shadow_valid[SHADOW];

  assign acquire = decide & entry_search & ~locked & rx_enable & verdict_good & good_seen;
  assign slip = decide & entry_search & ~locked & rx_enable & ~verdict_good;
  assign lose = decide & entry_report & locked & ~verdict_good & (bad_run == 2'd3);
  assign kill_report = lose;
  assign kill_search = slip | acquire | ~rx_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      locked <= 1'b0;
      good_seen <= 1'b0;
      bad_run <= 2'd0;
      slip_pending <= 1'b0;
      beat <= 2'd0;
      window_report <= 1'b0;
      window_search <= 1'b0;
      lock_acquired <= 1'b0;
      lock_lost <= 1'b0;
    end else begin
      lock_acquired <= acquire;
      lock_lost <= lose;

      // lock state
      if (~rx_enable) begin
        locked <= 1'b0;
        good_seen <= 1'b0;
        bad_run <= 2'd0;
      end else if (decide & entry_report & locked) begin
        if (verdict_good) begin
          bad_run <= 2'd0;
        end else if (lose) begin
          locked <= 1'b0;
          bad_run <= 2'd0;
        end else begin
          bad_run <= bad_run + 2'd1;
        end
      end else if (decide & entry_search & ~locked) begin
        if (acquire) begin
          locked <= 1'b1;
          good_seen <= 1'b0;
          bad_run <= 2'd0;
        end else begin
          good_seen <= verdict_good;
        end
      end

      // beat count
      if (~rx_enable) begin
        slip_pending <= 1'b0;
        beat <= 2'd0;
      end else if (slip) begin
        slip_pending <= 1'b1;
      end else if (in_valid & slip_pending) begin
        slip_pending <= 1'b0;
      end
      if (rx_enable & accept) begin
        beat <= beat + 2'd1;
      end

      // window flags
      if (accept & first_beat) begin
        window_report <= locked & ~kill_report;
        window_search <= ~locked & ~kill_search;
      end else begin
        window_report <= window_report & ~kill_report;
        window_search <= window_search & ~kill_search;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept & first_beat) begin
      window_index <= beat_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_valid <= '0;
      shadow_report <= '0;
      shadow_search <= '0;
    end else begin
      shadow_valid <= {shadow_valid[SHADOW-1:1], accept & last_beat};
      shadow_report <= {shadow_report[SHADOW-1:1], window_report} & ~{SHADOW{kill_report}};
      shadow_search <= {shadow_search[SHADOW-1:1], window_search} & ~{SHADOW{kill_search}};
    end
  end

  always_ff @(posedge clk) begin
    shadow_index <= {shadow_index[3:1], window_index};
  end

  assign report_flit = shadow_valid[4] & shadow_report[4];
  assign report_index = shadow_index[4];

  // SLICE COMPRESSORS
  logic [SLICES-1:0][63:0] slice_crc;
  logic [SLICES-1:0][2:0][7:0] slice_sum0;
  logic [SLICES-1:0][2:0][7:0] slice_sum1;
  logic stage1_valid;
  logic stage1_first;
  logic [1:0] stage1_beat;

  for (genvar s = 0; s < SLICES; s++) begin : gen_slice
    logic [SLICE_BITS-1:0] slice_bits;
    logic [63:0] crc_partial;
    logic [2:0][7:0] sum0;
    logic [2:0][7:0] sum1;

    assign slice_bits = in_data[SLICE_BITS*s +: SLICE_BITS];

    always_comb begin
      for (int p = 0; p < 64; p++) begin
        if (s == SLICES - 1 && last_beat) begin
          crc_partial[p] = ^(slice_bits & CRC_LAST_MASK[SLICE_BITS*p +: SLICE_BITS]);
        end else begin
          crc_partial[p] = ^(slice_bits & CRC_SLICE_MASK[SLICE_BITS*p +: SLICE_BITS]);
        end
      end
    end

    for (genvar q = 0; q < 3; q++) begin : gen_lane
      for (genvar o = 0; o < 8; o++) begin : gen_bit
        localparam int ROW = syndrome_row(s, q, o);

        assign sum0[q][o] = ^(slice_bits & SYNDROME0_MASK[ROW +: SLICE_BITS]);
        assign sum1[q][o] = ^(slice_bits & SYNDROME1_MASK[ROW +: SLICE_BITS]);
      end
    end

    always_ff @(posedge clk) begin
      if (accept) begin
        slice_crc[s] <= crc_partial;
        slice_sum0[s] <= sum0;
        slice_sum1[s] <= sum1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      stage1_first <= first_beat;
      stage1_beat <= beat;
    end
  end

  // ACCUMULATION
  logic [2:0][7:0] lane_sum0;
  logic [2:0][7:0] lane_sum1;
  logic [2:0][7:0] next_syndrome0;
  logic [2:0][7:0] next_syndrome1;
  logic [63:0] next_crc;
  logic [ACCUMULATE_TERMS-1:0] crc_terms;

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      lane_sum0[q] = slice_sum0[0][q] ^ slice_sum0[1][q] ^ slice_sum0[2][q] ^ slice_sum0[3][q];
      lane_sum1[q] = slice_sum1[0][q] ^ slice_sum1[1][q] ^ slice_sum1[2][q] ^ slice_sum1[3][q];
    end
  end

  for (genvar c = 0; c < 3; c++) begin : gen_codeword
    logic [7:0] sum0;
    logic [7:0] sum1;

    always_comb begin
      sum0 = stage1_first ? 8'd0 : syndrome0[c];
      sum1 = stage1_first ? 8'd0 : syndrome1[c];
      for (int b = 0; b < 4; b++) begin
        if (stage1_beat == 2'(b)) begin
          sum0 ^= lane_sum0[(c - b + 6) % 3];
          for (int o = 0; o < 8; o++) begin
            sum1[o] ^= ^(lane_sum1[(c - b + 6) % 3] & BEAT_FACTOR[64*(3*b+c)+8*o +: 8]);
          end
        end
      end
    end

    assign next_syndrome0[c] = sum0;
    assign next_syndrome1[c] = sum1;
  end

  assign crc_terms = {slice_crc[3], slice_crc[2], slice_crc[1], slice_crc[0], crc_sum & {64{~stage1_first}}};

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      next_crc[p] = ^(crc_terms & CRC_ACCUMULATE_MASK[ACCUMULATE_TERMS*p +: ACCUMULATE_TERMS]);
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      syndrome0 <= next_syndrome0;
      syndrome1 <= next_syndrome1;
      crc_sum <= next_crc;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= stage1_valid & (stage1_beat == 2'd3);
    end
  end

  // STATUS
  assign busy = in_valid | stage1_valid | (|shadow_valid);

endmodule
