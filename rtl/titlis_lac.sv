// Titlis-LAC capture and streaming block.
module titlis_lac #(
  parameter int TRIGGER_STAGES = 6
) (
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic        sample_valid,
  input  logic [31:0] sample_data,
  output logic        trig_out,
  input  logic        pipe_clk,
  input  logic        pipe_rst_n,
  input  logic        pipe_link_up,
  output logic        pipe_link_recover,
  input  logic [31:0] pipe_rx_data,
  input  logic [3:0]  pipe_rx_datak,
  input  logic        pipe_rx_valid,
  output logic [31:0] pipe_tx_data,
  output logic [3:0]  pipe_tx_datak,
  output logic        ctrl_rx_valid,
  input  logic        ctrl_rx_ready,
  output logic [31:0] ctrl_rx_data,
  output logic        ctrl_rx_last,
  output logic [3:0]  ctrl_rx_keep,
  output logic        ctrl_rx_error,
  input  logic        ctrl_tx_valid,
  output logic        ctrl_tx_ready,
  input  logic [31:0] ctrl_tx_data,
  input  logic        ctrl_tx_last,
  input  logic [3:0]  ctrl_tx_keep,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // SCAN
  // The chains are stitched in the layout flow, which drives scan_out.
  assign scan_out = 8'h00;

  // RESETS
  logic sample_reset_n;
  logic pipe_reset_n;
  logic pipe_reset_seen;
  logic sample_reset_seen;

  reset_sync u_sample_reset (
    .clk       (sample_clk),
    .rst_n_in  (sample_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (sample_reset_n)
  );

  reset_sync u_pipe_reset (
    .clk       (pipe_clk),
    .rst_n_in  (pipe_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (pipe_reset_n)
  );

  partner_reset u_pipe_reset_seen (
    .clk              (sample_clk),
    .rst_n            (sample_reset_n),
    .partner_rst_n    (pipe_rst_n),
    .scan_mode        (scan_mode),
    .partner_in_reset (pipe_reset_seen)
  );

  partner_reset u_sample_reset_seen (
    .clk              (pipe_clk),
    .rst_n            (pipe_reset_n),
    .partner_rst_n    (sample_rst_n),
    .scan_mode        (scan_mode),
    .partner_in_reset (sample_reset_seen)
  );

  // SAMPLE DOMAIN
  logic        cfg_valid_s;
  logic [7:0]  cfg_addr_s;
  logic [31:0] cfg_data_s;
  logic        all_acked_s;
  logic        config_locked;
  logic [2:0]  channel_code;
  logic [23:0] ratio_minus_one;
  logic [2:0]  window_blocks;
  logic [2:0]  active_stages;
  logic        capture_start;
  logic        capture_active;
  logic        trigger_armed;
  logic        capture_running;
  logic        force_trigger;
  logic [47:0] time_now;
  logic        fire;
  logic        fire_sample;
  logic        port_valid;
  logic [31:0] port_data;
  logic        pair_valid;
  logic [31:0] pair_data;
  logic [47:0] pair_time;
  logic        block_open;
  logic        block_close;
  logic        block_keep_now;
  logic        trigger_current;
  logic [11:0] block_pairs;
  logic        frame_valid;
  logic        frame_keep;
  logic [2:0]  frame_slot;
  logic [7:0]  frame_address;
  logic [31:0] frame_data;
  logic        header_valid;
  logic [2:0]  header_slot;
  logic [1:0]  header_address;
  logic [31:0] header_data;
  logic        block_done;
  logic        frame_mark;
  logic        frame_mark_current;
  logic [2:0]  frame_mark_slot;
  logic        length_done;
  logic        length_final;
  logic        stop_pad;
  logic        ring_room;
  logic        ring_settled;
  logic [3:0]  commit_pointer;
  logic        status_update;
  logic [71:0] status_fields;
  logic        status_idle;
  logic [7:0]       write_enable;
  logic [1:0][7:0]  write_address;
  logic [1:0][31:0] write_data;
  logic [3:0]  write_gray;
  logic [3:0]  release_gray;
  logic        start_toggle;
  logic [2:0]  start_slot;
  logic        start_ack_toggle;

  sample_in u_sample_in (
    .clk             (sample_clk),
    .rst_n           (sample_reset_n),
    .scan_en         (scan_en),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .capture_start   (capture_start),
    .capture_active  (capture_active),
    .ratio_minus_one (ratio_minus_one),
    .time_now        (time_now),
    .port_valid      (port_valid),
    .port_data       (port_data),
    .pair_valid      (pair_valid),
    .pair_data       (pair_data),
    .pair_time       (pair_time)
  );

  trigger #(
    .TRIGGER_STAGES (TRIGGER_STAGES)
  ) u_trigger (
    .clk             (sample_clk),
    .rst_n           (sample_reset_n),
    .scan_en         (scan_en),
    .port_valid      (port_valid),
    .port_data       (port_data),
    .cfg_valid       (cfg_valid_s),
    .cfg_addr        (cfg_addr_s),
    .cfg_data        (cfg_data_s),
    .config_locked   (config_locked),
    .active_stages   (active_stages),
    .capture_start   (capture_start),
    .trigger_armed   (trigger_armed),
    .force_trigger   (force_trigger),
    .capture_running (capture_running),
    .fire            (fire),
    .fire_sample     (fire_sample),
    .trig_out        (trig_out)
  );

  // The spare byte of each header comes from a zero source in this revision.
  packer u_packer (
    .clk                (sample_clk),
    .rst_n              (sample_reset_n),
    .scan_en            (scan_en),
    .pair_valid         (pair_valid),
    .pair_data          (pair_data),
    .pair_time          (pair_time),
    .capture_start      (capture_start),
    .capture_active     (capture_active),
    .channel_code       (channel_code),
    .trigger_fire       (fire),
    .stop_pad           (stop_pad),
    .ring_room          (ring_room),
    .length_done        (length_done),
    .length_final       (length_final),
    .header_spare       (8'h00),
    .block_open         (block_open),
    .block_close        (block_close),
    .block_keep_now     (block_keep_now),
    .trigger_current    (trigger_current),
    .block_pairs        (block_pairs),
    .frame_valid        (frame_valid),
    .frame_keep         (frame_keep),
    .frame_slot         (frame_slot),
    .frame_address      (frame_address),
    .frame_data         (frame_data),
    .header_valid       (header_valid),
    .header_slot        (header_slot),
    .header_address     (header_address),
    .header_data        (header_data),
    .block_done         (block_done),
    .frame_mark         (frame_mark),
    .frame_mark_current (frame_mark_current),
    .frame_mark_slot    (frame_mark_slot)
  );

  capture_ctrl u_capture_ctrl (
    .clk             (sample_clk),
    .rst_n           (sample_reset_n),
    .scan_en         (scan_en),
    .pipe_reset_seen (pipe_reset_seen),
    .all_acked       (all_acked_s),
    .status_idle     (status_idle),
    .cfg_valid       (cfg_valid_s),
    .cfg_addr        (cfg_addr_s),
    .cfg_data        (cfg_data_s[23:0]),
    .config_locked   (config_locked),
    .channel_code    (channel_code),
    .ratio_minus_one (ratio_minus_one),
    .window_blocks   (window_blocks),
    .active_stages   (active_stages),
    .capture_start   (capture_start),
    .capture_active  (capture_active),
    .trigger_armed   (trigger_armed),
    .capture_running (capture_running),
    .force_trigger   (force_trigger),
    .time_now        (time_now),
    .fire            (fire),
    .fire_sample     (fire_sample),
    .block_open      (block_open),
    .block_close     (block_close),
    .trigger_current (trigger_current),
    .block_pairs     (block_pairs),
    .ring_room       (ring_room),
    .ring_settled    (ring_settled),
    .commit_pointer  (commit_pointer),
    .length_done     (length_done),
    .length_final    (length_final),
    .stop_pad        (stop_pad),
    .status_update   (status_update),
    .status_fields   (status_fields)
  );

  ring_write u_ring_write (
    .clk                (sample_clk),
    .rst_n              (sample_reset_n),
    .scan_en            (scan_en),
    .pipe_reset_seen    (pipe_reset_seen),
    .capture_start      (capture_start),
    .window_blocks      (window_blocks),
    .block_open         (block_open),
    .block_keep_now     (block_keep_now),
    .frame_valid        (frame_valid),
    .frame_keep         (frame_keep),
    .frame_slot         (frame_slot),
    .frame_address      (frame_address),
    .frame_data         (frame_data),
    .header_valid       (header_valid),
    .header_slot        (header_slot),
    .header_address     (header_address),
    .header_data        (header_data),
    .block_done         (block_done),
    .frame_mark         (frame_mark),
    .frame_mark_current (frame_mark_current),
    .frame_mark_slot    (frame_mark_slot),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data),
    .ring_room          (ring_room),
    .ring_settled       (ring_settled),
    .commit_pointer     (commit_pointer),
    .write_gray         (write_gray),
    .release_gray       (release_gray),
    .start_toggle       (start_toggle),
    .start_slot         (start_slot),
    .start_ack_toggle   (start_ack_toggle)
  );

  // RING
  logic [7:0]       read_enable;
  logic [7:0]       read_address;
  logic [7:0]       read_valid;
  logic [7:0][31:0] read_data;

`ifdef RING_FOUR_MACROS
  // Slots m and m + 4 share macro m, on write bus m % 2.
  for (genvar m = 0; m < 4; m++) begin : g_ring
    ring_sram_pair u_sram (
      .sample_clk    (sample_clk),
      .pipe_clk      (pipe_clk),
      .pipe_rst_n    (pipe_reset_n),
      .scan_en       (scan_en),
      .write_enable  ({write_enable[m + 4], write_enable[m]}),
      .write_address (write_address[m % 2]),
      .write_data    (write_data[m % 2]),
      .read_enable   ({read_enable[m + 4], read_enable[m]}),
      .read_address  (read_address),
      .read_valid    ({read_valid[m + 4], read_valid[m]}),
      .read_data     (read_data[m])
    );

    assign read_data[m + 4] = read_data[m];
  end
`else
  for (genvar i = 0; i < 8; i++) begin : g_ring
    ring_sram u_sram (
      .sample_clk    (sample_clk),
      .pipe_clk      (pipe_clk),
      .pipe_rst_n    (pipe_reset_n),
      .scan_en       (scan_en),
      .write_enable  (write_enable[i]),
      .write_address (write_address[i % 2]),
      .write_data    (write_data[i % 2]),
      .read_enable   (read_enable[i]),
      .read_address  (read_address),
      .read_valid    (read_valid[i]),
      .read_data     (read_data[i])
    );
  end
`endif

  // CROSSINGS
  logic         cfg_wr_valid;
  logic [7:0]   cfg_wr_addr;
  logic [31:0]  cfg_wr_data;
  logic         cfg_wr_ready;
  logic         config_rejected;
  logic         all_acked;
  logic [3:0]   write_pointer;
  logic [31:0]  block_count;
  logic [47:0]  first_time;
  logic         status_valid;
  logic [255:0] status_record;
  logic         status_taken;

  cfg_sync u_cfg_sync (
    .pipe_clk          (pipe_clk),
    .pipe_rst_n        (pipe_reset_n),
    .sample_clk        (sample_clk),
    .sample_rst_n      (sample_reset_n),
    .scan_en           (scan_en),
    .sample_reset_seen (sample_reset_seen),
    .pipe_reset_seen   (pipe_reset_seen),
    .cfg_wr_valid      (cfg_wr_valid),
    .cfg_wr_addr       (cfg_wr_addr),
    .cfg_wr_data       (cfg_wr_data),
    .cfg_wr_ready      (cfg_wr_ready),
    .all_acked         (all_acked),
    .cfg_valid_s       (cfg_valid_s),
    .cfg_addr_s        (cfg_addr_s),
    .cfg_data_s        (cfg_data_s),
    .all_acked_s       (all_acked_s)
  );

  status_sync u_status_sync (
    .sample_clk        (sample_clk),
    .sample_rst_n      (sample_reset_n),
    .pipe_clk          (pipe_clk),
    .pipe_rst_n        (pipe_reset_n),
    .scan_en           (scan_en),
    .pipe_reset_seen   (pipe_reset_seen),
    .sample_reset_seen (sample_reset_seen),
    .status_update     (status_update),
    .capture_start     (capture_start),
    .status_fields     (status_fields),
    .status_idle       (status_idle),
    .write_pointer     (write_pointer),
    .block_count       (block_count),
    .first_time        (first_time),
    .config_rejected   (config_rejected),
    .status_valid      (status_valid),
    .status_record     (status_record),
    .status_taken      (status_taken)
  );

  // LINK DOMAIN
  logic        ring_rd_en;
  logic [2:0]  ring_rd_slot;
  logic [7:0]  ring_rd_word;
  logic        ring_rd_valid;
  logic [31:0] ring_rd_data;
  logic [3:0]  ring_ready_count;
  logic [2:0]  ring_base_slot;
  logic        ring_release;
  logic        capture_open;

  ring_read u_ring_read (
    .clk               (pipe_clk),
    .rst_n             (pipe_reset_n),
    .scan_en           (scan_en),
    .sample_reset_seen (sample_reset_seen),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_valid        (read_valid),
    .read_data         (read_data),
    .write_gray        (write_gray),
    .release_gray      (release_gray),
    .start_toggle      (start_toggle),
    .start_slot        (start_slot),
    .start_ack_toggle  (start_ack_toggle),
    .ring_rd_en        (ring_rd_en),
    .ring_rd_slot      (ring_rd_slot),
    .ring_rd_word      (ring_rd_word),
    .ring_rd_valid     (ring_rd_valid),
    .ring_rd_data      (ring_rd_data),
    .ring_ready_count  (ring_ready_count),
    .ring_base_slot    (ring_base_slot),
    .ring_release      (ring_release),
    .capture_open      (capture_open),
    .status_taken      (status_taken),
    .write_pointer     (write_pointer),
    .block_count       (block_count),
    .first_time        (first_time)
  );

  logic        rx_hdr_valid;
  logic [95:0] rx_hdr;
  logic        rx_hdr_delayed;
  logic        rx_dpp_start;
  logic        rx_dpp_valid;
  logic [31:0] rx_dpp_data;
  logic        rx_dpp_end;
  logic        rx_dpp_good;
  logic [1:0]  rx_dpp_last_bytes;
  logic        rx_dpp_abort;
  logic        tx_hdr_valid;
  logic [95:0] tx_hdr;
  logic        tx_hdr_has_dpp;
  logic [8:0]  tx_dpp_words;
  logic        tx_hdr_ready;
  logic        tx_dpp_ready;
  logic [31:0] tx_dpp_data;
  logic [6:0]  device_address;

  usb_link u_usb_link (
    .clk               (pipe_clk),
    .rst_n             (pipe_reset_n),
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
    .rx_dpp_last_bytes (rx_dpp_last_bytes),
    .rx_dpp_abort      (rx_dpp_abort),
    .link_active       (),
    .tx_hdr_valid      (tx_hdr_valid),
    .tx_hdr            (tx_hdr),
    .tx_hdr_has_dpp    (tx_hdr_has_dpp),
    .tx_dpp_words      (tx_dpp_words),
    .tx_hdr_ready      (tx_hdr_ready),
    .tx_dpp_ready      (tx_dpp_ready),
    .tx_dpp_data       (tx_dpp_data)
  );

  logic        bulk_out_hdr_valid;
  logic [95:0] bulk_out_hdr;
  logic        bulk_out_hdr_ready;
  logic        ep0_hdr_valid;
  logic [95:0] ep0_hdr;
  logic        ep0_hdr_has_dpp;
  logic [8:0]  ep0_dpp_words;
  logic        ep0_hdr_ready;
  logic        ep0_dpp_ready;
  logic [31:0] ep0_dpp_data;
  logic        bulk_in_hdr_valid;
  logic [95:0] bulk_in_hdr;
  logic        bulk_in_hdr_has_dpp;
  logic [8:0]  bulk_in_dpp_words;
  logic        bulk_in_hdr_ready;
  logic        bulk_in_dpp_ready;
  logic [31:0] bulk_in_dpp_data;

  tx_arbiter u_tx_arbiter (
    .clk                 (pipe_clk),
    .rst_n               (pipe_reset_n),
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
    .clk               (pipe_clk),
    .rst_n             (pipe_reset_n),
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

  bulk_out u_bulk_out (
    .clk             (pipe_clk),
    .rst_n           (pipe_reset_n),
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
    .tx_hdr_valid    (bulk_out_hdr_valid),
    .tx_hdr          (bulk_out_hdr),
    .tx_hdr_ready    (bulk_out_hdr_ready),
    .cfg_wr_valid    (cfg_wr_valid),
    .cfg_wr_addr     (cfg_wr_addr),
    .cfg_wr_data     (cfg_wr_data),
    .cfg_wr_ready    (cfg_wr_ready),
    .config_rejected (config_rejected)
  );

  ep0_bridge u_ep0_bridge (
    .clk               (pipe_clk),
    .rst_n             (pipe_reset_n),
    .scan_en           (scan_en),
    .rx_hdr_valid      (rx_hdr_valid),
    .rx_hdr            (rx_hdr),
    .rx_dpp_start      (rx_dpp_start),
    .rx_dpp_valid      (rx_dpp_valid),
    .rx_dpp_data       (rx_dpp_data),
    .rx_dpp_end        (rx_dpp_end),
    .rx_dpp_good       (rx_dpp_good),
    .rx_dpp_last_bytes (rx_dpp_last_bytes),
    .rx_dpp_abort      (rx_dpp_abort),
    .tx_hdr_valid      (ep0_hdr_valid),
    .tx_hdr            (ep0_hdr),
    .tx_hdr_has_dpp    (ep0_hdr_has_dpp),
    .tx_dpp_words      (ep0_dpp_words),
    .tx_hdr_ready      (ep0_hdr_ready),
    .tx_dpp_ready      (ep0_dpp_ready),
    .tx_dpp_data       (ep0_dpp_data),
    .ctrl_rx_valid     (ctrl_rx_valid),
    .ctrl_rx_ready     (ctrl_rx_ready),
    .ctrl_rx_data      (ctrl_rx_data),
    .ctrl_rx_last      (ctrl_rx_last),
    .ctrl_rx_keep      (ctrl_rx_keep),
    .ctrl_rx_error     (ctrl_rx_error),
    .ctrl_tx_valid     (ctrl_tx_valid),
    .ctrl_tx_ready     (ctrl_tx_ready),
    .ctrl_tx_data      (ctrl_tx_data),
    .ctrl_tx_last      (ctrl_tx_last),
    .ctrl_tx_keep      (ctrl_tx_keep),
    .device_address    (device_address)
  );

endmodule
