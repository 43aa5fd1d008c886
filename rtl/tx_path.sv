// Transmit path: host input, flit builder, encoder, replay history, slot control and error injector.
module tx_path #(
  parameter int INJECTORS = mousehole_pkg::INJECTORS
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        rst_early,

  // HOST STREAM
  input  logic [511:0]                host_tx_data,
  input  logic                        host_tx_valid,
  output logic                        host_tx_ready,

  // PHY
  output logic [511:0]                phy_tx_data,
  output logic                        phy_tx_valid,

  // CONFIGURATION
  input  logic                        tx_enable,
  input  logic                        inject_enable,
  input  logic [7:0]                  pace_flits,
  input  logic [7:0]                  pace_cycles,
  input  logic [15:0]                 replay_timeout,
  input  logic [INJECTORS*8-1:0]      gen_entry,

  // COMMANDS FROM THE REGISTERS
  input  logic                        command_toggle,
  input  logic [1:0]                  command_kind,
  input  logic [7:0]                  command_entry,
  input  logic [7:0]                  command_mask,
  input  logic [127:0]                command_data,
  output logic                        command_done_toggle,
  output logic [127:0]                schedule_read_data,
  output logic [INJECTORS-1:0]        gen_running,
  output logic [mousehole_pkg::TX_COUNTERS*32-1:0] counters,

  // STATUS
  output logic                        busy,
  output logic                        window_full,

  // LINK MESSAGES FROM THE RECEIVE SIDE
  input  mousehole_pkg::link_message_t link_message,
  input  logic                        link_valid,
  output logic                        link_pop,
  input  logic                        link_closed,

  // FLITS MADE UNCORRECTABLE, TO THE RECEIVE SIDE
  output logic [9:0]                  uncorrectable_seq,
  output logic                        uncorrectable_push,
  input  logic                        uncorrectable_full
);

  import mousehole_pkg::*;

  // HOST INPUT REGISTER
  logic         ready_after_idle;
  logic         ready_after_accept;
  logic         accept;
  logic         host_valid;
  logic [511:0] host_data;

  tx_host_port u_host (
    .clk               (clk),
    .rst               (rst),
    .rst_early         (rst_early),
    .host_tx_data      (host_tx_data),
    .host_tx_valid     (host_tx_valid),
    .host_tx_ready     (host_tx_ready),
    .ready_after_idle  (ready_after_idle),
    .ready_after_accept(ready_after_accept),
    .accept            (accept),
    .beat_valid        (host_valid),
    .beat_data         (host_data)
  );

  // FLIT BUILDER
  logic [SEQ_BITS-1:0] next_seq;
  logic                next_completes;
  logic                later_completes;
  logic                body_valid;
  logic [1:0]          body_index;
  logic [511:0]        body_data;
  logic                tail_valid;
  logic [351:0]        tail_tlp;
  logic [SEQ_BITS-1:0] tail_seq;
  logic                builder_busy;

  flit_builder u_builder (
    .clk            (clk),
    .rst            (rst),
    .accept         (accept),
    .beat_valid     (host_valid),
    .beat_data      (host_data),
    .flit_seq       (next_seq),
    .next_completes (next_completes),
    .later_completes(later_completes),
    .body_valid     (body_valid),
    .body_index     (body_index),
    .body_data      (body_data),
    .tail_valid     (tail_valid),
    .tail_tlp       (tail_tlp),
    .tail_seq       (tail_seq),
    .busy           (builder_busy)
  );

  // ENCODER AND FLIT BUFFER
  logic [mousehole_pkg::SLICES-1:0][1:0] buffer_beat;
  logic [511:0] buffer_data;
  logic [511:0] tail_beat;
  logic         encoder_busy;

  flit_encoder u_encoder (
    .clk       (clk),
    .rst       (rst),
    .body_valid(body_valid),
    .body_index(body_index),
    .body_data (body_data),
    .tail_valid(tail_valid),
    .tail_tlp  (tail_tlp),
    .tail_seq  (tail_seq),
    .read_beat (buffer_beat),
    .read_data (buffer_data),
    .tail_beat (tail_beat),
    .busy      (encoder_busy)
  );

  // REPLAY HISTORY AND ACK WINDOW
  logic                 send_ack;
  logic                 send_nak;
  logic [SEQ_BITS-1:0]  send_seq;
  logic                 reserve;
  logic                 replay_valid;
  logic [SEQ_BITS-1:0]  replay_seq;
  logic                 replay_pop;
  logic                 write_valid;
  logic [1:0]           write_beat;
  logic [6:0]           write_seq;
  logic [511:0]         write_data;
  logic                 read_valid;
  logic [1:0]           read_beat;
  logic [6:0]           read_seq;
  logic [511:0]         bank0_data;
  logic [511:0]         bank1_data;
  logic                 refresh_load;
  logic                 refresh_ackv;
  logic [SEQ_BITS-1:0]  refresh_ack;
  logic [SEAL_BITS-1:0] refresh;
  logic                 history_busy;

  replay_history u_history (
    .clk           (clk),
    .rst           (rst),
    .replay_timeout(replay_timeout),
    .link_message  (link_message),
    .link_valid    (link_valid),
    .link_pop      (link_pop),
    .send_ack      (send_ack),
    .send_nak      (send_nak),
    .send_seq      (send_seq),
    .reserve       (reserve),
    .next_seq      (next_seq),
    .window_full   (window_full),
    .replay_valid  (replay_valid),
    .replay_seq    (replay_seq),
    .replay_pop    (replay_pop),
    .write_valid   (write_valid),
    .write_beat    (write_beat),
    .write_seq     (write_seq),
    .write_data    (write_data),
    .read_valid    (read_valid),
    .read_beat     (read_beat),
    .read_seq      (read_seq),
    .bank0_data    (bank0_data),
    .bank1_data    (bank1_data),
    .refresh_load  (refresh_load),
    .refresh_ackv  (refresh_ackv),
    .refresh_ack   (refresh_ack),
    .refresh       (refresh),
    .busy          (history_busy)
  );

  // SLOT CONTROL
  logic                flit_start;
  logic [1:0]          flit_kind;
  logic [SEQ_BITS-1:0] flit_seq;
  logic                beat_valid;
  logic [1:0]          beat_index;
  logic [511:0]        beat_data;
  logic                slot_busy;

  tx_slot_control u_slots (
    .clk               (clk),
    .rst               (rst),
    .tx_enable         (tx_enable),
    .pace_flits        (pace_flits),
    .pace_cycles       (pace_cycles),
    .host_tx_ready     (host_tx_ready),
    .accept            (accept),
    .next_completes    (next_completes),
    .later_completes   (later_completes),
    .ready_after_idle  (ready_after_idle),
    .ready_after_accept(ready_after_accept),
    .reserve           (reserve),
    .next_seq          (next_seq),
    .window_full       (window_full),
    .replay_valid      (replay_valid),
    .replay_seq        (replay_seq),
    .replay_pop        (replay_pop),
    .send_ack          (send_ack),
    .send_nak          (send_nak),
    .send_seq          (send_seq),
    .link_closed       (link_closed),
    .write_valid       (write_valid),
    .write_beat        (write_beat),
    .write_seq         (write_seq),
    .write_data        (write_data),
    .read_valid        (read_valid),
    .read_beat         (read_beat),
    .read_seq          (read_seq),
    .bank0_data        (bank0_data),
    .bank1_data        (bank1_data),
    .refresh_load      (refresh_load),
    .refresh_ackv      (refresh_ackv),
    .refresh_ack       (refresh_ack),
    .refresh           (refresh),
    .buffer_beat       (buffer_beat),
    .buffer_data       (buffer_data),
    .tail_beat         (tail_beat),
    .flit_start        (flit_start),
    .flit_kind         (flit_kind),
    .flit_seq          (flit_seq),
    .beat_valid        (beat_valid),
    .beat_index        (beat_index),
    .beat_data         (beat_data),
    .busy              (slot_busy)
  );

  // ERROR INJECTOR AND PHY OUTPUT
  logic injector_busy;

  error_injector #(
    .INJECTORS(INJECTORS)
  ) u_injector (
    .clk                (clk),
    .rst                (rst),
    .inject_enable      (inject_enable),
    .gen_entry          (gen_entry),
    .command_toggle     (command_toggle),
    .command_kind       (command_kind),
    .command_entry      (command_entry),
    .command_mask       (command_mask),
    .command_data       (command_data),
    .command_done_toggle(command_done_toggle),
    .schedule_read_data (schedule_read_data),
    .gen_running        (gen_running),
    .counters           (counters),
    .flit_start         (flit_start),
    .flit_kind          (flit_kind),
    .flit_seq           (flit_seq),
    .beat_valid         (beat_valid),
    .beat_index         (beat_index),
    .beat_data          (beat_data),
    .phy_tx_data        (phy_tx_data),
    .phy_tx_valid       (phy_tx_valid),
    .uncorrectable_seq  (uncorrectable_seq),
    .uncorrectable_push (uncorrectable_push),
    .uncorrectable_full (uncorrectable_full),
    .busy               (injector_busy)
  );

  // DRAIN
  assign busy = host_valid || builder_busy || encoder_busy || history_busy || slot_busy || injector_busy;

endmodule
