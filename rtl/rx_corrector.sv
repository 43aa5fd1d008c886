// Error location and value of each codeword, CRC fix-up of the correction, and the verdict of each flit.
module rx_corrector
  import mousehole_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // ACCUMULATED FLIT
  input  logic              flit_valid,
  input  logic [2:0][7:0]   syndrome0,
  input  logic [2:0][7:0]   syndrome1,
  input  logic [63:0]       crc_sum,

  // CORRECTION, held until the next flit's
  output logic [255:0]      correction_byte,   // flit byte i takes the error value of its codeword
  output logic [2:0][7:0]   correction_value,

  // VERDICT, held until the next flit's
  output logic              verdict_valid,
  output logic [1:0]        verdict,
  output logic [2:0]        codeword_corrected,
  output logic [2:0]        codeword_failed,
  output logic              busy
);

  // FIELD TABLES
  // Tables are flat vectors, entry after entry, since some simulators take no packed-array parameters.
  function automatic logic [256*8-1:0] gf_log_table();
    logic [256*8-1:0] table_value;
    logic [7:0] power;
    table_value = '0;
    power = 8'd1;
    for (int k = 0; k < 255; k++) begin
      table_value[8*power +: 8] = 8'(k);
      power = gf_mul(power, 8'd2);
    end
    return table_value;
  endfunction

  localparam logic [256*8-1:0] LOG_TABLE = gf_log_table();

  // Codeword c holds flit bytes 255 - 3d - r(c) at degree d
  function automatic int codeword_offset(int codeword);
    return codeword == 0 ? 0 : 3 - codeword;
  endfunction

  function automatic int flit_byte(int codeword, int degree);
    return FLIT_BYTES - 1 - 3 * degree - codeword_offset(codeword);
  endfunction

  // CRC FIX-UP TABLES
  // The CRC check runs on x^48 times the CRC difference. An error e at message byte i changes it by
  // x^(24d + 8r) * E(x) with E(x) = sum of e_j x^(7-j), and an error at CRC byte 242+k by x^(48+8k) * sum of e_j x^j.
  // Check bytes change nothing.
  function automatic logic [63:0] crc_times_x(logic [63:0] value);
    return {value[62:0], 1'b0} ^ ({64{value[63]}} & CRC_POLY);
  endfunction

  function automatic logic [128*64-1:0] fixup_weights(int codeword);
    logic [128*64-1:0] weights;
    int index;
    for (int d = 0; d < 128; d++) begin
      weights[64*d +: 64] = '0;
    end
    for (int d = 0; d < rs_length(codeword); d++) begin
      index = flit_byte(codeword, d);
      if (index < CRC_BYTE) begin
        weights[64*d +: 64] = crc_xpow(24 * d + 8 * codeword_offset(codeword));
      end else if (index < FEC_BYTE) begin
        weights[64*d +: 64] = crc_xpow(48 + 8 * (index - CRC_BYTE));
      end
    end
    return weights;
  endfunction

  function automatic logic [127:0] crc_field_degrees(int codeword);
    logic [127:0] field;
    int index;
    field = '0;
    for (int d = 0; d < rs_length(codeword); d++) begin
      index = flit_byte(codeword, d);
      field[d] = index >= CRC_BYTE && index < FEC_BYTE;
    end
    return field;
  endfunction

  // Product of a 64-bit weight and an 8-bit error polynomial, reduced: row p selects the pairs (j, q) with
  // x^(q+j) mod P holding x^p, at bit 64j+q
  function automatic logic [64*8*64-1:0] product_masks();
    logic [64*8*64-1:0] rows;
    logic [63:0] column;
    for (int j = 0; j < 8; j++) begin
      column = crc_xpow(j);
      for (int q = 0; q < 64; q++) begin
        for (int p = 0; p < 64; p++) begin
          rows[8*64*p+64*j+q] = column[p];
        end
        column = crc_times_x(column);
      end
    end
    return rows;
  endfunction

  localparam logic [3*128*64-1:0] FIXUP_WEIGHT = {fixup_weights(2), fixup_weights(1), fixup_weights(0)};
  localparam logic [3*128-1:0] CRC_FIELD = {crc_field_degrees(2), crc_field_degrees(1), crc_field_degrees(0)};
  localparam logic [64*8*64-1:0] PRODUCT_MASK = product_masks();

  function automatic logic [63:0] crc_shift(logic [63:0] value, int count);
    logic [63:0] result;
    result = value;
    for (int i = 0; i < count; i++) begin
      result = crc_times_x(result);
    end
    return result;
  endfunction

  localparam logic [63:0] CRC_INITIAL = crc_shift(crc_init_term(), 48);

  // STAGE 3: LOG LOOKUPS
  logic stage3_valid;
  logic [2:0][7:0] log0;
  logic [2:0][7:0] log1;
  logic [2:0] zero0;
  logic [2:0] zero1;
  logic [2:0][7:0] value3;
  logic [63:0] crc3;

  always_ff @(posedge clk) begin
    if (flit_valid) begin
      for (int c = 0; c < 3; c++) begin
        log0[c] <= LOG_TABLE[8*syndrome0[c] +: 8];
        log1[c] <= LOG_TABLE[8*syndrome1[c] +: 8];
        zero0[c] <= syndrome0[c] == 8'd0;
        zero1[c] <= syndrome1[c] == 8'd0;
      end
      value3 <= syndrome0;
      crc3 <= crc_sum ^ CRC_INITIAL;
    end
  end

  // STAGE 4: LOCATION AND VALUE
  logic stage4_valid;
  logic [2:0][6:0] degree4;
  logic [2:0][7:0] value4;
  logic [2:0] correct4;
  logic [2:0] fail4;
  logic [63:0] crc4;

  logic [2:0] in_range;

  for (genvar c = 0; c < 3; c++) begin : gen_location
    localparam logic [7:0] LENGTH = 8'(rs_length(c));
    logic [8:0] difference;
    logic [7:0] degree;

    assign difference = {1'b0, log1[c]} - {1'b0, log0[c]};
    assign degree = difference[8] ? difference[7:0] - 8'd1 : difference[7:0];
    assign in_range[c] = degree < LENGTH;

    always_ff @(posedge clk) begin
      if (stage3_valid) begin
        degree4[c] <= degree[6:0];
        correct4[c] <= ~zero0[c] & ~zero1[c] & in_range[c];
        fail4[c] <= (zero0[c] ^ zero1[c]) | (~zero0[c] & ~zero1[c] & ~in_range[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      value4 <= value3;
      crc4 <= crc3;
    end
  end

  // STAGE 5: CORRECTION AND FIX-UP WEIGHTS
  logic stage5_valid;
  logic [2:0][63:0] weight5;
  logic [2:0][7:0] error5;
  logic [2:0] correct5;
  logic [2:0] fail5;
  logic [63:0] crc5;

  logic [255:0] byte_hit;
  logic [2:0][63:0] weight;
  logic [2:0][7:0] error_poly;

  // The three codewords cover every flit byte once
  for (genvar c = 0; c < 3; c++) begin : gen_correction
    logic [6:0] degree;
    logic [7:0] value;
    logic [7:0] reversed;

    for (genvar d = 0; d < rs_length(c); d++) begin : gen_degree
      assign byte_hit[flit_byte(c, d)] = correct4[c] & (degree == 7'(d));
    end

    assign degree = degree4[c];
    assign value = value4[c];
    assign weight[c] = correct4[c] ? FIXUP_WEIGHT[64*(128*c+int'(degree)) +: 64] : 64'd0;

    for (genvar j = 0; j < 8; j++) begin : gen_bit
      assign reversed[j] = value[7-j];
    end

    // A mask in place of a bit select, since synthesis turned the select into a table whose read port took over
    // the degree register
    assign error_poly[c] = |(CRC_FIELD[128*c +: 128] & (128'd1 << degree)) ? value : reversed;
  end

  always_ff @(posedge clk) begin
    if (stage4_valid) begin
      correction_byte <= byte_hit;
      correction_value <= value4;
      weight5 <= weight;
      error5 <= error_poly;
      correct5 <= correct4;
      fail5 <= fail4;
      crc5 <= crc4;
    end
  end

  // STAGE 6: FIX-UP PRODUCT
  logic stage6_valid;
  logic [63:0] residual6;
  logic [2:0] correct6;
  logic [2:0] fail6;

  logic [63:0] residual;
  logic [8*64-1:0] products;
  logic [23:0] error_bits;

  assign error_bits = error5;

  always_comb begin
    products = '0;
    for (int c = 0; c < 3; c++) begin
      for (int j = 0; j < 8; j++) begin
        products[64*j +: 64] ^= weight5[c] & {64{error_bits[8*c+j]}};
      end
    end
    for (int p = 0; p < 64; p++) begin
      residual[p] = crc5[p] ^ (^(products & PRODUCT_MASK[8*64*p +: 8*64]));
    end
  end

  always_ff @(posedge clk) begin
    if (stage5_valid) begin
      residual6 <= residual;
      correct6 <= correct5;
      fail6 <= fail5;
    end
  end

  // STAGE 7: VERDICT
  logic crc_match;

  assign crc_match = residual6 == 64'd0;

  always_ff @(posedge clk) begin
    if (stage6_valid) begin
      codeword_corrected <= correct6;
      codeword_failed <= fail6;
      if (|fail6) begin
        verdict <= VERDICT_UNCORRECTABLE;
      end else if (~crc_match) begin
        verdict <= VERDICT_CRC_ERROR;
      end else if (|correct6) begin
        verdict <= VERDICT_CORRECTED;
      end else begin
        verdict <= VERDICT_CLEAN;
      end
    end
  end

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
      verdict_valid <= 1'b0;
    end else begin
      stage3_valid <= flit_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
      verdict_valid <= stage6_valid;
    end
  end

  assign busy = stage3_valid | stage4_valid | stage5_valid | stage6_valid | verdict_valid;

endmodule
