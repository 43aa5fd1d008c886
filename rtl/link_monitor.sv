// Link monitor: DLP decode, receive sequence tracking, NAK matching, receive counters and event records.
module link_monitor
  import mousehole_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // REPORTED FLITS
  input  logic                      report_valid,
  input  logic [1:0]                report_verdict,
  input  logic [DLP_BITS-1:0]       report_dlp,
  input  logic [2:0]                report_corrected,
  input  logic [2:0]                report_failed,
  input  logic                      lock_acquired,
  input  logic                      lock_lost,

  // CONFIGURATION
  input  logic [5:0]                log_mask,
  input  logic                      config_update,
  input  logic [RX_COUNTERS-1:0]    counter_clear,
  output logic [RX_COUNTERS*32-1:0] counters,

  // MESSAGES TO THE TRANSMITTER
  output link_message_t             link_message,
  output logic                      link_push,
  input  logic                      link_full,

  // FLITS MADE UNCORRECTABLE
  input  logic [SEQ_BITS-1:0]       uncorrectable_seq,
  input  logic                      uncorrectable_valid,
  output logic                      uncorrectable_pop,

  // EVENT LOG
  output logic [127:0]              event_record,
  output logic                      event_push,
  input  logic                      event_full,
  output logic                      busy
);

  localparam int TABLE_ENTRIES = 8;
  localparam int AHEAD = WINDOW;  // numbers after the expected one that can be marked

  // DLP REGISTER
  // The reported flit is taken from the host output registers and registered once more, which keeps the table
  // lookups off the host port's timing. Its kind is decoded on the way in.
  logic flit_valid;
  logic [1:0] verdict;
  logic [SEQ_BITS-1:0] ack_seq;
  logic [SEQ_BITS-1:0] nak_seq;
  logic [2:0] codeword_corrected;
  logic [2:0] codeword_failed;
  logic partner_ack;
  logic partner_nak;
  logic good_payload;
  logic bad_flit;

  logic report_good;
  logic report_payload;
  logic report_nop;
  logic [SEQ_BITS-1:0] report_seq;
  logic [SEQ_BITS-1:0] report_ack_seq;
  logic [SEQ_BITS-1:0] report_nak_seq;

  assign report_good = report_verdict == VERDICT_CLEAN || report_verdict == VERDICT_CORRECTED;
  assign report_payload = report_dlp[DLP_TYPE +: 2] == FLIT_PAYLOAD;
  assign report_nop = report_dlp[DLP_TYPE +: 2] == FLIT_NOP;
  assign report_seq = report_dlp[DLP_SEQ +: SEQ_BITS];
  assign report_ack_seq = report_dlp[DLP_ACK_SEQ +: SEQ_BITS];
  assign report_nak_seq = report_dlp[DLP_NAK_SEQ +: SEQ_BITS];

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_valid <= 1'b0;
      partner_ack <= 1'b0;
      partner_nak <= 1'b0;
      good_payload <= 1'b0;
      bad_flit <= 1'b0;
    end else begin
      flit_valid <= report_valid;
      partner_ack <= report_valid & report_good & (report_payload | report_nop) & report_dlp[DLP_ACK_VALID];
      partner_nak <= report_valid & report_good & report_nop & report_dlp[DLP_NAK_VALID];
      good_payload <= report_valid & report_good & report_payload;
      bad_flit <= report_valid & ~report_good;
    end
  end

  always_ff @(posedge clk) begin
    if (report_valid) begin
      verdict <= report_verdict;
      ack_seq <= report_ack_seq;
      nak_seq <= report_nak_seq;
      codeword_corrected <= report_corrected;
      codeword_failed <= report_failed;
    end
  end

  // RECEIVE SEQUENCE
  // A good flit with the expected number moves the expected number past itself and past the run of numbers already
  // marked after it, in one step. The length of that run is counted in the cycle of the flit's report, when the
  // bitmap is already still, since reports are at least four cycles apart. A flit more than 128 ahead is taken as a
  // duplicate.
  logic [SEQ_BITS-1:0] expected;
  logic [AHEAD-1:0] ahead;           // bit k: expected + 1 + k received
  logic [7:0] marked_run;            // numbers received in a row after the expected one
  logic ack_wanted;
  logic nak_gap_wanted;
  logic nak_bad_wanted;
  logic nak_sent;
  logic [SEQ_BITS-1:0] nak_sent_seq;
  logic in_order_seen;               // a fresh ACK has something to acknowledge

  logic send_ack;
  logic send_nak;

  logic [SEQ_BITS-1:0] distance;
  logic [6:0] ahead_index;           // distance - 1

  always_ff @(posedge clk) begin
    if (report_valid) begin
      distance <= report_seq - expected;
      ahead_index <= 7'(report_seq + ~expected);
    end
  end

  // MARKED RUN
  // Trailing ones of the bitmap, merged pairwise: a group is whole when both halves are, and its count is the low
  // half's, or the low half's size plus the high half's count when the low half is whole.
  logic [AHEAD-1:0] group_whole [8];
  logic [AHEAD-1:0][6:0] group_count [8];
  logic [7:0] marked_run_next;

  always_comb begin
    for (int level = 0; level < 8; level++) begin
      group_whole[level] = '0;
      group_count[level] = '0;
    end
    group_whole[0] = ahead;
    for (int level = 0; level < 7; level++) begin
      for (int group = 0; group < (AHEAD >> (level + 1)); group++) begin
        group_whole[level + 1][group] = group_whole[level][2 * group] & group_whole[level][2 * group + 1];
        if (group_whole[level][2 * group]) begin
          group_count[level + 1][group] = 7'(1 << level) | group_count[level][2 * group + 1];
        end else begin
          group_count[level + 1][group] = group_count[level][2 * group];
        end
      end
    end
    marked_run_next = group_whole[7][0] ? 8'(AHEAD) : {1'b0, group_count[7][0]};
  end

  always_ff @(posedge clk) begin
    if (report_valid) marked_run <= marked_run_next;
  end

  assign send_ack = ack_wanted;
  assign send_nak = (nak_bad_wanted | (nak_gap_wanted & (|ahead))) & ~(nak_sent & (nak_sent_seq == expected));

  always_ff @(posedge clk) begin
    if (rst) begin
      expected <= '0;
      ahead <= '0;
      ack_wanted <= 1'b0;
      nak_gap_wanted <= 1'b0;
      nak_bad_wanted <= 1'b0;
      nak_sent <= 1'b0;
      nak_sent_seq <= '0;
      in_order_seen <= 1'b0;
    end else begin
      ack_wanted <= 1'b0;
      nak_gap_wanted <= 1'b0;
      nak_bad_wanted <= 1'b0;
      if (send_nak) begin
        nak_sent <= 1'b1;
        nak_sent_seq <= expected;
      end

      if (good_payload) begin
        if (distance == '0) begin
          expected <= expected + SEQ_BITS'(marked_run) + SEQ_BITS'(1);
          ahead <= (ahead >> marked_run) >> 1;
          ack_wanted <= 1'b1;
          in_order_seen <= 1'b1;
        end else if (distance <= SEQ_BITS'(WINDOW)) begin
          ahead[ahead_index] <= 1'b1;
          nak_gap_wanted <= 1'b1;
        end else if (in_order_seen) begin
          ack_wanted <= 1'b1;
        end
      end

      if (bad_flit) begin
        nak_bad_wanted <= 1'b1;
      end
    end
  end

  // RECORD REGISTER
  // The head of the crossing is taken into a register of its own before it reaches the table. The crossing's valid
  // and data depend on the reset, and would otherwise start the table update.
  logic record_valid;
  logic [SEQ_BITS-1:0] record_seq;
  logic insert;

  assign uncorrectable_pop = uncorrectable_valid & ~record_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else if (uncorrectable_pop) begin
      record_valid <= 1'b1;
    end else if (insert) begin
      record_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (uncorrectable_pop) begin
      record_seq <= uncorrectable_seq;
    end
  end

  // NAK TABLE
  // The last eight sequence numbers that we made uncorrectable, oldest first and packed towards entry 0. A flit cycle
  // marks every entry that the partner's ACK covers as retiring, under the flit's job, and looks up the partner's NAK
  // among the entries left. Retiring entries are no longer seen by any lookup. They leave the table one a cycle, oldest
  // first and job by job, each one never NAKed giving a missed record. A record from the crossing enters only while
  // no entry is retiring and no flit is looked up. A record of a number already held moves it to the newest place,
  // unNAKed, and a record that finds the table full pushes the oldest entry out.
  localparam int JOBS = 4;
  localparam int JOB_BITS = $clog2(JOBS);
  localparam int EVENT_FIELDS = 22;  // code, verdict, seq, corrected, failed

  logic [TABLE_ENTRIES-1:0] entry_valid;
  logic [TABLE_ENTRIES-1:0][SEQ_BITS-1:0] entry_seq;
  logic [TABLE_ENTRIES-1:0] entry_naked;
  logic [TABLE_ENTRIES-1:0] entry_retiring;
  logic [TABLE_ENTRIES-1:0][JOB_BITS-1:0] entry_job;

  // Every reported flit opens a job, which closes once its retiring entries have left, with its own record if it
  // has one. A job takes one cycle and one more for each entry it retires, and reported flits are at least four
  // cycles apart, so with eight entries no more than three jobs are open at once.
  logic [JOBS-1:0] job_valid;
  logic [JOBS-1:0] job_logged;
  logic [JOBS-1:0][EVENT_FIELDS-1:0] job_fields;
  logic [JOB_BITS-1:0] job_head;
  logic [JOB_BITS-1:0] job_tail;

  logic [TABLE_ENTRIES-1:0] live;
  logic [TABLE_ENTRIES-1:0] ack_near;        // the ACK is less than 128 past the entry
  logic [TABLE_ENTRIES-1:0] nak_equal;       // the NAK names the entry
  logic [TABLE_ENTRIES-1:0] covered;
  logic [TABLE_ENTRIES-1:0] nak_hit;
  logic [TABLE_ENTRIES-1:0] record_hit;
  logic [TABLE_ENTRIES-1:0] draining;
  logic [TABLE_ENTRIES-1:0] draining_below;  // some older entry drains
  logic [TABLE_ENTRIES-1:0] drain_select;    // oldest draining entry, one-hot
  logic [TABLE_ENTRIES-1:0] shift_down;      // entries at or after the dropped one
  logic [TABLE_ENTRIES-1:0] hit_below;       // the record matches this entry or an older one
  logic [TABLE_ENTRIES-1:0] tail_select;     // place of a new record after packing
  logic [TABLE_ENTRIES-1:0] valid_above;     // the next entry is valid
  logic [TABLE_ENTRIES-1:0] valid_below;     // the previous entry is valid, or there is none
  logic drain;
  logic record_removes;                      // an insert drops an entry
  logic table_shifts;
  logic drain_naked;
  logic [SEQ_BITS-1:0] drain_seq;
  logic job_done;

  logic [TABLE_ENTRIES-1:0] marked_naked;
  logic [TABLE_ENTRIES-1:0] marked_retiring;
  logic [TABLE_ENTRIES-1:0][JOB_BITS-1:0] marked_job;
  logic [TABLE_ENTRIES-1:0] packed_valid;
  logic [TABLE_ENTRIES-1:0][SEQ_BITS-1:0] packed_seq;
  logic [TABLE_ENTRIES-1:0] packed_naked;
  logic [TABLE_ENTRIES-1:0] packed_retiring;
  logic [TABLE_ENTRIES-1:0][JOB_BITS-1:0] packed_job;

  logic nak_matched;
  logic nak_unmatched;
  logic nak_missed;

  // lookup compares
  // The ACK and NAK of the reported flit are compared with every number held and with the waiting record a cycle
  // ahead. The table can pack or take that record in the same cycle, so the update is registered beside the compares
  // and the flit cycle picks the compare of the number that each entry now holds.
  logic [TABLE_ENTRIES-1:0] report_ack_near;
  logic [TABLE_ENTRIES-1:0] report_nak_equal;
  logic [TABLE_ENTRIES-1:0] entry_takes_record;
  logic [TABLE_ENTRIES-1:0] entry_takes_next;
  logic [TABLE_ENTRIES-1:0] held_ack_near;
  logic [TABLE_ENTRIES-1:0] held_nak_equal;
  logic [SEQ_BITS-1:0] record_ack_distance;
  logic record_ack_near;
  logic record_nak_equal;
  logic [TABLE_ENTRIES-1:0] took_record;
  logic [TABLE_ENTRIES-1:0] took_next;

  always_comb begin
    for (int j = 0; j < TABLE_ENTRIES; j++) begin
      report_ack_near[j] = SEQ_BITS'(report_ack_seq - entry_seq[j]) < SEQ_BITS'(WINDOW);
      report_nak_equal[j] = entry_seq[j] == report_nak_seq;
    end
  end

  assign record_ack_distance = report_ack_seq - record_seq;

  always_ff @(posedge clk) begin
    if (report_valid) begin
      held_ack_near <= report_ack_near;
      held_nak_equal <= report_nak_equal;
      record_ack_near <= record_ack_distance < SEQ_BITS'(WINDOW);
      record_nak_equal <= record_seq == report_nak_seq;
      took_record <= entry_takes_record;
      took_next <= entry_takes_next;
    end
  end

  always_comb begin
    for (int j = 0; j < TABLE_ENTRIES; j++) begin
      if (took_record[j]) begin
        ack_near[j] = record_ack_near;
        nak_equal[j] = record_nak_equal;
      end else if (took_next[j] && j < TABLE_ENTRIES - 1) begin
        ack_near[j] = held_ack_near[(j+1) % TABLE_ENTRIES];
        nak_equal[j] = held_nak_equal[(j+1) % TABLE_ENTRIES];
      end else begin
        ack_near[j] = held_ack_near[j];
        nak_equal[j] = held_nak_equal[j];
      end
    end
  end

  // lookups
  always_comb begin
    for (int j = 0; j < TABLE_ENTRIES; j++) begin
      live[j] = entry_valid[j] & ~entry_retiring[j];
      covered[j] = partner_ack & live[j] & ack_near[j];
      nak_hit[j] = partner_nak & live[j] & ~covered[j] & nak_equal[j];
      record_hit[j] = entry_valid[j] & (entry_seq[j] == record_seq);
    end
  end

  assign nak_matched = |(nak_hit & ~entry_naked);
  assign nak_unmatched = partner_nak & ~(|nak_hit);

  // oldest retiring entry of the oldest job
  always_comb begin : drain_prefix
    logic older;
    older = 1'b0;
    for (int j = 0; j < TABLE_ENTRIES; j++) begin
      draining[j] = entry_retiring[j] & (entry_job[j] == job_head);
      draining_below[j] = older;
      older = older | draining[j];
    end
  end

  always_comb begin
    drain_seq = '0;
    drain_naked = 1'b0;
    for (int j = 0; j < TABLE_ENTRIES; j++) begin
      drain_select[j] = draining[j] & ~draining_below[j];
    end
    for (int j = 0; j < TABLE_ENTRIES; j++) begin
      drain_seq = drain_seq | (entry_seq[j] & {SEQ_BITS{drain_select[j]}});
      drain_naked = drain_naked | (entry_naked[j] & drain_select[j]);
    end
  end

  assign drain = |draining;
  assign job_done = job_valid[job_head] & ~drain;
  assign nak_missed = drain & ~drain_naked;
  assign insert = record_valid & ~flit_valid & ~(|entry_retiring);

  // packing: drop one entry and close the gap
  // A record enters only while no entry retires, so a drain and an insert never meet in one cycle, and each forms
  // its own shift. An insert drops the entry holding its number, or else entry 0 of a full table.
  always_comb begin : hit_prefix
    logic hit;
    hit = 1'b0;
    for (int j = 0; j < TABLE_ENTRIES; j++) begin
      hit = hit | record_hit[j];
      hit_below[j] = hit;
    end
  end

  assign record_removes = (|record_hit) | entry_valid[TABLE_ENTRIES-1];
  assign table_shifts = drain | (insert & record_removes);

  always_comb begin
    for (int j = 0; j < TABLE_ENTRIES; j++) begin
      shift_down[j] = draining_below[j] | draining[j]
                      | (insert & (hit_below[j] | (entry_valid[TABLE_ENTRIES-1] & ~(|record_hit))));
    end
  end

  // The marks of a flit cycle are made before packing, since a drain can pack the table in the same cycle.
  always_comb begin
    for (int j = 0; j < TABLE_ENTRIES; j++) begin
      marked_naked[j] = entry_naked[j] | nak_hit[j];
      marked_retiring[j] = entry_retiring[j] | covered[j];
      marked_job[j] = covered[j] ? job_tail : entry_job[j];
    end
  end

  always_comb begin
    for (int j = 0; j < TABLE_ENTRIES; j++) begin
      if (shift_down[j] && j < TABLE_ENTRIES - 1) begin
        packed_valid[j] = entry_valid[j+1];
        packed_seq[j] = entry_seq[j+1];
        packed_naked[j] = marked_naked[j+1];
        packed_retiring[j] = marked_retiring[j+1];
        packed_job[j] = marked_job[j+1];
      end else begin
        packed_valid[j] = entry_valid[j] & ~shift_down[j];
        packed_seq[j] = entry_seq[j];
        packed_naked[j] = marked_naked[j];
        packed_retiring[j] = marked_retiring[j] & ~shift_down[j];
        packed_job[j] = marked_job[j];
      end
    end
  end

  // A new record goes to the last valid place when one entry drops, else to the first free one. Valid entries are
  // packed, so both follow from the valid bits alone.
  assign valid_above = {1'b0, entry_valid[TABLE_ENTRIES-1:1]};
  assign valid_below = {entry_valid[TABLE_ENTRIES-2:0], 1'b1};

  always_comb begin
    if (record_removes) begin
      tail_select = entry_valid & ~valid_above;
    end else begin
      tail_select = ~entry_valid & valid_below;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_naked <= '0;
      entry_retiring <= '0;
    end else if (insert) begin
      entry_valid <= packed_valid | tail_select;
      entry_naked <= packed_naked & ~tail_select;
      entry_retiring <= packed_retiring & ~tail_select;
    end else begin
      entry_valid <= packed_valid;
      entry_naked <= packed_naked;
      entry_retiring <= packed_retiring;
    end
  end

  assign entry_takes_record = {TABLE_ENTRIES{insert}} & tail_select;
  assign entry_takes_next = ~entry_takes_record & {TABLE_ENTRIES{table_shifts}} & shift_down;

  always_ff @(posedge clk) begin
    entry_job <= packed_job;
    for (int j = 0; j < TABLE_ENTRIES; j++) begin
      if (entry_takes_record[j]) begin
        entry_seq[j] <= record_seq;
      end else if (table_shifts) begin
        entry_seq[j] <= packed_seq[j];
      end
    end
  end

  // jobs
  logic flit_logged;
  logic [3:0] flit_code;
  logic flit_event;
  logic [EVENT_FIELDS-1:0] flit_fields;

  function automatic logic enabled(logic [5:0] mask, logic [3:0] code);
    return |(mask & 6'(7'd1 << (code - 4'd1)));
  endfunction

  assign flit_code = verdict == VERDICT_UNCORRECTABLE ? EVENT_UNCORRECTABLE : EVENT_CRC_ERROR;
  assign flit_event = verdict == VERDICT_UNCORRECTABLE || verdict == VERDICT_CRC_ERROR;
  assign flit_logged = (flit_event & enabled(log_mask, flit_code))
                       | (nak_unmatched & enabled(log_mask, EVENT_NAK_UNMATCHED));
  assign flit_fields = flit_event ? {codeword_failed, codeword_corrected, SEQ_BITS'(0), verdict, flit_code}
                                  : {3'd0, 3'd0, nak_seq, 2'd0, EVENT_NAK_UNMATCHED};

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid <= '0;
      job_head <= '0;
      job_tail <= '0;
    end else begin
      if (job_done) begin
        job_valid[job_head] <= 1'b0;
        job_head <= job_head + JOB_BITS'(1);
      end
      if (flit_valid) begin
        job_valid[job_tail] <= 1'b1;
        job_tail <= job_tail + JOB_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flit_valid) begin
      job_logged[job_tail] <= flit_logged;
      job_fields[job_tail] <= flit_fields;
    end
  end

  // LINK MESSAGES
  // One pending message of each kind, a newer one replacing it. Each kind arises at most once in four cycles, and one
  // message leaves each cycle, so none is replaced before it leaves.
  logic [3:0] message_pending;
  logic [3:0][SEQ_BITS-1:0] message_seq;
  logic [3:0] message_set;
  logic [3:0][SEQ_BITS-1:0] message_set_seq;
  logic [1:0] message_kind;
  logic message_push;

  assign message_set[LINK_PARTNER_ACK] = partner_ack;
  assign message_set[LINK_PARTNER_NAK] = partner_nak;
  assign message_set[LINK_SEND_ACK] = send_ack;
  assign message_set[LINK_SEND_NAK] = send_nak;
  assign message_set_seq[LINK_PARTNER_ACK] = ack_seq;
  assign message_set_seq[LINK_PARTNER_NAK] = nak_seq;
  assign message_set_seq[LINK_SEND_ACK] = expected - SEQ_BITS'(1);
  assign message_set_seq[LINK_SEND_NAK] = expected;

  always_comb begin
    message_kind = LINK_PARTNER_NAK;
    if (message_pending[LINK_PARTNER_NAK]) begin
      message_kind = LINK_PARTNER_NAK;
    end else if (message_pending[LINK_PARTNER_ACK]) begin
      message_kind = LINK_PARTNER_ACK;
    end else if (message_pending[LINK_SEND_NAK]) begin
      message_kind = LINK_SEND_NAK;
    end else if (message_pending[LINK_SEND_ACK]) begin
      message_kind = LINK_SEND_ACK;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      message_pending <= '0;
      message_push <= 1'b0;
    end else begin
      message_push <= |message_pending;
      for (int kind = 0; kind < 4; kind++) begin
        if (message_set[kind]) begin
          message_pending[kind] <= 1'b1;
        end else if (message_kind == 2'(kind)) begin
          message_pending[kind] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int kind = 0; kind < 4; kind++) begin
      if (message_set[kind]) begin
        message_seq[kind] <= message_set_seq[kind];
      end
    end
    if (|message_pending) begin
      link_message.kind <= message_kind;
      link_message.seq <= message_seq[message_kind];
    end
  end

  assign link_push = message_push & ~link_full;

  // EVENTS
  // The log takes the records of the oldest job in table order, missed NAKs first and then the job's own record,
  // which is the flit's verdict or its unmatched NAK. A lock event waits until no job is open. The loss of lock is
  // signalled a few cycles ahead of the report of the flit that lost it, so it also waits for that flit's job.
  logic [31:0] time_now;
  logic lock_pending;
  logic lock_waits;
  logic lock_was_lost;
  logic missed_write;
  logic job_write;
  logic lock_write;
  logic record_write;
  logic [EVENT_FIELDS-1:0] write_fields;
  logic record_push;
  logic [31:0] record_time;
  logic [EVENT_FIELDS-1:0] record_fields;

  assign missed_write = nak_missed & enabled(log_mask, EVENT_NAK_MISSED);
  assign job_write = job_done & job_logged[job_head];
  assign lock_write = lock_pending & ~lock_waits & ~(|job_valid);
  assign record_write = missed_write | job_write | lock_write;

  always_comb begin
    if (drain) begin
      write_fields = {3'd0, 3'd0, drain_seq, 2'd0, EVENT_NAK_MISSED};
    end else if (job_valid[job_head]) begin
      write_fields = job_fields[job_head];
    end else begin
      write_fields = {3'd0, 3'd0, SEQ_BITS'(0), 2'd0, lock_was_lost ? EVENT_LOCK_LOST : EVENT_LOCK_ACQUIRED};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lock_pending <= 1'b0;
      lock_waits <= 1'b0;
    end else if (lock_lost & enabled(log_mask, EVENT_LOCK_LOST)) begin
      lock_pending <= 1'b1;
      lock_waits <= 1'b1;
    end else if (lock_acquired & enabled(log_mask, EVENT_LOCK_ACQUIRED)) begin
      lock_pending <= 1'b1;
      lock_waits <= 1'b0;
    end else begin
      if (flit_valid) begin
        lock_waits <= 1'b0;
      end
      if (lock_write) begin
        lock_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lock_lost) begin
      lock_was_lost <= 1'b1;
    end else if (lock_acquired) begin
      lock_was_lost <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      time_now <= '0;
      record_push <= 1'b0;
    end else begin
      time_now <= time_now + 32'd1;
      record_push <= record_write;
    end
  end

  // The record is taken whenever one could be written, which keeps the table's drain off the enable of these
  // registers. The event log reads them only in the cycle after a write.
  logic record_capture;

  assign record_capture = (|job_valid) | lock_pending;

  always_ff @(posedge clk) begin
    if (record_capture) begin
      record_time <= time_now;
      record_fields <= write_fields;
    end
  end

  assign event_record = {74'd0, record_fields, record_time};
  assign event_push = record_push & ~event_full;

  // COUNTERS
  logic [RX_COUNTERS-1:0] count;
  logic [RX_COUNTERS-1:0][31:0] counter;

  assign count[COUNT_RX_CLEAN - TX_COUNTERS] = flit_valid & (verdict == VERDICT_CLEAN);
  assign count[COUNT_RX_CORRECTED - TX_COUNTERS] = flit_valid & (verdict == VERDICT_CORRECTED);
  assign count[COUNT_RX_UNCORRECTABLE - TX_COUNTERS] = flit_valid & (verdict == VERDICT_UNCORRECTABLE);
  assign count[COUNT_RX_CRC_ERROR - TX_COUNTERS] = flit_valid & (verdict == VERDICT_CRC_ERROR);
  assign count[COUNT_RX_NAK_MATCHED - TX_COUNTERS] = nak_matched;
  assign count[COUNT_RX_NAK_UNMATCHED - TX_COUNTERS] = nak_unmatched;
  assign count[COUNT_RX_NAK_MISSED - TX_COUNTERS] = nak_missed;
  assign count[COUNT_RX_LOCK_LOST - TX_COUNTERS] = lock_lost;
  assign count[COUNT_LOG_DROPPED - TX_COUNTERS] = record_push & event_full;

  always_ff @(posedge clk) begin
    for (int k = 0; k < RX_COUNTERS; k++) begin
      if (rst || (config_update && counter_clear[k])) begin
        counter[k] <= '0;
      end else if (count[k]) begin
        counter[k] <= counter[k] + 32'd1;
      end
    end
  end

  assign counters = counter;

  // STATUS
  assign busy = flit_valid | (|message_pending) | message_push | (|job_valid) | lock_pending | record_push
                | ack_wanted | nak_gap_wanted | nak_bad_wanted | record_valid | uncorrectable_valid;

endmodule
