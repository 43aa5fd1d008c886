// Flit-mode FEC, CRC and error-injection checker of one x8 exerciser port.
module mousehole_fec
  import mousehole_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         clk_tx,
  input  logic         clk_rx,
  input  logic         clk_cfg,
  input  logic         scan_clk,
  input  logic         rst_tx_n,
  input  logic         rst_rx_n,
  input  logic         rst_cfg_n,

  // TEST
  input  logic         test_mode,
  input  logic         test_occ_sel,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // PHY TRANSMIT
  output logic [511:0] phy_tx_data,
  output logic         phy_tx_valid,

  // PHY RECEIVE
  input  logic [511:0] phy_rx_data,
  input  logic         phy_rx_valid,

  // HOST TRANSMIT
  input  logic [511:0] host_tx_data,
  input  logic         host_tx_valid,
  output logic         host_tx_ready,

  // HOST RECEIVE
  output logic [511:0] host_rx_data,
  output logic         host_rx_valid,
  output logic         host_rx_last,
  output logic [1:0]   host_rx_verdict,

  // REGISTERS
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready
);

  localparam int LINK_BITS = $bits(link_message_t);
  localparam int CONFIG_BITS = RX_COUNTERS + 6;
  localparam int SNAPSHOT_BITS = RX_COUNTERS * 32 + 1;
  localparam logic [CONFIG_BITS-1:0] CONFIG_RESET = {{RX_COUNTERS{1'b0}}, 6'h3F};

  // CLOCKS AND RESETS
  logic clk_tx_occ;     // without the root gate
  logic clk_tx_gated;
  logic clk_rx_occ;     // without the root gate
  logic clk_rx_gated;
  logic clk_cfg_muxed;
  logic tx_rst;
  logic tx_rst_early;
  logic rx_rst;
  logic rx_rst_early;
  logic cfg_rst;
  logic cfg_rst_early;
  logic tx_gate_enable;
  logic rx_gate_enable;

  // TRANSMIT DOMAIN
  logic                            tx_enable;
  logic                            inject_enable;
  logic [7:0]                      pace_flits;
  logic [7:0]                      pace_cycles;
  logic [15:0]                     replay_timeout;
  logic [INJECTORS*8-1:0]          gen_entry;
  logic                            command_toggle;
  logic [1:0]                      command_kind;
  logic [7:0]                      command_entry;
  logic [7:0]                      command_mask;
  logic [127:0]                    command_data;
  logic                            command_done_toggle;
  logic [127:0]                    schedule_read_data;
  logic [INJECTORS-1:0]            gen_running;
  logic [TX_COUNTERS*32-1:0]       tx_counters;
  logic                            tx_busy;
  logic                            tx_window_full;
  logic                            tx_clock_request;
  link_message_t                   tx_link_message;
  logic                            tx_link_valid;
  logic                            tx_link_pop;
  logic [SEQ_BITS-1:0]             tx_uncorrectable_seq;
  logic                            tx_uncorrectable_push;
  logic                            tx_uncorrectable_full;

  // RECEIVE DOMAIN
  logic                            rx_enable;
  logic                            rx_enable_config;
  logic [5:0]                      log_mask;
  logic                            config_update;
  logic [RX_COUNTERS-1:0]          counter_clear;
  logic [RX_COUNTERS*32-1:0]       rx_counters;
  logic                            rx_locked;
  logic                            rx_busy;
  link_message_t                   rx_link_message;
  logic                            rx_link_push;
  logic                            rx_link_full;
  logic [SEQ_BITS-1:0]             rx_uncorrectable_seq;
  logic                            rx_uncorrectable_valid;
  logic                            rx_uncorrectable_pop;
  logic [127:0]                    event_record;
  logic                            event_push;
  logic                            event_full;

  // REGISTER DOMAIN
  logic                            write_valid;
  logic [13:0]                     write_word;
  logic [31:0]                     write_data;
  logic                            write_error;
  logic                            read_valid;
  logic [13:0]                     read_word;
  logic [31:0]                     read_data;
  logic                            read_error;
  logic [CONFIG_BITS-1:0]          config_data;
  logic                            config_send;
  logic                            config_launch;
  logic                            config_active;
  logic [SNAPSHOT_BITS-1:0]        snapshot_data;
  logic                            rx_clock_request;
  logic [7:0]                      log_count;
  logic [127:0]                    log_record;
  logic                            log_pop;

  // CROSSING STATES
  logic link_write_closed;
  logic link_write_flush_request;
  logic link_read_closed;
  logic link_read_flush_request;
  logic uncorrectable_write_closed;
  logic uncorrectable_write_flush_request;
  logic uncorrectable_read_closed;
  logic uncorrectable_read_flush_request;
  logic config_source_flush_request;
  logic config_destination_closed;
  logic config_destination_flush_request;
  logic snapshot_launch;
  logic snapshot_active;
  logic snapshot_source_flush_request;
  logic snapshot_update;
  logic snapshot_destination_closed;
  logic snapshot_destination_flush_request;
  logic log_write_closed;
  logic log_write_flush_request;
  logic log_read_flush_request;

  // CLOCK CONTROLLERS
  // Each controller's functional gate is also its domain's root gate. The reset synchronizer, the root enable flop
  // and its synchronizers, and the receive enable synchronizer run on the controller's free output, which has no
  // root gate.
  clock_controller u_occ_tx (
    .clk_func   (clk_tx),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .select     (!test_occ_sel),
    .root_enable(tx_gate_enable),
    .clk_out    (clk_tx_gated),
    .clk_free   (clk_tx_occ)
  );

  clock_controller u_occ_rx (
    .clk_func   (clk_rx),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .select     (test_occ_sel),
    .root_enable(rx_gate_enable),
    .clk_out    (clk_rx_gated),
    .clk_free   (clk_rx_occ)
  );

  clock_mux u_cfg_clock_mux (
    .clk_0  (clk_cfg),
    .clk_1  (scan_clk),
    .select (test_mode),
    .clk_out(clk_cfg_muxed)
  );

  // RESETS
  reset_synchronizer u_reset_tx (
    .clk      (clk_tx_occ),
    .rst_n    (rst_tx_n),
    .test_mode(test_mode),
    .rst_early(tx_rst_early),
    .rst      (tx_rst)
  );

  reset_synchronizer u_reset_rx (
    .clk      (clk_rx_occ),
    .rst_n    (rst_rx_n),
    .test_mode(test_mode),
    .rst_early(rx_rst_early),
    .rst      (rx_rst)
  );

  reset_synchronizer u_reset_cfg (
    .clk      (clk_cfg_muxed),
    .rst_n    (rst_cfg_n),
    .test_mode(test_mode),
    .rst_early(cfg_rst_early),
    .rst      (cfg_rst)
  );

  // ROOT GATE ENABLES
  root_gate_control #(
    .LOCAL_REQUESTS (4),
    .REMOTE_REQUESTS(2)
  ) u_root_control_tx (
    .clk           (clk_tx_occ),
    .rst           (tx_rst),
    .rst_early     (tx_rst_early),
    .local_request ({tx_clock_request, tx_busy, link_read_closed, uncorrectable_write_closed}),
    .remote_request({link_write_flush_request, uncorrectable_read_flush_request}),
    .enable        (tx_gate_enable)
  );

  root_gate_control #(
    .LOCAL_REQUESTS (6),
    .REMOTE_REQUESTS(3)
  ) u_root_control_rx (
    .clk           (clk_rx_occ),
    .rst           (rx_rst),
    .rst_early     (rx_rst_early),
    .local_request ({rx_busy, link_write_closed, uncorrectable_read_closed, log_write_closed,
                     config_destination_closed, snapshot_active}),
    .remote_request({rx_clock_request, link_read_flush_request, uncorrectable_write_flush_request}),
    .enable        (rx_gate_enable)
  );

  // TRANSMIT PATH
  tx_path #(
    .INJECTORS(INJECTORS)
  ) u_tx (
    .clk                (clk_tx_gated),
    .rst                (tx_rst),
    .rst_early          (tx_rst_early),
    .host_tx_data       (host_tx_data),
    .host_tx_valid      (host_tx_valid),
    .host_tx_ready      (host_tx_ready),
    .phy_tx_data        (phy_tx_data),
    .phy_tx_valid       (phy_tx_valid),
    .tx_enable          (tx_enable),
    .inject_enable      (inject_enable),
    .pace_flits         (pace_flits),
    .pace_cycles        (pace_cycles),
    .replay_timeout     (replay_timeout),
    .gen_entry          (gen_entry),
    .command_toggle     (command_toggle),
    .command_kind       (command_kind),
    .command_entry      (command_entry),
    .command_mask       (command_mask),
    .command_data       (command_data),
    .command_done_toggle(command_done_toggle),
    .schedule_read_data (schedule_read_data),
    .gen_running        (gen_running),
    .counters           (tx_counters),
    .busy               (tx_busy),
    .window_full        (tx_window_full),
    .link_message       (tx_link_message),
    .link_valid         (tx_link_valid),
    .link_pop           (tx_link_pop),
    .link_closed        (link_read_closed),
    .uncorrectable_seq  (tx_uncorrectable_seq),
    .uncorrectable_push (tx_uncorrectable_push),
    .uncorrectable_full (tx_uncorrectable_full)
  );

  // RECEIVE PATH
  rx_path u_rx (
    .clk                (clk_rx_gated),
    .rst                (rx_rst),
    .phy_rx_data        (phy_rx_data),
    .phy_rx_valid       (phy_rx_valid),
    .host_rx_data       (host_rx_data),
    .host_rx_valid      (host_rx_valid),
    .host_rx_last       (host_rx_last),
    .host_rx_verdict    (host_rx_verdict),
    .rx_enable          (rx_enable),
    .log_mask           (log_mask),
    .config_update      (config_update),
    .counter_clear      (counter_clear),
    .counters           (rx_counters),
    .locked             (rx_locked),
    .busy               (rx_busy),
    .link_message       (rx_link_message),
    .link_push          (rx_link_push),
    .link_full          (rx_link_full),
    .uncorrectable_seq  (rx_uncorrectable_seq),
    .uncorrectable_valid(rx_uncorrectable_valid),
    .uncorrectable_pop  (rx_uncorrectable_pop),
    .event_record       (event_record),
    .event_push         (event_push),
    .event_full         (event_full)
  );

  // CROSSINGS BETWEEN THE FAST DOMAINS
  gray_fifo #(
    .WIDTH(LINK_BITS),
    .DEPTH(16)
  ) u_rx_to_tx (
    .write_clk          (clk_rx_gated),
    .write_rst          (rx_rst),
    .write_data         (rx_link_message),
    .write_push         (rx_link_push),
    .write_full         (rx_link_full),
    .write_closed       (link_write_closed),
    .write_flush_request(link_write_flush_request),
    .read_clk           (clk_tx_gated),
    .read_rst           (tx_rst),
    .read_data          (tx_link_message),
    .read_valid         (tx_link_valid),
    .read_pop           (tx_link_pop),
    .read_closed        (link_read_closed),
    .read_flush_request (link_read_flush_request)
  );

  gray_fifo #(
    .WIDTH(SEQ_BITS),
    .DEPTH(8)
  ) u_tx_to_rx (
    .write_clk          (clk_tx_gated),
    .write_rst          (tx_rst),
    .write_data         (tx_uncorrectable_seq),
    .write_push         (tx_uncorrectable_push),
    .write_full         (tx_uncorrectable_full),
    .write_closed       (uncorrectable_write_closed),
    .write_flush_request(uncorrectable_write_flush_request),
    .read_clk           (clk_rx_gated),
    .read_rst           (rx_rst),
    .read_data          (rx_uncorrectable_seq),
    .read_valid         (rx_uncorrectable_valid),
    .read_pop           (rx_uncorrectable_pop),
    .read_closed        (uncorrectable_read_closed),
    .read_flush_request (uncorrectable_read_flush_request)
  );

  // CROSSINGS WITH THE REGISTER DOMAIN
  // The receive enable is a level without reset on the free clock, so it holds its value through a receive reset and
  // is valid in the first cycle after it.
  synchronizer #(
    .WIDTH(1)
  ) u_rx_enable_sync (
    .clk(clk_rx_occ),
    .rst(1'b0),
    .d  (rx_enable_config),
    .q  (rx_enable)
  );

  toggle_bundle #(
    .WIDTH      (CONFIG_BITS),
    .RESET_VALUE(CONFIG_RESET)
  ) u_cfg_to_rx (
    .source_clk               (clk_cfg_muxed),
    .source_rst               (cfg_rst),
    .source_data              (config_data),
    .source_send              (config_send),
    .source_launch            (config_launch),
    .source_active            (config_active),
    .source_flush_request     (config_source_flush_request),
    .destination_clk          (clk_rx_gated),
    .destination_rst          (rx_rst),
    .destination_data         ({counter_clear, log_mask}),
    .destination_update       (config_update),
    .destination_closed       (config_destination_closed),
    .destination_flush_request(config_destination_flush_request)
  );

  // A snapshot follows every cycle of receive activity and every counter clear
  toggle_bundle #(
    .WIDTH      (SNAPSHOT_BITS),
    .RESET_VALUE('0)
  ) u_rx_to_cfg (
    .source_clk               (clk_rx_gated),
    .source_rst               (rx_rst),
    .source_data              ({rx_locked, rx_counters}),
    .source_send              (rx_busy || config_update),
    .source_launch            (snapshot_launch),
    .source_active            (snapshot_active),
    .source_flush_request     (snapshot_source_flush_request),
    .destination_clk          (clk_cfg_muxed),
    .destination_rst          (cfg_rst),
    .destination_data         (snapshot_data),
    .destination_update       (snapshot_update),
    .destination_closed       (snapshot_destination_closed),
    .destination_flush_request(snapshot_destination_flush_request)
  );

  event_log u_event_log (
    .write_clk          (clk_rx_gated),
    .write_rst          (rx_rst),
    .write_record       (event_record),
    .write_push         (event_push),
    .write_full         (event_full),
    .write_closed       (log_write_closed),
    .write_flush_request(log_write_flush_request),
    .read_clk           (clk_cfg_muxed),
    .read_rst           (cfg_rst),
    .read_pop           (log_pop),
    .read_count         (log_count),
    .read_record        (log_record),
    .read_flush_request (log_read_flush_request)
  );

  // REGISTERS
  axi_lite_slave u_axi (
    .clk          (clk_cfg_muxed),
    .rst          (cfg_rst),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .write_valid  (write_valid),
    .write_word   (write_word),
    .write_data   (write_data),
    .write_error  (write_error),
    .read_valid   (read_valid),
    .read_word    (read_word),
    .read_data    (read_data),
    .read_error   (read_error)
  );

  cfg_regs #(
    .INJECTORS       (INJECTORS),
    .RX_WAKE_REQUESTS(3)
  ) u_cfg_regs (
    .clk                (clk_cfg_muxed),
    .rst                (cfg_rst),
    .write_valid        (write_valid),
    .write_word         (write_word),
    .write_data         (write_data),
    .write_error        (write_error),
    .read_valid         (read_valid),
    .read_word          (read_word),
    .read_data          (read_data),
    .read_error         (read_error),
    .tx_rst             (tx_rst),
    .tx_clock_on        (tx_gate_enable),
    .tx_enable          (tx_enable),
    .inject_enable      (inject_enable),
    .pace_flits         (pace_flits),
    .pace_cycles        (pace_cycles),
    .replay_timeout     (replay_timeout),
    .gen_entry          (gen_entry),
    .command_toggle     (command_toggle),
    .command_kind       (command_kind),
    .command_entry      (command_entry),
    .command_mask       (command_mask),
    .command_data       (command_data),
    .command_done_toggle(command_done_toggle),
    .schedule_read_data (schedule_read_data),
    .gen_running        (gen_running),
    .tx_counters        (tx_counters),
    .tx_window_full     (tx_window_full),
    .tx_clock_request   (tx_clock_request),
    .config_data        (config_data),
    .config_send        (config_send),
    .config_launch      (config_launch),
    .config_active      (config_active),
    .snapshot_data      (snapshot_data),
    .rx_enable          (rx_enable_config),
    .rx_rst             (rx_rst),
    .rx_clock_on        (rx_gate_enable),
    .rx_wake_request    ({log_read_flush_request, snapshot_destination_flush_request, config_source_flush_request}),
    .rx_clock_request   (rx_clock_request),
    .log_count          (log_count),
    .log_record         (log_record),
    .log_pop            (log_pop)
  );

  // TEST
  // Scan chains are stitched after placement, which rewires these ports
  assign scan_out = '0;

  // UNUSED
  // The write strobes are ignored by the register map, and the register domain has no root gate that a flush
  // request from the receive domain would have to open.
  logic unused;
  assign unused = &{1'b0, scan_in, s_axi_wstrb, cfg_rst_early, config_destination_flush_request, snapshot_launch,
                    snapshot_source_flush_request, snapshot_update, snapshot_destination_closed,
                    log_write_flush_request};

endmodule
