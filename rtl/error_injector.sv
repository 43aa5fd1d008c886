// Injection generators with their schedule, the mask applied to outgoing beats, the tx counters and the PHY output register.
module error_injector #(
  parameter int INJECTORS = mousehole_pkg::INJECTORS
) (
  input  logic                        clk,
  input  logic                        rst,

  // CONFIGURATION
  input  logic                        inject_enable,
  input  logic [INJECTORS*8-1:0]      gen_entry,

  // COMMANDS
  input  logic                        command_toggle,
  input  logic [1:0]                  command_kind,
  input  logic [7:0]                  command_entry,
  input  logic [7:0]                  command_mask,
  input  logic [127:0]                command_data,
  output logic                        command_done_toggle,
  output logic [127:0]                schedule_read_data,
  output logic [INJECTORS-1:0]        gen_running,
  output logic [mousehole_pkg::TX_COUNTERS*32-1:0] counters,

  // FLITS
  input  logic                        flit_start,
  input  logic [1:0]                  flit_kind,
  input  logic [9:0]                  flit_seq,
  input  logic                        beat_valid,
  input  logic [1:0]                  beat_index,
  input  logic [511:0]                beat_data,

  // PHY
  output logic [511:0]                phy_tx_data,
  output logic                        phy_tx_valid,

  // RECORDS OF FLITS MADE UNCORRECTABLE
  output logic [9:0]                  uncorrectable_seq,
  output logic                        uncorrectable_push,
  input  logic                        uncorrectable_full,

  // STATUS
  output logic                        busy
);

  import mousehole_pkg::*;

  localparam logic [1:0] KIND_PAYLOAD = 2'd0;
  localparam logic [1:0] KIND_NOP = 2'd1;
  localparam logic [1:0] KIND_REPLAY = 2'd2;
  localparam logic [1:0] COMMAND_SCHEDULE_WRITE = 2'd0;
  localparam logic [1:0] COMMAND_SCHEDULE_READ = 2'd1;
  localparam logic [1:0] COMMAND_GENERATOR_START = 2'd2;
  localparam logic [1:0] COMMAND_COUNTER_CLEAR = 2'd3;
  localparam int SYMBOLS = 4;
  localparam int SLOTS = INJECTORS * SYMBOLS;
  localparam int OWNER_BITS = $clog2(INJECTORS);
  // schedule entry fields, by first bit
  localparam int FIELD_NEXT = 0;
  localparam int FIELD_LAST = 8;
  localparam int FIELD_REPLAYS = 9;
  localparam int FIELD_NOPS = 10;
  localparam int FIELD_FIRST = 16;
  localparam int FIELD_PERIOD = 32;
  localparam int FIELD_COUNT = 48;
  localparam int FIELD_SYMBOLS = 64;

  // SCHEDULE ENTRY FIELDS
  function automatic logic [15:0] period_less_one(logic [15:0] period);
    return (period == 16'd0) ? 16'd0 : period - 16'd1;
  endfunction

  function automatic logic [7:0] injection_count(logic [7:0] count);
    return (count == 8'd0) ? 8'd1 : count;
  endfunction

  // COMMANDS
  // Each toggle of the request is seen once. A schedule access takes the port in that cycle,
  // ahead of any generator load.
  logic command_seen;
  logic command_new;
  logic schedule_write;
  logic schedule_read;
  logic read_reply;
  logic counter_clear_now;
  logic [TX_COUNTERS-1:0] counter_clear;
  logic starts_waiting;
  logic [INJECTORS-1:0] start_now;

  assign command_new = command_toggle != command_seen;
  assign schedule_write = command_new && (command_kind == COMMAND_SCHEDULE_WRITE);
  assign schedule_read = command_new && (command_kind == COMMAND_SCHEDULE_READ);
  assign counter_clear_now = command_new && (command_kind == COMMAND_COUNTER_CLEAR);
  assign counter_clear = counter_clear_now ? command_mask[TX_COUNTERS-1:0] : '0;

  always_comb begin
    for (int g = 0; g < INJECTORS; g++) begin
      start_now[g] = command_new && (command_kind == COMMAND_GENERATOR_START) && command_mask[g];
    end
  end

  // SCHEDULE PORT
  logic [INJECTORS-1:0] load_pending;
  logic [INJECTORS-1:0][7:0] load_address;
  logic [INJECTORS-1:0] load_request;
  logic [INJECTORS-1:0] in_flight;
  logic                 load_issue;
  logic [OWNER_BITS-1:0] load_owner;
  logic                 reply_valid;
  logic [OWNER_BITS-1:0] reply_owner;
  logic [7:0]           reply_address;
  logic                 reply_kill;
  logic                 schedule_enable;
  logic [7:0]           schedule_address;
  logic [127:0]         schedule_data;

  always_comb begin
    for (int g = 0; g < INJECTORS; g++) begin
      in_flight[g] = reply_valid && (reply_owner == OWNER_BITS'(g));
      load_request[g] = load_pending[g] && !in_flight[g] && !start_now[g];
    end

    load_issue = 1'b0;
    load_owner = '0;
    for (int g = INJECTORS - 1; g >= 0; g--) begin
      if (load_request[g]) begin
        load_issue = 1'b1;
        load_owner = OWNER_BITS'(g);
      end
    end
    if (schedule_write || schedule_read) load_issue = 1'b0;

    schedule_enable = schedule_write || schedule_read || load_issue;
    schedule_address = (schedule_write || schedule_read) ? command_entry : load_address[load_owner];
  end

  sram_256x64 u_schedule_lo (
    .clk       (clk),
    .enable    (schedule_enable),
    .write     (schedule_write),
    .address   (schedule_address),
    .write_data(command_data[63:0]),
    .read_data (schedule_data[63:0])
  );

  sram_256x64 u_schedule_hi (
    .clk       (clk),
    .enable    (schedule_enable),
    .write     (schedule_write),
    .address   (schedule_address),
    .write_data(command_data[127:64]),
    .read_data (schedule_data[127:64])
  );

  // A write in the cycle that a generator's data leave the macro means that the generator read the
  // entry before it was written, so that reply is dropped and the load is issued again. A restart
  // drops the reply of the old chain.
  assign reply_kill = (schedule_write && (command_entry == reply_address)) || start_now[reply_owner];

  always_ff @(posedge clk) begin
    if (rst) begin
      reply_valid <= 1'b0;
      read_reply <= 1'b0;
    end else begin
      reply_valid <= load_issue;
      read_reply <= schedule_read;
    end
  end

  always_ff @(posedge clk) begin
    if (load_issue) begin
      reply_owner <= load_owner;
      reply_address <= load_address[load_owner];
    end
    if (read_reply) schedule_read_data <= schedule_data;
  end

  // GENERATORS
  // Each generator holds its current entry and fetches the next one of its chain as soon as the
  // current one is loaded, so that a chain moves on without missing a flit.
  logic [INJECTORS-1:0] running;
  logic [INJECTORS-1:0] loaded;
  logic [INJECTORS-1:0] next_valid;
  logic [INJECTORS-1:0][127:0] next_entry;
  logic [INJECTORS-1:0] current_last;
  logic [INJECTORS-1:0] current_replays;
  logic [INJECTORS-1:0] current_nops;
  logic [INJECTORS-1:0][15:0] current_period;
  logic [INJECTORS-1:0][15:0] countdown;
  logic [INJECTORS-1:0] countdown_zero;   // countdown is 0
  logic [INJECTORS-1:0][7:0] injections_left;
  logic [INJECTORS-1:0] final_injection;  // one injection left
  logic [INJECTORS-1:0][SYMBOLS-1:0][15:0] current_symbols;

  logic [INJECTORS-1:0] reply_here;
  logic [INJECTORS-1:0] counting;         // loaded and enabled
  logic [INJECTORS-1:0] flit_hit;         // this flit's kind is eligible
  logic [INJECTORS-1:0] eligible;
  logic [INJECTORS-1:0] inject;
  logic [INJECTORS-1:0] entry_ends;
  logic [INJECTORS-1:0] take_entry;
  logic [INJECTORS-1:0] idle_take;        // first entry, with no flit needed
  logic [INJECTORS-1:0] end_take;         // next entry, if this flit ends the current one
  logic [INJECTORS-1:0] take_data;
  logic [INJECTORS*128-1:0] entry_source;       // entry of generator g at 128g

  always_comb begin
    for (int g = 0; g < INJECTORS; g++) begin
      reply_here[g] = in_flight[g] && !reply_kill;

      counting[g] = inject_enable && running[g] && loaded[g];
      flit_hit[g] = flit_start;
      if (flit_kind == KIND_REPLAY) flit_hit[g] = flit_start && current_replays[g];
      if (flit_kind == KIND_NOP) flit_hit[g] = flit_start && current_nops[g];

      eligible[g] = flit_hit[g] && counting[g];
      inject[g] = eligible[g] && countdown_zero[g];
      entry_ends[g] = inject[g] && final_injection[g];

      // A new current entry comes from the fetched next entry, or straight from the macro
      entry_source[128*g +: 128] = next_valid[g] ? next_entry[g] : schedule_data;
      take_entry[g] = (!loaded[g] && running[g] && reply_here[g])
                   || (entry_ends[g] && !current_last[g] && (next_valid[g] || reply_here[g]));

      // The entry's fields are taken without the reply kill, which a schedule command decides late. A killed
      // reply leaves the generator unloaded, and the fields of an unloaded generator are never used.
      idle_take[g] = !loaded[g] && running[g] && in_flight[g];
      end_take[g] = counting[g] && countdown_zero[g] && final_injection[g] && !current_last[g]
                 && (next_valid[g] || in_flight[g]);
      take_data[g] = idle_take[g] || (flit_hit[g] && end_take[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      command_seen <= 1'b0;
      command_done_toggle <= 1'b0;
      starts_waiting <= 1'b0;
      running <= '0;
      loaded <= '0;
      next_valid <= '0;
      load_pending <= '0;
    end else begin
      if (command_new) command_seen <= command_toggle;

      // Done once the access is made, or once every started generator holds its entry
      if (schedule_write || counter_clear_now || read_reply) begin
        command_done_toggle <= command_toggle;
      end
      if (command_new && (command_kind == COMMAND_GENERATOR_START)) begin
        starts_waiting <= 1'b1;
      end else if (starts_waiting && ((running & ~loaded) == '0)) begin
        starts_waiting <= 1'b0;
        command_done_toggle <= command_toggle;
      end

      for (int g = 0; g < INJECTORS; g++) begin
        if (start_now[g]) begin
          running[g] <= 1'b1;
          loaded[g] <= 1'b0;
          next_valid[g] <= 1'b0;
          load_pending[g] <= 1'b1;
          load_address[g] <= gen_entry[8*g +: 8];
        end else begin
          if (take_entry[g]) begin
            loaded[g] <= 1'b1;
            next_valid[g] <= 1'b0;
            load_pending[g] <= !entry_source[128*g + FIELD_LAST];
            load_address[g] <= entry_source[128*g + FIELD_NEXT +: 8];
          end else if (entry_ends[g] && current_last[g]) begin
            running[g] <= 1'b0;
            loaded[g] <= 1'b0;
            next_valid[g] <= 1'b0;
            load_pending[g] <= 1'b0;
          end else if (entry_ends[g]) begin
            loaded[g] <= 1'b0;
          end else if (reply_here[g]) begin
            next_valid[g] <= 1'b1;
            load_pending[g] <= 1'b0;
          end

          // A write to the fetched next entry makes it stale
          if (schedule_write && next_valid[g] && !take_entry[g] && (load_address[g] == command_entry)) begin
            next_valid[g] <= 1'b0;
            load_pending[g] <= 1'b1;
          end
        end
      end
    end
  end

  // COUNTS
  // The zero tests of the counts are kept in flops, so that a flit start decides an injection without a wide
  // compare. The value after an eligible flit and the value without one are formed from flops, and the flit only
  // selects between them.
  logic [INJECTORS-1:0][15:0] countdown_flit;
  logic [INJECTORS-1:0]       countdown_zero_flit;
  logic [INJECTORS-1:0][15:0] countdown_idle;
  logic [INJECTORS-1:0]       countdown_zero_idle;
  logic [INJECTORS-1:0][7:0]  injections_left_flit;
  logic [INJECTORS-1:0]       final_injection_flit;

  always_comb begin
    for (int g = 0; g < INJECTORS; g++) begin
      if (idle_take[g]) begin
        countdown_idle[g] = entry_source[128*g + FIELD_FIRST +: 16];
        countdown_zero_idle[g] = entry_source[128*g + FIELD_FIRST +: 16] == 16'd0;
      end else begin
        countdown_idle[g] = countdown[g];
        countdown_zero_idle[g] = countdown_zero[g];
      end

      injections_left_flit[g] = injections_left[g];
      final_injection_flit[g] = final_injection[g];
      if (end_take[g] || idle_take[g]) begin
        countdown_flit[g] = entry_source[128*g + FIELD_FIRST +: 16];
        countdown_zero_flit[g] = entry_source[128*g + FIELD_FIRST +: 16] == 16'd0;
        injections_left_flit[g] = injection_count(entry_source[128*g + FIELD_COUNT +: 8]);
        final_injection_flit[g] = entry_source[128*g + FIELD_COUNT +: 8] <= 8'd1;
      end else if (counting[g] && countdown_zero[g]) begin
        countdown_flit[g] = period_less_one(current_period[g]);
        countdown_zero_flit[g] = current_period[g] <= 16'd1;
        injections_left_flit[g] = injections_left[g] - 8'd1;
        final_injection_flit[g] = injections_left[g] == 8'd2;
      end else if (counting[g]) begin
        countdown_flit[g] = countdown[g] - 16'd1;
        countdown_zero_flit[g] = countdown[g] == 16'd1;
      end else begin
        countdown_flit[g] = countdown[g];
        countdown_zero_flit[g] = countdown_zero[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < INJECTORS; g++) begin
      // next_valid tells whether the fetched entry counts, so a killed reply may write it
      if (in_flight[g] && loaded[g]) next_entry[g] <= schedule_data;

      if (take_data[g]) begin
        current_last[g] <= entry_source[128*g + FIELD_LAST];
        current_replays[g] <= entry_source[128*g + FIELD_REPLAYS];
        current_nops[g] <= entry_source[128*g + FIELD_NOPS];
        current_period[g] <= entry_source[128*g + FIELD_PERIOD +: 16];
        current_symbols[g] <= entry_source[128*g + FIELD_SYMBOLS +: 64];
      end

      if (flit_hit[g]) begin
        countdown[g] <= countdown_flit[g];
        countdown_zero[g] <= countdown_zero_flit[g];
        injections_left[g] <= injections_left_flit[g];
        final_injection[g] <= final_injection_flit[g];
      end else begin
        countdown[g] <= countdown_idle[g];
        countdown_zero[g] <= countdown_zero_idle[g];
        if (idle_take[g]) begin
          injections_left[g] <= injection_count(entry_source[128*g + FIELD_COUNT +: 8]);
          final_injection[g] <= entry_source[128*g + FIELD_COUNT +: 8] <= 8'd1;
        end
      end
    end
  end

  assign gen_running = running;

  // PATTERN OF THE FLIT
  // Symbols of the injecting generators that name one byte are merged into the first of them, so
  // that every byte of the mask has at most one source. What each generator would add to a slot, or
  // whether it would take the slot over, is formed from flops, and the injections of this flit only
  // select it.
  logic [SLOTS*16-1:0] slot_symbols;
  logic [SLOTS-1:0][7:0] slot_byte_next;
  logic [SLOTS-1:0][7:0] slot_symbol_value;
  logic [SLOTS-1:0][7:0] slot_value_next;
  logic [SLOTS*INJECTORS-1:0] slot_blocked_by;     // an earlier symbol of generator h names the byte
  logic [SLOTS*INJECTORS*8-1:0] slot_added_by;     // later symbols of generator h on the byte
  logic [SLOTS-1:0] slot_first;
  logic [SLOTS-1:0][7:0] slot_merged;

  always_comb begin
    slot_symbols = current_symbols;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_byte_next[slot] = slot_symbols[16*slot +: 8];
      slot_symbol_value[slot] = slot_symbols[16*slot + 8 +: 8];
    end

    slot_blocked_by = '0;
    slot_added_by = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int other = 0; other < SLOTS; other++) begin
        if (slot_byte_next[other] == slot_byte_next[slot]) begin
          if (other < slot) slot_blocked_by[INJECTORS*slot + other / SYMBOLS] = 1'b1;
          if (other > slot) slot_added_by[8*(INJECTORS*slot + other / SYMBOLS) +: 8] ^= slot_symbol_value[other];
        end
      end
    end

    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_first[slot] = inject[slot / SYMBOLS] && ((slot_blocked_by[INJECTORS*slot +: INJECTORS] & inject) == '0);
      slot_merged[slot] = slot_symbol_value[slot];
      for (int h = 0; h < INJECTORS; h++) begin
        if (inject[h]) slot_merged[slot] ^= slot_added_by[8*(INJECTORS*slot + h) +: 8];
      end
      slot_value_next[slot] = slot_first[slot] ? slot_merged[slot] : 8'd0;
    end
  end

  logic [SLOTS*3-1:0] slot_codeword_next;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int codeword = 0; codeword < 3; codeword++) begin
        slot_codeword_next[3*slot + codeword] = (slot_byte_next[slot] % 8'd3) == 8'(codeword);
      end
    end
  end

  logic [SLOTS-1:0][7:0] slot_byte;
  logic [SLOTS-1:0][7:0] slot_value;
  logic [SLOTS-1:0][2:0] slot_codeword;  // one-hot codeword of the byte
  logic                  flit_judged;
  logic [1:0]            judged_kind;
  logic [9:0]            judged_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_judged <= 1'b0;
    end else begin
      flit_judged <= flit_start;
    end
  end

  always_ff @(posedge clk) begin
    if (flit_start) begin
      slot_byte <= slot_byte_next;
      slot_value <= slot_value_next;
      slot_codeword <= slot_codeword_next;
      judged_kind <= flit_kind;
      judged_seq <= flit_seq;
    end
  end

  // MASK APPLY
  logic [511:0] mask;

  always_comb begin
    mask = '0;
    for (int k = 0; k < BEAT_BYTES; k++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_byte[slot] == {beat_index, 6'(k)}) mask[8*k +: 8] = mask[8*k +: 8] | slot_value[slot];
      end
    end
  end

  logic         injected_valid;
  logic [511:0] injected_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      injected_valid <= 1'b0;
      phy_tx_valid <= 1'b0;
    end else begin
      injected_valid <= beat_valid;
      phy_tx_valid <= injected_valid;
    end
  end

  // Between flits the PHY data hold the last beat
  always_ff @(posedge clk) begin
    if (beat_valid) injected_data <= beat_data ^ mask;
    if (injected_valid) phy_tx_data <= injected_data;
  end

  // UNCORRECTABLE FLITS
  // With merged symbols, a flit is made uncorrectable when two non-zero slots fall in one codeword.
  logic [2:0] codeword_seen;
  logic [2:0] codeword_twice;
  logic       injected_flit;
  logic       uncorrectable_flit;

  always_comb begin
    codeword_seen = '0;
    codeword_twice = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_value[slot] != 8'd0) begin
        codeword_twice = codeword_twice | (codeword_seen & slot_codeword[slot]);
        codeword_seen = codeword_seen | slot_codeword[slot];
      end
    end
    injected_flit = codeword_seen != 3'd0;
    uncorrectable_flit = codeword_twice != 3'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      uncorrectable_push <= 1'b0;
    end else begin
      uncorrectable_push <= flit_judged && uncorrectable_flit && (judged_kind != KIND_NOP) && !uncorrectable_full;
    end
  end

  always_ff @(posedge clk) begin
    if (flit_judged) uncorrectable_seq <= judged_seq;
  end

  // COUNTERS
  // A clear in the same cycle as a count wins.
  logic [TX_COUNTERS-1:0] count_event;

  always_comb begin
    count_event = '0;
    count_event[COUNT_TX_PAYLOAD] = flit_judged && (judged_kind == KIND_PAYLOAD);
    count_event[COUNT_TX_NOP] = flit_judged && (judged_kind == KIND_NOP);
    count_event[COUNT_TX_REPLAY] = flit_judged && (judged_kind == KIND_REPLAY);
    count_event[COUNT_TX_INJECT_CORRECTABLE] = flit_judged && injected_flit && !uncorrectable_flit;
    count_event[COUNT_TX_INJECT_UNCORRECTABLE] = flit_judged && uncorrectable_flit;
  end

  always_ff @(posedge clk) begin
    for (int counter = 0; counter < TX_COUNTERS; counter++) begin
      if (rst || counter_clear[counter]) begin
        counters[32*counter +: 32] <= 32'd0;
      end else if (count_event[counter]) begin
        counters[32*counter +: 32] <= counters[32*counter +: 32] + 32'd1;
      end
    end
  end

  assign busy = flit_judged || injected_valid || phy_tx_valid || starts_waiting || read_reply || (|load_pending);

endmodule
