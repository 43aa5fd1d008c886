// Receive path: checks, corrects and reports the partner's flits and follows its ACKs and NAKs.
module rx_path
  import mousehole_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic [511:0]                            phy_rx_data,
  input  logic                                    phy_rx_valid,
  output logic [511:0]                            host_rx_data,
  output logic                                    host_rx_valid,
  output logic                                    host_rx_last,
  output logic [1:0]                              host_rx_verdict,

  // CONFIGURATION
  input  logic                                    rx_enable,
  input  logic [5:0]                              log_mask,
  input  logic                                    config_update,
  input  logic [mousehole_pkg::RX_COUNTERS-1:0]   counter_clear,

  // COUNTERS AND STATUS
  output logic [mousehole_pkg::RX_COUNTERS*32-1:0] counters,
  output logic                                    locked,
  output logic                                    busy,

  // MESSAGES TO THE TRANSMITTER
  output link_message_t                           link_message,
  output logic                                    link_push,
  input  logic                                    link_full,

  // FLITS MADE UNCORRECTABLE
  input  logic [9:0]                              uncorrectable_seq,
  input  logic                                    uncorrectable_valid,
  output logic                                    uncorrectable_pop,

  // EVENT LOG
  output logic [127:0]                            event_record,
  output logic                                    event_push,
  input  logic                                    event_full
);

  // FRONT
  logic beat_write;
  logic [511:0] beat_data;
  logic [2:0] write_index;
  logic flit_valid;
  logic [2:0][7:0] syndrome0;
  logic [2:0][7:0] syndrome1;
  logic [63:0] crc_sum;
  logic verdict_valid;
  logic verdict_good;
  logic report_flit;
  logic [2:0] report_index;
  logic lock_acquired;
  logic lock_lost;
  logic front_busy;

  rx_front u_front (
    .clk           (clk),
    .rst           (rst),
    .phy_rx_data   (phy_rx_data),
    .phy_rx_valid  (phy_rx_valid),
    .rx_enable     (rx_enable),
    .beat_write    (beat_write),
    .beat_data     (beat_data),
    .beat_index    (write_index),
    .flit_valid    (flit_valid),
    .syndrome0     (syndrome0),
    .syndrome1     (syndrome1),
    .crc_sum       (crc_sum),
    .verdict_valid (verdict_valid),
    .verdict_good  (verdict_good),
    .report_flit   (report_flit),
    .report_index  (report_index),
    .locked        (locked),
    .lock_acquired (lock_acquired),
    .lock_lost     (lock_lost),
    .busy          (front_busy)
  );

  // BEAT BUFFER
  logic [7:0] read_select;
  logic [511:0] read_data;

  rx_beat_buffer u_buffer (
    .clk          (clk),
    .rst          (rst),
    .write_enable (beat_write),
    .write_data   (beat_data),
    .write_index  (write_index),
    .read_select  (read_select),
    .read_data    (read_data)
  );

  // CORRECTOR
  logic [255:0] correction_byte;
  logic [2:0][7:0] correction_value;
  logic [1:0] verdict;
  logic [2:0] codeword_corrected;
  logic [2:0] codeword_failed;
  logic corrector_busy;

  rx_corrector u_corrector (
    .clk                (clk),
    .rst                (rst),
    .flit_valid         (flit_valid),
    .syndrome0          (syndrome0),
    .syndrome1          (syndrome1),
    .crc_sum            (crc_sum),
    .correction_byte    (correction_byte),
    .correction_value   (correction_value),
    .verdict_valid      (verdict_valid),
    .verdict            (verdict),
    .codeword_corrected (codeword_corrected),
    .codeword_failed    (codeword_failed),
    .busy               (corrector_busy)
  );

  assign verdict_good = verdict == VERDICT_CLEAN || verdict == VERDICT_CORRECTED;

  // HOST PORT
  logic [2:0] flit_corrected;
  logic [2:0] flit_failed;
  logic host_busy;

  rx_host_port u_host_port (
    .clk                (clk),
    .rst                (rst),
    .report_flit        (report_flit),
    .report_index       (report_index),
    .correction_byte    (correction_byte),
    .correction_value   (correction_value),
    .verdict            (verdict),
    .codeword_corrected (codeword_corrected),
    .codeword_failed    (codeword_failed),
    .read_select        (read_select),
    .read_data          (read_data),
    .host_rx_data       (host_rx_data),
    .host_rx_valid      (host_rx_valid),
    .host_rx_last       (host_rx_last),
    .host_rx_verdict    (host_rx_verdict),
    .flit_corrected     (flit_corrected),
    .flit_failed        (flit_failed),
    .busy               (host_busy)
  );

  // LINK MONITOR
  // The DLP is read from the host output register, so it is the corrected one.
  logic monitor_busy;

  link_monitor u_link_monitor (
    .clk                 (clk),
    .rst                 (rst),
    .report_valid        (host_rx_valid & host_rx_last),
    .report_verdict      (host_rx_verdict),
    .report_dlp          (host_rx_data[8*(DLP_BYTE-3*BEAT_BYTES) +: DLP_BITS]),
    .report_corrected    (flit_corrected),
    .report_failed       (flit_failed),
    .lock_acquired       (lock_acquired),
    .lock_lost           (lock_lost),
    .log_mask            (log_mask),
    .config_update       (config_update),
    .counter_clear       (counter_clear),
    .counters            (counters),
    .link_message        (link_message),
    .link_push           (link_push),
    .link_full           (link_full),
    .uncorrectable_seq   (uncorrectable_seq),
    .uncorrectable_valid (uncorrectable_valid),
    .uncorrectable_pop   (uncorrectable_pop),
    .event_record        (event_record),
    .event_push          (event_push),
    .event_full          (event_full),
    .busy                (monitor_busy)
  );

  assign busy = front_busy | corrector_busy | host_busy | monitor_busy;

endmodule
