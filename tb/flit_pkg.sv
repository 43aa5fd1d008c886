// Flit format, CRC-64, Reed-Solomon and DLP arithmetic of the testbench, written from the plan.
package flit_pkg;

  // FLIT FORMAT
  // Byte i of a flit sits in bits 8i+7:8i, so beat b is bits 512b+511:512b.
  typedef logic [2047:0] flit_t;

  localparam int FLIT_BYTES = 256;
  localparam int TLP_BYTES = 236;
  localparam int DLP_FIRST = 236;
  localparam int CRC_FIRST = 242;
  localparam int FEC_FIRST = 250;
  localparam int CRC_BITS_COVERED = 1936;
  localparam logic [63:0] CRC_POLYNOMIAL = 64'h1B;
  localparam logic [8:0] FIELD_POLYNOMIAL = 9'h11D;

  localparam logic [1:0] TYPE_PAYLOAD = 2'd0;
  localparam logic [1:0] TYPE_NOP = 2'd1;

  localparam logic [1:0] VERDICT_CLEAN = 2'd0;
  localparam logic [1:0] VERDICT_CORRECTED = 2'd1;
  localparam logic [1:0] VERDICT_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] VERDICT_CRC_ERROR = 2'd3;

  typedef struct packed {
    logic [13:0] reserved;
    logic [9:0] nak;
    logic nak_valid;
    logic [9:0] ack;
    logic ack_valid;
    logic [9:0] seq;
    logic [1:0] kind;
  } dlp_t;

  typedef struct {
    logic [1:0] verdict;
    logic [2:0] corrected;
    logic [2:0] failed;
    logic crc_ok;
    flit_t data;
  } decode_t;

  function automatic logic [7:0] get_byte(flit_t flit, int index);
    /*verilator no_inline_task*/
    return flit[8*index+:8];
  endfunction

  function automatic flit_t set_byte(flit_t flit, int index, logic [7:0] value);
    /*verilator no_inline_task*/
    flit_t result;
    result = flit;
    result[8*index+:8] = value;
    return result;
  endfunction

  // DLP FIELDS
  function automatic dlp_t get_dlp(flit_t flit);
    /*verilator no_inline_task*/
    return dlp_t'(flit[8*DLP_FIRST+:48]);
  endfunction

  function automatic flit_t set_dlp(flit_t flit, dlp_t dlp);
    /*verilator no_inline_task*/
    flit_t result;
    result = flit;
    result[8*DLP_FIRST+:48] = 48'(dlp);
    return result;
  endfunction

  function automatic string dlp_text(dlp_t dlp);
    /*verilator no_inline_task*/
    return $sformatf("type %0d seq %0d ack %0d/%0d nak %0d/%0d rsv %h", dlp.kind, dlp.seq, dlp.ack_valid, dlp.ack,
                     dlp.nak_valid, dlp.nak, dlp.reserved);
  endfunction

  // CRC-64
  // Message bit n is bit n%8 of byte n/8 and enters first for n = 0; the register starts at all ones.
  function automatic logic [63:0] crc_of(flit_t flit);
    /*verilator no_inline_task*/
    logic [63:0] remainder;
    logic feedback;
    remainder = '1;
    for (int n = 0; n < CRC_BITS_COVERED; n++) begin
      feedback = remainder[63] ^ flit[n];
      remainder = {remainder[62:0], 1'b0};
      if (feedback) remainder = remainder ^ CRC_POLYNOMIAL;
    end
    return remainder;
  endfunction

  // Same CRC as a sum of columns x^(64+N-1-n) mod P and the initial term x^N * I(x) mod P
  function automatic logic [63:0] crc_by_columns(flit_t flit);
    /*verilator no_inline_task*/
    logic [63:0] power;
    logic [63:0] sum;
    sum = '0;
    power = 64'd1;
    for (int k = 0; k < 64 + CRC_BITS_COVERED; k++) begin
      if (k >= 64 && flit[64 + CRC_BITS_COVERED - 1 - k]) sum = sum ^ power;
      if (k >= CRC_BITS_COVERED && k < CRC_BITS_COVERED + 64) sum = sum ^ power;
      power = {power[62:0], 1'b0} ^ (power[63] ? CRC_POLYNOMIAL : 64'd0);
    end
    return sum;
  endfunction

  function automatic logic [63:0] get_crc(flit_t flit);
    /*verilator no_inline_task*/
    return flit[8*CRC_FIRST+:64];
  endfunction

  // GALOIS FIELD
  function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
    /*verilator no_inline_task*/
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product = product ^ shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? FIELD_POLYNOMIAL[7:0] : 8'd0);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_power(int exponent);
    /*verilator no_inline_task*/
    logic [7:0] value;
    value = 8'd1;
    for (int i = 0; i < exponent % 255; i++) value = gf_multiply(value, 8'd2);
    return value;
  endfunction

  function automatic int gf_log(logic [7:0] value);
    /*verilator no_inline_task*/
    logic [7:0] power;
    power = 8'd1;
    for (int i = 0; i < 255; i++) begin
      if (power == value) return i;
      power = gf_multiply(power, 8'd2);
    end
    return -1;
  endfunction

  function automatic logic [7:0] gf_inverse(logic [7:0] value);
    /*verilator no_inline_task*/
    return gf_power(255 - gf_log(value));
  endfunction

  // REED-SOLOMON CODEWORDS
  // Byte i is in codeword i%3 at degree (255-i)/3; the check bytes are degrees 0 and 1.
  function automatic int codeword_length(int codeword);
    /*verilator no_inline_task*/
    return codeword == 0 ? 86 : 85;
  endfunction

  function automatic int byte_at_degree(int codeword, int degree);
    /*verilator no_inline_task*/
    return 255 - ((255 - codeword) % 3) - 3 * degree;
  endfunction

  function automatic void syndromes(flit_t flit, int codeword, output logic [7:0] s0, output logic [7:0] s1);
    /*verilator no_inline_task*/
    logic [7:0] symbol;
    s0 = '0;
    s1 = '0;
    for (int degree = codeword_length(codeword) - 1; degree >= 0; degree--) begin
      symbol = get_byte(flit, byte_at_degree(codeword, degree));
      s0 = s0 ^ symbol;
      s1 = gf_multiply(s1, 8'd2) ^ symbol;
    end
  endfunction

  // Check bytes p0 (degree 0) and p1 (degree 1) make c(1) = c(alpha) = 0
  function automatic flit_t rs_encode(flit_t flit);
    /*verilator no_inline_task*/
    flit_t result;
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] p0;
    logic [7:0] p1;
    result = flit;
    for (int codeword = 0; codeword < 3; codeword++) begin
      result = set_byte(result, byte_at_degree(codeword, 0), 8'd0);
      result = set_byte(result, byte_at_degree(codeword, 1), 8'd0);
      syndromes(result, codeword, a0, a1);
      p1 = gf_multiply(a0 ^ a1, gf_inverse(8'd3));
      p0 = a0 ^ p1;
      result = set_byte(result, byte_at_degree(codeword, 0), p0);
      result = set_byte(result, byte_at_degree(codeword, 1), p1);
    end
    return result;
  endfunction

  // Check bytes as the remainder of x^2 D(x) by g(x) = x^2 + 3x + 2, for the self-test
  function automatic flit_t rs_encode_by_division(flit_t flit);
    /*verilator no_inline_task*/
    flit_t result;
    logic [7:0] r1;
    logic [7:0] r0;
    logic [7:0] feedback;
    result = flit;
    for (int codeword = 0; codeword < 3; codeword++) begin
      r1 = '0;
      r0 = '0;
      for (int degree = codeword_length(codeword) - 1; degree >= 2; degree--) begin
        feedback = get_byte(flit, byte_at_degree(codeword, degree)) ^ r1;
        r1 = r0 ^ gf_multiply(feedback, 8'd3);
        r0 = gf_multiply(feedback, 8'd2);
      end
      result = set_byte(result, byte_at_degree(codeword, 1), r1);
      result = set_byte(result, byte_at_degree(codeword, 0), r0);
    end
    return result;
  endfunction

  // CRC, then check bytes
  function automatic flit_t seal(flit_t flit);
    /*verilator no_inline_task*/
    flit_t result;
    result = flit;
    result[8*CRC_FIRST+:64] = crc_of(result);
    return rs_encode(result);
  endfunction

  // DECODER
  function automatic decode_t decode(flit_t flit);
    /*verilator no_inline_task*/
    decode_t outcome;
    logic [7:0] s0;
    logic [7:0] s1;
    int degree;
    int position;
    outcome.data = flit;
    outcome.corrected = '0;
    outcome.failed = '0;
    for (int codeword = 0; codeword < 3; codeword++) begin
      syndromes(flit, codeword, s0, s1);
      if (s0 == 0 && s1 == 0) continue;
      if (s0 == 0 || s1 == 0) begin
        outcome.failed[codeword] = 1'b1;
        continue;
      end
      degree = (gf_log(s1) - gf_log(s0) + 255) % 255;
      if (degree >= codeword_length(codeword)) begin
        outcome.failed[codeword] = 1'b1;
        continue;
      end
      position = byte_at_degree(codeword, degree);
      outcome.data = set_byte(outcome.data, position, get_byte(outcome.data, position) ^ s0);
      outcome.corrected[codeword] = 1'b1;
    end
    outcome.crc_ok = crc_of(outcome.data) == get_crc(outcome.data);
    if (outcome.failed != 0) outcome.verdict = VERDICT_UNCORRECTABLE;
    else if (!outcome.crc_ok) outcome.verdict = VERDICT_CRC_ERROR;
    else if (outcome.corrected != 0) outcome.verdict = VERDICT_CORRECTED;
    else outcome.verdict = VERDICT_CLEAN;
    return outcome;
  endfunction

  function automatic logic good(logic [1:0] verdict);
    /*verilator no_inline_task*/
    return verdict == VERDICT_CLEAN || verdict == VERDICT_CORRECTED;
  endfunction

  // A pattern is uncorrectable when one codeword holds two or more non-zero symbols
  function automatic logic pattern_uncorrectable(flit_t pattern);
    /*verilator no_inline_task*/
    int symbols [3];
    symbols = '{0, 0, 0};
    for (int i = 0; i < FLIT_BYTES; i++) begin
      if (get_byte(pattern, i) != 0) symbols[i%3]++;
    end
    return symbols[0] > 1 || symbols[1] > 1 || symbols[2] > 1;
  endfunction

  // FLIT CONSTRUCTION
  function automatic flit_t make_flit(logic [8*TLP_BYTES-1:0] tlp, dlp_t dlp);
    /*verilator no_inline_task*/
    flit_t flit;
    flit = '0;
    flit[8*TLP_BYTES-1:0] = tlp;
    flit = set_dlp(flit, dlp);
    return seal(flit);
  endfunction

  // SEQUENCE ARITHMETIC
  // Distance from a to b modulo 1024
  function automatic int seq_distance(logic [9:0] a, logic [9:0] b);
    /*verilator no_inline_task*/
    return int'(10'(b - a));
  endfunction

  // SELF-TEST
  // Returns the number of failures over a few fixed and random flits.
  function automatic int self_test(int seed);
    /*verilator no_inline_task*/
    int failures;
    flit_t flit;
    flit_t corrupted;
    decode_t outcome;
    int position;
    int other;
    logic [7:0] value;
    failures = 0;
    if (gf_multiply(8'h80, 8'd2) != 8'h1D) failures++;
    if (gf_multiply(gf_inverse(8'd3), 8'd3) != 8'd1) failures++;
    for (int trial = 0; trial < 8; trial++) begin
      flit = '0;
      for (int i = 0; i < CRC_FIRST; i++) flit = set_byte(flit, i, 8'($urandom(seed + trial * 977 + i)));
      if (trial == 0) flit = '0;
      if (trial == 1) flit[8*TLP_BYTES-1:0] = '1;
      if (crc_of(flit) != crc_by_columns(flit)) failures++;
      flit = seal(flit);
      if (rs_encode(flit) != rs_encode_by_division(flit)) failures++;
      outcome = decode(flit);
      if (outcome.verdict != VERDICT_CLEAN) failures++;

      position = (trial * 37 + 11) % FLIT_BYTES;
      value = 8'(trial * 29 + 1);
      corrupted = set_byte(flit, position, get_byte(flit, position) ^ value);
      outcome = decode(corrupted);
      if (outcome.verdict != VERDICT_CORRECTED || outcome.data != flit) failures++;

      other = (position + 3 * (trial + 1)) % FLIT_BYTES;
      corrupted = set_byte(corrupted, other, get_byte(corrupted, other) ^ 8'h5A);
      outcome = decode(corrupted);
      if (outcome.verdict != VERDICT_UNCORRECTABLE && outcome.verdict != VERDICT_CRC_ERROR) failures++;

      corrupted = flit;
      corrupted = set_byte(corrupted, 5, get_byte(corrupted, 5) ^ 8'h01);
      corrupted = rs_encode(corrupted);
      outcome = decode(corrupted);
      if (outcome.verdict != VERDICT_CRC_ERROR) failures++;
    end
    return failures;
  endfunction

endpackage
