// Replay history of the last 128 payload flits, with the ACK window, the replay queue and the replay timer.
module replay_history
  import mousehole_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // CONFIGURATION
  input  logic [15:0]         replay_timeout,

  // LINK MESSAGES FROM THE RECEIVE SIDE
  input  link_message_t       link_message,
  input  logic                link_valid,
  output logic                link_pop,
  output logic                send_ack,
  output logic                send_nak,
  output logic [SEQ_BITS-1:0] send_seq,

  // WINDOW
  input  logic                reserve,
  output logic [SEQ_BITS-1:0] next_seq,
  output logic                window_full,

  // REPLAY QUEUE
  output logic                replay_valid,
  output logic [SEQ_BITS-1:0] replay_seq,
  input  logic                replay_pop,

  // HISTORY WRITE, PAYLOAD BEATS BEFORE INJECTION
  input  logic                write_valid,
  input  logic [1:0]          write_beat,
  input  logic [6:0]          write_seq,
  input  logic [511:0]        write_data,

  // HISTORY READ, ONE CYCLE AHEAD OF THE INJECTOR
  input  logic                read_valid,
  input  logic [1:0]          read_beat,
  input  logic [6:0]          read_seq,
  output logic [511:0]        bank0_data,
  output logic [511:0]        bank1_data,

  // ACK REFRESH OF BEAT 3
  input  logic                refresh_load,
  input  logic                refresh_ackv,
  input  logic [SEQ_BITS-1:0] refresh_ack,
  output logic [SEAL_BITS-1:0] refresh,

  // STATUS
  output logic                busy
);

  localparam int QUEUE = 4;

  // Beat 3 change of each of the eleven ACK bits, ackv first
  function automatic logic [11*SEAL_BITS-1:0] ack_columns();
    logic [11*SEAL_BITS-1:0] columns;
    for (int k = 0; k < 11; k++) begin
      columns[SEAL_BITS*k +: SEAL_BITS] = dlp_column(DLP_ACK_VALID + k);
    end
    return columns;
  endfunction

  localparam logic [11*SEAL_BITS-1:0] ACK_COLUMNS = ack_columns();

  // LINK MESSAGES
  // Every message is taken in the cycle it is offered and acted on from a register.
  logic                message_valid;
  link_message_t       message;
  logic                partner_ack;
  logic                partner_nak;

  assign link_pop = link_valid && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      message_valid <= 1'b0;
      message <= '0;
    end else begin
      message_valid <= link_valid;
      message <= link_message;
    end
  end

  assign partner_ack = message_valid && (message.kind == LINK_PARTNER_ACK);
  assign partner_nak = message_valid && (message.kind == LINK_PARTNER_NAK);
  assign send_ack = message_valid && (message.kind == LINK_SEND_ACK);
  assign send_nak = message_valid && (message.kind == LINK_SEND_NAK);
  assign send_seq = message.seq;

  // WINDOW
  // The window runs from the oldest unacknowledged flit to the next sequence number, which a payload flit takes at
  // its reservation. The window size and the place of the next message in it are registered. The incoming number
  // is compared with both ends of the window of the next cycle at once, since it arrives late from the crossing.
  logic [SEQ_BITS-1:0] oldest;
  logic [SEQ_BITS-1:0] outstanding;
  logic                message_in_window;
  logic                message_at_oldest;
  logic                ack_progress;
  logic [SEQ_BITS-1:0] outstanding_kept;
  logic [SEQ_BITS-1:0] outstanding_next;
  logic [SEQ_BITS-1:0] oldest_after;
  logic [1:0][SEQ_BITS-1:0] window_end;   // without and with a reservation
  logic [1:0]          window_wraps;
  logic                incoming_from_oldest;
  logic [1:0]          incoming_before_end;
  logic [1:0]          incoming_in_window;

  assign ack_progress = partner_ack && message_in_window;
  assign window_full = outstanding >= SEQ_BITS'(WINDOW);

  always_comb begin
    if (ack_progress) begin
      outstanding_kept = next_seq - message.seq - SEQ_BITS'(1);
      oldest_after = message.seq + SEQ_BITS'(1);
    end else begin
      outstanding_kept = outstanding;
      oldest_after = oldest;
    end
    outstanding_next = outstanding_kept + SEQ_BITS'(reserve);

    // window from oldest_after up to window_end, which may wrap past zero
    incoming_from_oldest = link_message.seq >= oldest_after;
    for (int step = 0; step < 2; step++) begin
      window_end[step] = next_seq + SEQ_BITS'(step);
      window_wraps[step] = oldest_after > window_end[step];
      incoming_before_end[step] = link_message.seq < window_end[step];
      incoming_in_window[step] = window_wraps[step] ? (incoming_from_oldest || incoming_before_end[step])
                                                    : (incoming_from_oldest && incoming_before_end[step]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_seq <= '0;
      oldest <= '0;
      outstanding <= '0;
      message_in_window <= 1'b0;
      message_at_oldest <= 1'b1;
    end else begin
      if (reserve) next_seq <= next_seq + SEQ_BITS'(1);
      oldest <= oldest_after;
      outstanding <= outstanding_next;
      message_in_window <= incoming_in_window[reserve];
      message_at_oldest <= link_message.seq == oldest_after;
    end
  end

  // REPLAY TIMER
  // The register holds the count of the next cycle, so the firing test is one compare.
  logic [15:0] timer_ahead;
  logic        timer_fire;

  assign timer_fire = (replay_timeout != 16'd0) && (outstanding != '0) && !ack_progress
                   && (timer_ahead >= replay_timeout);

  always_ff @(posedge clk) begin
    if (rst) begin
      timer_ahead <= 16'd1;
    end else if ((replay_timeout == 16'd0) || (outstanding == '0) || ack_progress || timer_fire) begin
      timer_ahead <= 16'd1;
    end else begin
      timer_ahead <= timer_ahead + 16'd1;
    end
  end

  // REPLAY QUEUE
  // Oldest entry first. In one cycle the head may leave for its replay, and then either an ACK drops the entries
  // that it releases, or a NAK and the timer add numbers that are not queued yet while there is room. An ACK that
  // releases flits comes alone and stops the timer, so releases and additions never meet.
  //
  // Each entry carries its comparisons with the message and the oldest number of the next cycle, made a cycle ahead
  // against the incoming message. Its place after the ACKed number is found from the message register instead,
  // since the incoming number comes late from the crossing and the compare is deep. Entries and an ACK that
  // releases flits lie in a window of at most 128, so an entry comes after the ACK when their distance is 1 to 127.
  typedef struct packed {
    logic [SEQ_BITS-1:0] seq;
    logic                same_nak;     // equal to the message's number
    logic                same_oldest;  // equal to the oldest number
  } entry_t;

  function automatic entry_t tag_entry(logic [SEQ_BITS-1:0] seq, logic [SEQ_BITS-1:0] incoming,
                                       logic [SEQ_BITS-1:0] oldest_number);
    entry_t entry;
    entry.seq = seq;
    entry.same_nak = seq == incoming;
    entry.same_oldest = seq == oldest_number;
    return entry;
  endfunction

  function automatic logic after_message(logic [SEQ_BITS-1:0] seq, logic [SEQ_BITS-1:0] message_seq);
    logic [SEQ_BITS-1:0] distance;
    distance = seq - message_seq;
    return (distance[SEQ_BITS-1:7] == '0) && (distance[6:0] != 7'd0);
  endfunction

  // Numbers that can enter a place: the four entries, the NAKed number and the oldest number
  localparam int SOURCES = QUEUE + 2;
  localparam int SOURCE_NAK = QUEUE;
  localparam int SOURCE_OLDEST = QUEUE + 1;

  entry_t [QUEUE-1:0]                  queue;
  logic [QUEUE-1:0]                    filled;       // entries 0 to n-1
  entry_t [SOURCES-1:0]                source_tagged;
  logic [1:0][QUEUE-1:0][SOURCES-1:0]  source_of;    // one-hot, without and with a pop
  logic [QUEUE-1:0][SOURCES-1:0]       source_chosen;
  logic [SOURCES-1:0]                  place_sources;
  entry_t [QUEUE-1:0]                  queue_next;
  logic [1:0][QUEUE-1:0]               filled_outcome;
  logic [QUEUE-1:0][SOURCES-1:0]       after_pop;
  logic [QUEUE-1:0]                    filled_after_pop;
  logic [QUEUE-1:0]                    later_after_pop;
  logic [QUEUE-1:0]                    nak_after_pop;
  logic [QUEUE-1:0]                    oldest_after_pop;
  logic [QUEUE-1:0]                    kept;
  logic [QUEUE-1:0][1:0]               kept_before;  // kept entries ahead of entry i
  logic [2:0]                          kept_total;
  logic [QUEUE-1:0][SOURCES-1:0]       compacted;
  logic [QUEUE-1:0][SOURCES-1:0]       pushed;
  logic [QUEUE-1:0]                    filled_compacted;
  logic                                nak_present;
  logic                                timer_present;
  logic                                push_nak;
  logic                                push_timer;
  logic [QUEUE-1:0]                    nak_place;
  logic [QUEUE-1:0]                    filled_after_nak;
  logic [QUEUE-1:0]                    timer_place;

  // The source of each place is chosen from flops for both outcomes of the replay choice, and the choice selects
  // one. The incoming number, which comes later, tags the six sources, and each place takes its tags by one AND-OR.
  always_comb begin
    for (int i = 0; i < QUEUE; i++) begin
      source_tagged[i] = tag_entry(queue[i].seq, link_message.seq, oldest_after);
    end
    source_tagged[SOURCE_NAK] = tag_entry(message.seq, link_message.seq, oldest_after);
    source_tagged[SOURCE_OLDEST] = tag_entry(oldest, link_message.seq, oldest_after);

    for (int outcome = 0; outcome < 2; outcome++) begin
      // head leaves
      for (int i = 0; i < QUEUE; i++) begin
        after_pop[i] = SOURCES'(1) << i;
        later_after_pop[i] = after_message(queue[i].seq, message.seq);
        nak_after_pop[i] = queue[i].same_nak;
        oldest_after_pop[i] = queue[i].same_oldest;
      end
      filled_after_pop = filled;
      if (outcome == 1) begin
        for (int i = 0; i < QUEUE - 1; i++) begin
          after_pop[i] = SOURCES'(1) << (i + 1);
          later_after_pop[i] = after_message(queue[i + 1].seq, message.seq);
          nak_after_pop[i] = queue[i + 1].same_nak;
          oldest_after_pop[i] = queue[i + 1].same_oldest;
        end
        filled_after_pop = {1'b0, filled[QUEUE-1:1]};
      end

      // entries after the ACKed number move up in order
      kept = filled_after_pop & later_after_pop;
      kept_total = 3'd0;
      for (int i = 0; i < QUEUE; i++) begin
        kept_before[i] = kept_total[1:0];
        kept_total = kept_total + 3'(kept[i]);
      end
      compacted = '0;
      for (int place = 0; place < QUEUE; place++) begin
        for (int i = place; i < QUEUE; i++) begin
          if (kept[i] && (kept_before[i] == 2'(place))) compacted[place] = compacted[place] | after_pop[i];
        end
      end
      for (int i = 0; i < QUEUE; i++) begin
        filled_compacted[i] = kept_total > 3'(i);
      end

      // NAK of a flit in the window, then a timed replay of the oldest one, each in the first free place
      nak_present = |(nak_after_pop & filled_after_pop);
      timer_present = |(oldest_after_pop & filled_after_pop);
      push_nak = partner_nak && message_in_window && !nak_present && !filled_after_pop[QUEUE-1];
      nak_place = ~filled_after_pop & {filled_after_pop[QUEUE-2:0], 1'b1};
      filled_after_nak = push_nak ? {filled_after_pop[QUEUE-2:0], 1'b1} : filled_after_pop;
      push_timer = timer_fire && !timer_present && !(push_nak && message_at_oldest)
                && !filled_after_nak[QUEUE-1];
      timer_place = ~filled_after_nak & {filled_after_nak[QUEUE-2:0], 1'b1};

      pushed = after_pop;
      if (ack_progress) begin
        source_of[outcome] = compacted;
        filled_outcome[outcome] = filled_compacted;
      end else begin
        for (int i = 0; i < QUEUE; i++) begin
          if (push_nak && nak_place[i]) pushed[i] = SOURCES'(1) << SOURCE_NAK;
          if (push_timer && timer_place[i]) pushed[i] = SOURCES'(1) << SOURCE_OLDEST;
        end
        source_of[outcome] = pushed;
        filled_outcome[outcome] = push_timer ? {filled_after_nak[QUEUE-2:0], 1'b1} : filled_after_nak;
      end
    end

    source_chosen = source_of[replay_pop];
    for (int i = 0; i < QUEUE; i++) begin
      place_sources = source_chosen[i];
      queue_next[i] = '0;
      for (int k = 0; k < SOURCES; k++) begin
        if (place_sources[k]) queue_next[i] = queue_next[i] | source_tagged[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue <= '0;
      filled <= '0;
    end else begin
      queue <= queue_next;
      filled <= filled_outcome[replay_pop];
    end
  end

  assign replay_valid = filled[0];
  assign replay_seq = queue[0].seq;

  // HISTORY MACROS
  // Bank 0 holds beats 0 and 1, bank 1 beats 2 and 3, at address {seq[6:0], beat[0]}. The slot pipeline never
  // reads and writes one bank in the same cycle.
  logic       bank0_write;
  logic       bank1_write;
  logic       bank0_enable;
  logic       bank1_enable;
  logic [7:0] bank0_address;
  logic [7:0] bank1_address;

  assign bank0_write = write_valid && !write_beat[1];
  assign bank1_write = write_valid && write_beat[1];
  assign bank0_enable = bank0_write || (read_valid && !read_beat[1]);
  assign bank1_enable = bank1_write || (read_valid && read_beat[1]);
  assign bank0_address = bank0_write ? {write_seq, write_beat[0]} : {read_seq, read_beat[0]};
  assign bank1_address = bank1_write ? {write_seq, write_beat[0]} : {read_seq, read_beat[0]};

  sram_256x128 u_bank0_slice0 (
    .clk       (clk),
    .enable    (bank0_enable),
    .write     (bank0_write),
    .address   (bank0_address),
    .write_data(write_data[127:0]),
    .read_data (bank0_data[127:0])
  );

  sram_256x128 u_bank0_slice1 (
    .clk       (clk),
    .enable    (bank0_enable),
    .write     (bank0_write),
    .address   (bank0_address),
    .write_data(write_data[255:128]),
    .read_data (bank0_data[255:128])
  );

  sram_256x128 u_bank0_slice2 (
    .clk       (clk),
    .enable    (bank0_enable),
    .write     (bank0_write),
    .address   (bank0_address),
    .write_data(write_data[383:256]),
    .read_data (bank0_data[383:256])
  );

  sram_256x128 u_bank0_slice3 (
    .clk       (clk),
    .enable    (bank0_enable),
    .write     (bank0_write),
    .address   (bank0_address),
    .write_data(write_data[511:384]),
    .read_data (bank0_data[511:384])
  );

  sram_256x128 u_bank1_slice0 (
    .clk       (clk),
    .enable    (bank1_enable),
    .write     (bank1_write),
    .address   (bank1_address),
    .write_data(write_data[127:0]),
    .read_data (bank1_data[127:0])
  );

  sram_256x128 u_bank1_slice1 (
    .clk       (clk),
    .enable    (bank1_enable),
    .write     (bank1_write),
    .address   (bank1_address),
    .write_data(write_data[255:128]),
    .read_data (bank1_data[255:128])
  );

  sram_256x128 u_bank1_slice2 (
    .clk       (clk),
    .enable    (bank1_enable),
    .write     (bank1_write),
    .address   (bank1_address),
    .write_data(write_data[383:256]),
    .read_data (bank1_data[383:256])
  );

  sram_256x128 u_bank1_slice3 (
    .clk       (clk),
    .enable    (bank1_enable),
    .write     (bank1_write),
    .address   (bank1_address),
    .write_data(write_data[511:384]),
    .read_data (bank1_data[511:384])
  );

  // ACK REFRESH
  // Beat 3 is encoded and stored with its ACK fields clear, so the change to XOR in is the sum of the columns of the
  // ACK bits that the flit carries. The register holds it only in the cycle of beat 3 and is zero otherwise.
  logic [10:0]          ack_field;
  logic [SEAL_BITS-1:0] refresh_next;

  always_comb begin
    ack_field = {refresh_ack, refresh_ackv};
    refresh_next = '0;
    for (int k = 0; k < 11; k++) begin
      if (ack_field[k]) refresh_next = refresh_next ^ ACK_COLUMNS[SEAL_BITS*k +: SEAL_BITS];
    end
  end

  // No reset. refresh_load is low after the first edge of a reset, which lasts at least two cycles, so the
  // register is clear by its end.
  always_ff @(posedge clk) begin
    refresh <= refresh_load ? refresh_next : '0;
  end

  assign busy = message_valid;

endmodule
