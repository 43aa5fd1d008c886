// Runs of the top-level testbench, included into its module.

  // WORKLOAD
  // Sustained full rate both ways, the figures of the specification and the activity for power.
  task automatic run_workload();
    int tx_skip;
    int rx_skip;
    real tx_interval;
    real rx_interval;
    note("workload: full rate both ways");
    write_pace(8'd1, 8'd4);
    // one partner flit in ten has one symbol in error, so the corrector and its CRC fix-up work throughout
    partner_corrupt_percent = 10;
    partner_corrupt_kinds = CORRUPT_ONE_SYMBOL;
    traffic_on(1, 1);
    tx_cycles(300);
    tx_skip = tx_flit_starts.size();
    rx_skip = rx_report_edges.size();
    tx_cycles(2400);
    tx_interval = mean_interval(tx_flit_starts, tx_skip);
    rx_interval = mean_interval(rx_report_edges, rx_skip);
    if (tx_flit_starts.size() - tx_skip < 500) fail($sformatf("only %0d flits sent in 2400 cycles", tx_flit_starts.size() - tx_skip));
    if (rx_report_edges.size() - rx_skip < 500) fail($sformatf("only %0d flits reported in 2400 cycles", rx_report_edges.size() - rx_skip));
    traffic_off();
    partner_corrupt_percent = 0;
    wait_quiet("workload");
    check_all_counters("workload");
    drain_event_log("workload");
    note($sformatf("workload: %0d payload, %0d NOP and %0d replayed flits sent, %0d flits reported", counter_expected[TX_PAYLOAD],
                   counter_expected[TX_NOP], counter_expected[TX_REPLAY], rx_reported));
    if (counter_expected[TX_PAYLOAD] < 500) fail($sformatf("workload sent only %0d payload flits", counter_expected[TX_PAYLOAD]));
    $display("FIGURE tx_flit_interval_cycles %0.3f", tx_interval);
    $display("FIGURE rx_flit_interval_cycles %0.3f", rx_interval);
    $display("FIGURE tx_latency_cycles %0d", tx_latency_max);
    $display("FIGURE rx_latency_cycles %0d", rx_latency_max);
  endtask

  // INJECTION
  // Four generators at once, paused by CTRL, partner corruptions, and NAK matching: matched, repeated, unmatched and
  // missed, with two retiring ACKs in consecutive flits.
  task automatic run_injection();
    int entries [GENERATORS];
    longint matched_before;
    longint missed_before;
    longint injected_before;
    logic [31:0] running;
    note("injection: generators, partner corruptions and NAK matching");
    write_pace(8'd1, 8'd4);
    write_ctrl(32'h7);
    allow_timer_replays = 1;  // a corrupted partner NAK flit is recovered by the timer

    // Four roles, each on a generator, in as many rounds as the generators need:
    // 0 a chain of two correctable entries, 1 uncorrectable with two symbols in codeword 2,
    // 2 correctable with replays and NOP flits eligible, 3 uncorrectable but taken as good by the partner, so missed.
    schedule_write(0, schedule_entry(1, 0, 0, 0, 2, 3, 4, 10, 8'h5A));
    schedule_write(1, schedule_entry(0, 1, 0, 0, 0, 5, 2, 238, 8'h04, 245, 8'h81, 3, 8'hFF));
    schedule_write(4, schedule_entry(0, 1, 0, 0, 5, 7, 3, 20, 8'h11, 23, 8'h22));
    schedule_write(8, schedule_entry(0, 1, 1, 1, 20, 4, 3, 100, 8'h33));
    schedule_write(12, schedule_entry(0, 1, 0, 0, 30, 1, 1, 50, 8'h0F, 53, 8'hF0));
    partner_double_nak = 1;

    // partner corruptions of its own flits
    partner_corrupt_plan[20] = CORRUPT_ONE_SYMBOL;
    partner_corrupt_plan[27] = CORRUPT_TWO_SYMBOLS;
    partner_corrupt_plan[34] = CORRUPT_CRC;
    partner_corrupt_plan[41] = CORRUPT_EVERY_CODEWORD;
    partner_corrupt_plan[48] = CORRUPT_EQUAL_PAIR;
    partner_corrupt_plan[55] = CORRUPT_ONE_SYMBOL;
    partner_corrupt_plan[62] = CORRUPT_CRC;

    for (int first_role = 0; first_role < 4; first_role += GENERATORS) begin
      logic [GENERATORS-1:0] mask;
      mask = '0;
      entries = '{default: 0};
      for (int g = 0; g < GENERATORS; g++) begin
        partner_accept_generator[g] = first_role + g == 3;
        if (first_role + g < 4) begin
          mask[g] = 1'b1;
          entries[g] = 4 * (first_role + g);
        end
      end
      start_generators(mask, entries);
      traffic_on(1, 1);
      tx_cycles(200);
      // a NAK of a flit that was not made uncorrectable
      if (first_role == 0) partner_extra_naks.push_back(10'(tx_next_seq - 3));
      tx_cycles(300);
      traffic_off();
      wait_quiet($sformatf("injection round from role %0d", first_role));
    end
    // Symbols of two generators on one byte merge by XOR, equal values cancel and inject nothing, and two symbols of
    // one entry on one byte merge too.
    schedule_write(24, schedule_entry(26, 0, 0, 0, 2, 1, 1, 100, 8'h33, 130, 8'h11, 130, 8'h22));
    schedule_write(25, schedule_entry(27, 0, 0, 0, 2, 1, 1, 100, 8'h0F));
    schedule_write(26, schedule_entry(0, 1, 0, 0, 2, 1, 1, 120, 8'h55));
    schedule_write(27, schedule_entry(0, 1, 0, 0, 2, 1, 1, 120, 8'h55));
    entries = '{default: 0};
    entries[0] = 24;
    entries[1] = 25;
    start_generators(3, entries);
    injected_before = counter_expected[TX_INJECT_CORRECTABLE] + counter_expected[TX_INJECT_UNCORRECTABLE];
    traffic_on(1, 1);
    tx_cycles(200);
    traffic_off();
    wait_quiet("injection, merged symbols");
    note($sformatf("injection: %0d flits injected by merged symbols",
                   counter_expected[TX_INJECT_CORRECTABLE] + counter_expected[TX_INJECT_UNCORRECTABLE] - injected_before));

    // Three flits made uncorrectable and taken as good by the partner, whose one ACK then retires all three as missed
    schedule_write(28, schedule_entry(0, 1, 0, 0, 4, 1, 3, 60, 8'h81, 63, 8'h18));
    entries = '{default: 0};
    entries[0] = 28;
    start_generators(1, entries);
    partner_accept_generator[0] = 1;
    missed_before = counter_expected[RX_NAK_MISSED];
    partner_hold_acks = 1;
    host_mode = 1;
    tx_cycles(100);
    host_mode = 0;
    tx_cycles(40);
    partner_hold_acks = 0;
    wait_quiet("injection, one ACK retiring three records");
    partner_accept_generator[0] = 0;
    if (counter_expected[RX_NAK_MISSED] - missed_before != 3) begin
      fail($sformatf("injection: %0d missed NAKs from one ACK over three records", counter_expected[RX_NAK_MISSED] - missed_before));
    end

    // Nine records, the first pushed out of the full NAK table by the last, retired by two partner flits in
    // consecutive slots. The first ACK covers seven and its NAK matches nothing, so its records drain while the
    // second flit retires the eighth, and each flit's records keep their order.
    schedule_write(29, schedule_entry(0, 1, 0, 0, 1, 1, 9, 60, 8'h81, 63, 8'h18));
    entries = '{default: 0};
    entries[0] = 29;
    start_generators(1, entries);
    partner_accept_generator[0] = 1;
    partner_hold_acks = 1;
    send_payload_flits(11, "injection, nine records");
    tx_cycles(60);
    if (nak_table_seq.size() != 8) begin
      fail($sformatf("injection: %0d records in the NAK table of the model, expected 8", nak_table_seq.size()));
    end
    else begin
      partner_ack_plan.push_back(10'(nak_table_seq[6]));
      partner_extra_naks.push_back(10'(tx_next_seq + 300));
      partner_extra_naks.push_back(10'(tx_next_seq + 301));
    end
    partner_hold_acks = 0;
    wait_quiet("injection, eight records retired by two flits");
    partner_accept_generator[0] = 0;

    // Partner NAKs that match nothing in every flit slot while records of flits made uncorrectable enter the NAK table.
    // The host leaves random gaps, so that the records enter at every phase of the partner's flits, and some lookups
    // come in the cycle after a record has entered.
    schedule_write(35, schedule_entry(0, 1, 0, 0, 0, 1, 12, 60, 8'h81, 63, 8'h18));
    entries = '{default: 0};
    entries[0] = 35;
    start_generators(1, entries);
    partner_accept_generator[0] = 1;
    for (int i = 0; i < 100; i++) partner_extra_naks.push_back(10'(tx_next_seq + 400 + i));
    host_gap_percent = 70;
    send_payload_flits(14, "injection, records entering between partner NAKs", 2);
    host_gap_percent = 0;
    wait_quiet("injection, records entering between partner NAKs");
    partner_accept_generator[0] = 0;

    // CTRL.inject_enable cleared between payload flits, with each generator at an injection and one flit before one.
    // The generators count nothing while it is clear, and go on from the same place.
    schedule_write(30, schedule_entry(0, 1, 0, 0, 1, 2, 6, 110, 8'h3C));
    schedule_write(31, schedule_entry(0, 1, 0, 0, 2, 2, 6, 140, 8'hC3));
    entries = '{default: 0};
    entries[0] = 30;
    if (GENERATORS > 1) entries[1] = 31;
    start_generators(GENERATORS > 1 ? 3 : 1, entries);
    for (int step = 0; step < 6; step++) begin
      send_payload_flits(1, "injection enabled");
      write_ctrl(32'h3);
      send_payload_flits(1, "injection paused");
      write_ctrl(32'h7);
    end
    send_payload_flits(8, "injection resumed");
    wait_quiet("injection paused between flits");

    // lone symbols on even bytes in every symbol place of both generators, one codeword each
    schedule_write(36, schedule_entry(0, 1, 0, 0, 0, 1, 1, 202, 8'h01, 46, 8'h02, 122, 8'h04));
    schedule_write(37, schedule_entry(0, 1, 0, 0, 1, 1, 1, 98, 8'h11, 0, 8'h00, 0, 8'h00, 144, 8'h40));
    entries = '{default: 0};
    entries[0] = 36;
    if (GENERATORS > 1) entries[1] = 37;
    start_generators(GENERATORS > 1 ? 3 : 1, entries);
    send_payload_flits(3, "injection, lone symbols");
    wait_quiet("injection, lone symbols");

    // symbol 2 of generator 0 on every even byte place of a beat, one flit each, from a chain of entries
    for (int j = 0; j < 32; j++) begin
      schedule_write(100 + j, schedule_entry(101 + j, j == 31, 0, 0, 0, 1, 1, 0, 8'h00, 0, 8'h00, 64 * (j % 4) + 2 * j,
                                             8'h08));
    end
    entries = '{default: 0};
    entries[0] = 100;
    start_generators(1, entries);
    send_payload_flits(36, "injection, symbol 2 on every even byte place");
    wait_quiet("injection, symbol 2 on every even byte place");

    // a period and a count of zero are taken as one
    schedule_write(32, schedule_entry(33, 0, 0, 0, 0, 0, 0, 90, 8'h5A));
    schedule_write(33, schedule_entry(0, 1, 0, 0, 1, 0, 2, 91, 8'hA5));
    entries = '{default: 0};
    entries[0] = 32;
    start_generators(1, entries);
    send_payload_flits(5, "injection, period and count of zero");
    wait_quiet("injection, period and count of zero");

    // A flit made uncorrectable again in its replay while its record is still in the NAK table. The record moves to
    // the newest place unNAKed. The partner NAKs a number once, so our replay timer recovers the flit and the ACK
    // counts the second injection as missed.
    matched_before = counter_expected[RX_NAK_MATCHED];
    missed_before = counter_expected[RX_NAK_MISSED];
    schedule_write(34, schedule_entry(0, 1, 1, 0, 0, 1, 2, 75, 8'h66, 78, 8'h99));
    entries = '{default: 0};
    entries[0] = 34;
    start_generators(1, entries);
    send_payload_flits(1, "injection, a replay made uncorrectable again");
    wait_quiet("injection, a replay made uncorrectable again");
    if (counter_expected[RX_NAK_MATCHED] - matched_before != 1 || counter_expected[RX_NAK_MISSED] - missed_before != 1) begin
      fail($sformatf("injection: a flit made uncorrectable again in its replay gave %0d matched and %0d missed NAKs, expected 1 and 1",
                     counter_expected[RX_NAK_MATCHED] - matched_before, counter_expected[RX_NAK_MISSED] - missed_before));
    end

    // one number made uncorrectable twice, before and after the sequence wrap: matched afresh each time
    matched_before = counter_expected[RX_NAK_MATCHED];
    schedule_write(16, schedule_entry(0, 1, 0, 0, 3, 1024, 2, 70, 8'h21, 73, 8'h12));
    entries = '{default: 0};
    entries[0] = 16;
    start_generators(1, entries);
    traffic_on(1, 1);
    while (gen_running[0] && tx_cycle < 60000) tx_cycles(100);
    tx_cycles(200);
    traffic_off();
    wait_quiet("injection");
    if (counter_expected[RX_NAK_MATCHED] - matched_before != 2) begin
      fail($sformatf("injection: %0d matched NAKs of one number made uncorrectable twice across the wrap",
                     counter_expected[RX_NAK_MATCHED] - matched_before));
    end
    for (int g = 0; g < GENERATORS; g++) begin
      if (gen_running[g]) fail($sformatf("injection: generator %0d of the model still running at the end", g));
    end
    axi_read(ADDRESS_GEN_START, running);
    if (running[GENERATORS-1:0] != 0) fail($sformatf("injection: GEN_START reads %h after every chain ended", running));
    if (counter_expected[TX_INJECT_UNCORRECTABLE] < 4) fail("injection: fewer than four flits made uncorrectable");
    if (counter_expected[RX_NAK_MATCHED] < 3) fail("injection: fewer than three matched NAKs");
    if (counter_expected[RX_NAK_MISSED] < 1) fail("injection: no missed NAK");
    if (counter_expected[RX_NAK_UNMATCHED] < 1) fail("injection: no unmatched NAK");
    note($sformatf("injection: %0d correctable, %0d uncorrectable, NAKs %0d matched %0d unmatched %0d missed",
                   counter_expected[TX_INJECT_CORRECTABLE], counter_expected[TX_INJECT_UNCORRECTABLE],
                   counter_expected[RX_NAK_MATCHED], counter_expected[RX_NAK_UNMATCHED], counter_expected[RX_NAK_MISSED]));
    check_all_counters("injection");
    drain_event_log("injection");
  endtask

  // REPLAY
  // Selective NAK of flit N-1 right after flit N, ACK refresh across the sequence wrap, and two NAKs of one flit.
  // The link loses the flits to be NAKed, since a partner NAKs only what it has not received.
  task automatic run_replay();
    logic [9:0] target;
    int replays_before;
    int timers_before;
    int order_start;
    note("replay: selective NAKs, ACK refresh and the sequence wrap");
    write_pace(8'd1, 8'd4);
    partner_lose_every = 29;
    partner_lose_count = 1000;
    traffic_on(1, 1);
    tx_cycles(1500);
    partner_lose_count = 0;
    tx_cycles(100);

    // two NAKs back to back: one or two replays
    target = 10'(tx_next_seq + 3);
    replays_before = nak_replays;
    partner_lose.push_back(target);
    partner_double_nak = 1;
    tx_cycles(200);
    if (nak_replays - replays_before < 1 || nak_replays - replays_before > 2) begin
      fail($sformatf("replay: two NAKs of flit %0d in a row gave %0d replays", target, nak_replays - replays_before));
    end

    // two NAKs far apart, the first replay lost too: two replays
    target = 10'(tx_next_seq + 3);
    replays_before = nak_replays;
    partner_lose.push_back(target);
    partner_lose.push_back(target);
    tx_cycles(150);
    partner_extra_naks.push_back(target);
    tx_cycles(150);
    if (nak_replays - replays_before != 2) begin
      fail($sformatf("replay: two NAKs of flit %0d far apart gave %0d replays", target, nak_replays - replays_before));
    end

    // A waiting replay starts within 12 edges. Before that the NAK flit passes the receive path (9), the link monitor
    // (2) and the crossing (4), and after it the replay's beat 0 takes 2 edges to phy_tx.
    if (replay_wait_max > 29) fail($sformatf("replay: a replay began %0d cycles after its NAK flit ended", replay_wait_max));
    note($sformatf("replay: replays began at most %0d cycles after their NAK flit ended", replay_wait_max));

    // With PACE.flits at zero no flit starts. Two NAKs of one flit meanwhile give one replay, and once flits may
    // start that replay goes ahead of the NAK NOP that a bad partner flit made due meanwhile.
    target = 10'(tx_next_seq + 3);
    partner_lose.push_back(target);
    partner_lose_nak_nops = 1;
    tx_cycles(80);
    traffic_off();
    tx_cycles(80);
    write_pace(8'd0, 8'd4);
    tx_cycles(10);
    replays_before = nak_replays;
    order_start = flit_order.size();
    partner_extra_naks.push_back(target);
    partner_extra_naks.push_back(target);
    partner_extra_naks.push_back(target);
    partner_corrupt_plan[partner_flit_number + 2] = CORRUPT_CRC;
    rx_cycles(80);
    if (flit_order.size() != order_start) fail("replay: a flit started with PACE.flits at zero");
    write_pace(8'd1, 8'd4);
    tx_cycles(100);
    if (nak_replays - replays_before != 1) begin
      fail($sformatf("replay: two NAKs of flit %0d while no flit could start gave %0d replays", target,
                     nak_replays - replays_before));
    end
    replay_requests[target] = 0;
    if (flit_order.size() < order_start + 2) fail("replay: fewer than two flits after PACE allowed them again");
    else if (flit_order[order_start] != $sformatf("replayed flit %0d", target) || flit_order[order_start+1] != "NOP flit") begin
      fail($sformatf("replay: after the pause came %s, then %s; expected the replay of %0d, then the NAK NOP",
                     flit_order[order_start], flit_order[order_start+1], target));
    end
    wait_quiet("after the pause");

    // Four NAKs queued while no flit may start fill every place of the replay queue, and the replays leave in the
    // order of the NAKs. The link loses five flits from a multiple of eight, so the partner NAKs nothing by itself and
    // every queued number has bit 2 clear.
    target = 10'((int'(tx_next_seq) + 7) / 8 * 8);
    for (int i = 0; i < 5; i++) partner_lose.push_back(10'(target + i));
    send_payload_flits(int'(10'(target - tx_next_seq)) + 5, "replay, before four queued NAKs");
    write_pace(8'd0, 8'd4);
    tx_cycles(10);
    replays_before = nak_replays;
    order_start = flit_order.size();
    for (int i = 0; i < 4; i++) partner_extra_naks.push_back(10'(target + i));
    rx_cycles(60);
    write_pace(8'd1, 8'd4);
    tx_cycles(100);
    if (nak_replays - replays_before != 4) begin
      fail($sformatf("replay: four queued NAKs gave %0d replays", nak_replays - replays_before));
    end
    for (int i = 0; i < 4; i++) begin
      if (flit_order.size() <= order_start + i) break;
      if (flit_order[order_start + i] != $sformatf("replayed flit %0d", 10'(target + i))) begin
        fail($sformatf("replay: flit %0d after four queued NAKs is %s, expected the replay of %0d", i,
                       flit_order[order_start + i], 10'(target + i)));
      end
    end
    traffic_on(1, 1);

    // past the sequence wrap, with corrupted partner flits so that our NAKs are pending while flits are sent, and
    // lost partner NAKs, so that replays by the timer cross the wrap too
    write_replay_timeout(16'd300);
    allow_timer_replays = 1;
    partner_lose_count = 1000;
    partner_corrupt_percent = 4;
    while (tx_new_flits < 1060) tx_cycles(100);
    partner_lose.push_back(10'(tx_next_seq + 3));
    partner_lose_nak_nops = 1;
    timers_before = timer_replays;
    while (tx_new_flits < 1200) tx_cycles(100);
    partner_lose_count = 0;
    partner_corrupt_percent = 0;
    tx_cycles(100);
    traffic_off();
    wait_quiet("replay");
    if (nak_replays < 30) fail($sformatf("replay: only %0d replays by NAK", nak_replays));
    if (timer_replays == timers_before) fail("replay: no timed replay after the sequence wrap");
    note($sformatf("replay: %0d new flits, %0d replays by NAK, %0d by the timer", tx_new_flits, nak_replays, timer_replays));
    check_all_counters("replay");
    drain_event_log("replay");
    withdrawn_naks();
  endtask

  // WITHDRAWN NAKS
  // A partner flit E arrives uncorrectable and the partner loses our NAK of it, so its timer sends E again after N
  // more flits in order. The replay fills the gap, and its ACK must reach our flits as soon as an ordinary ACK does.
  // A partner NOP flit then arrives uncorrectable 4 to 40 cycles after the replay, and its NAK may only be of the
  // expected number, withdrawn when that flit arrives good.
  task automatic withdrawn_naks();
    int timeouts [6] = '{40, 80, 130, 180, 240, 290};  // partner replay timer, for gaps of about 16 to 80 flits
    int offsets [6] = '{1, 3, 5, 7, 9, 10};  // flits from the replay to the bad NOP flit
    note("replay: gap fills and NAKs withdrawn by the flit that follows");
    write_pace(8'd1, 8'd4);
    traffic_on(1, 1);
    tx_cycles(100);
    for (int trial = 0; trial < 6; trial++) begin
      partner_replay_timeout = timeouts[trial];
      partner_drop_naks = 1;
      partner_nop_after_replay = offsets[trial];
      partner_corrupt_plan[partner_flit_number + 2] = CORRUPT_TWO_SYMBOLS;
      tx_cycles(timeouts[trial] + 200);
      note($sformatf("replay: gap of %0d flits filled, bad NOP flit %0d flits after the replay", link_last_fill,
                     offsets[trial]));
      if (link_last_fill < 16) fail($sformatf("replay: the gap filled was only %0d flits long", link_last_fill));
    end
    partner_replay_timeout = 400;

    // At one flit in 40 cycles with the host at half rate, a NAK request waits for its slot long enough that the
    // next partner flit, good and in order, withdraws it at the transmitter.
    write_pace(8'd1, 8'd40);
    host_gap_percent = 50;
    traffic_on(2, 1);
    tx_cycles(200);
    for (int trial = 0; trial < 8; trial++) begin
      partner_nop_plan[partner_flit_number + 2] = 1;
      partner_corrupt_plan[partner_flit_number + 2] = CORRUPT_TWO_SYMBOLS;
      tx_cycles(160 + 7 * trial);
    end
    traffic_off();
    host_gap_percent = 0;
    wait_quiet("replay, NAKs withdrawn");
    write_pace(8'd1, 8'd4);
    check_all_counters("replay, NAKs withdrawn");
    drain_event_log("replay, NAKs withdrawn");
  endtask

  // ALIGNMENTS
  // Default pacing, all 16 flit alignments, NAKs landing in every cycle around the reservations.
  task automatic run_alignments();
    longint flits_before;
    note("alignments: default pacing with NAKs at every offset");
    pace_check = 1;
    partner_lose_every = 3;
    partner_lose_count = 100000;
    partner_gap_percent = 15;
    traffic_on(1, 1);
    tx_cycles(1500);
    host_mode = 2;
    host_gap_percent = 30;
    tx_cycles(800);
    partner_lose_count = 0;
    tx_cycles(100);
    traffic_off();
    wait_quiet("alignments");

    // NAKs of the next number, as a partner sends after a bad NOP flit. With the host offering a beat in about one
    // cycle of ten, the next flit is reserved for about a fifth of the time, so some NAKs arrive while it waits for
    // its slot, and those must be held until it has left.
    write_pace(8'd1, 8'd4);
    partner_next_nak_interval = 37;
    host_gap_percent = 90;
    traffic_on(2, 1);
    tx_cycles(1500);
    partner_next_nak_interval = 0;
    traffic_off();
    wait_quiet("alignments, NAKs of the next number");
    note($sformatf("alignments: %0d replays for NAKs that arrived before their flit was sent", next_number_replays));
    if (next_number_replays == 0) fail("alignments: no NAK arrived while its flit was reserved");

    // PACE.flits above PACE.cycles, so that the credit can hold two starts and saturates after a start
    write_pace(8'd6, 8'd4);
    traffic_on(2, 1);
    tx_cycles(400);
    traffic_off();
    wait_quiet("alignments, credit above two starts");

    // Pacing of one flit in 40 cycles while the partner sends at full rate, so that an ACK is always due: payload
    // flits must still leave at the paced rate.
    write_pace(8'd1, 8'd40);
    flits_before = tx_new_flits;
    traffic_on(1, 1);
    tx_cycles(1500);
    if (tx_new_flits - flits_before < 30) begin
      fail($sformatf("alignments: %0d new flits in 1500 cycles at one flit in 40 with an ACK always due, %0d NOP flits",
                     tx_new_flits - flits_before, counter_expected[TX_NOP]));
    end
    traffic_off();
    wait_quiet("alignments, pacing with ACKs due");
    write_pace(8'd8, 8'd36);
    pace_check = 0;
    for (int a = 0; a < 16; a++) begin
      if (tx_latency_by_alignment[a] == 0) fail($sformatf("alignments: alignment %0d never seen", a));
      note($sformatf("alignment %0d: tx latency at most %0d", a, tx_latency_by_alignment[a]));
    end
    if (nak_replays < 50) fail($sformatf("alignments: only %0d replays by NAK", nak_replays));

    // NAK flits end at every offset from a reservation, up to the 9 cycles that the reserved flit takes to leave
    begin
      int offsets [9];
      int reservation;
      int hit;
      string histogram;
      offsets = '{default: 0};
      reservation = 0;
      foreach (nak_arrival_edges[i]) begin
        while (reservation < reservation_edges.size() && reservation_edges[reservation] + 9 <= nak_arrival_edges[i]) begin
          reservation++;
        end
        for (int r = reservation; r < reservation_edges.size() && reservation_edges[r] <= nak_arrival_edges[i]; r++) begin
          offsets[nak_arrival_edges[i] - reservation_edges[r]]++;
        end
      end
      hit = 0;
      histogram = "";
      foreach (offsets[k]) begin
        if (offsets[k] > 0) hit++;
        histogram = {histogram, $sformatf(" %0d", offsets[k])};
      end
      note($sformatf("alignments: %0d NAK flits; those ending 0 to 8 cycles after a reservation:%s",
                     nak_arrival_edges.size(), histogram));
      if (hit != 9) fail($sformatf("alignments: NAK flits ended at only %0d of the 9 offsets from a reservation", hit));
    end
    check_all_counters("alignments");
    drain_event_log("alignments");
    $display("FIGURE tx_latency_cycles %0d", tx_latency_max);
  endtask

  // RESETS
  // Each domain's reset alone in mid-traffic, with an access offered in the first cycle after it ends.
  // STATUS is read back to back across a reset: every read is answered and the reset bit rises and falls once.
  bit status_poll_busy = 0;

  // Waits for the rising clk_rx edge after which the partner drives beat `offset` of a flit
  task automatic wait_partner_beat(input int offset, output bit found);
    longint start;
    start = rx_cycle;
    found = 0;
    while (!found && rx_cycle < start + 400) begin
      @(posedge clk_rx);
      found = partner_last_beat == (offset + 3) % 4;
    end
  endtask

  task automatic poll_status_across_reset(input int status_bit, input string what);
    logic [31:0] value;
    int state;  // 0 before the reset, 1 in it, 2 after it
    int cleared_reads;
    status_poll_busy = 1;
    state = 0;
    cleared_reads = 0;
    for (int polls = 0; polls < 100 && cleared_reads < 3; polls++) begin
      axi_read(ADDRESS_STATUS, value);
      if (value[status_bit]) begin
        if (state == 2) fail($sformatf("%s: STATUS bit %0d set again after it cleared", what, status_bit));
        state = 1;
      end
      else if (state >= 1) begin
        state = 2;
        cleared_reads++;
      end
    end
    if (state == 0) fail($sformatf("%s: STATUS bit %0d never read as set", what, status_bit));
    else if (state == 1) fail($sformatf("%s: STATUS bit %0d still set after 100 reads", what, status_bit));
    status_poll_busy = 0;
  endtask

  task automatic run_resets();
    longint release_cycle;
    bit found;
    bit bound_read;
    logic [31:0] value;
    note("resets: tx, rx and cfg reset alone in mid-traffic");
    write_pace(8'd1, 8'd4);
    write_replay_timeout(16'd300);
    allow_timer_replays = 1;
    traffic_on(1, 1);
    tx_cycles(300);

    // tx reset with the host beat held valid throughout and STATUS read across it
    fork
      poll_status_across_reset(STATUS_TX_IN_RESET, "tx reset");
    join_none
    cfg_cycles_wait(3);
    reset_tx_pulse(20);
    release_cycle = tx_cycle;
    while (host_accept_edge.size() == 0 && tx_cycle < release_cycle + 40) @(posedge clk_tx);
    #(DRIVE_DELAY);
    if (host_accept_edge.size() == 0) fail("resets: no host beat accepted within 40 cycles of the tx reset");
    else if (host_accept_edge[0] < release_cycle + 2 || host_accept_edge[0] > release_cycle + 10) begin
      fail($sformatf("resets: first host beat accepted %0d cycles after rst_tx_n rose", host_accept_edge[0] - release_cycle));
    end
    wait (!status_poll_busy);
    tx_cycles(400);
    if (tx_new_flits < 50) fail($sformatf("resets: only %0d flits after the tx reset", tx_new_flits));

    // tx resets from a fraction of a cycle to three cycles long, falling at several points of a cycle, with the host
    // beat held valid
    for (int n = 0; n < 6; n++) begin
      tx_cycles(40 + n);
      reset_tx_pulse(n / 2, 0, 0.05 + 0.14 * n, 0.3 + 0.09 * n);
    end
    tx_cycles(300);
    if (tx_new_flits < 50) fail($sformatf("resets: only %0d flits after the short tx resets", tx_new_flits));

    // rx reset at each beat offset of a partner flit, the last one with STATUS read across it. Lock acquired is
    // masked, and the bundle sent again after each reset must mask it before the lock.
    write_log_mask(6'h2F);
    for (int offset = 0; offset < 4; offset++) begin
      wait_partner_beat(offset, found);
      if (!found) begin
        fail($sformatf("resets: the partner sends nothing, %0d of its flits outstanding from %0d, our next flit %0d",
                       partner_outstanding(), partner_oldest, tx_next_seq));
        break;
      end
      if (offset == 3) begin
        fork
          poll_status_across_reset(STATUS_RX_IN_RESET, "rx reset");
        join_none
        reset_rx_pulse(24);
      end
      else begin
        reset_rx_pulse(5 + offset);
      end
      wait_rx_synced($sformatf("rx reset at beat %0d", offset));
      rx_cycles(300);
      expect_register(ADDRESS_STATUS, 32'h1, "STATUS.rx_locked after the rx reset", 32'h1);
    end
    wait (!status_poll_busy);
    traffic_off();
    wait_quiet("after the rx resets");
    check_all_counters("after the rx resets");
    drain_event_log("after the rx resets");
    traffic_on(1, 1);

    // cfg reset with every event masked before it and uncorrectable partner flits inside it. The flush leaves the
    // receive side with the reset LOG_MASK while the log is closed, so each such event is dropped and counted.
    write_log_mask(6'h00);
    tx_cycles(100);
    fork
      reset_cfg_pulse(60);
    join_none
    cfg_cycles_wait(20);
    log_closed = 1;
    for (int n = 1; n <= 3; n++) partner_corrupt_plan[partner_flit_number + 3 * n] = CORRUPT_TWO_SYMBOLS;
    cfg_cycles_wait(30);
    log_closed = 0;
    wait (rst_cfg_n);
    cfg_cycles_wait(RESET_GRACE_CYCLES + 4);
    write_replay_timeout(16'd300);
    tx_cycles(300);
    if (counter_expected[LOG_DROPPED] < 3) begin
      fail($sformatf("resets: %0d uncorrectable flits reported during the cfg reset, 3 planned", counter_expected[LOG_DROPPED]));
    end

    // cfg reset with a register read held valid across its end
    write_pace(8'd3, 8'd12);
    write_log_mask(6'h1F);
    cfg_drive_point();
    fork
      reset_cfg_pulse(14);
    join_none
    cfg_cycles_wait(RESET_GRACE_CYCLES + 2);
    axi_read(ADDRESS_CTRL, value);
    if (value != 32'h3) fail($sformatf("resets: CTRL read across the cfg reset gives %h", value));
    if (!rst_cfg_n || cfg_cycle < cfg_reset_release_cycle + 2 || cfg_cycle > cfg_reset_release_cycle + 10) begin
      fail($sformatf("resets: read held across the cfg reset answered at cfg cycle %0d, rst_cfg_n rose at %0d", cfg_cycle,
                     cfg_reset_release_cycle));
    end
    check_id_and_defaults();
    write_replay_timeout(16'd300);
    tx_cycles(300);

    traffic_off();
    wait_quiet("resets");
    check_all_counters("resets");
    drain_event_log("resets");

    // two cfg resets in a row with the receive side idle and locked, so that the two flushes meet the snapshot
    // toggle at both values; the lock and the rx counters read back from a snapshot taken after each
    for (int n = 0; n < 2; n++) begin
      reset_cfg_pulse(4);
      rx_cycles(150);
      expect_register(ADDRESS_STATUS, 32'h1, $sformatf("STATUS.rx_locked after cfg reset %0d with rx idle", n), 32'h1);
      check_counters(RX_CLEAN, LOG_DROPPED, $sformatf("after cfg reset %0d with rx idle", n));
    end

    // STATUS read from the first cycle after a cfg reset with the receive side idle and locked. Edges are counted from
    // the pin's rise, which the bench places clear of the synchronizer's window, so rx_locked must read set once the
    // address is taken at the eleventh cfg edge or later.
    bound_read = 0;
    for (int offset = 1; offset <= 12; offset++) begin
      longint released;
      longint taken;
      fork
        reset_cfg_pulse(4 + offset % 3);
      join_none
      wait (!rst_cfg_n);
      wait (rst_cfg_n);
      released = tx_cycle;
      repeat (offset - 1) @(posedge clk_cfg);
      axi_read(ADDRESS_STATUS, value);
      taken = (axi_read_taken_edge - released) / 2;
      if (taken == 11) bound_read = 1;
      if (taken >= 11 && !value[STATUS_RX_LOCKED]) begin
        fail($sformatf("resets: STATUS reads %h with its address taken at cfg edge %0d after rst_cfg_n rose, rx idle and locked",
                       value, taken));
      end
      rx_cycles(100);
    end
    if (!bound_read) fail("resets: no STATUS read had its address taken at the eleventh cfg edge after a cfg reset");

    // cfg resets in mid-traffic with rx_clean read from four to eight cycles after each, where the register domain's
    // end of the snapshot crossing reopens. The mirror reads 0 until the first snapshot after the flush, and from then
    // on a value at most 64 clk_rx cycles old, never the one held from before the reset.
    traffic_on(1, 1);
    tx_cycles(200);
    for (int n = 0; n < 8; n++) begin
      bit seen;
      fork
        reset_cfg_pulse(60 + 3 * n);
      join_none
      wait (!rst_cfg_n);
      wait (rst_cfg_n);
      cfg_cycles_wait(4 + n % 5);
      seen = 0;
      repeat (4) begin
        longint bound;
        axi_read(ADDRESS_COUNTER + 16'(4 * RX_CLEAN), value);
        bound = rx_clean_history[(rx_cycle - 64 - RX_SNAPSHOT_SLACK) % 256];
        if (value == 0 && seen) fail($sformatf("resets: rx_clean reads 0 after cfg reset %0d once a snapshot was read", n));
        if (value != 0 && longint'(value) < bound) begin
          fail($sformatf("resets: rx_clean reads %0d after cfg reset %0d, more than 64 rx cycles old (%0d by then)", value,
                         n, bound));
        end
        seen = seen || value != 0;
      end
      if (!seen) fail($sformatf("resets: rx_clean reads 0 throughout 4 reads after cfg reset %0d", n));
      tx_cycles(50);
    end
    traffic_off();
    wait_quiet("after the cfg resets in mid-traffic");
    check_all_counters("after the cfg resets in mid-traffic");
    first_cycle_accesses();
    rx_reset_inside_cfg_reset();
  endtask

  // FIRST CYCLE AFTER A RESET
  // The internal reset ends at the fourth or fifth edge after the pin rises. Each access below is offered from the
  // first to the sixth edge after the pin, so one of them meets the first cycle after the reset.
  task automatic first_cycle_accesses();
    logic [31:0] value;
    logic [5:0] mask;
    note("resets: accesses from the first cycle after each reset");

    // cfg reset, then a write of PACE, LOG_MASK or REPLAY_TIMEOUT, read back
    for (int offset = 1; offset <= 6; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        fork
          reset_cfg_pulse(5);
        join_none
        wait (!rst_cfg_n);
        wait (rst_cfg_n);
        repeat (offset - 1) @(posedge clk_cfg);
        case (kind)
          0: begin
            write_pace(8'(offset), 8'd20);
            expect_register(ADDRESS_PACE, {16'd0, 8'd20, 8'(offset)}, $sformatf("PACE written %0d edges after rst_cfg_n rose", offset));
          end
          1: begin
            mask = 6'h3F ^ 6'(1 << offset % 6);
            write_log_mask(mask);
            expect_register(ADDRESS_LOG_MASK, {26'd0, mask}, $sformatf("LOG_MASK written %0d edges after rst_cfg_n rose", offset));
          end
          default: begin
            write_replay_timeout(16'(100 + offset));
            expect_register(ADDRESS_REPLAY_TIMEOUT, 32'(100 + offset),
                            $sformatf("REPLAY_TIMEOUT written %0d edges after rst_cfg_n rose", offset));
          end
        endcase
      end
    end

    // LOG_MASK written from the first cycle after a cfg reset takes effect on the receive side: with uncorrectable
    // flits masked, the partner's uncorrectable flits leave no record
    fork
      reset_cfg_pulse(5);
    join_none
    wait (!rst_cfg_n);
    wait (rst_cfg_n);
    repeat (2) @(posedge clk_cfg);
    write_log_mask(6'h3E);
    write_pace(8'd1, 8'd4);
    write_replay_timeout(16'd300);
    traffic_on(1, 1);
    tx_cycles(100);
    for (int n = 1; n <= 3; n++) partner_corrupt_plan[partner_flit_number + 4 * n] = CORRUPT_TWO_SYMBOLS;
    tx_cycles(200);
    traffic_off();
    wait_quiet("after LOG_MASK written at the end of a cfg reset");
    check_all_counters("after LOG_MASK written at the end of a cfg reset");
    drain_event_log("after LOG_MASK written at the end of a cfg reset");
    write_log_mask(6'h3F);

    // Registers read from the first cycle after a tx reset and after an rx reset, with no traffic. The tx counters
    // read 0 from the reset on, and STATUS.tx_in_reset is clear once the reset has ended. rx_clean reads its last
    // snapshot or 0.
    for (int offset = 1; offset <= 6; offset++) begin
      longint handshake;
      longint old_value;
      fork
        reset_tx_pulse(4);
      join_none
      wait (!rst_tx_n);
      wait (rst_tx_n);
      repeat (offset - 1) @(posedge clk_cfg);
      axi_read(offset % 2 ? ADDRESS_STATUS : ADDRESS_COUNTER + 16'(4 * TX_PAYLOAD), value);
      handshake = axi_read_taken_edge;
      if (offset % 2 == 0 && value != 0) begin
        fail($sformatf("resets: tx_payload reads %0d %0d cfg edges after rst_tx_n rose", value, offset));
      end
      if (offset % 2 == 1 && handshake >= tx_reset_release_cycle + 6 && value[STATUS_TX_IN_RESET]) begin
        fail($sformatf("resets: STATUS reads %h at tx edge %0d, rst_tx_n rose after edge %0d", value, handshake,
                       tx_reset_release_cycle));
      end
      tx_cycles(12);
      expect_register(ADDRESS_STATUS, 32'h0, "STATUS.tx_in_reset after the tx reset", 32'h10);
      old_value = counter_expected[RX_CLEAN];
      fork
        reset_rx_pulse(4);
      join_none
      wait (!rst_rx_n);
      wait (rst_rx_n);
      repeat (offset - 1) @(posedge clk_cfg);
      axi_read(ADDRESS_COUNTER + 16'(4 * RX_CLEAN), value);
      if (value != 0 && value != 32'(old_value)) begin
        fail($sformatf("resets: rx_clean reads %0d %0d cfg edges after rst_rx_n rose, %0d before the reset", value,
                       offset, old_value));
      end
      rx_cycles(20);
      expect_register(ADDRESS_STATUS, 32'h0, "STATUS.rx_in_reset after the rx reset", 32'h20);
    end
    traffic_on(1, 1);
    wait_rx_synced("after the resets with reads at their end");
    tx_cycles(300);
    traffic_off();
    wait_quiet("after the resets with reads at their end");
    check_all_counters("after the resets with reads at their end");
  endtask

  // LOG_MASK is 0 when a cfg reset begins, and an rx reset falls inside it, so the receive side is locked again and
  // reporting before the register side comes back. From the flush until the re-sent bundle arrives the receive side
  // uses the reset LOG_MASK, so every event of the bad flits reported around the end of the cfg reset is either
  // logged or dropped and counted, and the rx counters keep every flit reported since the rx reset.
  task automatic rx_reset_inside_cfg_reset();
    logic [31:0] dropped;
    logic [31:0] count;
    note("resets: rx reset inside a cfg reset with every event masked before it");
    write_log_mask(6'h00);
    partner_nop_fill = 1;
    rx_cycles(100);
    fork
      reset_cfg_pulse(90);
    join_none
    cfg_cycles_wait(4);
    log_closed = 1;
    reset_rx_pulse(6);
    wait_rx_synced("rx reset inside a cfg reset");
    if (rst_cfg_n) fail("resets: the receiver locked only after the cfg reset ended");
    wait (rst_cfg_n);
    for (int n = 1; n <= 24; n++) begin
      if (n % 4 != 0) partner_corrupt_plan[partner_flit_number + n] = CORRUPT_TWO_SYMBOLS;
    end
    log_closed = 0;
    log_uncertain = 1;
    uncertain_events = 0;
    rx_cycles(150);
    log_uncertain = 0;
    partner_nop_fill = 0;
    rx_cycles(100);
    axi_read(ADDRESS_COUNTER + 16'(4 * LOG_DROPPED), dropped);
    axi_read(ADDRESS_LOG_COUNT, count);
    if (longint'(dropped) - counter_expected[LOG_DROPPED] + longint'(count) - events_expected.size() != uncertain_events) begin
      fail($sformatf("resets: %0d events after a cfg reset with an rx reset inside it, but %0d dropped and %0d logged",
                     uncertain_events, longint'(dropped) - counter_expected[LOG_DROPPED], longint'(count) - events_expected.size()));
    end
    counter_expected[LOG_DROPPED] = dropped;
    wait_quiet("after the rx reset inside a cfg reset");
    check_all_counters("after the rx reset inside a cfg reset");
    drain_event_log("after the rx reset inside a cfg reset", 0);
  endtask

  task automatic cfg_cycles_wait(int count);
    repeat (count) @(posedge clk_cfg);
    #(DRIVE_DELAY);
  endtask

  // GATED RESETS
  // Resets of disabled domains, a tx reset while rx is gated, and a tx reset during schedule writes.
  task automatic run_gated_resets();
    longint matched_before;
    logic [31:0] value;
    logic [127:0] entry;
    int entries [GENERATORS];
    note("gated resets: resets of disabled domains and flushes into a gated domain");
    write_pace(8'd1, 8'd4);

    // tx reset while tx is disabled
    traffic_on(1, 1);
    tx_cycles(200);
    traffic_off();
    send_payload_flits(1, "before the tx disable");
    wait_quiet("before the tx disable");
    write_ctrl(32'h2);
    tx_cycles(100);
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS.tx_clock_on with tx disabled", 32'h2);
    reset_tx_pulse(6);
    tx_cycles(20);
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS.tx_in_reset after the reset", 32'h10);

    // STATUS read from the first cycle after a tx reset of the disabled tx. The last beat before the disable completed
    // a flit and nothing is accepted since, so the root gate is held only by the reset's flush, which ends about three
    // cycles after the internal reset. From the ninth edge after the pin, tx_clock_on must read 0.
    for (int offset = 1; offset <= 6; offset++) begin
      longint sampled;
      fork
        reset_tx_pulse(20 + offset % 2);
      join_none
      wait (!rst_tx_n);
      wait (rst_tx_n);
      repeat (offset - 1) @(posedge clk_cfg);
      axi_read(ADDRESS_STATUS, value);
      sampled = axi_read_taken_edge + 2;
      if (sampled >= tx_reset_release_cycle + 9 && (value[STATUS_TX_CLOCK_ON] || value[STATUS_TX_IN_RESET])) begin
        fail($sformatf("gated resets: STATUS reads %h at edge %0d with tx disabled, rst_tx_n rose after edge %0d", value,
                       sampled, tx_reset_release_cycle));
      end
      tx_cycles(20);
    end
    write_ctrl(32'h3);
    traffic_on(1, 1);
    tx_cycles(300);
    if (tx_new_flits < 40) fail($sformatf("gated resets: only %0d flits after the reset of the disabled tx", tx_new_flits));
    traffic_off();
    wait_quiet("after the reset of the disabled tx");

    // rx reset while rx is disabled
    write_ctrl(32'h1);
    rx_synced = 0;
    rx_cycles(100);
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS.rx_clock_on with rx disabled", 32'h4);
    reset_rx_pulse(6);
    rx_cycles(20);
    write_ctrl(32'h3);
    rx_first_number = partner_flit_number;
    traffic_on(1, 1);
    wait_rx_synced("rx enabled after the reset of the disabled rx");
    tx_cycles(300);
    traffic_off();
    wait_quiet("after the reset of the disabled rx");
    check_all_counters("after the reset of the disabled rx");

    // Records of twelve flits made uncorrectable towards a gated rx: the eight that the crossing holds reach the NAK
    // table once rx is enabled, and the partner's NAKs of the four dropped count as unmatched.
    // nine records pass first, so that the crossing fills with the top bits of its pointers set
    schedule_write(3, schedule_entry(0, 1, 0, 0, 1, 2, 9, 40, 8'h21, 43, 8'h12));
    write_ctrl(32'h7);
    entries = '{default: 0};
    entries[0] = 3;
    start_generators(1, entries);
    traffic_on(1, 1);
    tx_cycles(200);
    traffic_off();
    wait_quiet("before the crossing fills");
    schedule_write(2, schedule_entry(0, 1, 0, 0, 1, 2, 12, 40, 8'h21, 43, 8'h12));
    write_ctrl(32'h5);
    records_to_rx_paused = 1;
    partner_respond = 0;
    allow_timer_replays = 1;
    entries = '{default: 0};
    entries[0] = 2;
    start_generators(1, entries);
    rx_synced = 0;
    host_mode = 1;
    tx_cycles(150);
    host_mode = 0;
    tx_cycles(50);
    if (nak_records_pending.size() != 8) begin
      fail($sformatf("gated resets: %0d records held towards the gated rx, expected 8", nak_records_pending.size()));
    end
    write_ctrl(32'h3);
    records_to_rx_paused = 0;
    foreach (nak_records_pending[i]) nak_table_record(nak_records_pending[i]);
    nak_records_pending.delete();
    partner_respond = 1;
    rx_first_number = partner_flit_number;
    matched_before = counter_expected[RX_NAK_MATCHED];
    traffic_on(1, 1);
    wait_rx_synced("rx enabled with the crossing full");
    tx_cycles(600);
    traffic_off();
    wait_quiet("after the crossing was full");
    if (counter_expected[RX_NAK_MATCHED] - matched_before != 8) begin
      fail($sformatf("gated resets: %0d NAKs matched after the crossing was full, expected 8",
                     counter_expected[RX_NAK_MATCHED] - matched_before));
    end
    check_all_counters("after the crossing was full");
    drain_event_log("after the crossing was full");

    // uncorrectable records queued towards a gated rx, then a tx reset
    schedule_write(0, schedule_entry(0, 1, 0, 0, 1, 2, 3, 40, 8'h21, 43, 8'h12));
    write_ctrl(32'h5);
    records_to_rx_paused = 1;
    entries = '{default: 0};
    start_generators(1, entries);
    rx_synced = 0;
    host_mode = 1;
    tx_cycles(150);
    host_mode = 0;
    tx_cycles(50);
    if (nak_records_pending.size() == 0) fail("gated resets: no record queued towards the gated rx");
    reset_tx_pulse(8);
    tx_cycles(100);
    write_ctrl(32'h3);
    records_to_rx_paused = 0;
    rx_first_number = partner_flit_number;
    traffic_on(1, 1);
    wait_rx_synced("rx enabled after the tx reset");
    tx_cycles(100);
    // NAKs of the numbers that the flushed records held must count as unmatched
    for (int i = 0; i < 3; i++) partner_extra_naks.push_back(10'(1 + 2 * i));
    tx_cycles(300);
    traffic_off();
    wait_quiet("after the tx reset with rx gated");
    check_all_counters("after the tx reset with rx gated");
    drain_event_log("after the tx reset with rx gated", 0);
    flush_into_closed_rx();

    // tx reset while schedule writes are in flight
    for (int e = 0; e < 16; e++) schedule_write(56 + e, {4{32'(32'hA000_0000 + e)}});
    fork
      begin
        tx_cycles(37);
        reset_tx_pulse(5);
      end
    join_none
    for (int e = 0; e < 8; e++) begin
      for (int w = 0; w < 4; w++) axi_write(ADDRESS_SCHED_DATA + 16'(4 * w), 32'hB000_0000 + e);
      axi_write(ADDRESS_SCHED_CMD, {23'd0, 1'b1, 8'(64 + e)});
    end
    tx_cycles(40);
    wait_command_idle("after the tx reset during schedule writes");
    for (int e = 0; e < 8; e++) begin
      schedule_read(64 + e, entry);
      if (entry != {4{32'(32'hA000_0000 + e + 8)}} && entry != {4{32'(32'hB000_0000 + e)}}) begin
        fail($sformatf("gated resets: schedule entry %0d reads %h after a tx reset during writes", 64 + e, entry));
      end
    end
    for (int e = 56; e < 64; e++) begin
      schedule_read(e, entry);
      if (entry != {4{32'(32'hA000_0000 + e - 56)}}) begin
        fail($sformatf("gated resets: schedule entry %0d changed by writes to other entries: %h", e, entry));
      end
    end
    check_all_counters("gated resets");
    resets_while_idle();
  endtask

  // Records of flits 0 to 2, all made uncorrectable, wait in the crossing towards an rx whose root gate has closed, and
  // a tx reset alone flushes them. The flush opens the rx clock, and no record may reach the NAK table then, so the
  // partner's NAKs of 0, 1 and 2 count as unmatched and are logged.
  task automatic flush_into_closed_rx();
    int entries [GENERATORS];
    longint matched_before;
    longint unmatched_before;
    note("gated resets: tx reset with records waiting towards a closed rx");
    write_replay_timeout(16'd0);
    write_pace(8'd1, 8'd4);
    reset_tx_pulse(6);
    tx_cycles(20);
    schedule_write(0, schedule_entry(0, 1, 0, 0, 0, 1, 255, 30, 8'h5A, 33, 8'hA5));
    entries = '{default: 0};
    write_ctrl(32'h7);
    start_generators(1, entries);
    write_ctrl(32'h5);
    records_to_rx_paused = 1;
    partner_respond = 0;
    rx_synced = 0;
    tx_cycles(600);
    send_payload_flits(3, "gated resets, three flits towards a closed rx");
    tx_cycles(50);
    if (nak_records_pending.size() != 3) begin
      fail($sformatf("gated resets: %0d records held towards the closed rx, expected 3", nak_records_pending.size()));
    end
    write_ctrl(32'h1);
    reset_tx_pulse(6);
    tx_cycles(50);
    write_ctrl(32'h3);
    records_to_rx_paused = 0;
    partner_respond = 1;
    matched_before = counter_expected[RX_NAK_MATCHED];
    unmatched_before = counter_expected[RX_NAK_UNMATCHED];
    rx_first_number = partner_flit_number;
    partner_nop_fill = 1;
    wait_rx_synced("rx enabled after a tx reset with records towards it");
    rx_cycles(40);
    for (int i = 0; i < 3; i++) partner_extra_naks.push_back(10'(i));
    rx_cycles(100);
    partner_nop_fill = 0;
    wait_quiet("after a tx reset with records towards a closed rx");
    // the counters and the log below hold the DUT to this
    if (counter_expected[RX_NAK_MATCHED] != matched_before || counter_expected[RX_NAK_UNMATCHED] - unmatched_before != 3) begin
      fail($sformatf("gated resets: %0d matched and %0d unmatched NAKs of the flushed records reported, expected 0 and 3",
                     counter_expected[RX_NAK_MATCHED] - matched_before, counter_expected[RX_NAK_UNMATCHED] - unmatched_before));
    end
    check_all_counters("after a tx reset with records towards a closed rx");
    drain_event_log("after a tx reset with records towards a closed rx");
    write_replay_timeout(16'h400);
  endtask

  // A counter read back to back across a reset of its domain with no traffic: the value from before the reset until
  // the reset reaches the register side, then 0 and never the old value again
  bit counter_poll_busy = 0;

  task automatic poll_counter_across_reset(input int counter, input longint old_value, input string what);
    logic [31:0] value;
    int zeros;
    counter_poll_busy = 1;
    zeros = 0;
    for (int polls = 0; polls < 60; polls++) begin
      axi_read(ADDRESS_COUNTER + 16'(4 * counter), value);
      if (value == 0) zeros++;
      else if (zeros > 0) fail($sformatf("%s: COUNTER[%0d] reads %0d after it read 0", what, counter, value));
      else if (value != 32'(old_value)) fail($sformatf("%s: COUNTER[%0d] reads %0d, %0d before the reset", what, counter, value, old_value));
    end
    if (zeros == 0) fail($sformatf("%s: COUNTER[%0d] never read 0", what, counter));
    counter_poll_busy = 0;
  endtask

  // RESETS WHILE IDLE
  // Each fast domain reset while it is enabled with nothing to do, and the cfg domain reset while both fast domains
  // are disabled, so that each reset meets a closed root gate. Each domain must come back as the plan's reset table
  // says: sequence numbers from 0, counters at 0, the event log empty, the registers at their reset values.
  task automatic resets_while_idle();
    logic [31:0] value;
    longint old_value;
    note("gated resets: resets of idle domains");
    write_pace(8'd1, 8'd4);

    // tx reset with tx enabled and idle, the payload counter read across it
    traffic_on(1, 1);
    tx_cycles(200);
    traffic_off();
    wait_quiet("before the tx reset with tx idle");
    tx_cycles(200);
    old_value = counter_expected[TX_PAYLOAD];
    if (old_value == 0) fail("gated resets: no payload flit before the reset of the idle tx");
    fork
      poll_counter_across_reset(TX_PAYLOAD, old_value, "tx reset with tx idle");
    join_none
    cfg_cycles_wait(6);
    reset_tx_pulse(6);
    wait (!counter_poll_busy);
    check_counters(TX_PAYLOAD, TX_INJECT_UNCORRECTABLE, "after the reset of the idle tx");
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after the reset of the idle tx", 32'h58);
    send_payload_flits(3, "after the reset of the idle tx");
    if (tx_next_seq != 3) fail($sformatf("gated resets: next sequence number %0d after three flits from the tx reset", tx_next_seq));
    wait_quiet("after the reset of the idle tx");

    // rx reset with rx enabled and idle, locked and with records in the event log, rx_clean read across it
    traffic_on(1, 1);
    partner_corrupt_plan[partner_flit_number + 10] = CORRUPT_TWO_SYMBOLS;
    tx_cycles(200);
    traffic_off();
    wait_quiet("before the rx reset with rx idle");
    rx_cycles(200);
    axi_read(ADDRESS_LOG_COUNT, value);
    if (value == 0) fail("gated resets: no record in the event log before the reset of the idle rx");
    old_value = counter_expected[RX_CLEAN];
    fork
      poll_counter_across_reset(RX_CLEAN, old_value, "rx reset with rx idle");
    join_none
    cfg_cycles_wait(6);
    reset_rx_pulse(6);
    wait (!counter_poll_busy);
    rx_cycles(100);
    check_counters(RX_CLEAN, LOG_DROPPED, "after the reset of the idle rx");
    expect_register(ADDRESS_LOG_COUNT, 32'h0, "LOG_COUNT after the reset of the idle rx", 32'hFF);
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after the reset of the idle rx", 32'h21);
    rx_first_number = partner_flit_number;
    traffic_on(1, 1);
    wait_rx_synced("after the reset of the idle rx");
    tx_cycles(300);
    traffic_off();
    wait_quiet("after the reset of the idle rx");
    check_all_counters("after the reset of the idle rx");

    // cfg reset with both fast domains disabled, registers away from their reset values and records in the log.
    // CTRL comes back enabling both, and the rx counters come back from a fresh snapshot.
    write_pace(8'd3, 8'd12);
    write_replay_timeout(16'd500);
    write_log_mask(6'h1F);
    axi_read(ADDRESS_LOG_COUNT, value);
    if (value == 0) fail("gated resets: no record in the event log before the cfg reset");
    write_ctrl(32'h0);
    rx_synced = 0;
    tx_cycles(200);
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS with both fast domains disabled", 32'h6);
    reset_cfg_pulse(8);
    cfg_cycles_wait(8);
    check_id_and_defaults();
    rx_cycles(200);
    check_counters(0, COUNTERS - 1, "after the cfg reset with both fast domains disabled");
    rx_first_number = partner_flit_number;
    traffic_on(1, 1);
    wait_rx_synced("after the cfg reset with both fast domains disabled");
    tx_cycles(300);
    traffic_off();
    wait_quiet("after the cfg reset with both fast domains disabled");
    check_all_counters("after the cfg reset with both fast domains disabled");
    drain_event_log("after the cfg reset with both fast domains disabled");
  endtask

  // REGISTERS
  // Register map, read and write in one cycle, command races, counter clears and the event log when full.
  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] previous;
    logic [127:0] entry;
    int entries [GENERATORS];
    longint clear_start;
    longint clear_end;
    int low;
    int high;
    note("registers: map, races and the event log");
    check_id_and_defaults();

    // map edges, some responses waiting for rready
    axi_read(16'h005C, value, DECERR);
    if (value != 0) fail($sformatf("unmapped read returns %h", value));
    axi_read(16'h005C, value, DECERR, 6);
    axi_read(ADDRESS_ID, value, OKAY, 5);
    if (value != ID_VALUE) fail($sformatf("ID read with rready held low reads %h", value));
    axi_read(16'h0200, value, DECERR);
    axi_read(16'h0100 + 16'(4 * COUNTERS), value, DECERR);
    if (GENERATORS < 8) axi_read(ADDRESS_GEN_ENTRY + 16'(4 * GENERATORS), value, DECERR);
    axi_write(ADDRESS_ID, 32'h1234_5678, DECERR);
    axi_write(ADDRESS_STATUS, 32'hFFFF_FFFF, DECERR);
    axi_write(ADDRESS_COUNTER, 32'h0, DECERR);
    axi_write(16'h0300, 32'hFFFF_FFFF, DECERR);
    expect_register(ADDRESS_ID, ID_VALUE, "ID after writes to read-only registers");
    expect_register(ADDRESS_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR reads 0");
    axi_write(ADDRESS_LOG_POP, 32'h1);
    expect_register(ADDRESS_LOG_COUNT, 32'h0, "LOG_POP with an empty log", 32'hFF);
    expect_register(ADDRESS_GEN_START, 32'h0, "GEN_START with no generator running");
    expect_register(ADDRESS_CTRL + 16'h0003, 32'h3, "address bits 1:0 ignored");

    // read and write of one register in one cycle
    axi_write_and_read(ADDRESS_PACE, 32'h0000_2409, value);
    if (value != 32'h2409) fail($sformatf("PACE read with its write gives %h", value));
    axi_write_and_read(ADDRESS_REPLAY_TIMEOUT, 32'h0000_0401, value);
    if (value != 32'h0401) fail($sformatf("REPLAY_TIMEOUT read with its write gives %h", value));
    axi_write_and_read(ADDRESS_LOG_MASK, 32'h0000_003E, value);
    if (value != 32'h003E) fail($sformatf("LOG_MASK read with its write gives %h", value));
    axi_write_and_read(ADDRESS_SCHED_DATA + 16'd8, 32'hCAFE_F00D, value);
    if (value != 32'hCAFE_F00D) fail($sformatf("SCHED_DATA[2] read with its write gives %h", value));
    axi_write_and_read(ADDRESS_GEN_ENTRY, 32'h0000_0077, value);
    if (value[7:0] != 8'h77) fail($sformatf("GEN_ENTRY[0] read with its write gives %h", value));
    write_pace(8'd1, 8'd4);
    write_replay_timeout(16'h400);
    write_log_mask(6'h3F);

    // schedule write and read back
    schedule_write(200, schedule_entry(17, 0, 1, 0, 300, 2, 9, 1, 2, 3, 4, 5, 6, 7, 8));
    schedule_read(200, entry);
    if (entry != schedule_model[200]) fail($sformatf("schedule entry 200 reads %h, written %h", entry, schedule_model[200]));

    // SCHED_CMD written again at once
    schedule_write(202, '0);
    schedule_write(99, '0);
    for (int w = 0; w < 4; w++) axi_write(ADDRESS_SCHED_DATA + 16'(4 * w), 32'h5A5A_0000 + w);
    axi_write(ADDRESS_SCHED_CMD, {23'd0, 1'b1, 8'd201});
    axi_write(ADDRESS_SCHED_CMD, {23'd0, 1'b1, 8'd202});
    wait_command_idle("two schedule writes in a row");
    schedule_read(201, entry);
    if (entry != {32'h5A5A_0003, 32'h5A5A_0002, 32'h5A5A_0001, 32'h5A5A_0000}) begin
      fail($sformatf("schedule entry 201 reads %h after two writes in a row", entry));
    end
    schedule_read(202, entry);
    if (entry != 0 && entry != {32'h5A5A_0003, 32'h5A5A_0002, 32'h5A5A_0001, 32'h5A5A_0000}) begin
      fail($sformatf("schedule entry 202 reads %h after two writes in a row", entry));
    end

    // SCHED_DATA written right after SCHED_CMD, as early as the port takes it, with SCHED_CMD read in the cycle of
    // that write, once with tx enabled and once disabled. Whether or not the command is still busy then, the entry
    // takes the staged data, and the staging word keeps it only if the write met the command.
    for (int t = 0; t < 2; t++) begin
      logic [127:0] staged;
      logic [31:0] word;
      staged = {32'h6C6C_0003, 32'h6C6C_0002, 32'h6C6C_0001, 32'h6C6C_0000 + 32'(t)};
      if (t == 1) write_ctrl(32'h2);
      for (int w = 0; w < 4; w++) axi_write(ADDRESS_SCHED_DATA + 16'(4 * w), staged[32*w+:32]);
      axi_write_pair_and_read(ADDRESS_SCHED_CMD, {23'd0, 1'b1, 8'(203 + t)}, ADDRESS_SCHED_DATA,
                              32'h5EED_0000 + 32'(t), ADDRESS_SCHED_CMD, value);
      wait_command_idle("SCHED_DATA written right after SCHED_CMD");
      schedule_model[203 + t] = staged;
      axi_read(ADDRESS_SCHED_DATA, word);
      if (value[31] && word != staged[31:0]) begin
        fail($sformatf("registers: SCHED_DATA[0] written while SCHED_CMD was busy reads %h, expected %h", word,
                       staged[31:0]));
      end
      if (!value[31] && word != 32'h5EED_0000 + 32'(t)) begin
        fail($sformatf("registers: SCHED_DATA[0] written after SCHED_CMD reads %h", word));
      end
      schedule_read(203 + t, entry);
      if (entry != staged) fail($sformatf("registers: schedule entry %0d reads %h, written %h", 203 + t, entry, staged));
    end
    write_ctrl(32'h3);

    // commands while tx is in reset
    fork
      reset_tx_pulse(300);
    join_none
    tx_cycles(8);
    for (int w = 0; w < 4; w++) axi_write(ADDRESS_SCHED_DATA + 16'(4 * w), 32'hEEEE_0000 + w);
    axi_write(ADDRESS_SCHED_CMD, {23'd0, 1'b1, 8'd99});
    axi_write(ADDRESS_GEN_START, 32'h1);
    expect_register(ADDRESS_STATUS, 32'h10, "STATUS in tx reset: tx_in_reset set, no command busy", 32'h50);
    expect_register(ADDRESS_SCHED_CMD, 32'h0, "SCHED_CMD.busy after a command in tx reset", 32'h8000_0000);
    wait (rst_tx_n);
    tx_cycles(20);
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS.tx_in_reset after the reset", 32'h10);
    expect_register(ADDRESS_GEN_START, 32'h0, "GEN_START after a start in tx reset");
    schedule_read(99, entry);
    if (entry != 0) fail($sformatf("schedule entry 99 written by a command in tx reset: %h", entry));

    // schedule rewrite while a generator reloads that entry for every flit
    write_ctrl(32'h7);
    schedule_write(20, schedule_entry(20, 0, 0, 0, 0, 1, 1, 7, 8'h11));
    entries = '{default: 0};
    entries[0] = 20;
    start_generators(1, entries);
    traffic_on(1, 1);
    tx_cycles(100);
    for (int i = 0; i < 8; i++) begin
      schedule_previous[20] = schedule_model[20];
      schedule_previous_valid[20] = 1;
      schedule_write(20, schedule_entry(20, i == 7, 0, 0, 0, 1, 1, 7, (i % 2) ? 8'h11 : 8'h22));
      tx_cycles(13 + i);
    end
    tx_cycles(100);
    if (gen_running[0]) fail("registers: the generator of the model did not stop");
    expect_register(ADDRESS_GEN_START, 32'h0, "GEN_START after the last entry");
    write_ctrl(32'h3);

    // counter clear while the counters count
    tx_cycles(100);
    clear_start = tx_cycle;
    axi_write(ADDRESS_COUNTER_CLEAR, 32'h1);
    clear_end = tx_cycle;
    tx_cycles(200);
    traffic_off();
    wait_quiet("counter clear");
    low = 0;
    high = 0;
    foreach (tx_payload_edges[i]) begin
      if (tx_payload_edges[i] > clear_end + 6) low++;
      if (tx_payload_edges[i] > clear_start - 12) high++;
    end
    axi_read(ADDRESS_COUNTER, value);
    if (value < low || value > high) fail($sformatf("COUNTER[0] cleared while counting reads %0d, expected %0d to %0d", value, low, high));
    counter_expected[TX_PAYLOAD] = value;
    check_all_counters("after the counter clear");

    // rx counters cleared through the configuration bundle
    clear_counters(14'h3FE0);
    check_all_counters("after a clear of the rx counters");

    // event log filled by uncorrectable NOP flits, read while it is written
    drain_event_log("before the full log");
    partner_nop_fill = 1;
    for (int n = 0; n < 300; n += 2) partner_corrupt_plan[partner_flit_number + 10 + n] = CORRUPT_TWO_SYMBOLS;
    previous = 0;
    repeat (20) begin
      rx_cycles(60);
      axi_read(ADDRESS_LOG_COUNT, value);
      if (value < previous || value > 128) fail($sformatf("LOG_COUNT reads %0d while filling, before %0d", value, previous));
      previous = value;
    end
    rx_cycles(300);
    partner_nop_fill = 0;
    rx_cycles(100);
    expect_register(ADDRESS_LOG_COUNT, 32'd128, "LOG_COUNT with the log full", 32'hFF);
    if (counter_expected[LOG_DROPPED] == 0) fail("registers: no event dropped in the full log");
    check_all_counters("event log full");
    // LOG_DATA read in the cycle of a LOG_POP write returns the record after the popped one
    axi_read(ADDRESS_LOG_COUNT, value);
    if (value < 2) fail($sformatf("registers: %0d records left for the pop race", value));
    axi_read(ADDRESS_LOG_DATA, previous);
    axi_write_and_read_other(ADDRESS_LOG_POP, 32'h1, ADDRESS_LOG_DATA, value);
    if (value == previous) fail($sformatf("registers: LOG_DATA read with LOG_POP returns the popped record (time %0d)", value));
    expect_register(ADDRESS_LOG_DATA, value, "LOG_DATA after a pop with a read in its cycle");
    void'(events_expected.pop_front());
    log_occupancy--;
    drain_event_log("full log");
    wait_quiet("registers");
  endtask

  // IDLE
  // tx disabled with host beats in the builder, then both fast domains disabled, the PHY idle and the registers polled.
  task automatic run_idle();
    logic [31:0] value;
    realtime idle_start;
    int drain_reads;
    note("idle: fast domains disabled, registers polled");
    traffic_on(1, 1);
    tx_cycles(300);

    // tx disabled in mid-traffic: the flits under way leave whole, then nothing until tx is enabled again
    write_ctrl(32'h2);
    tx_cycles(40);
    tx_idle_watch = 1;
    tx_cycles(100);
    tx_idle_watch = 0;
    write_ctrl(32'h3);
    tx_cycles(300);
    traffic_off();
    wait_quiet("before idle");

    // tx disabled while host beats of an unfinished flit pass the builder, with STATUS read one or two cycles after
    // the CTRL write. A beat accepted at edge a is in the builder's two stages up to edge a + 2, so the root gate's
    // enable, which STATUS shows, is set at every edge up to a + 3. The flit leaves whole after tx is enabled again.
    drain_reads = 0;
    for (int offset = 0; offset < 6; offset++) begin
      int beats;
      longint accepted;
      longint sampled;
      send_payload_flits(1, "idle, before a disable with beats in the builder");
      beats = (TLP_BYTES - 1 - int'(64 * host_beats - TLP_BYTES * tx_new_flits)) / 64;
      fork
        begin
          tx_cycles(offset);
          host_beat_limit = host_beats + beats;
          host_mode = 1;
        end
      join_none
      axi_write_then_read(ADDRESS_CTRL, 32'h2, ADDRESS_STATUS, 1 + offset % 2, value);
      ctrl_value = 32'h2;
      accepted = host_accept_edge[host_accept_edge.size()-1];
      sampled = axi_read_taken_edge + 2;
      if (sampled - accepted <= 3) begin
        drain_reads++;
        if (!value[STATUS_TX_CLOCK_ON]) begin
          fail($sformatf("idle: STATUS reads %h at edge %0d with the host beat of edge %0d in the builder, tx clock off",
                         value, sampled, accepted));
        end
      end
      host_mode = 0;
      host_beat_limit = -1;
      tx_cycles(40);
      write_ctrl(32'h3);
    end
    if (drain_reads == 0) fail("idle: no STATUS read fell while host beats drained");
    send_payload_flits(2, "idle, after disables with beats in the builder");
    wait_quiet("after disables with beats in the builder");

    // Idle in the requirements' sense: both fast domains enabled, every flit acknowledged both ways, no replay or
    // ACK due, phy_rx and the host quiet, and the registers polled. Neither stream may move.
    idle_enabled_window();

    // Idle with both fast domains disabled, polled in the same way
    write_ctrl(32'h0);
    rx_synced = 0;
    tx_cycles(200);
    idle_watch = 1;
    idle_start = $realtime;
    $display("FIGURE idle_disabled_start_ns %0.1f", idle_start);
    repeat (120) begin
      axi_read(ADDRESS_STATUS, value);
      if (value[STATUS_TX_CLOCK_ON] || value[STATUS_RX_CLOCK_ON]) begin
        fail($sformatf("idle: STATUS reads %h, a fast clock is on", value));
      end
      axi_read(ADDRESS_COUNTER + 16'(4 * RX_CLEAN), value);
      axi_read(ADDRESS_LOG_COUNT, value);
    end
    $display("FIGURE idle_disabled_end_ns %0.1f", $realtime);
    idle_watch = 0;

    // traffic again after the idle period
    write_ctrl(32'h3);
    rx_first_number = partner_flit_number;
    traffic_on(1, 1);
    wait_rx_synced("after idle");
    tx_cycles(300);
    traffic_off();
    wait_quiet("after idle");

    // traffic resuming after idle periods with both domains enabled
    resume_receive();
    resume_transmit();
    wait_quiet("after traffic resumed");
    check_all_counters("idle");
    drain_event_log("idle");
  endtask

  task automatic idle_enabled_window();
    logic [31:0] value;
    int waited;
    wait_quiet("before idle with the domains enabled");
    waited = 0;
    while ((partner_ack_due || partner_flit_active || partner_nak_queue.size() != 0) && waited < 400) begin
      @(posedge clk_rx);
      waited++;
    end
    tx_cycles(100);
    if (!rx_synced) fail("idle: the receiver is not reporting before idle with the domains enabled");
    idle_enabled_watch = 1;
    $display("FIGURE idle_enabled_start_ns %0.1f", $realtime);
    repeat (120) begin
      axi_read(ADDRESS_STATUS, value);
      if (!value[STATUS_RX_LOCKED] || value[STATUS_TX_WINDOW_FULL] || value[STATUS_TX_IN_RESET] ||
          value[STATUS_RX_IN_RESET] || value[STATUS_COMMAND_BUSY]) begin
        fail($sformatf("idle: STATUS reads %h with both domains enabled and idle", value));
      end
      axi_read(ADDRESS_COUNTER + 16'(4 * RX_CLEAN), value);
      if (value != 32'(counter_expected[RX_CLEAN])) begin
        fail($sformatf("idle: rx_clean reads %0d with both domains enabled and idle, expected %0d", value,
                       counter_expected[RX_CLEAN]));
      end
      axi_read(ADDRESS_LOG_COUNT, value);
      if (value != 32'(events_expected.size())) begin
        fail($sformatf("idle: LOG_COUNT reads %0d with both domains enabled and idle, expected %0d", value,
                       events_expected.size()));
      end
    end
    $display("FIGURE idle_enabled_end_ns %0.1f", $realtime);
    idle_enabled_watch = 0;
  endtask

  // Partner flits resume after phy_rx has been quiet for 1 to 24 cycles, with the pause after each beat of a flit,
  // and after long pauses. The flit that resumes is clean, corrected, uncorrectable or a CRC error in turn, and must
  // be reported with that verdict, and every flit before it in order.
  task automatic resume_receive();
    int gaps [$];
    int beat;
    int number;
    int first;
    longint start;
    note("idle: partner flits resume after pauses");
    for (int gap = 1; gap <= 24; gap++) gaps.push_back(gap);
    for (int gap = 200; gap < 208; gap++) gaps.push_back(gap);
    partner_nop_fill = 1;
    wait_rx_synced("before partner flits resume");
    for (int i = 0; i < gaps.size(); i++) begin
      for (int pause_beat = 0; pause_beat < 4; pause_beat++) begin
        if (gaps[i] >= 200 && pause_beat != i % 4) continue;
        number = partner_flit_number + 1;
        first = number + (pause_beat == 3 ? 1 : 0);
        case ((4 * i + pause_beat) % 4)
          0: partner_corrupt_plan[first] = CORRUPT_NONE;
          1: partner_corrupt_plan[first] = CORRUPT_ONE_SYMBOL;
          2: partner_corrupt_plan[first] = CORRUPT_TWO_SYMBOLS;
          default: partner_corrupt_plan[first] = CORRUPT_CRC;
        endcase
        partner_pause_beat = pause_beat;
        partner_pause_cycles = gaps[i];
        partner_pause_flit = number;
        start = rx_cycle;
        while (partner_pause_flit >= 0 && rx_cycle < start + 100) @(posedge clk_rx);
        if (partner_pause_flit >= 0) begin
          fail("idle: the partner never reached its pause");
          partner_pause_flit = -1;
          break;
        end
        rx_cycles(gaps[i] + 24);
        if (rx_last_number < first) begin
          fail($sformatf("idle: partner flit %0d, the first after a pause of %0d cycles after beat %0d, not reported by rx cycle %0d",
                         first, gaps[i], pause_beat, rx_cycle));
        end
      end
    end
    partner_nop_fill = 0;
    rx_cycles(60);
  endtask

  // Host beats resume after the host has been quiet for 1 to 24 cycles and for long gaps, with the builder holding
  // no beat or one to three beats of an unfinished flit. Every host byte must reach phy_tx in order, and every flit
  // within the latency limit.
  task automatic resume_transmit();
    int gaps [$];
    int gap;
    longint limit;
    longint start;
    longint flits_before;
    note("idle: host beats resume after pauses");
    for (int length = 1; length <= 24; length++) gaps.push_back(length);
    for (int length = 200; length < 208; length++) gaps.push_back(length);
    flits_before = tx_new_flits;
    host_mode = 1;
    for (int i = 0; i < 4 * gaps.size(); i++) begin
      gap = gaps[i / 4];
      if (gap >= 200 && i % 4 != (i / 4) % 4) continue;
      limit = host_beats + 1 + i % 4;
      host_beat_limit = limit;
      start = tx_cycle;
      do begin
        @(negedge clk_tx);
        #(DRIVE_DELAY);
      end while (host_beats < limit && tx_cycle < start + 200);
      if (host_beats < limit) begin
        fail($sformatf("idle: host beat %0d not accepted within 200 cycles", limit));
        break;
      end
      // host_tx_valid falls at the edge that takes the last beat and rises again gap edges later
      @(posedge clk_tx);
      #(2 * DRIVE_DELAY);
      repeat (gap - 1) @(posedge clk_tx);
      #(2 * DRIVE_DELAY);
    end
    host_mode = 0;
    host_beat_limit = -1;
    tx_cycles(20);
    send_payload_flits(1, "idle, last flit after the host pauses");
    tx_cycles(40);
    if (64 * host_beats - TLP_BYTES * tx_new_flits < 0 || 64 * host_beats - TLP_BYTES * tx_new_flits >= 64) begin
      fail($sformatf("idle: %0d host beats accepted but %0d payload flits sent", host_beats, tx_new_flits));
    end
    note($sformatf("idle: %0d payload flits across the host pauses", tx_new_flits - flits_before));
  endtask

  // LOCK
  // A partner that sends only NOP flits, from each beat phase, lock loss, and the model's receive vectors.
  task automatic run_lock();
    bit found;
    note("lock: NOP flits only, each starting phase");
    partner_nop_counting_ack = 1;
    for (int phase = 0; phase < 4; phase++) begin
      partner_nop_fill = 0;
      while (partner_flit_active) @(posedge clk_rx);
      reset_rx_pulse(6);
      rx_cycles(12);
      partner_gap_percent = phase >= 2 ? 20 : 0;
      partner_skip_beats = phase;
      rx_first_number = partner_flit_number + 1;
      partner_nop_fill = 1;
      wait_rx_synced($sformatf("NOP flits from beat phase %0d", phase));
      rx_cycles(100);
      expect_register(ADDRESS_STATUS, 32'h1, "STATUS.rx_locked with NOP flits", 32'h1);
      if (phase < 3) drain_event_log($sformatf("lock from phase %0d", phase));
    end

    // four bad flits in a row drop the lock
    for (int n = 0; n < 4; n++) partner_corrupt_plan[partner_flit_number + 5 + n] = CORRUPT_TWO_SYMBOLS;
    rx_cycles(100);
    if (counter_expected[RX_LOCK_LOST] != 1) fail("lock: the bench did not see the lock drop");
    wait_rx_synced("lock after four bad flits");
    rx_cycles(50);

    // rx disabled and enabled again, with the disable landing at each beat offset of a partner flit
    partner_gap_percent = 0;
    for (int offset = 0; offset < 4; offset++) begin
      wait_partner_beat(offset, found);
      if (!found) fail("lock: the partner sends nothing");
      write_ctrl(32'h1);
      rx_cycles(40);
      rx_synced = 0;
      rx_cycles(20);
      write_ctrl(32'h3);
      rx_cycles(5);
      rx_first_number = partner_flit_number;
      wait_rx_synced($sformatf("NOP flits after an rx disable at beat %0d", offset));
      rx_cycles(100);
      expect_register(ADDRESS_STATUS, 32'h1, "STATUS.rx_locked after the rx disable", 32'h1);
    end

    // rx disabled at each cycle offset from the end of a report, so that the disable meets every beat of the host
    // port, with STATUS read until the receive clock is off; the report in progress must leave whole
    for (int offset = 0; offset < 8; offset++) begin
      logic [31:0] status;
      int reads;
      do @(negedge clk_rx); while (!(host_rx_valid && host_rx_last));
      repeat (offset) @(posedge clk_rx);
      write_ctrl(32'h1);
      reads = 0;
      do begin
        axi_read(ADDRESS_STATUS, status);
        reads++;
      end while (status[STATUS_RX_CLOCK_ON] && reads < 40);
      if (status[STATUS_RX_CLOCK_ON]) begin
        fail($sformatf("lock: STATUS.rx_clock_on still set 40 reads after an rx disable at offset %0d", offset));
      end
      rx_synced = 0;
      rx_cycles(10);
      write_ctrl(32'h3);
      rx_cycles(5);
      rx_first_number = partner_flit_number;
      wait_rx_synced($sformatf("NOP flits after an rx disable at report offset %0d", offset));
      rx_cycles(30);
    end

    // one corrected symbol at every degree of each codeword, so that every flit byte is corrected once
    for (int d = 0; d < codeword_length(0); d++) begin
      partner_corrupt_plan[partner_flit_number + 2 + d] = CORRUPT_AT_DEGREE;
      partner_degree_plan[partner_flit_number + 2 + d] = d;
    end
    rx_cycles(4 * codeword_length(0) + 60);

    // receive vectors of the reference model, with a good NOP flit after each
    for (int i = 0; i < vector_count; i++) partner_vectors.push_back(i);
    while (partner_vectors.size() != 0) @(posedge clk_rx);
    rx_cycles(100);
    partner_nop_fill = 0;
    partner_nop_counting_ack = 0;
    rx_cycles(100);
    wait_quiet("lock");
    check_all_counters("lock");
    drain_event_log("lock");
  endtask

  // LOST ACK AND NAK
  // The replay timer recovers from a lost ACK with the window full, a lost NAK each way, and duplicates draw an ACK.
  task automatic run_lost_ack();
    logic [31:0] value;
    longint last;
    longint missed_before;
    longint unmatched_before;
    int timers_before;
    longint start;
    int entries [GENERATORS];
    note("lost ACK: window full, lost ACK NOP, replay timer");
    write_pace(8'd1, 8'd4);
    write_replay_timeout(16'd700);
    allow_timer_replays = 1;

    // fill the window while the partner holds its ACKs
    partner_hold_acks = 1;
    host_mode = 1;
    start = tx_cycle;
    while (tx_new_flits < WINDOW && tx_cycle < start + 1000) tx_cycles(10);
    tx_cycles(40);
    if (tx_new_flits != WINDOW) fail($sformatf("lost ACK: %0d flits sent with no ACK, expected a full window of 128", tx_new_flits));
    axi_read(ADDRESS_STATUS, value);
    if (!value[STATUS_TX_WINDOW_FULL]) fail($sformatf("lost ACK: STATUS reads %h with 128 flits unacknowledged", value));
    if (host_tx_ready) fail("lost ACK: host_tx_ready high with the window full");

    // the partner's ACK NOP is lost, then the timer replays the oldest flit and its duplicate draws a fresh ACK
    partner_drop_ack_nops = 1;
    partner_hold_acks = 0;
    partner_ack_due = 1;
    start = tx_cycle;
    while (timer_replays == 0 && tx_cycle < start + 1500) tx_cycles(10);
    if (timer_replays == 0) fail("lost ACK: no timed replay with the window full");
    else if (first_timer_replay_seq != 0) fail($sformatf("lost ACK: timed replay of flit %0d, the oldest is 0", first_timer_replay_seq));
    while (tx_new_flits <= WINDOW && tx_cycle < start + 2000) tx_cycles(10);
    if (tx_new_flits <= WINDOW) fail("lost ACK: no new flit after the timed replay");
    host_mode = 0;
    wait_quiet("after the lost ACK");

    // a duplicate partner flit draws a fresh ACK
    partner_payload_enable = 1;
    rx_cycles(200);
    partner_payload_enable = 0;
    rx_cycles(100);
    partner_duplicates = 1;
    rx_cycles(100);
    if (partner_duplicates != 0) fail("lost ACK: the partner sent no duplicate");
    if (fresh_ack_requests != 0) fail($sformatf("lost ACK: no ACK sent after the duplicate reported at rx cycle %0d",
                                                fresh_ack_request_cycle));

    // our NAK is lost and the partner's own timer recovers
    partner_payload_enable = 1;
    partner_replay_timeout = 300;
    partner_drop_naks = 1;
    partner_corrupt_plan[partner_flit_number + 8] = CORRUPT_TWO_SYMBOLS;
    rx_cycles(800);
    partner_payload_enable = 0;
    wait_quiet("after the lost NAK of ours");

    // the last flit before the host stops is made uncorrectable and the partner's NAK of it is lost, so only our
    // replay timer recovers it; the flit counts as missed
    write_ctrl(32'h7);
    last = tx_new_flits + 10;
    schedule_write(0, schedule_entry(0, 1, 0, 0, 10, 1, 1, 30, 8'h44, 33, 8'h55));
    entries = '{default: 0};
    start_generators(1, entries);
    partner_lose_nak_nops = 1;
    host_beat_limit = (TLP_BYTES * last + TLP_BYTES - 1) / 64 + 1;
    last_timer_replay_seq = -1;
    traffic_on(1, 1);
    tx_cycles(1500);
    traffic_off();
    wait_quiet("after the lost partner NAK");
    host_beat_limit = -1;
    if (tx_new_flits != last + 1) fail($sformatf("lost ACK: %0d new flits, the host should have stopped after %0d", tx_new_flits, last + 1));
    if (last_timer_replay_seq != 10'(last)) begin
      fail($sformatf("lost ACK: last timed replay of flit %0d, expected the last flit %0d", last_timer_replay_seq, 10'(last)));
    end
    if (counter_expected[RX_NAK_MISSED] != 1) fail($sformatf("lost ACK: %0d missed NAKs, expected 1", counter_expected[RX_NAK_MISSED]));

    // A timed replay that crosses the partner's ACK is made uncorrectable. It counts as missed, the partner's NAK of
    // its next number counts as unmatched, and no replay follows from that NAK.
    write_replay_timeout(16'd400);
    partner_hold_acks = 1;
    last = tx_new_flits + 11;
    host_beat_limit = (TLP_BYTES * last + TLP_BYTES - 1) / 64 + 1;
    host_mode = 1;
    while (tx_new_flits <= last && tx_cycle < 100000) tx_cycles(10);
    host_mode = 0;
    host_beat_limit = -1;
    schedule_write(20, schedule_entry(0, 1, 1, 0, 0, 1, 1, 40, 8'h5A, 43, 8'hA5));
    entries = '{default: 0};
    entries[0] = 20;
    start_generators(1, entries);
    missed_before = counter_expected[RX_NAK_MISSED];
    unmatched_before = counter_expected[RX_NAK_UNMATCHED];
    timers_before = timer_replays;
    while (!phy_tx_valid && tx_cycle < 100000) @(posedge clk_tx);
    partner_hold_acks = 0;
    wait_quiet("after the timed replay that crossed an ACK");
    if (timer_replays - timers_before != 1) fail($sformatf("lost ACK: %0d timed replays where one crosses the ACK",
                                                           timer_replays - timers_before));
    if (counter_expected[RX_NAK_MISSED] - missed_before != 1 || counter_expected[RX_NAK_UNMATCHED] - unmatched_before != 1) begin
      fail($sformatf("lost ACK: the replay that crossed the ACK gave %0d missed and %0d unmatched NAKs, expected 1 and 1",
                     counter_expected[RX_NAK_MISSED] - missed_before, counter_expected[RX_NAK_UNMATCHED] - unmatched_before));
    end

    // Flits S and S + 1 reach the partner, S + 2 and S + 3 are made uncorrectable and the partner's one NAK for them
    // is lost, so their records stay in the NAK table. The second timed replay of S is made uncorrectable, and its
    // record enters the table behind them while the partner's NAKs of S, carrying an ACK of S + 1, arrive at
    // offsets around that entry. The ACK retires the record before the NAK is looked up, in the flit that meets
    // the record as in any later one, so each trial gives three missed NAKs and no matched one. Unmatched and
    // missed events are masked, since their order depends on the cycle in which the record crosses.
    write_replay_timeout(16'd100);
    write_log_mask(6'h33);
    for (int lead = 9; lead <= 16; lead++) begin
      longint first_start;
      int flits_before;
      logic [9:0] replayed;
      partner_hold_acks = 1;
      partner_lose_nak_nops = 1;
      schedule_write(21, schedule_entry(22, 0, 0, 0, 2, 1, 2, 40, 8'h5A, 43, 8'hA5));
      schedule_write(22, schedule_entry(0, 1, 1, 0, 1, 1, 1, 40, 8'h5A, 43, 8'hA5));
      entries = '{default: 0};
      entries[0] = 21;
      start_generators(1, entries);
      send_payload_flits(4, "lost ACK, before the replays that meet their record");
      replayed = 10'(tx_next_seq - 4);
      flits_before = tx_flit_starts.size();
      start = tx_cycle;
      while (tx_flit_starts.size() == flits_before && tx_cycle < start + 1000) tx_cycles(1);
      first_start = tx_flit_starts[flits_before];
      while (tx_cycle < first_start + 100 - lead) tx_cycles(1);
      for (int n = 0; n < 3; n++) partner_extra_naks.push_back(replayed);
      partner_hold_acks = 0;
      wait_quiet("after a replay that meets its record");
      check_counters(RX_NAK_MATCHED, RX_NAK_MISSED, $sformatf("replay that meets its record, lead %0d", lead));
    end
    write_log_mask(6'h3F);

    // A timeout of one cycle with no flit outstanding: the timer stays cleared, so no flit leaves
    write_replay_timeout(16'd1);
    start = tx_cycle;
    while (tx_cycle < start + 200) begin
      tx_cycles(1);
      if (phy_tx_valid) begin
        fail($sformatf("lost ACK: flit sent at tx cycle %0d with REPLAY_TIMEOUT 1 and no flit outstanding", tx_cycle));
        break;
      end
    end
    write_replay_timeout(16'd400);
    check_all_counters("lost ACK");
    drain_event_log("lost ACK");
  endtask

  // CLOCK CONTROL
  // Capture pulses of both clock controllers, seen at the ports. Each stay in test mode is entered and left with
  // scan_en low, and shift keeps scan_clk low until the last step, so that every edge seen in shift or capture comes
  // from a controller. Register contents after test mode are not specified, since a netlist's chains shift and its
  // clock gates are held open in test mode, so every domain is reset after each stay.
  task automatic test_point();
    @(negedge clk_rx);
    #(0.05);
  endtask

  // The cfg clock multiplexer is static, so it gives the cfg domain a rising edge where test_mode falls while clk_cfg
  // is high.
  task automatic leave_test_mode();
    if (clk_cfg) cfg_mux_edge_time = $realtime;
    test_mode = 1'b0;
  endtask

  // Full rate both ways, with a fresh host beat every cycle and random partner payload flits
  task automatic stream_both_ways();
    write_pace(8'd1, 8'd4);
    tx_monitors_off = 1;
    host_mode = 3;
    partner_payload_enable = 1;
    wait_rx_synced("clock control");
    rx_cycles(20);
  endtask

  // Function again, every domain reset from its first cycle
  task automatic reset_after_test();
    host_mode = 0;
    partner_payload_enable = 0;
    rst_tx_n = 1'b0;
    rst_rx_n = 1'b0;
    rst_cfg_n = 1'b0;
    tx_reset_assert_cycle = tx_cycle;
    rx_reset_assert_cycle = rx_cycle;
    cfg_reset_assert_cycle = cfg_cycle;
    tx_reset_release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    rx_reset_release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    tx_model_reset();
    rx_model_reset();
    tx_cycles(12);
    rst_cfg_n = 1'b1;
    rst_tx_n = 1'b1;
    rst_rx_n = 1'b1;
    tx_reset_release_cycle = tx_cycle;
    rx_reset_release_cycle = rx_cycle;
    cfg_reset_release_cycle = cfg_cycle;
    rx_cycles(5);
    rx_first_number = partner_flit_number;
    rx_monitor_off = 0;
    tx_cycles(7);
    ctrl_value = 32'h3;
    pace_flits = 8'd8;
    pace_cycles = 8'd36;
    replay_timeout = 16'h400;
    log_mask = 6'h3F;
    check_id_and_defaults();
  endtask

  // Edges of one domain seen since a mark, two on consecutive cycles for a capture in that domain and none otherwise
  function automatic void check_edges(longint changes [$], int first, int expected, string side, string when);
    int count;
    count = changes.size() - first;
    if (count != expected) begin
      fail($sformatf("clock control: %0d %s edges %s, expected %0d", count, side, when, expected));
    end
    else if (count == 2 && changes[first+1] != changes[first] + 1) begin
      fail($sformatf("clock control: %s edges %s on cycles %0d and %0d, not consecutive", side, when, changes[first],
                     changes[first+1]));
    end
  endfunction

  // One stay in test mode with captures in one domain
  task automatic clock_excursion(bit domain, int captures);
    int tx_first;
    int rx_first;
    stream_both_ways();
    test_point();
    test_occ_sel = domain;
    rx_monitor_off = 1;
    test_mode = 1'b1;
    repeat (4) test_point();
    clock_watch = 1;
    for (int c = 0; c < captures; c++) begin
      tx_first = tx_change_cycles.size();
      rx_first = rx_change_cycles.size();
      scan_en = 1'b1;
      repeat (12 + 3 * c) test_point();
      check_edges(tx_change_cycles, tx_first, 0, "transmit", "in shift");
      check_edges(rx_change_cycles, rx_first, 0, "receive", "in shift");
      tx_first = tx_change_cycles.size();
      rx_first = rx_change_cycles.size();
      scan_en = 1'b0;
      #(1.3 + 0.7 * c);
      scan_clock_run = 1;
      repeat (40) test_point();
      scan_clock_run = 0;
      wait (!scan_clk);
      test_point();
      check_edges(tx_change_cycles, tx_first, domain ? 0 : 2, "transmit",
                  $sformatf("in capture %0d in the %s domain", c, domain ? "rx" : "tx"));
      check_edges(rx_change_cycles, rx_first, domain ? 2 : 0, "receive",
                  $sformatf("in capture %0d in the %s domain", c, domain ? "rx" : "tx"));
    end
    tx_first = tx_change_cycles.size();
    rx_first = rx_change_cycles.size();
    repeat (12) test_point();
    check_edges(tx_change_cycles, tx_first, 0, "transmit", "after the last capture");
    check_edges(rx_change_cycles, rx_first, 0, "receive", "after the last capture");
    clock_watch = 0;
    leave_test_mode();
    repeat (3) test_point();
    note($sformatf("clock control: left test mode after %0d captures in the %s domain", captures, domain ? "rx" : "tx"));
    reset_after_test();
  endtask

  // Shift with scan_clk running, as the last step of the run. The RTL's transmit domain then runs on scan_clk and a
  // netlist's chains move, so phy_tx moves at scan_clk edges either way.
  task automatic shift_pulses(int pulses);
    stream_both_ways();
    test_point();
    test_occ_sel = 1'b0;
    rx_monitor_off = 1;
    test_mode = 1'b1;
    repeat (4) test_point();
    scan_en = 1'b1;
    repeat (3) test_point();
    shift_tx_changes = 0;
    shift_watch = 1;
    scan_clock_run = 1;
    repeat (pulses) @(posedge scan_clk);
    scan_clock_run = 0;
    wait (!scan_clk);
    test_point();
    shift_watch = 0;
    if (shift_tx_changes == 0) begin
      fail($sformatf("clock control: phy_tx never moved in %0d shift pulses", pulses));
    end
    note($sformatf("clock control: phy_tx moved %0d times in %0d shift pulses", shift_tx_changes, pulses));
    scan_en = 1'b0;
    repeat (3) test_point();
    leave_test_mode();
    repeat (3) test_point();
    reset_after_test();
  endtask

  task automatic run_clock_control();
    note("clock control: capture pulses of both controllers at the ports");

    // scan_clk running outside test mode changes nothing
    scan_clock_run = 1;
    check_id_and_defaults();
    write_pace(8'd5, 8'd20);
    expect_register(ADDRESS_PACE, 32'h1405, "PACE written with scan_clk running in function");
    scan_clock_run = 0;
    wait (!scan_clk);

    // captures in each domain
    clock_excursion(0, 4);
    clock_excursion(1, 4);
    clock_excursion(1, 1);

    // shift pulses
    shift_pulses(10);
  endtask
