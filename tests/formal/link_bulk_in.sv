// Bulk-IN behind the arbiter and the link layer with its transmitter, received events free, for proofs.
module link_bulk_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pipe_link_up,
  output logic         pipe_link_recover,
  output logic [31:0]  pipe_tx_data,
  output logic [3:0]   pipe_tx_datak,
  output logic         link_up,
  output logic         link_active,

  input  logic         header_done,
  input  logic         header_good,
  input  logic [2:0]   header_seq,
  input  logic [4:0]   header_type,
  input  logic         command_valid,
  input  logic [10:0]  command_info,
  input  logic         dpp_begin,
  input  logic         dpp_word,
  input  logic         dpp_end,
  input  logic         dpp_good,
  input  logic         dpp_abort,
  input  logic [95:0]  rx_hdr,
  output logic         rx_hdr_valid,
  output logic         rx_dpp_start,
  output logic         rx_dpp_valid,
  output logic         rx_dpp_end,
  output logic         rx_dpp_good,
  output logic         rx_dpp_abort,

  input  logic         bulk_out_hdr_valid,
  input  logic [95:0]  bulk_out_hdr,
  output logic         bulk_out_hdr_ready,
  input  logic         ep0_hdr_valid,
  input  logic [95:0]  ep0_hdr,
  input  logic         ep0_hdr_has_dpp,
  input  logic [8:0]   ep0_dpp_words,
  output logic         ep0_hdr_ready,
  output logic         ep0_dpp_ready,
  input  logic [31:0]  ep0_dpp_data,

  input  logic [6:0]   device_address,
  input  logic [3:0]   ring_ready_count,
  input  logic [2:0]   ring_base_slot,
  output logic         ring_release,
  output logic         ring_rd_en,
  output logic [2:0]   ring_rd_slot,
  output logic [7:0]   ring_rd_word,
  input  logic         ring_rd_valid,
  input  logic [31:0]  ring_rd_data,
  input  logic         capture_open,
  input  logic         status_valid,
  input  logic [255:0] status_record,
  output logic         status_taken,
  input  logic         sample_reset_seen,
  output logic         all_acked
);

  logic        tx_hdr_valid;
  logic [95:0] tx_hdr;
  logic        tx_hdr_has_dpp;
  logic [8:0]  tx_dpp_words;
  logic        tx_hdr_ready;
  logic        tx_dpp_ready;
  logic [31:0] tx_dpp_data;

  logic        bulk_in_hdr_valid;
  logic [95:0] bulk_in_hdr;
  logic        bulk_in_hdr_has_dpp;
  logic [8:0]  bulk_in_dpp_words;
  logic        bulk_in_hdr_ready;
  logic        bulk_in_dpp_ready;
  logic [31:0] bulk_in_dpp_data;

  link_tx u_link_tx (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .pipe_link_up       (pipe_link_up),
    .pipe_link_recover  (pipe_link_recover),
    .pipe_tx_data       (pipe_tx_data),
    .pipe_tx_datak      (pipe_tx_datak),
    .link_up            (link_up),
    .link_active        (link_active),
    .header_done        (header_done),
    .header_good        (header_good),
    .header_seq         (header_seq),
    .header_type        (header_type),
    .command_valid      (command_valid),
    .command_info       (command_info),
    .dpp_begin          (dpp_begin),
    .dpp_word           (dpp_word),
    .dpp_end            (dpp_end),
    .dpp_good           (dpp_good),
    .dpp_abort          (dpp_abort),
    .rx_hdr_valid       (rx_hdr_valid),
    .rx_dpp_start       (rx_dpp_start),
    .rx_dpp_valid       (rx_dpp_valid),
    .rx_dpp_end         (rx_dpp_end),
    .rx_dpp_good        (rx_dpp_good),
    .rx_dpp_abort       (rx_dpp_abort),
    .tx_hdr_valid       (tx_hdr_valid),
    .tx_hdr             (tx_hdr),
    .tx_hdr_has_dpp     (tx_hdr_has_dpp),
    .tx_dpp_words       (tx_dpp_words),
    .tx_hdr_ready       (tx_hdr_ready),
    .tx_dpp_ready       (tx_dpp_ready),
    .tx_dpp_data        (tx_dpp_data)
  );

  tx_arbiter u_tx_arbiter (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .bulk_out_hdr_valid  (bulk_out_hdr_valid),
    .bulk_out_hdr        (bulk_out_hdr),
    .bulk_out_hdr_ready  (bulk_out_hdr_ready),
    .ep0_hdr_valid       (ep0_hdr_valid),
    .ep0_hdr             (ep0_hdr),
    .ep0_hdr_has_dpp     (ep0_hdr_has_dpp),
    .ep0_dpp_words       (ep0_dpp_words),
    .ep0_hdr_ready       (ep0_hdr_ready),
    .ep0_dpp_ready       (ep0_dpp_ready),
    .ep0_dpp_data        (ep0_dpp_data),
    .bulk_in_hdr_valid   (bulk_in_hdr_valid),
    .bulk_in_hdr         (bulk_in_hdr),
    .bulk_in_hdr_has_dpp (bulk_in_hdr_has_dpp),
    .bulk_in_dpp_words   (bulk_in_dpp_words),
    .bulk_in_hdr_ready   (bulk_in_hdr_ready),
    .bulk_in_dpp_ready   (bulk_in_dpp_ready),
    .bulk_in_dpp_data    (bulk_in_dpp_data),
    .tx_hdr_valid        (tx_hdr_valid),
    .tx_hdr              (tx_hdr),
    .tx_hdr_has_dpp      (tx_hdr_has_dpp),
    .tx_dpp_words        (tx_dpp_words),
    .tx_hdr_ready        (tx_hdr_ready),
    .tx_dpp_ready        (tx_dpp_ready),
    .tx_dpp_data         (tx_dpp_data)
  );

  bulk_in u_bulk_in (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .device_address    (device_address),
    .rx_hdr_valid      (rx_hdr_valid),
    .rx_hdr            (rx_hdr),
    .tx_hdr_valid      (bulk_in_hdr_valid),
    .tx_hdr            (bulk_in_hdr),
    .tx_hdr_has_dpp    (bulk_in_hdr_has_dpp),
    .tx_dpp_words      (bulk_in_dpp_words),
    .tx_hdr_ready      (bulk_in_hdr_ready),
    .tx_dpp_ready      (bulk_in_dpp_ready),
    .tx_dpp_data       (bulk_in_dpp_data),
    .ring_ready_count  (ring_ready_count),
    .ring_base_slot    (ring_base_slot),
    .ring_release      (ring_release),
    .ring_rd_en        (ring_rd_en),
    .ring_rd_slot      (ring_rd_slot),
    .ring_rd_word      (ring_rd_word),
    .ring_rd_valid     (ring_rd_valid),
    .ring_rd_data      (ring_rd_data),
    .capture_open      (capture_open),
    .status_valid      (status_valid),
    .status_record     (status_record),
    .status_taken      (status_taken),
    .sample_reset_seen (sample_reset_seen),
    .all_acked         (all_acked)
  );

  // STATE FOR LEMMAS
  logic       ack_event;
  logic [1:0] bulk_in_state;
  logic [1:0] bulk_in_kind;

  assign ack_event     = u_bulk_in.ack_event;
  assign bulk_in_state = u_bulk_in.state;
  assign bulk_in_kind  = u_bulk_in.kind;

endmodule
