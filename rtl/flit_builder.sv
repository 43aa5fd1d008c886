// Packs the host byte stream into flit beats by 32-bit words and stamps the sequence number of beat 3.
module flit_builder
  import mousehole_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // HOST BEATS
  input  logic         accept,
  input  logic         beat_valid,
  input  logic [511:0] beat_data,

  // STREAM POSITION
  input  logic [9:0]   flit_seq,
  output logic         next_completes,
  output logic         later_completes,

  // BEATS TO THE ENCODER
  output logic         body_valid,
  output logic [1:0]   body_index,
  output logic [511:0] body_data,
  output logic         tail_valid,
  output logic [351:0] tail_tlp,
  output logic [9:0]   tail_seq,

  // STATUS
  output logic         busy
);

  // A flit takes 59 words of the stream, so all its beats start at the same word offset of their host
  // beats, and the next flit starts 11 words further on. A host beat completes one flit beat, or
  // beat 2 and beat 3 together when the flit starts at word 1 to 5.
  localparam int WORDS = 16;
  localparam int TAIL_WORDS = 11;

  // STREAM POSITION AT ACCEPTANCE
  logic [3:0] offset;
  logic [1:0] next_beat;
  logic       offset_early;
  logic       completes;
  logic       both_complete;

  always_comb begin
    offset_early = (offset >= 4'd1) && (offset <= 4'd5);
    both_complete = (next_beat == 2'd2) && offset_early;
    completes = (next_beat == 2'd3) || both_complete;
  end

  assign next_completes = completes;
  assign later_completes = !completes && ((next_beat == 2'd2) || ((next_beat == 2'd1) && offset_early));

  always_ff @(posedge clk) begin
    if (rst) begin
      offset <= 4'd0;
      next_beat <= 2'd0;
    end else if (accept) begin
      if (completes) begin
        offset <= offset + 4'(TAIL_WORDS);
        next_beat <= 2'd0;
      end else begin
        next_beat <= next_beat + 2'd1;
      end
    end
  end

  // Control of the beat in the input register, captured with it
  logic [3:0] offset_0;
  logic [1:0] beat_0;
  logic       completes_0;
  logic       both_0;
  logic [9:0] seq_0;

  always_ff @(posedge clk) begin
    if (accept) begin
      offset_0 <= offset;
      beat_0 <= next_beat;
      completes_0 <= completes;
      both_0 <= both_complete;
      seq_0 <= flit_seq;
    end
  end

  // STAGE 1: WORD ROTATOR
  // Word w of the rotated beat is word (w + offset) mod 16 of the host beat.
  logic [511:0] rotated_next;

  always_comb begin
    rotated_next = beat_data;
    if (offset_0[3]) rotated_next = {rotated_next[255:0], rotated_next[511:256]};
    if (offset_0[2]) rotated_next = {rotated_next[127:0], rotated_next[511:128]};
    if (offset_0[1]) rotated_next = {rotated_next[63:0], rotated_next[511:64]};
    if (offset_0[0]) rotated_next = {rotated_next[31:0], rotated_next[511:32]};
  end

  logic         valid_1;
  logic [511:0] rotated;
  logic [3:0]   offset_1;
  logic [1:0]   beat_1;
  logic         completes_1;
  logic         both_1;
  logic [9:0]   seq_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      rotated <= rotated_next;
      offset_1 <= offset_0;
      beat_1 <= beat_0;
      completes_1 <= completes_0;
      both_1 <= both_0;
      seq_1 <= seq_0;
    end
  end

  // STAGE 2: MERGE WITH THE PREVIOUS HOST BEAT
  // A flit beat that starts at word o takes its first 16 - o words from the previous host beat.
  // The previous beat is kept rotated for the offset of the flit that continues in it, so a new
  // flit, 11 words on, only needs a fixed rotation.
  logic [511:0] previous;
  logic [15:0]  from_previous;
  logic [511:0] body_next;
  logic [351:0] tail_next;

  always_comb begin
    for (int word = 0; word < WORDS; word++) begin
      from_previous[word] = (offset_1 != 4'd0) && (5'(word) < 5'd16 - 5'(offset_1));
    end

    for (int word = 0; word < WORDS; word++) begin
      body_next[32*word +: 32] = from_previous[word] ? previous[32*word +: 32] : rotated[32*word +: 32];
    end

    for (int word = 0; word < TAIL_WORDS; word++) begin
      if (from_previous[word] && !both_1) begin
        tail_next[32*word +: 32] = previous[32*word +: 32];
      end else begin
        tail_next[32*word +: 32] = rotated[32*word +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1) begin
      if (completes_1) begin
        previous <= {rotated[32*TAIL_WORDS-1:0], rotated[511:32*TAIL_WORDS]};
      end else begin
        previous <= rotated;
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      body_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      body_valid <= valid_1 && (beat_1 != 2'd3);
      tail_valid <= valid_1 && completes_1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1 && (beat_1 != 2'd3)) begin
      body_index <= beat_1;
      body_data <= body_next;
    end
    if (valid_1 && completes_1) begin
      tail_tlp <= tail_next;
      tail_seq <= seq_1;
    end
  end

  assign busy = beat_valid || valid_1 || body_valid || tail_valid;

endmodule
