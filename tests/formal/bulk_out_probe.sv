// The Bulk-OUT endpoint alone, with its slot 1 address and drain state brought out for proofs.
module bulk_out_probe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [6:0]  device_address,

  input  logic        rx_hdr_valid,
  input  logic [95:0] rx_hdr,
  input  logic        rx_hdr_delayed,
  input  logic        rx_dpp_start,
  input  logic        rx_dpp_valid,
  input  logic [31:0] rx_dpp_data,
  input  logic        rx_dpp_end,
  input  logic        rx_dpp_good,
  input  logic        rx_dpp_abort,

  output logic        tx_hdr_valid,
  output logic [95:0] tx_hdr,
  input  logic        tx_hdr_ready,

  output logic        cfg_wr_valid,
  output logic [7:0]  cfg_wr_addr,
  output logic [31:0] cfg_wr_data,
  input  logic        cfg_wr_ready,
  output logic        config_rejected
);

  logic [4:0]  word_index;
  logic [2:0]  drain_index;
  logic [7:0]  slot_address;   // slot 1's register address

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

  // STATE FOR LEMMAS
  assign word_index   = u_bulk_out.word_index;
  assign drain_index  = u_bulk_out.drain_index;
  assign slot_address = u_bulk_out.g_write[1].address_q;

endmodule
