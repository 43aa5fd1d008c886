// Register map of the block, with the command path to the transmit domain and the mirrors of the receive domain.
module cfg_regs #(
  parameter int INJECTORS = mousehole_pkg::INJECTORS,
  parameter int RX_WAKE_REQUESTS = 1
) (
  input  logic                        clk,
  input  logic                        rst,

  // REGISTER ACCESS
  input  logic                        write_valid,
  input  logic [13:0]                 write_word,          // address bits 15:2
  input  logic [31:0]                 write_data,
  output logic                        write_error,
  input  logic                        read_valid,
  input  logic [13:0]                 read_word,
  output logic [31:0]                 read_data,           // the cycle after read_valid
  output logic                        read_error,

  // TRANSMIT DOMAIN, SYNCHRONOUS
  input  logic                        tx_rst,
  input  logic                        tx_clock_on,
  output logic                        tx_enable,
  output logic                        inject_enable,
  output logic [7:0]                  pace_flits,
  output logic [7:0]                  pace_cycles,
  output logic [15:0]                 replay_timeout,
  output logic [INJECTORS*8-1:0]      gen_entry,
  output logic                        command_toggle,
  output logic [1:0]                  command_kind,
  output logic [7:0]                  command_entry,
  output logic [7:0]                  command_mask,
  output logic [127:0]                command_data,
  input  logic                        command_done_toggle,
  input  logic [127:0]                schedule_read_data,
  input  logic [INJECTORS-1:0]        gen_running,
  input  logic [mousehole_pkg::TX_COUNTERS*32-1:0] tx_counters,
  input  logic                        tx_window_full,
  output logic                        tx_clock_request,

  // RECEIVE DOMAIN
  output logic                        rx_enable,           // level, synchronized in the receive domain
  output logic [mousehole_pkg::RX_COUNTERS+5:0] config_data,         // counter clears, log mask
  output logic                        config_send,
  input  logic                        config_launch,
  input  logic                        config_active,
  input  logic [mousehole_pkg::RX_COUNTERS*32:0] snapshot_data,       // lock, counters
  input  logic                        rx_rst,              // flop of the receive domain
  input  logic                        rx_clock_on,         // flop of the receive domain
  input  logic [RX_WAKE_REQUESTS-1:0] rx_wake_request,     // flush requests of this domain to the receive domain
  output logic                        rx_clock_request,

  // EVENT LOG
  input  logic [7:0]                  log_count,
  input  logic [127:0]                log_record,
  output logic                        log_pop
);

  localparam int TX_COUNTERS = mousehole_pkg::TX_COUNTERS;
  localparam int RX_COUNTERS = mousehole_pkg::RX_COUNTERS;
  localparam int COUNTERS = mousehole_pkg::COUNTERS;

  // ADDRESSES
  localparam logic [13:0] WORD_ID = 14'h000;
  localparam logic [13:0] WORD_CTRL = 14'h001;
  localparam logic [13:0] WORD_STATUS = 14'h002;
  localparam logic [13:0] WORD_PACE = 14'h003;
  localparam logic [13:0] WORD_REPLAY_TIMEOUT = 14'h004;
  localparam logic [13:0] WORD_LOG_MASK = 14'h005;
  localparam logic [13:0] WORD_COUNTER_CLEAR = 14'h006;
  localparam logic [13:0] WORD_GEN_START = 14'h007;
  localparam logic [13:0] WORD_GEN_ENTRY = 14'h008;     // 8 words
  localparam logic [13:0] WORD_SCHED_DATA = 14'h010;    // 4 words
  localparam logic [13:0] WORD_SCHED_CMD = 14'h014;
  localparam logic [13:0] WORD_LOG_COUNT = 14'h018;
  localparam logic [13:0] WORD_LOG_POP = 14'h019;
  localparam logic [13:0] WORD_LOG_DATA = 14'h01C;      // 4 words
  localparam logic [13:0] WORD_COUNTER = 14'h040;       // 14 words

  localparam logic [31:0] ID_VALUE = 32'h4D48_0100;

  // COMMAND KINDS
  localparam logic [1:0] COMMAND_SCHEDULE_WRITE = 2'd0;
  localparam logic [1:0] COMMAND_SCHEDULE_READ = 2'd1;
  localparam logic [1:0] COMMAND_GENERATOR_START = 2'd2;
  localparam logic [1:0] COMMAND_COUNTER_CLEAR = 2'd3;

  logic                     write_ctrl;
  logic                     write_pace;
  logic                     write_replay_timeout;
  logic                     write_log_mask;
  logic                     write_counter_clear;
  logic                     write_gen_start;
  logic                     write_gen_entry;
  logic                     write_sched_data;
  logic                     write_sched_cmd;
  logic                     write_log_pop;
  logic [2:0]               ctrl;
  logic [7:0]               pace_flits_register;
  logic [7:0]               pace_cycles_register;
  logic [5:0]               log_mask;
  logic [INJECTORS-1:0][7:0] gen_entry_register;
  logic [3:0][31:0]         sched_data;
  logic [7:0]               schedule_entry;
  logic                     schedule_write;
  logic                     schedule_pending;
  logic                     schedule_in_flight;
  logic                     schedule_busy;
  logic [INJECTORS-1:0]     start_pending;
  logic [TX_COUNTERS-1:0]   tx_clear_pending;
  logic [RX_COUNTERS-1:0]   rx_clear_pending;
  logic                     command_in_flight;
  logic                     command_issue;
  logic                     command_busy;
  logic                     schedule_read_done;
  logic                     rx_clock_on_sync;
  logic                     rx_rst_sync;
  logic [13:0]              read_word_taken;
  logic [31:0]              counter_value [COUNTERS];
  logic [31:0]              status;

  // WRITE DECODE
  assign write_ctrl = write_valid && write_word == WORD_CTRL;
  assign write_pace = write_valid && write_word == WORD_PACE;
  assign write_replay_timeout = write_valid && write_word == WORD_REPLAY_TIMEOUT;
  assign write_log_mask = write_valid && write_word == WORD_LOG_MASK;
  assign write_counter_clear = write_valid && write_word == WORD_COUNTER_CLEAR;
  assign write_gen_start = write_valid && write_word == WORD_GEN_START;
  assign write_gen_entry = write_valid && write_word[13:3] == WORD_GEN_ENTRY[13:3]
    && 32'(write_word[2:0]) < INJECTORS;
  assign write_sched_data = write_valid && write_word[13:2] == WORD_SCHED_DATA[13:2];
  assign write_sched_cmd = write_valid && write_word == WORD_SCHED_CMD;
  assign write_log_pop = write_valid && write_word == WORD_LOG_POP;

  assign write_error = !(write_ctrl || write_pace || write_replay_timeout || write_log_mask || write_counter_clear
    || write_gen_start || write_gen_entry || write_sched_data || write_sched_cmd || write_log_pop);

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl <= 3'b011;
      pace_flits_register <= 8'h08;
      pace_cycles_register <= 8'h24;
      replay_timeout <= 16'h0400;
      log_mask <= 6'h3F;
      gen_entry_register <= '0;
    end else begin
      if (write_ctrl) begin
        ctrl <= write_data[2:0];
      end
      if (write_pace) begin
        pace_flits_register <= write_data[7:0];
        pace_cycles_register <= write_data[15:8];
      end
      if (write_replay_timeout) begin
        replay_timeout <= write_data[15:0];
      end
      if (write_log_mask) begin
        log_mask <= write_data[5:0];
      end
      if (write_gen_entry) begin
        gen_entry_register[write_word[2:0]] <= write_data[7:0];
      end
    end
  end

  assign tx_enable = ctrl[0];
  assign inject_enable = ctrl[2];
  assign pace_flits = pace_flits_register;
  assign pace_cycles = pace_cycles_register == 8'd0 ? 8'd4 : pace_cycles_register;
  assign gen_entry = gen_entry_register;

  // COMMANDS TO THE TRANSMIT DOMAIN
  // One command travels at a time. Schedule accesses go first, then generator starts, then counter clears, and
  // starts and clears that arrive meanwhile are merged. A command while tx is in reset is ignored.
  assign command_in_flight = command_toggle != command_done_toggle;
  assign command_issue = !command_in_flight && !tx_rst && !rst
    && (schedule_pending || (|start_pending) || (|tx_clear_pending));
  assign schedule_busy = schedule_pending || schedule_in_flight;
  assign command_busy = schedule_pending || (|start_pending) || (|tx_clear_pending) || command_in_flight;
  assign schedule_read_done = schedule_in_flight && !command_in_flight && command_kind == COMMAND_SCHEDULE_READ;

  always_ff @(posedge clk) begin
    if (rst || tx_rst) begin
      schedule_pending <= 1'b0;
      schedule_in_flight <= 1'b0;
      start_pending <= '0;
      tx_clear_pending <= '0;
    end else begin
      if (write_sched_cmd && !schedule_busy) begin
        schedule_pending <= 1'b1;
      end else if (command_issue) begin
        schedule_pending <= 1'b0;
      end

      if (command_issue && schedule_pending) begin
        schedule_in_flight <= 1'b1;
      end else if (!command_in_flight) begin
        schedule_in_flight <= 1'b0;
      end

      if (command_issue && !schedule_pending) begin
        start_pending <= write_gen_start ? write_data[INJECTORS-1:0] : '0;
      end else if (write_gen_start) begin
        start_pending <= start_pending | write_data[INJECTORS-1:0];
      end

      if (command_issue && !schedule_pending && start_pending == '0) begin
        tx_clear_pending <= write_counter_clear ? write_data[TX_COUNTERS-1:0] : '0;
      end else if (write_counter_clear) begin
        tx_clear_pending <= tx_clear_pending | write_data[TX_COUNTERS-1:0];
      end
    end
  end

  // The toggle follows the transmit reset only, so a command already taken by tx finishes across a cfg reset and
  // tx never sees a request that nobody made
  always_ff @(posedge clk) begin
    if (tx_rst) begin
      command_toggle <= 1'b0;
    end else if (command_issue) begin
      command_toggle <= !command_toggle;
    end
  end

  // Command fields, held while the command travels
  always_ff @(posedge clk) begin
    if (command_issue) begin
      if (schedule_pending) begin
        command_kind <= schedule_write ? COMMAND_SCHEDULE_WRITE : COMMAND_SCHEDULE_READ;
        command_mask <= '0;
      end else if (start_pending != '0) begin
        command_kind <= COMMAND_GENERATOR_START;
        command_mask <= 8'(start_pending);
      end else begin
        command_kind <= COMMAND_COUNTER_CLEAR;
        command_mask <= 8'(tx_clear_pending);
      end
      command_entry <= schedule_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      schedule_entry <= '0;
      schedule_write <= 1'b0;
    end else if (write_sched_cmd && !schedule_busy && !tx_rst) begin
      schedule_entry <= write_data[7:0];
      schedule_write <= write_data[8];
    end
  end

  // SCHEDULE STAGING ENTRY
  // The staging entry is the data of a schedule write, so it is held while a schedule command is busy
  always_ff @(posedge clk) begin
    if (rst) begin
      sched_data <= '0;
    end else if (schedule_read_done) begin
      sched_data <= schedule_read_data;
    end else if (write_sched_data && !schedule_busy) begin
      sched_data[write_word[1:0]] <= write_data;
    end
  end

  assign command_data = sched_data;
  assign tx_clock_request = tx_enable || command_busy;

  // CONFIGURATION BUNDLE TO THE RECEIVE DOMAIN
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_clear_pending <= '0;
    end else begin
      rx_clear_pending <= (config_launch ? '0 : rx_clear_pending)
        | (write_counter_clear ? write_data[COUNTERS-1:TX_COUNTERS] : '0);
    end
  end

  assign rx_enable = ctrl[1];
  assign config_data = {rx_clear_pending, log_mask};
  assign config_send = write_log_mask
    || (write_counter_clear && write_data[COUNTERS-1:TX_COUNTERS] != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_clock_request <= 1'b1;
    end else begin
      rx_clock_request <= ctrl[1] || config_active || (|rx_wake_request);
    end
  end

  // RECEIVE STATUS
  synchronizer #(
    .WIDTH(2)
  ) u_rx_status_sync (
    .clk(clk),
    .rst(rst),
    .d  ({rx_clock_on, rx_rst}),
    .q  ({rx_clock_on_sync, rx_rst_sync})
  );

  // EVENT LOG
  assign log_pop = write_log_pop;

  // READ
  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_word_taken <= read_word;
    end
  end

  always_comb begin
    for (int k = 0; k < TX_COUNTERS; k++) begin
      counter_value[k] = tx_counters[32*k+:32];
    end
    for (int k = 0; k < RX_COUNTERS; k++) begin
      counter_value[TX_COUNTERS+k] = snapshot_data[32*k+:32];
    end
  end

  assign status = {25'd0, command_busy, rx_rst_sync, tx_rst, tx_window_full, rx_clock_on_sync, tx_clock_on,
                   snapshot_data[RX_COUNTERS*32]};

  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    if (read_word_taken == WORD_ID) begin
      read_data = ID_VALUE;
    end else if (read_word_taken == WORD_CTRL) begin
      read_data = 32'(ctrl);
    end else if (read_word_taken == WORD_STATUS) begin
      read_data = status;
    end else if (read_word_taken == WORD_PACE) begin
      read_data = {16'd0, pace_cycles_register, pace_flits_register};
    end else if (read_word_taken == WORD_REPLAY_TIMEOUT) begin
      read_data = 32'(replay_timeout);
    end else if (read_word_taken == WORD_LOG_MASK) begin
      read_data = 32'(log_mask);
    end else if (read_word_taken == WORD_COUNTER_CLEAR || read_word_taken == WORD_LOG_POP) begin
      read_data = '0;
    end else if (read_word_taken == WORD_GEN_START) begin
      read_data = 32'(gen_running);
    end else if (read_word_taken[13:3] == WORD_GEN_ENTRY[13:3] && 32'(read_word_taken[2:0]) < INJECTORS) begin
      read_data = 32'(gen_entry_register[read_word_taken[2:0]]);
    end else if (read_word_taken[13:2] == WORD_SCHED_DATA[13:2]) begin
      read_data = sched_data[read_word_taken[1:0]];
    end else if (read_word_taken == WORD_SCHED_CMD) begin
      read_data = {schedule_busy, 23'd0, schedule_entry};
    end else if (read_word_taken == WORD_LOG_COUNT) begin
      read_data = 32'(log_count);
    end else if (read_word_taken[13:2] == WORD_LOG_DATA[13:2]) begin
      read_data = log_record[32*read_word_taken[1:0]+:32];
    end else if (read_word_taken[13:4] == WORD_COUNTER[13:4] && read_word_taken[3:0] < 4'(COUNTERS)) begin
      read_data = counter_value[read_word_taken[3:0]];
    end else begin
      read_error = 1'b1;
    end
  end

endmodule
