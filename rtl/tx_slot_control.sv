// Transmit slots: reservation, priorities, pacing, host ready, NOP flits and the beat multiplexer ahead of the injector.
module tx_slot_control
  import mousehole_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // CONFIGURATION
  input  logic                 tx_enable,
  input  logic [7:0]           pace_flits,
  input  logic [7:0]           pace_cycles,

  // HOST READY
  input  logic                 host_tx_ready,
  input  logic                 accept,
  input  logic                 next_completes,
  input  logic                 later_completes,
  output logic                 ready_after_idle,
  output logic                 ready_after_accept,

  // WINDOW AND REPLAY QUEUE
  output logic                 reserve,
  input  logic [SEQ_BITS-1:0]  next_seq,
  input  logic                 window_full,
  input  logic                 replay_valid,
  input  logic [SEQ_BITS-1:0]  replay_seq,
  output logic                 replay_pop,
  input  logic                 send_ack,
  input  logic                 send_nak,
  input  logic [SEQ_BITS-1:0]  send_seq,
  input  logic                 link_closed,

  // HISTORY
  output logic                 write_valid,
  output logic [1:0]           write_beat,
  output logic [6:0]           write_seq,
  output logic [511:0]         write_data,
  output logic                 read_valid,
  output logic [1:0]           read_beat,
  output logic [6:0]           read_seq,
  input  logic [511:0]         bank0_data,
  input  logic [511:0]         bank1_data,
  output logic                 refresh_load,
  output logic                 refresh_ackv,
  output logic [SEQ_BITS-1:0]  refresh_ack,
  input  logic [SEAL_BITS-1:0] refresh,

  // FLIT BUFFER AND ENCODED BEAT 3
  output logic [SLICES-1:0][1:0] buffer_beat,   // a copy of the beat select for each 128-bit slice
  input  logic [511:0]         buffer_data,
  input  logic [511:0]         tail_beat,

  // INJECTOR
  output logic                 flit_start,
  output logic [1:0]           flit_kind,
  output logic [SEQ_BITS-1:0]  flit_seq,
  output logic                 beat_valid,
  output logic [1:0]           beat_index,
  output logic [511:0]         beat_data,

  // STATUS
  output logic                 busy
);

  localparam logic [1:0] KIND_PAYLOAD = 2'd0;
  localparam logic [1:0] KIND_NOP = 2'd1;
  localparam logic [1:0] KIND_REPLAY = 2'd2;
  localparam int TAIL_LOW = 8 * (DLP_BYTE - 3 * BEAT_BYTES);
  localparam int NAK_QUEUE = 4;
  localparam logic [4:0] ACK_WAIT = 5'd16;

  // NOP beat 3 without its ACK: the flit type, the CRC initial value, and the columns of the NAK fields
  function automatic logic [11*SEAL_BITS-1:0] nak_columns();
    logic [11*SEAL_BITS-1:0] columns;
    for (int k = 0; k < 11; k++) begin
      columns[SEAL_BITS*k +: SEAL_BITS] = dlp_column(DLP_NAK_VALID + k);
    end
    return columns;
  endfunction

  localparam logic [SEAL_BITS-1:0] NOP_BASE = dlp_seal(DLP_BITS'(FLIT_NOP) << DLP_TYPE, crc_init_term());
  localparam logic [11*SEAL_BITS-1:0] NAK_COLUMNS = nak_columns();

  // SLOT TIMELINE
  // A flit starts in the cycle of flit_start and its beats reach the injector in the four cycles after it. Starts
  // are at least four cycles apart. A payload flit starts three cycles after the cycle in which its completing host
  // beat is accepted, so that its beat 3 meets the parity output; this is the reservation. A replay or NOP flit is
  // chosen one cycle before its start, in a cycle that no reservation can take.
  logic [2:0]          reserved;      // reservation made 1, 2, 3 cycles ago; stage 2 starts now
  logic [SEQ_BITS-1:0] reserved_seq;
  logic                chosen;        // replay or NOP chosen in the previous cycle, starts now
  logic [1:0]          chosen_kind;
  logic                chosen_nak;
  logic                chosen_ack;
  logic                cancel;        // the NOP lost its ACK or NAK to a receive reset
  logic [SEQ_BITS-1:0] chosen_seq;
  logic [1:0]          started;       // starts 1 and 2 cycles ago

  // LINK STATE TO SEND
  logic                ack_valid;
  logic [SEQ_BITS-1:0] ack_seq;
  logic                ack_due;
  logic [4:0]          ack_wait;      // cycles the due ACK has waited for a flit
  logic                ack_overdue;
  logic [NAK_QUEUE-1:0][SEQ_BITS-1:0] nak_queue;
  logic [2:0]          naks_queued;
  logic                nak_due;
  logic [SEQ_BITS-1:0] nak_seq;

  // PACING CREDIT
  logic [9:0]          credit;
  logic [9:0]          credit_ceiling;
  logic [10:0]         credit_grown;
  logic [9:0]          credit_spent;
  logic [11:0]         credit_ahead;
  logic [11:0]         credit_twice_grown;
  logic                pace_now_next;
  logic [10:0]         pace_double;
  logic [9:0]          credit_next;
  logic                pace_now;
  logic                pace_ahead;

  // DECISIONS
  logic                held;
  logic                occupied;
  logic                head_reserved;
  logic                replay_waiting;
  logic                nak_waiting;
  logic                may_start;
  logic                choose_replay;
  logic                choose_nak;
  logic                choose_ack;
  logic                choose;
  logic                slot_ahead;

  assign cancel = (chosen_nak && !nak_due) || (chosen_ack && !ack_valid);
  assign flit_start = (chosen && !cancel) || reserved[2];
  assign flit_kind = reserved[2] ? KIND_PAYLOAD : chosen_kind;
  assign flit_seq = reserved[2] ? reserved_seq : chosen_seq;

  // PACING
  // The credit grows by PACE.flits a cycle up to PACE.cycles + PACE.flits - 1, and a start takes PACE.cycles. A
  // reserved flit starts even when a PACE write has left the credit short, so the credit stops at zero. The
  // comparisons for a start and for no start run side by side and the start only selects.
  always_comb begin
    credit_ceiling = 10'(pace_cycles) + 10'(pace_flits) - 10'd1;
    pace_double = {2'b00, pace_cycles, 1'b0};
    credit_grown = 11'(credit) + 11'(pace_flits);
    credit_spent = 10'(credit_grown - 11'(pace_cycles));
    if (flit_start) begin
      if (credit_grown < 11'(pace_cycles)) begin
        credit_next = 10'd0;
      end else if (11'(credit) >= pace_double) begin
        credit_next = credit_ceiling;
      end else begin
        credit_next = credit_spent;
      end
    end else begin
      if (credit >= 10'(pace_cycles)) begin
        credit_next = credit_ceiling;
      end else begin
        credit_next = credit_grown[9:0];
      end
    end

    // Whether the credit of the cycle after next allows a start, for a start chosen next cycle. It is registered, so
    // the choice waits for no adder. The ceiling never decides it, since it is at least PACE.cycles.
    credit_twice_grown = 12'(credit) + 12'({pace_flits, 1'b0});
    if (flit_start) begin
      if (credit_grown < 11'(pace_cycles)) begin
        pace_now_next = pace_flits >= pace_cycles;
      end else begin
        pace_now_next = credit_twice_grown >= 12'(pace_double);
      end
    end else begin
      pace_now_next = credit_twice_grown >= 12'(pace_cycles);
    end
    pace_now_next = pace_now_next && (pace_flits != 8'd0);

    // credit four cycles on with no start between, for a completing host beat next cycle
    credit_ahead = 12'(credit) + 12'({pace_flits, 2'b00});
    if (flit_start) begin
      pace_ahead = (pace_flits != 8'd0) && (credit_ahead >= 12'(pace_double));
    end else begin
      pace_ahead = (pace_flits != 8'd0) && (credit_ahead >= 12'(pace_cycles));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 10'(pace_cycles);
      pace_now <= 1'b0;
    end else begin
      credit <= credit_next;
      pace_now <= pace_now_next;
    end
  end

  // PRIORITIES
  // A cycle in which a completing host beat may be accepted is held for its reservation, since host_tx_valid comes
  // too late to decide on. A replay waits while its flit holds a reservation. A cancelled NOP still occupies its
  // start cycle, which keeps the cancel off the path of the choice.
  always_comb begin
    held = host_tx_ready && next_completes;
    occupied = chosen || (|reserved) || (|started);
    head_reserved = (|reserved) && (replay_seq == reserved_seq);
    replay_waiting = replay_valid && !head_reserved;
    nak_waiting = nak_due;
    may_start = tx_enable && !held && !occupied && pace_now;
    choose_replay = may_start && replay_waiting;
    choose_nak = may_start && !replay_waiting && nak_waiting;
    choose_ack = may_start && !replay_waiting && !nak_waiting && ack_overdue;
    choose = choose_replay || choose_nak || choose_ack;
  end

  assign replay_pop = choose_replay;
  assign reserve = accept && next_completes;

  // HOST READY
  // A completing beat next cycle starts its flit four cycles on. It is refused while a start falls within three
  // cycles before that, while the pacing credit would be short, while the window is full, and while a replay or a
  // NAK NOP waits for a slot. A host that leaves a completing beat unsent also gives way to an overdue ACK NOP,
  // which the held cycle would otherwise keep out for as long as the host waits. It does so only when the credit
  // would let the NOP start, since a payload flit gets the credit two cycles before an ACK NOP could.
  assign slot_ahead = !choose && !reserved[0] && !reserved[1] && pace_ahead && !window_full
                   && !replay_waiting && !nak_waiting;
  assign ready_after_idle = tx_enable && (!next_completes || (slot_ahead && !(ack_overdue && pace_now_next)));
  assign ready_after_accept = tx_enable && (!later_completes || slot_ahead);

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
      reserved_seq <= '0;
      chosen <= 1'b0;
      chosen_kind <= KIND_PAYLOAD;
      chosen_nak <= 1'b0;
      chosen_ack <= 1'b0;
      chosen_seq <= '0;
      started <= '0;
    end else begin
      reserved <= {reserved[1:0], reserve};
      if (reserve) reserved_seq <= next_seq;
      chosen <= choose;
      chosen_kind <= choose_replay ? KIND_REPLAY : KIND_NOP;
      chosen_nak <= choose_nak;
      chosen_ack <= choose_ack;
      chosen_seq <= choose_replay ? replay_seq : '0;
      started <= {started[0], flit_start};
    end
  end

  // ACK AND NAK TO SEND
  // Every flit carries the ACK as it stands at its start, so any start clears a due ACK. An ACK NOP waits until the
  // ACK has been due for ACK_WAIT cycles, so that a payload flit from a sending host carries the ACK instead and the
  // partner's stream of ACK requests does not take the payload slots. A receive reset restarts the sequence that
  // the ACK and NAK requests count in, and its flush closes the crossing for several cycles, which clears them.
  assign ack_overdue = ack_due && (ack_wait == ACK_WAIT);

  always_ff @(posedge clk) begin
    if (rst || link_closed) begin
      ack_valid <= 1'b0;
      ack_seq <= '0;
      ack_due <= 1'b0;
      ack_wait <= 5'd0;
    end else begin
      if (send_ack) begin
        ack_valid <= 1'b1;
        ack_seq <= send_seq;
        ack_due <= 1'b1;
      end else if (flit_start) begin
        ack_due <= 1'b0;
      end
      if (flit_start || !ack_due) begin
        ack_wait <= 5'd0;
      end else if (!ack_overdue) begin
        ack_wait <= ack_wait + 5'd1;
      end
    end
  end

  // NAK requests wait in order, and a request that finds the queue full is dropped. An ACK request withdraws every
  // waiting NAK of a number that it acknowledges. Whether any waits is kept in a flop, since it decides a NOP's
  // cancel in the cycle of its start.
  logic                               nak_pop;
  logic [NAK_QUEUE-1:0][SEQ_BITS-1:0] nak_queue_next;
  logic [2:0]                         naks_queued_next;
  logic [NAK_QUEUE-1:0][SEQ_BITS-1:0] nak_kept;
  logic [2:0]                         naks_kept;
  logic [SEQ_BITS-1:0]                nak_behind;

  assign nak_pop = flit_start && chosen_nak && !reserved[2];
  assign nak_seq = nak_queue[0];

  always_comb begin
    nak_queue_next = nak_queue;
    naks_queued_next = naks_queued;
    if (nak_pop) begin
      for (int i = 0; i < NAK_QUEUE - 1; i++) begin
        nak_queue_next[i] = nak_queue[i + 1];
      end
      naks_queued_next = naks_queued - 3'd1;
    end

    nak_kept = '0;
    naks_kept = 3'd0;
    for (int i = 0; i < NAK_QUEUE; i++) begin
      nak_behind = send_seq - nak_queue_next[i];
      if ((3'(i) < naks_queued_next) && !(send_ack && (nak_behind < SEQ_BITS'(WINDOW)))) begin
        nak_kept[naks_kept[1:0]] = nak_queue_next[i];
        naks_kept = naks_kept + 3'd1;
      end
    end
    nak_queue_next = nak_kept;
    naks_queued_next = naks_kept;

    if (send_nak && (naks_queued_next < 3'(NAK_QUEUE))) begin
      nak_queue_next[naks_queued_next[1:0]] = send_seq;
      naks_queued_next = naks_queued_next + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || link_closed) begin
      nak_queue <= '0;
      naks_queued <= 3'd0;
      nak_due <= 1'b0;
    end else begin
      nak_queue <= nak_queue_next;
      naks_queued <= naks_queued_next;
      nak_due <= naks_queued_next != 3'd0;
    end
  end

  // SLOT IN PROGRESS
  logic [3:0]          phase;         // beat k at the injector
  logic [1:0]          slot_kind;
  logic                slot_nakv;
  logic [SEQ_BITS-1:0] slot_nak;
  logic                slot_payload;
  logic                slot_replay;

  assign slot_payload = slot_kind == KIND_PAYLOAD;
  assign slot_replay = slot_kind == KIND_REPLAY;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      slot_kind <= KIND_PAYLOAD;
      refresh_ackv <= 1'b0;
      refresh_ack <= '0;
      slot_nakv <= 1'b0;
      slot_nak <= '0;
    end else begin
      phase <= {phase[2:0], flit_start};
      if (flit_start) begin
        slot_kind <= flit_kind;
        refresh_ackv <= ack_valid;
        refresh_ack <= ack_seq;
        slot_nakv <= nak_pop;
        slot_nak <= nak_pop ? nak_seq : '0;
      end
    end
  end

  assign refresh_load = phase[2];

  // BEAT SELECTS, one-hot and registered
  // Payload beats 0 to 2 come from the flit buffer and beat 3 from the parity output. A replay reads each beat one
  // cycle ahead, so its data arrive from the bank of that beat.
  logic [3:0] payload_next;
  logic       select_buffer;
  logic       select_tail;
  logic       select_bank0;
  logic       select_bank1;
  logic [SEAL_BITS-1:0] nop_tail;
  logic [SEAL_BITS-1:0] nop_tail_next;

  assign payload_next = {phase[2] && slot_payload, phase[1] && slot_payload, phase[0] && slot_payload,
                         flit_start && (flit_kind == KIND_PAYLOAD)};

  always_ff @(posedge clk) begin
    if (rst) begin
      select_buffer <= 1'b0;
      select_tail <= 1'b0;
      select_bank0 <= 1'b0;
      select_bank1 <= 1'b0;
      beat_valid <= 1'b0;
      beat_index <= 2'd0;
      write_valid <= 1'b0;
      write_beat <= 2'd0;
      write_seq <= '0;
      read_valid <= 1'b0;
      read_beat <= 2'd0;
      read_seq <= '0;
    end else begin
      select_buffer <= |payload_next[2:0];
      select_tail <= payload_next[3];
      select_bank0 <= (flit_start && (flit_kind == KIND_REPLAY)) || (phase[0] && slot_replay);
      select_bank1 <= (phase[1] || phase[2]) && slot_replay;
      beat_valid <= flit_start || (|phase[2:0]);
      beat_index <= {phase[1] || phase[2], phase[0] || phase[2]};

      // payload beats enter the history in the cycle they reach the injector
      write_valid <= |payload_next;
      write_beat <= {payload_next[2] || payload_next[3], payload_next[1] || payload_next[3]};
      if (flit_start) write_seq <= flit_seq[6:0];

      // replay reads, beat 0 in the start cycle
      if (choose_replay) begin
        read_valid <= 1'b1;
        read_beat <= 2'd0;
        read_seq <= replay_seq[6:0];
      end else if (read_valid && (read_beat != 2'd3)) begin
        read_beat <= read_beat + 2'd1;
      end else begin
        read_valid <= 1'b0;
      end
    end
  end

  // BEAT SELECT COPIES
  // Each 128-bit slice of the flit buffer read has its own copy, so no register fans out to the whole 512-bit
  // multiplexer. keep stops synthesis from merging the equal copies.
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_buffer_beat
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        buffer_beat[slice] <= 2'd0;
      end else begin
        buffer_beat[slice] <= {payload_next[2], payload_next[1]};
      end
    end
  end

  // NOP BEAT 3
  logic [10:0] nak_field;

  always_comb begin
    nak_field = {slot_nak, slot_nakv};
    nop_tail_next = NOP_BASE;
    for (int k = 0; k < 11; k++) begin
      if (nak_field[k]) nop_tail_next = nop_tail_next ^ NAK_COLUMNS[SEAL_BITS*k +: SEAL_BITS];
    end
  end

  // No reset. phase is clear after the first edge of a reset, which lasts at least two cycles, so the register is
  // clear by its end.
  always_ff @(posedge clk) begin
    nop_tail <= (phase[2] && (slot_kind == KIND_NOP)) ? nop_tail_next : '0;
  end

  // BEAT MULTIPLEXER
  // One AND-OR level over the registered selects, then the beat 3 fields of the ACK refresh or the NOP.
  always_comb begin
    beat_data = (buffer_data & {512{select_buffer}}) | (tail_beat & {512{select_tail}})
              | (bank0_data & {512{select_bank0}}) | (bank1_data & {512{select_bank1}});
    beat_data[511:TAIL_LOW] = beat_data[511:TAIL_LOW] ^ refresh ^ nop_tail;
  end

  assign write_data = write_beat[1] && write_beat[0] ? tail_beat : buffer_data;

  assign busy = chosen || (|reserved) || (|started) || (|phase) || beat_valid || read_valid || write_valid;

endmodule
