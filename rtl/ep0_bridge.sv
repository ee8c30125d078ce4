// Endpoint 0 bridge between the protocol layer and the controller port.
module ep0_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rx_hdr_valid,
  input  logic [95:0] rx_hdr,
  input  logic        rx_dpp_start,
  input  logic        rx_dpp_valid,
  input  logic [31:0] rx_dpp_data,
  input  logic        rx_dpp_end,
  input  logic        rx_dpp_good,
  input  logic [1:0]  rx_dpp_last_bytes,
  input  logic        rx_dpp_abort,

  output logic        tx_hdr_valid,
  output logic [95:0] tx_hdr,
  output logic        tx_hdr_has_dpp,
  output logic [8:0]  tx_dpp_words,
  input  logic        tx_hdr_ready,
  input  logic        tx_dpp_ready,
  output logic [31:0] tx_dpp_data,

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

  output logic [6:0]  device_address
);

  localparam int IN_WORDS = 16;
  localparam logic [4:0] WORD_COUNT_OVER = 5'(IN_WORDS + 1);  // stops past the empty word of a full frame

  // HEADER DECODE

  logic rx_mine;
  logic rx_is_setup;
  logic rx_is_out;
  logic rx_is_in_ack;
  logic rx_is_status;

  assign rx_mine = rx_hdr_valid && rx_hdr[31:25] == device_address && rx_hdr[43:40] == 4'h0;

  assign rx_is_setup  = rx_mine && rx_hdr[4:0] == 5'h08 && !rx_hdr[39] && rx_hdr[47];
  assign rx_is_out    = rx_mine && rx_hdr[4:0] == 5'h08 && !rx_hdr[39] && !rx_hdr[47];
  assign rx_is_in_ack = rx_mine && rx_hdr[4:0] == 5'h04 && rx_hdr[35:32] == 4'h1 && rx_hdr[39];
  assign rx_is_status = rx_mine && rx_hdr[4:0] == 5'h04 && rx_hdr[35:32] == 4'h4;

  logic        setup_event;
  logic        out_event;
  logic        in_ack_event;
  logic        status_event;
  logic        other_event;
  logic [4:0]  dph_seq;
  logic [15:0] dph_length;
  logic [4:0]  tp_seq;
  logic [4:0]  tp_count;
  logic        tp_direction;
  logic        header_clk;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (rx_hdr_valid || setup_event || out_event || in_ack_event || status_event || other_event),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_event  <= 1'b0;
      out_event    <= 1'b0;
      in_ack_event <= 1'b0;
      status_event <= 1'b0;
      other_event  <= 1'b0;
      dph_seq      <= '0;
      dph_length   <= '0;
      tp_seq       <= '0;
      tp_count     <= '0;
      tp_direction <= 1'b0;
    end else begin
      setup_event  <= rx_is_setup;
      out_event    <= rx_is_out;
      in_ack_event <= rx_is_in_ack;
      status_event <= rx_is_status;
      other_event  <= rx_hdr_valid && !rx_is_setup && !rx_is_out;
      if (rx_hdr_valid) begin
        dph_seq      <= rx_hdr[36:32];
        dph_length   <= rx_hdr[63:48];
        tp_seq       <= rx_hdr[57:53];
        tp_count     <= rx_hdr[52:48];
        tp_direction <= rx_hdr[39];
      end
    end
  end

  // RECEIVE

  typedef enum logic [1:0] {
    RECEIVE_NONE,
    RECEIVE_SETUP,
    RECEIVE_OUT,
    RECEIVE_SKIP
  } receive_t;

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_SETUP,
    PORT_OUT,
    PORT_CLOSE
  } port_t;

  receive_t    receive;
  logic        receive_started;
  logic        receive_answer;     // a skipped packet is answered with RTY
  logic        receive_dropped;
  logic [4:0]  receive_seq;
  logic        setup_index;
  logic [4:0]  out_seq;            // next OUT data packet expected
  logic        setup_full;
  logic        setup_write_done_q;
  port_t       port;

  logic dph_event;
  logic ready_seen;         // ctrl_rx_ready one cycle late
  logic rx_space;           // the port stage can take a word
  logic out_accept;
  logic out_refuse;
  logic start_mine;
  logic word_mine;
  logic end_mine;
  logic abort_mine;
  logic missing;
  logic port_drop;
  logic [8:0] dpp_wait;
  logic dpp_overdue;
  logic receive_clk;

  assign dph_event  = setup_event || out_event;
  assign out_accept = out_event && port == PORT_IDLE && !setup_full && ready_seen && dph_seq == out_seq;
  assign out_refuse = out_event && !(port == PORT_IDLE && !setup_full && ready_seen);

  // A DPP start in the cycle of another header is not ours
  assign start_mine = rx_dpp_start
                    && !receive_started
                    && (dph_event || (receive != RECEIVE_NONE && !other_event));
  assign word_mine  = rx_dpp_valid && receive != RECEIVE_NONE && receive_started;
  assign end_mine   = rx_dpp_end && receive != RECEIVE_NONE && receive_started;
  assign abort_mine = rx_dpp_abort && receive != RECEIVE_NONE && receive_started;
  assign missing    = receive != RECEIVE_NONE && !receive_started && (dph_event || other_event || dpp_overdue);

  // A DPP that has not started 4 us after its DPH counts as missing
  assign dpp_overdue = dpp_wait == 9'd499;

  // The wait count is cleared in the first cycle after a receive ends
  clock_gate u_receive_gate (
    .clk         (clk),
    .enable      (dph_event || receive != RECEIVE_NONE || dpp_wait != 9'd0),
    .test_enable (scan_en),
    .gated_clk   (receive_clk)
  );

  always_ff @(posedge receive_clk or negedge rst_n) begin
    if (!rst_n) begin
      dpp_wait <= '0;
    end else if (dph_event || receive == RECEIVE_NONE || receive_started) begin
      dpp_wait <= '0;
    end else begin
      dpp_wait <= dpp_wait + 9'd1;
    end
  end

  // Words cannot be held back, so a controller that stalls mid-packet loses it
  assign port_drop = port == PORT_OUT && !ready_seen;

  logic setup_good;
  logic setup_failed;
  logic out_good;
  logic out_failed;

  assign setup_good   = receive == RECEIVE_SETUP && end_mine && rx_dpp_good;
  assign setup_failed = receive == RECEIVE_SETUP && (missing || abort_mine || (end_mine && !rx_dpp_good));
  assign out_good     = receive == RECEIVE_OUT && end_mine && rx_dpp_good && !receive_dropped && !port_drop;
  assign out_failed   = (receive == RECEIVE_OUT && (missing || abort_mine || (end_mine && !out_good)))
                     || (receive == RECEIVE_SKIP && receive_answer && (missing || abort_mine || end_mine));

  always_ff @(posedge receive_clk or negedge rst_n) begin
    if (!rst_n) begin
      receive         <= RECEIVE_NONE;
      receive_started <= 1'b0;
      receive_answer  <= 1'b0;
      receive_seq     <= '0;
      setup_index     <= 1'b0;
      out_seq         <= '0;
    end else begin
      if (setup_event) begin
        receive         <= RECEIVE_SETUP;
        receive_started <= rx_dpp_start;
        receive_seq     <= dph_seq;
        setup_index     <= 1'b0;
      end else if (out_event) begin
        receive         <= out_accept ? RECEIVE_OUT : RECEIVE_SKIP;
        receive_started <= rx_dpp_start;
        receive_answer  <= !out_refuse;
        receive_seq     <= dph_seq;
      end else if (missing || end_mine || abort_mine) begin
        receive         <= RECEIVE_NONE;
        receive_started <= 1'b0;
      end else if (start_mine) begin
        receive_started <= 1'b1;
      end

      if (word_mine && receive == RECEIVE_SETUP) begin
        setup_index <= 1'b1;
      end

      // Data stage sequence numbers restart with every SETUP
      if (setup_good) begin
        out_seq <= '0;
      end else if (out_good) begin
        out_seq <= out_seq + 5'd1;
      end
    end
  end

  // SETUP BUFFER

  logic [31:0] setup_word [2];
  logic        setup_write_done;

  assign setup_write_done = receive == RECEIVE_SETUP && setup_index && word_mine;

  for (genvar i = 0; i < 2; i++) begin : g_setup
    logic word_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (word_mine && receive == RECEIVE_SETUP && setup_index == 1'(i) && !setup_write_done_q),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    logic [31:0] word_q;

    always_ff @(posedge word_clk) begin
      word_q <= rx_dpp_data;
    end

    assign setup_word[i] = word_q;
  end

  // Later words of an oversized SETUP are not kept
  always_ff @(posedge receive_clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_write_done_q <= 1'b0;
    end else if (setup_event) begin
      setup_write_done_q <= 1'b0;
    end else if (setup_write_done) begin
      setup_write_done_q <= 1'b1;
    end
  end

  // CONTROLLER PORT, RECEIVE DIRECTION

  logic [31:0] stage_data;
  logic        frame_started;      // the descriptor has left the stage
  logic [1:0]  setup_send;
  logic [3:0]  last_keep;
  logic        rx_push;
  logic [31:0] rx_push_data;
  logic        rx_push_last;
  logic [3:0]  rx_push_keep;
  logic        rx_push_error;
  logic        port_clk;

  always_comb begin
    case (rx_dpp_last_bytes)
      2'd1:    last_keep = 4'h1;
      2'd2:    last_keep = 4'h3;
      2'd3:    last_keep = 4'h7;
      default: last_keep = 4'hF;
    endcase
  end

  always_comb begin
    rx_push       = 1'b0;
    rx_push_data  = stage_data;
    rx_push_last  = 1'b0;
    rx_push_keep  = 4'hF;
    rx_push_error = 1'b0;
    case (port)
      PORT_IDLE: begin
        if (setup_full && !setup_event && rx_space) begin
          rx_push      = 1'b1;
          rx_push_data = {16'd8, 12'h000, 4'h1};
        end
      end

      PORT_SETUP: begin
        if (!setup_event && rx_space) begin
          rx_push      = 1'b1;
          rx_push_data = setup_word[setup_send[1]];
          rx_push_last = setup_send[1];
        end
      end

      PORT_OUT: begin
        if (!port_drop && !missing && !abort_mine && (end_mine || word_mine)) begin
          rx_push       = 1'b1;
          rx_push_last  = end_mine;
          rx_push_keep  = (end_mine && frame_started) ? last_keep : 4'hF;
          rx_push_error = end_mine && !rx_dpp_good;
        end
      end

      default: begin
        if (rx_space) begin
          rx_push       = 1'b1;
          rx_push_data  = '0;
          rx_push_last  = 1'b1;
          rx_push_keep  = 4'h0;
          rx_push_error = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      port            <= PORT_IDLE;
      receive_dropped <= 1'b0;
      stage_data      <= '0;
      frame_started   <= 1'b0;
      setup_full      <= 1'b0;
      setup_send      <= '0;
    end else begin
      if (setup_event) begin
        setup_full <= 1'b0;
      end else if (setup_good) begin
        setup_full <= 1'b1;
      end

      case (port)
        PORT_IDLE: begin
          if (setup_full && !setup_event && rx_space) begin
            port       <= PORT_SETUP;
            setup_send <= 2'd1;
          end else if (out_accept) begin
            port            <= PORT_OUT;
            receive_dropped <= 1'b0;
            stage_data      <= {dph_length, 12'h000, 4'h2};
            frame_started   <= 1'b0;
          end
        end

        PORT_SETUP: begin
          if (setup_event) begin
            port <= PORT_CLOSE;
          end else if (rx_space) begin
            setup_send <= setup_send + 2'd1;
            if (setup_send[1]) begin
              port       <= PORT_IDLE;
              setup_full <= 1'b0;
            end
          end
        end

        PORT_OUT: begin
          if (port_drop || missing || abort_mine) begin
            port            <= frame_started ? PORT_CLOSE : PORT_IDLE;
            receive_dropped <= 1'b1;
          end else if (end_mine) begin
            port <= PORT_IDLE;
          end else if (word_mine) begin
            stage_data    <= rx_dpp_data;
            frame_started <= 1'b1;
          end
        end

        default: begin
          if (rx_space) begin
            port <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // CONTROLLER PORT, RECEIVE REGISTERS
  // ctrl_rx_ready reaches the bridge only through ready_seen, one cycle
  // late. A skid register behind the output register takes the word handed
  // over in a cycle in which the controller held ready low, so no word is
  // lost or changed under valid.
  logic        rx_take;            // the output register is free this cycle
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic [3:0]  skid_keep;
  logic        skid_error;

  assign rx_take  = !ctrl_rx_valid || ctrl_rx_ready;
  assign rx_space = !skid_valid;

  // Words are pushed only from a busy port or a full SETUP buffer
  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port != PORT_IDLE || setup_full || out_event || receive == RECEIVE_SETUP
                  || skid_valid || ctrl_rx_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= ctrl_rx_ready;
    end
  end

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid    <= 1'b0;
      ctrl_rx_valid <= 1'b0;
      ctrl_rx_data  <= '0;
      ctrl_rx_last  <= 1'b0;
      ctrl_rx_keep  <= '0;
      ctrl_rx_error <= 1'b0;
    end else begin
      skid_valid <= rx_push ? (skid_valid || !rx_take) : (skid_valid && !rx_take);
      if (rx_take) begin
        ctrl_rx_valid <= skid_valid || rx_push;
        if (skid_valid) begin
          ctrl_rx_data  <= skid_data;
          ctrl_rx_last  <= skid_last;
          ctrl_rx_keep  <= skid_keep;
          ctrl_rx_error <= skid_error;
        end else if (rx_push) begin
          ctrl_rx_data  <= rx_push_data;
          ctrl_rx_last  <= rx_push_last;
          ctrl_rx_keep  <= rx_push_keep;
          ctrl_rx_error <= rx_push_error;
        end
      end
    end
  end

  always_ff @(posedge port_clk) begin
    if (rx_push) begin
      skid_data  <= rx_push_data;
      skid_last  <= rx_push_last;
      skid_keep  <= rx_push_keep;
      skid_error <= rx_push_error;
    end
  end

  // CONTROLLER PORT, TRANSMIT DIRECTION

  typedef enum logic [1:0] {
    COMMAND_DESCRIPTOR,
    COMMAND_DATA,
    COMMAND_SKIP
  } command_t;

  command_t    command;
  logic [4:0]  write_index;
  logic [31:0] in_word [IN_WORDS];
  logic        in_full;            // a packet waits for the host's acknowledgment
  logic        in_sent;
  logic [4:0]  in_seq;
  logic [4:0]  in_count;           // payload words, 1 to 16
  logic [4:0]  in_last_index;
  logic [3:0]  in_last_keep;       // keep expected on the last word
  logic        in_length_whole;    // a multiple of four bytes
  logic        in_length_valid;    // 1 to 64 bytes
  logic [6:0]  in_length;
  logic        stall_due;
  logic        erdy_status_due;
  logic        status_done;
  logic        dp_active;
  logic        dp_accepted;
  logic        stall_taken;
  logic        erdy_status_taken;
  logic [4:0]  transmit_seq;

  logic        command_valid;      // a port word waits in the port register
  logic [31:0] command_data;
  logic        command_last;
  logic [3:0]  command_keep;
  logic        descriptor_free;
  logic        command_accept;
  logic [3:0]  command_kind;
  logic [15:0] command_length;
  logic        last_match;
  logic        empty_match;
  logic        frame_end;
  logic        in_loaded;
  logic        in_release;
  logic        command_clk;

  // CONTROLLER PORT, TRANSMIT REGISTERS
  // The port words are registered as they arrive and decoded in the next
  // cycle. ctrl_tx_ready is high only when the word then in the register
  // is sure to be taken, so loading the register on ready loses nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else if (ctrl_tx_ready) begin
      command_valid <= ctrl_tx_valid;
    end else if (command_accept) begin
      command_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ctrl_tx_ready) begin
      command_data <= ctrl_tx_data;
      command_last <= ctrl_tx_last;
      command_keep <= ctrl_tx_keep;
    end
  end

  assign descriptor_free = !in_full && !stall_due && !erdy_status_due && !dp_active;
  assign command_accept  = command_valid && (command != COMMAND_DESCRIPTOR || descriptor_free);
  assign command_kind    = command_data[3:0];
  assign command_length  = command_data[31:16];
  assign frame_end       = command_accept && command_last && command == COMMAND_DATA;

  // A packet goes to the host only if the frame carries exactly the bytes its
  // descriptor gives. A whole-word length may also end with an empty word.
  assign last_match  = command_keep == in_last_keep && write_index == in_last_index;
  assign empty_match = command_keep == 4'h0 && in_length_whole && write_index == in_count;
  assign in_loaded   = frame_end && in_length_valid && (last_match || empty_match);
  assign in_release     = in_ack_event && in_full && in_sent && tp_seq == in_seq + 5'd1;

  for (genvar i = 0; i < IN_WORDS; i++) begin : g_in
    logic word_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (command_accept && command == COMMAND_DATA && write_index == 5'(i)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    logic [31:0] word_q;

    always_ff @(posedge word_clk) begin
      word_q <= command_data;
    end

    assign in_word[i] = word_q;
  end

  // Ready follows descriptor_free while no command is held
  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_valid || command != COMMAND_DESCRIPTOR || stall_due || erdy_status_due || status_done
                  || ctrl_tx_ready != descriptor_free),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      command         <= COMMAND_DESCRIPTOR;
      write_index     <= '0;
      in_count        <= 5'd1;
      in_last_index   <= '0;
      in_last_keep    <= '0;
      in_length       <= '0;
      in_length_whole <= 1'b0;
      in_length_valid <= 1'b0;
      device_address  <= '0;
      stall_due       <= 1'b0;
      erdy_status_due <= 1'b0;
      status_done     <= 1'b0;
      ctrl_tx_ready   <= 1'b0;
    end else begin
      if (command_accept) begin
        case (command)
          COMMAND_DESCRIPTOR: begin
            if (command_kind == 4'h1) begin
              in_count        <= 5'((command_length[6:0] + 7'd3) >> 2);
              in_last_index   <= 5'((command_length[6:0] + 7'd3) >> 2) - 5'd1;
              in_last_keep    <= (command_length[1:0] == 2'd0) ? 4'hF : ~(4'hF << command_length[1:0]);
              in_length       <= command_length[6:0];
              in_length_whole <= command_length[1:0] == 2'd0;
              in_length_valid <= command_length != 16'd0 && command_length <= 16'd64;
              write_index     <= '0;
            end
            if (!command_last) begin
              command <= command_kind == 4'h1 ? COMMAND_DATA : COMMAND_SKIP;
            end
            if (command_kind == 4'h3) begin
              device_address <= command_data[22:16];
            end
          end
          default: begin
            if (write_index != WORD_COUNT_OVER) begin
              write_index <= write_index + 5'd1;
            end
            if (command_last) begin
              command <= COMMAND_DESCRIPTOR;
            end
          end
        endcase
      end

      if (command_accept && command == COMMAND_DESCRIPTOR && command_kind == 4'h2) begin
        stall_due <= 1'b1;
      end else if (stall_taken) begin
        stall_due <= 1'b0;
      end

      if (command_accept && command == COMMAND_DESCRIPTOR && command_kind == 4'h4) begin
        erdy_status_due <= 1'b1;
        status_done     <= 1'b1;
      end else begin
        if (erdy_status_taken) begin
          erdy_status_due <= 1'b0;
        end
        if (setup_good || (status_event && status_done)) begin
          status_done <= 1'b0;
        end
      end

      // Ready drops for a cycle after every frame so that new state is seen first
      if (command_accept && command_last) begin
        ctrl_tx_ready <= 1'b0;
      end else if (command_accept || command != COMMAND_DESCRIPTOR) begin
        ctrl_tx_ready <= 1'b1;
      end else begin
        ctrl_tx_ready <= descriptor_free;
      end
    end
  end

  // HOST REQUESTS

  logic       ack_due;
  logic       ack_retry;
  logic       ack_direction;
  logic [4:0] ack_seq;
  logic       ack_count;
  logic       nrdy_due;
  logic       nrdy_direction;
  logic       erdy_out_owed;
  logic       erdy_out_due;
  logic       erdy_in_owed;
  logic       erdy_in_due;
  logic       dp_due;
  logic [4:0] dp_seq;

  logic ack_taken;
  logic nrdy_taken;
  logic erdy_out_taken;
  logic erdy_in_taken;
  logic dp_taken;
  logic in_nrdy;
  logic request_clk;

  assign in_nrdy = in_ack_event && tp_count != 5'd0 && (in_release || !in_full);

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (dph_event || receive != RECEIVE_NONE || status_event || in_ack_event || command_valid
                  || dp_active || ack_due || nrdy_due || erdy_out_owed || erdy_out_due || erdy_in_due || dp_due),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_due        <= 1'b0;
      ack_retry      <= 1'b0;
      ack_direction  <= 1'b0;
      ack_seq        <= '0;
      ack_count      <= 1'b0;
      nrdy_due       <= 1'b0;
      nrdy_direction <= 1'b0;
      erdy_out_owed  <= 1'b0;
      erdy_out_due   <= 1'b0;
      erdy_in_owed   <= 1'b0;
      erdy_in_due    <= 1'b0;
      dp_due         <= 1'b0;
      dp_seq         <= '0;
      in_full        <= 1'b0;
      in_sent        <= 1'b0;
      in_seq         <= '0;
    end else begin
      // Acknowledgments, newest first
      if (setup_good) begin
        ack_due       <= 1'b1;
        ack_retry     <= 1'b0;
        ack_direction <= 1'b0;
        ack_seq       <= receive_seq + 5'd1;
        ack_count     <= ready_seen;
      end else if (setup_failed || out_failed) begin
        ack_due       <= 1'b1;
        ack_retry     <= 1'b1;
        ack_direction <= 1'b0;
        ack_seq       <= receive == RECEIVE_SETUP ? receive_seq : out_seq;
        ack_count     <= 1'b1;
      end else if (out_good) begin
        ack_due       <= 1'b1;
        ack_retry     <= 1'b0;
        ack_direction <= 1'b0;
        ack_seq       <= receive_seq + 5'd1;
        ack_count     <= 1'b1;
      end else if (status_event && status_done) begin
        ack_due       <= 1'b1;
        ack_retry     <= 1'b0;
        ack_direction <= tp_direction;
        ack_seq       <= '0;
        ack_count     <= 1'b0;
      end else if (ack_taken) begin
        ack_due <= 1'b0;
      end

      // Flow control
      if (out_refuse) begin
        nrdy_due       <= 1'b1;
        nrdy_direction <= 1'b0;
      end else if (in_nrdy) begin
        nrdy_due       <= 1'b1;
        nrdy_direction <= 1'b1;
      end else if (status_event && !status_done) begin
        nrdy_due       <= 1'b1;
        nrdy_direction <= tp_direction;
      end else if (nrdy_taken) begin
        nrdy_due <= 1'b0;
      end

      if (out_refuse || (setup_good && !ready_seen)) begin
        erdy_out_owed <= 1'b1;
      end else if (erdy_out_owed && ready_seen && port == PORT_IDLE) begin
        erdy_out_owed <= 1'b0;
      end
      if (erdy_out_owed && ready_seen && port == PORT_IDLE) begin
        erdy_out_due <= 1'b1;
      end else if (erdy_out_taken) begin
        erdy_out_due <= 1'b0;
      end

      if (setup_good || in_loaded) begin
        erdy_in_owed <= 1'b0;
      end else if (in_nrdy) begin
        erdy_in_owed <= 1'b1;
      end
      if (in_loaded && (erdy_in_owed || in_nrdy)) begin
        erdy_in_due <= 1'b1;
      end else if (erdy_in_taken) begin
        erdy_in_due <= 1'b0;
      end

      // IN data, held until the host acknowledges it; a SETUP drops it
      if (setup_good || in_release) begin
        in_full <= 1'b0;
        in_sent <= 1'b0;
      end else if (in_loaded) begin
        in_full <= 1'b1;
        in_sent <= 1'b0;
      end else if (dp_accepted) begin
        in_sent <= 1'b1;
      end

      // A frame never loads while a packet is being sent, and in_seq is read
      // only while in_sent is set, so it follows every accepted header.
      if (dp_accepted) begin
        in_seq <= transmit_seq;
      end

      if (setup_good || in_release) begin
        dp_due <= 1'b0;
      end else if (in_ack_event && in_full && tp_count != 5'd0) begin
        dp_due <= 1'b1;
        dp_seq <= tp_seq;
      end else if (dp_taken) begin
        dp_due <= 1'b0;
      end
    end
  end

  // TRANSMIT

  typedef enum logic [2:0] {
    PACKET_ACK,
    PACKET_NRDY,
    PACKET_ERDY,
    PACKET_STALL,
    PACKET_DATA
  } packet_t;

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_HEADER,
    SEND_DATA
  } send_t;

  send_t       send;
  packet_t     packet;
  logic        transmit_retry;
  logic        transmit_direction;
  logic        transmit_count;
  logic [31:0] dpp_head;
  logic [4:0]  read_index;
  logic        send_pick;
  logic        transmit_clk;

  assign send_pick         = send == SEND_IDLE;
  assign ack_taken         = send_pick && ack_due;
  assign nrdy_taken        = send_pick && !ack_due && nrdy_due;
  assign erdy_out_taken    = send_pick && !ack_due && !nrdy_due && erdy_out_due;
  assign erdy_in_taken     = send_pick && !ack_due && !nrdy_due && !erdy_out_due && erdy_in_due;
  assign erdy_status_taken = send_pick && !ack_due && !nrdy_due && !erdy_out_due && !erdy_in_due
                          && erdy_status_due;
  assign stall_taken       = send_pick && !ack_due && !nrdy_due && !erdy_out_due && !erdy_in_due
                          && !erdy_status_due && stall_due;
  assign dp_taken          = send_pick && !ack_due && !nrdy_due && !erdy_out_due && !erdy_in_due
                          && !erdy_status_due && !stall_due && dp_due && !setup_good && !in_release;
  assign dp_accepted       = send == SEND_HEADER && packet == PACKET_DATA && tx_hdr_ready;
  assign dp_active         = send != SEND_IDLE && packet == PACKET_DATA;

  // An idle sender still returns its header fields to their defaults
  clock_gate u_transmit_gate (
    .clk         (clk),
    .enable      (send != SEND_IDLE || ack_due || nrdy_due || erdy_out_due || erdy_in_due || erdy_status_due
                  || stall_due || dp_due || transmit_retry || transmit_direction || transmit_seq != 5'd0
                  || !transmit_count),
    .test_enable (scan_en),
    .gated_clk   (transmit_clk)
  );

  always_ff @(posedge transmit_clk or negedge rst_n) begin
    if (!rst_n) begin
      send               <= SEND_IDLE;
      packet             <= PACKET_ACK;
      transmit_retry     <= 1'b0;
      transmit_direction <= 1'b0;
      transmit_seq       <= '0;
      transmit_count     <= 1'b0;
      read_index         <= '0;
    end else begin
      case (send)
        SEND_IDLE: begin
          transmit_retry     <= 1'b0;
          transmit_direction <= 1'b0;
          transmit_seq       <= '0;
          transmit_count     <= 1'b1;
          if (ack_taken) begin
            send               <= SEND_HEADER;
            packet             <= PACKET_ACK;
            transmit_retry     <= ack_retry;
            transmit_direction <= ack_direction;
            transmit_seq       <= ack_seq;
            transmit_count     <= ack_count;
          end else if (nrdy_taken) begin
            send               <= SEND_HEADER;
            packet             <= PACKET_NRDY;
            transmit_direction <= nrdy_direction;
          end else if (erdy_out_taken || erdy_status_taken) begin
            send   <= SEND_HEADER;
            packet <= PACKET_ERDY;
          end else if (erdy_in_taken) begin
            send               <= SEND_HEADER;
            packet             <= PACKET_ERDY;
            transmit_direction <= 1'b1;
          end else if (stall_taken) begin
            send   <= SEND_HEADER;
            packet <= PACKET_STALL;
          end else if (dp_taken) begin
            send               <= SEND_HEADER;
            packet             <= PACKET_DATA;
            transmit_direction <= 1'b1;
            transmit_seq       <= dp_seq;
            read_index         <= 5'd1;
          end
        end

        SEND_HEADER: begin
          if (tx_hdr_ready) begin
            send <= packet == PACKET_DATA ? SEND_DATA : SEND_IDLE;
          end
        end

        default: begin
          if (tx_dpp_ready) begin
            read_index <= read_index + 5'd1;
            if (read_index == in_count) begin
              send <= SEND_IDLE;
            end
          end
        end
      endcase
    end
  end

  // The head word leaves from a register, loaded one word ahead
  always_ff @(posedge transmit_clk) begin
    if (dp_taken) begin
      dpp_head <= in_word[0];
    end else if (send == SEND_DATA && tx_dpp_ready) begin
      dpp_head <= in_word[read_index[3:0]];
    end
  end

  // HEADER

  logic [31:0] dword1;
  logic        is_data;

  assign is_data = packet == PACKET_DATA;

  always_comb begin
    case (packet)
      PACKET_ACK:   dword1 = {6'h00, transmit_seq, 4'h0, transmit_count, 8'h00, transmit_direction,
                              transmit_retry, 6'h01};
      PACKET_NRDY:  dword1 = {16'h0000, 8'h00, transmit_direction, 7'h02};
      PACKET_ERDY:  dword1 = {16'h0001, 8'h00, transmit_direction, 7'h03};
      PACKET_STALL: dword1 = {16'h0000, 8'h00, 8'h05};
      default:      dword1 = {9'h000, in_length, 8'h00, 3'b100, transmit_seq};
    endcase
  end

  assign tx_hdr_valid   = send == SEND_HEADER;
  assign tx_hdr         = {32'h0, dword1, device_address, 20'h0, is_data ? 5'h08 : 5'h04};
  assign tx_hdr_has_dpp = is_data;
  assign tx_dpp_words   = {4'h0, in_count};
  assign tx_dpp_data    = dpp_head;

endmodule
