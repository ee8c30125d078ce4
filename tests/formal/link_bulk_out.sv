// The link's receive side feeding the Bulk-OUT endpoint, as in the top, for proofs.
module link_bulk_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [6:0]  device_address,

  input  logic        pipe_link_up,
  output logic        pipe_link_recover,
  input  logic [31:0] pipe_rx_data,
  input  logic [3:0]  pipe_rx_datak,
  input  logic        pipe_rx_valid,
  output logic [31:0] pipe_tx_data,
  output logic [3:0]  pipe_tx_datak,

  input  logic        link_tx_hdr_valid,
  input  logic [95:0] link_tx_hdr,
  input  logic        link_tx_hdr_has_dpp,
  input  logic [8:0]  link_tx_dpp_words,
  output logic        link_tx_hdr_ready,
  output logic        link_tx_dpp_ready,
  input  logic [31:0] link_tx_dpp_data,

  output logic        tx_hdr_valid,
  output logic [95:0] tx_hdr,
  input  logic        tx_hdr_ready,

  output logic        cfg_wr_valid,
  output logic [7:0]  cfg_wr_addr,
  output logic [31:0] cfg_wr_data,
  input  logic        cfg_wr_ready,
  output logic        config_rejected
);

  logic        rx_hdr_valid;
  logic [95:0] rx_hdr;
  logic        rx_hdr_delayed;
  logic        rx_dpp_start;
  logic        rx_dpp_valid;
  logic [31:0] rx_dpp_data;
  logic        rx_dpp_end;
  logic        rx_dpp_good;
  logic        rx_dpp_abort;

  usb_link u_usb_link (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .pipe_link_up      (pipe_link_up),
    .pipe_link_recover (pipe_link_recover),
    .pipe_rx_data      (pipe_rx_data),
    .pipe_rx_datak     (pipe_rx_datak),
    .pipe_rx_valid     (pipe_rx_valid),
    .pipe_tx_data      (pipe_tx_data),
    .pipe_tx_datak     (pipe_tx_datak),
    .rx_hdr_valid      (rx_hdr_valid),
    .rx_hdr            (rx_hdr),
    .rx_hdr_delayed    (rx_hdr_delayed),
    .rx_dpp_start      (rx_dpp_start),
    .rx_dpp_valid      (rx_dpp_valid),
    .rx_dpp_data       (rx_dpp_data),
    .rx_dpp_end        (rx_dpp_end),
    .rx_dpp_good       (rx_dpp_good),
    .rx_dpp_last_bytes (),
    .rx_dpp_abort      (rx_dpp_abort),
    .link_active       (),
    .tx_hdr_valid      (link_tx_hdr_valid),
    .tx_hdr            (link_tx_hdr),
    .tx_hdr_has_dpp    (link_tx_hdr_has_dpp),
    .tx_dpp_words      (link_tx_dpp_words),
    .tx_hdr_ready      (link_tx_hdr_ready),
    .tx_dpp_ready      (link_tx_dpp_ready),
    .tx_dpp_data       (link_tx_dpp_data)
  );

  bulk_out u_bulk_out (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .device_address  (device_address),
    .rx_hdr_valid    (rx_hdr_valid),
    .rx_hdr          (rx_hdr),
    .rx_hdr_delayed  (rx_hdr_delayed),
    .rx_dpp_start    (rx_dpp_start),
    .rx_dpp_valid    (rx_dpp_valid),
    .rx_dpp_data     (rx_dpp_data),
    .rx_dpp_end      (rx_dpp_end),
    .rx_dpp_good     (rx_dpp_good),
    .rx_dpp_abort    (rx_dpp_abort),
    .tx_hdr_valid    (tx_hdr_valid),
    .tx_hdr          (tx_hdr),
    .tx_hdr_ready    (tx_hdr_ready),
    .cfg_wr_valid    (cfg_wr_valid),
    .cfg_wr_addr     (cfg_wr_addr),
    .cfg_wr_data     (cfg_wr_data),
    .cfg_wr_ready    (cfg_wr_ready),
    .config_rejected (config_rejected)
  );

endmodule
