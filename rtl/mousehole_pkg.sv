// Constants, field positions and arithmetic of the flit checker.
package mousehole_pkg;

  // SIZING
  localparam int INJECTORS = 2;  // concurrent injection generators, 2 to 6; set from the first synthesis

  // FLIT FORMAT
  localparam int BEAT_BITS = 512;
  localparam int BEAT_BYTES = 64;
  localparam int FLIT_BEATS = 4;
  localparam int FLIT_BYTES = 256;
  localparam int TLP_BYTES = 236;
  localparam int DLP_BYTE = 236;  // bytes 236 to 241
  localparam int CRC_BYTE = 242;  // bytes 242 to 249
  localparam int FEC_BYTE = 250;  // bytes 250 to 255
  localparam int SLICE_BITS = 128;
  localparam int SLICES = BEAT_BITS / SLICE_BITS;

  // SEQUENCE NUMBERS
  localparam int SEQ_BITS = 10;
  localparam int WINDOW = 128;

  // DLP FIELDS, bit offsets in the 48 DLP bits (bit k is bit k%8 of byte 236+k/8)
  localparam int DLP_BITS = 48;
  localparam int DLP_TYPE = 0;  // 2 bits
  localparam int DLP_SEQ = 2;  // 10 bits, payload flits only
  localparam int DLP_ACK_VALID = 12;
  localparam int DLP_ACK_SEQ = 13;  // 10 bits, cumulative ACK
  localparam int DLP_NAK_VALID = 23;
  localparam int DLP_NAK_SEQ = 24;  // 10 bits, NOP flits only
  localparam logic [1:0] FLIT_PAYLOAD = 2'd0;
  localparam logic [1:0] FLIT_NOP = 2'd1;

  // VERDICTS
  localparam logic [1:0] VERDICT_CLEAN = 2'd0;
  localparam logic [1:0] VERDICT_CORRECTED = 2'd1;
  localparam logic [1:0] VERDICT_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] VERDICT_CRC_ERROR = 2'd3;

  // CRC-64, x^64 + x^4 + x^3 + x + 1, over bytes 0 to 241 (1936 bits)
  localparam logic [63:0] CRC_POLY = 64'h0000_0000_0000_001B;
  localparam int CRC_MESSAGE_BITS = 8 * CRC_BYTE;

  // GF(2^8), x^8 + x^4 + x^3 + x^2 + 1, alpha = 2; code generator (x + 1)(x + alpha)
  localparam logic [8:0] GF_POLY = 9'h11D;

  // LINK MESSAGES ACROSS THE CLOCK DOMAINS
  localparam logic [1:0] LINK_PARTNER_ACK = 2'd0;
  localparam logic [1:0] LINK_PARTNER_NAK = 2'd1;
  localparam logic [1:0] LINK_SEND_ACK = 2'd2;
  localparam logic [1:0] LINK_SEND_NAK = 2'd3;

  typedef struct packed {
    logic [1:0] kind;
    logic [SEQ_BITS-1:0] seq;
  } link_message_t;

  // EVENT LOG
  localparam logic [3:0] EVENT_UNCORRECTABLE = 4'd1;
  localparam logic [3:0] EVENT_CRC_ERROR = 4'd2;
  localparam logic [3:0] EVENT_NAK_UNMATCHED = 4'd3;
  localparam logic [3:0] EVENT_NAK_MISSED = 4'd4;
  localparam logic [3:0] EVENT_LOCK_ACQUIRED = 4'd5;
  localparam logic [3:0] EVENT_LOCK_LOST = 4'd6;
  localparam int LOG_DEPTH = 128;

  // COUNTERS, in the order of the COUNTER registers
  localparam int COUNT_TX_PAYLOAD = 0;
  localparam int COUNT_TX_NOP = 1;
  localparam int COUNT_TX_REPLAY = 2;
  localparam int COUNT_TX_INJECT_CORRECTABLE = 3;
  localparam int COUNT_TX_INJECT_UNCORRECTABLE = 4;
  localparam int COUNT_RX_CLEAN = 5;
  localparam int COUNT_RX_CORRECTED = 6;
  localparam int COUNT_RX_UNCORRECTABLE = 7;
  localparam int COUNT_RX_CRC_ERROR = 8;
  localparam int COUNT_RX_NAK_MATCHED = 9;
  localparam int COUNT_RX_NAK_UNMATCHED = 10;
  localparam int COUNT_RX_NAK_MISSED = 11;
  localparam int COUNT_RX_LOCK_LOST = 12;
  localparam int COUNT_LOG_DROPPED = 13;
  localparam int TX_COUNTERS = 5;
  localparam int RX_COUNTERS = 9;  // counters 5 to 13
  localparam int COUNTERS = TX_COUNTERS + RX_COUNTERS;

  // CRC ARITHMETIC
  // x^k mod P as a vector, bit i the coefficient of x^i
  function automatic logic [63:0] crc_xpow(int k);
    logic [63:0] value;
    value = 64'd1;
    for (int step = 0; step < k; step++) begin
      value = {value[62:0], 1'b0} ^ ({64{value[63]}} & CRC_POLY);
    end
    return value;
  endfunction

  // Contribution of message bit n (bit n%8 of byte n/8) to the CRC
  function automatic logic [63:0] crc_column(int n);
    return crc_xpow(64 + CRC_MESSAGE_BITS - 1 - n);
  endfunction

  // Contribution of the all-ones initial value
  function automatic logic [63:0] crc_init_term();
    logic [63:0] value;
    value = 64'd0;
    for (int i = 0; i < 64; i++) begin
      value = value ^ crc_xpow(CRC_MESSAGE_BITS + i);
    end
    return value;
  endfunction

  // GALOIS FIELD ARITHMETIC
  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'd0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product = product ^ shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? GF_POLY[7:0] : 8'd0);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_alpha_pow(int k);
    logic [7:0] value;
    value = 8'd1;
    for (int i = 0; i < (k % 255); i++) begin
      value = gf_mul(value, 8'd2);
    end
    return value;
  endfunction

  // Codeword of flit byte i, and its degree in that codeword's polynomial
  function automatic int rs_codeword(int byte_index);
    return byte_index % 3;
  endfunction

  function automatic int rs_degree(int byte_index);
    return (FLIT_BYTES - 1 - byte_index) / 3;
  endfunction

  function automatic int rs_length(int codeword);
    return codeword == 0 ? 86 : 85;
  endfunction

  // SEALED DLP
  // Bytes 236 to 255 (DLP, CRC, check bytes; bit 0 is DLP bit 0) of a flit whose only non-zero message bytes are
  // the DLP bytes, with crc_constant added to the CRC. With a zero constant this is the change that a DLP change
  // makes to beat 3, and with the initial value term it is beat 3 of a flit with zero TLP bytes.
  localparam int SEAL_BITS = 8 * (FLIT_BYTES - DLP_BYTE);

  function automatic logic [SEAL_BITS-1:0] dlp_seal(logic [DLP_BITS-1:0] dlp, logic [63:0] crc_constant);
    logic [63:0] crc;
    logic [CRC_BYTE-DLP_BYTE+7:0][7:0] message;
    logic [2:0][7:0] sum_zero;
    logic [2:0][7:0] sum_one;
    logic [2:0][7:0] check_high;
    logic [2:0][7:0] check_low;
    logic [7:0] divisor_inverse;
    logic [SEAL_BITS-1:0] sealed;
    int index;

    crc = crc_constant;
    for (int k = 0; k < DLP_BITS; k++) begin
      if (dlp[k]) crc = crc ^ crc_column(8 * DLP_BYTE + k);
    end
    message = {crc, dlp};

    // check bytes r1 = (S0 + S1) / (1 + alpha) and r0 = S0 + r1 over the data part
    sum_zero = '0;
    sum_one = '0;
    for (int k = 0; k < FEC_BYTE - DLP_BYTE; k++) begin
      index = DLP_BYTE + k;
      sum_zero[rs_codeword(index)] = sum_zero[rs_codeword(index)] ^ message[k];
      sum_one[rs_codeword(index)] = sum_one[rs_codeword(index)] ^ gf_mul(message[k], gf_alpha_pow(rs_degree(index)));
    end
    divisor_inverse = 8'd0;
    for (int candidate = 1; candidate < 256; candidate++) begin
      if (gf_mul(8'd3, 8'(candidate)) == 8'd1) divisor_inverse = 8'(candidate);
    end
    for (int codeword = 0; codeword < 3; codeword++) begin
      check_high[codeword] = gf_mul(sum_zero[codeword] ^ sum_one[codeword], divisor_inverse);
      check_low[codeword] = sum_zero[codeword] ^ check_high[codeword];
    end

    sealed = '0;
    sealed[8*(FEC_BYTE-DLP_BYTE)-1:0] = message;
    for (int k = 0; k < FLIT_BYTES - FEC_BYTE; k++) begin
      index = FEC_BYTE + k;
      if (rs_degree(index) == 1) begin
        sealed[8*(FEC_BYTE-DLP_BYTE+k) +: 8] = check_high[rs_codeword(index)];
      end else begin
        sealed[8*(FEC_BYTE-DLP_BYTE+k) +: 8] = check_low[rs_codeword(index)];
      end
    end
    return sealed;
  endfunction

  // Change of beat 3 for DLP bit k alone
  function automatic logic [SEAL_BITS-1:0] dlp_column(int k);
    return dlp_seal(DLP_BITS'(1) << k, 64'd0);
  endfunction

endpackage
