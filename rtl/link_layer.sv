// Link layer bookkeeping: sequence numbers, credits, header retry, timers and Recovery.
module link_layer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pipe_link_up,
  output logic        pipe_link_recover,
  output logic        link_up,
  output logic        link_active,

  input  logic        header_done,
  input  logic        header_good,
  input  logic [2:0]  header_seq,
  input  logic [4:0]  header_type,
  input  logic        command_valid,
  input  logic [10:0] command_info,
  input  logic        dpp_begin,
  input  logic        dpp_word,
  input  logic        dpp_end,
  input  logic        dpp_good,
  input  logic        dpp_abort,
  output logic        rx_hdr_valid,
  output logic        rx_dpp_start,
  output logic        rx_dpp_valid,
  output logic        rx_dpp_end,
  output logic        rx_dpp_good,
  output logic        rx_dpp_abort,

  input  logic [95:0] tx_hdr,
  input  logic        tx_hdr_ready,
  input  logic        resend_taken,
  input  logic        command_taken,
  output logic        command_pending,
  output logic [10:0] command_send,
  output logic        resend_valid,
  output logic [2:0]  resend_seq,
  output logic        new_header_ok,
  output logic [2:0]  new_header_seq,
  input  logic [1:0]  retry_index,
  input  logic [1:0]  retry_dword,
  output logic [31:0] retry_data
);

  localparam logic [4:0]  TYPE_DPH = 5'h08;
  localparam logic [10:0] LRTY     = 11'h100;
  localparam logic [10:0] LBAD     = 11'h180;

  localparam logic [8:0]  PENDING_HP_LAST = 9'd374;      // 3 us
  localparam logic [19:0] CREDIT_HP_LAST  = 20'd624999;  // 5 ms

  logic        link_up_pin;

  logic [2:0]  rx_expected;
  logic        wait_lrty;
  logic        lbad_pending;
  logic        lgood_pending;
  logic [2:0]  lcrd_owed;
  logic [1:0]  lcrd_next;
  logic        dph_pending;
  logic        dpp_active;
  logic        deliver;
  logic        header_bad;
  logic        sequence_error;
  logic        sequence_fault;   // headers dropped until link down

  logic [2:0]  tx_seq;
  logic [2:0]  ack_seq;
  logic [2:0]  resend_ptr;
  logic [2:0]  credit_ptr;
  logic        resend_on;
  logic        resend_offer;
  logic        lrty_pending;
  logic        advert_wait;
  logic        advertised;
  logic [2:0]  credit;
  logic [1:0]  lcrd_expect;
  logic [8:0]  pending_timer;
  logic [19:0] credit_timer;
  logic        recover;

  logic        is_lgood;
  logic        is_lcrd;
  logic        is_lrty;
  logic        is_lbad;
  logic [2:0]  outstanding;
  logic [2:0]  ack_step;
  logic        ack_ok;
  logic [2:0]  ack_next;
  logic        lcrd_accept;
  logic        lcrd_mismatch;
  logic        credit_missing;
  logic        credit_used;
  logic [2:0]  credit_sum;
  logic        send_lbad;
  logic        send_lrty;
  logic        send_lgood;
  logic        send_lcrd;
  logic        lcrd_sent;
  logic        waiting_ack;
  logic        ack_progress;
  logic        pending_expired;
  logic        credit_expired;
  logic        timer_active;
  logic        timer_clk;
  logic        state_active;
  logic        state_clk;

  logic [3:0]       retry_clk;
  logic [3:0][95:0] retry_entry;
  logic [95:0]      retry_header;

  // LINK STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_up_pin <= 1'b0;
    end else begin
      link_up_pin <= pipe_link_up;
    end
  end

  assign link_up = link_up_pin;

  // RECEIVED HEADERS
  // After a sequence error every header is dropped until Recovery takes the
  // link down, and the advertisement at link up then sets both sides straight.
  assign deliver        = link_up && header_done && header_good && !wait_lrty && !sequence_fault && header_seq == rx_expected;
  assign header_bad     = link_up && header_done && !header_good && !wait_lrty && !sequence_fault;
  assign sequence_error = link_up && header_done && header_good && !wait_lrty && !sequence_fault && header_seq != rx_expected;

  // RECEIVED LINK COMMANDS
  assign is_lgood = link_up && command_valid && command_info[10:3] == 8'h00;
  assign is_lcrd  = link_up && command_valid && command_info[10:2] == 9'h020;
  assign is_lrty  = link_up && command_valid && command_info == LRTY;
  assign is_lbad  = link_up && command_valid && command_info == LBAD;

  // LGOOD_n acknowledges every header up to n that is still outstanding
  assign outstanding = tx_seq - ack_seq;
  assign ack_step    = command_info[2:0] + 3'd1 - ack_seq;
  assign ack_ok      = is_lgood && ack_step != 3'd0 && ack_step <= outstanding;
  assign ack_next    = ack_ok ? command_info[2:0] + 3'd1 : ack_seq;

  // Credits come back in order A to D, so one out of order means one was lost
  assign lcrd_accept   = is_lcrd && command_info[1:0] == lcrd_expect;
  assign lcrd_mismatch = is_lcrd && command_info[1:0] != lcrd_expect;

  // LINK COMMANDS TO SEND
  assign send_lbad  = lbad_pending;
  assign send_lrty  = !lbad_pending && lrty_pending;
  assign send_lgood = !lbad_pending && !lrty_pending && lgood_pending;
  assign send_lcrd  = !lbad_pending && !lrty_pending && !lgood_pending;
  assign lcrd_sent  = command_taken && send_lcrd && lcrd_owed != 3'd0;


  always_comb begin
    if (send_lbad) begin
      command_send = LBAD;
    end else if (send_lrty) begin
      command_send = LRTY;
    end else if (send_lgood) begin
      command_send = {8'h00, rx_expected - 3'd1};
    end else begin
      command_send = {9'h020, lcrd_next};
    end
  end

  // HEADERS TO SEND
  assign resend_seq     = resend_ptr;
  assign resend_valid   = resend_offer && resend_ptr != tx_seq;
  assign new_header_seq = tx_seq;

  // Offers to the scheduler are registered to keep tx_hdr_ready short. A
  // stale offer is safe because taking anything keeps the scheduler busy for
  // several cycles, but an LGOOD can end a resend in the meantime, so the
  // resend offer is checked against the live pointer. The new-header offer
  // takes link_up as well, because link_active is a cycle later and would
  // leave the offer standing after a link drop of one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
      resend_offer    <= 1'b0;
      new_header_ok   <= 1'b0;
    end else begin
      command_pending <= link_up && (lbad_pending || lrty_pending || lgood_pending || lcrd_owed != 3'd0);
      resend_offer    <= link_up && resend_on && !advert_wait && !lrty_pending && resend_ptr != tx_seq
                      && (resend_ptr != credit_ptr || credit != 3'd0);
      new_header_ok   <= link_up && link_active && !resend_on && !lrty_pending && outstanding != 3'd4 && credit != 3'd0;
    end
  end

  // A header uses a credit only the first time it goes out after link up
  assign credit_used = tx_hdr_ready || (resend_taken && resend_ptr == credit_ptr);
  assign credit_sum  = credit + 3'(lcrd_accept) - 3'(credit_used);

  // TIMERS
  assign waiting_ack     = outstanding != 3'd0 || advert_wait;
  // LBAD and each resent header restart the wait as well, because the
  // resend can queue behind a full packet in each direction.
  assign ack_progress    = ack_ok || (is_lgood && advert_wait) || is_lbad || resend_taken;
  assign pending_expired = waiting_ack && !ack_progress && pending_timer == PENDING_HP_LAST;
  assign credit_missing  = credit != 3'd4;
  assign credit_expired  = credit_missing && !lcrd_accept && credit_timer == CREDIT_HP_LAST;

  // The timers rest at zero while nothing is awaited, and recover otherwise
  // rises only on a received header or link command.
  assign timer_active = waiting_ack
                     || credit_missing
                     || pending_timer != 9'd0
                     || credit_timer != 20'd0
                     || recover
                     || header_done
                     || command_valid;

  clock_gate u_timer_gate (
    .clk         (clk),
    .enable      (timer_active),
    .test_enable (scan_en),
    .gated_clk   (timer_clk)
  );

  always_ff @(posedge timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_timer <= 9'd0;
      credit_timer  <= 20'd0;
      recover       <= 1'b0;
    end else begin
      if (!link_up || !waiting_ack || ack_progress) begin
        pending_timer <= 9'd0;
      end else if (!pending_expired) begin
        pending_timer <= pending_timer + 9'd1;
      end
      if (!link_up || !credit_missing || lcrd_accept) begin
        credit_timer <= 20'd0;
      end else if (!credit_expired) begin
        credit_timer <= credit_timer + 20'd1;
      end
      recover <= link_up && (recover || pending_expired || credit_expired || sequence_error || lcrd_mismatch);
    end
  end

  assign pipe_link_recover = recover;

  // STATE CLOCK
  // Both sides hold while the link is up and active, unless a packet event,
  // a link command or a pulse to clear comes along.
  assign state_active = !link_up
                     || !link_active
                     || !advertised
                     || advert_wait
                     || credit > 3'd4
                     || header_done
                     || command_valid
                     || command_taken
                     || tx_hdr_ready
                     || resend_taken
                     || resend_on
                     || dpp_begin
                     || dpp_end
                     || dpp_abort
                     || rx_hdr_valid
                     || rx_dpp_start
                     || rx_dpp_end
                     || rx_dpp_abort
                     || rx_dpp_good != dpp_good;

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_active),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // RECEIVE SIDE STATE
  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_expected    <= 3'd0;
      wait_lrty      <= 1'b0;
      sequence_fault <= 1'b0;
      lbad_pending   <= 1'b0;
      lgood_pending  <= 1'b1;
      lcrd_owed      <= 3'd4;
      lcrd_next      <= 2'd0;
      dph_pending    <= 1'b0;
      dpp_active     <= 1'b0;
      rx_hdr_valid   <= 1'b0;
      rx_dpp_start   <= 1'b0;
      rx_dpp_end     <= 1'b0;
      rx_dpp_good    <= 1'b0;
      rx_dpp_abort   <= 1'b0;
    end else begin
      rx_hdr_valid <= deliver;
      rx_dpp_start <= dpp_begin && dph_pending;
      rx_dpp_end   <= dpp_end && dpp_active;
      rx_dpp_good  <= dpp_good;
      rx_dpp_abort <= dpp_abort && dpp_active;

      if (deliver) begin
        dph_pending <= header_type == TYPE_DPH;
      end else if (header_done || dpp_begin || !link_up) begin
        dph_pending <= 1'b0;
      end

      if (dpp_begin && dph_pending) begin
        dpp_active <= 1'b1;
      end else if (dpp_end || dpp_abort) begin
        dpp_active <= 1'b0;
      end

      // The advertisement is armed while the link is down
      if (!link_up) begin
        wait_lrty      <= 1'b0;
        sequence_fault <= 1'b0;
        lbad_pending   <= 1'b0;
        lgood_pending  <= 1'b1;
        lcrd_owed      <= 3'd4;
        lcrd_next      <= 2'd0;
      end else begin
        if (deliver) begin
          rx_expected <= rx_expected + 3'd1;
        end
        if (header_bad) begin
          wait_lrty <= 1'b1;
        end else if (is_lrty) begin
          wait_lrty <= 1'b0;
        end
        if (sequence_error) begin
          sequence_fault <= 1'b1;
        end
        if (header_bad) begin
          lbad_pending <= 1'b1;
        end else if (command_taken && send_lbad) begin
          lbad_pending <= 1'b0;
        end
        if (deliver) begin
          lgood_pending <= 1'b1;
        end else if (command_taken && send_lgood) begin
          lgood_pending <= 1'b0;
        end
        lcrd_owed <= lcrd_owed + 3'(deliver) - 3'(lcrd_sent);
        if (lcrd_sent) begin
          lcrd_next <= lcrd_next + 2'd1;
        end
      end
    end
  end

  assign rx_dpp_valid = dpp_word && dpp_active;

  // TRANSMIT SIDE STATE
  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_seq       <= 3'd0;
      ack_seq      <= 3'd0;
      resend_ptr   <= 3'd0;
      credit_ptr   <= 3'd0;
      resend_on    <= 1'b0;
      lrty_pending <= 1'b0;
      advert_wait  <= 1'b1;
      advertised   <= 1'b0;
      credit       <= 3'd0;
      lcrd_expect  <= 2'd0;
      link_active  <= 1'b0;
    end else begin
      link_active <= link_up && advertised && !advert_wait;

      if (!link_up) begin
        resend_on    <= 1'b0;
        lrty_pending <= 1'b0;
        advert_wait  <= 1'b1;
        advertised   <= 1'b0;
        credit       <= 3'd0;
        lcrd_expect  <= 2'd0;
        credit_ptr   <= ack_seq;
      end else begin
        ack_seq <= ack_next;
        if (tx_hdr_ready) begin
          tx_seq <= tx_seq + 3'd1;
        end

        if (!lgood_pending && lcrd_owed == 3'd0) begin
          advertised <= 1'b1;
        end

        if (is_lbad) begin
          lrty_pending <= 1'b1;
        end else if (command_taken && send_lrty) begin
          lrty_pending <= 1'b0;
        end

        // Resend after LRTY goes out, or after the partner's LGOOD following link up
        if (is_lbad) begin
          resend_on <= 1'b0;
        end else if ((command_taken && send_lrty) || (is_lgood && advert_wait)) begin
          resend_on  <= 1'b1;
          resend_ptr <= ack_next;
        end else begin
          if (resend_taken) begin
            resend_ptr <= resend_ptr + 3'd1;
            resend_on  <= resend_ptr + 3'd1 != tx_seq;
          end else if (ack_ok && resend_ptr - ack_seq < ack_step) begin
            resend_ptr <= ack_next;
          end
          if (resend_on && resend_ptr == tx_seq) begin
            resend_on <= 1'b0;
          end
        end

        if (is_lgood && advert_wait) begin
          advert_wait <= 1'b0;
          credit_ptr  <= ack_next;
        end else if (credit_used) begin
          credit_ptr <= credit_ptr + 3'd1;
        end else if (ack_ok && credit_ptr - ack_seq < ack_step) begin
          credit_ptr <= ack_next;
        end

        credit      <= (credit_sum > 3'd4) ? 3'd4 : credit_sum;
        if (lcrd_accept) begin
          lcrd_expect <= lcrd_expect + 2'd1;
        end
      end
    end
  end

  // HEADER RETRY BUFFER
  for (genvar entry = 0; entry < 4; entry++) begin : g_retry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (tx_hdr_ready && tx_seq[1:0] == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (retry_clk[entry])
    );

    logic [95:0] stored;

    always_ff @(posedge retry_clk[entry]) begin
      stored <= tx_hdr;
    end

    assign retry_entry[entry] = stored;
  end

  assign retry_header = retry_entry[retry_index];

  always_comb begin
    case (retry_dword)
      2'd0:    retry_data = retry_header[31:0];
      2'd1:    retry_data = retry_header[63:32];
      default: retry_data = retry_header[95:64];
    endcase
  end

endmodule
