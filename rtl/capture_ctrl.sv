// Capture state machine, time stamp, sample-domain configuration and status record.
module capture_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pipe_reset_seen,
  input  logic        all_acked,
  input  logic        status_idle,
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_addr,
  input  logic [23:0] cfg_data,
  output logic        config_locked,
  output logic [2:0]  channel_code,
  output logic [23:0] ratio_minus_one,
  output logic [2:0]  window_blocks,
  output logic [2:0]  active_stages,
  output logic        capture_start,
  output logic        capture_active,
  output logic        trigger_armed,
  output logic        capture_running,
  output logic        force_trigger,
  output logic [47:0] time_now,
  input  logic        fire,
  input  logic        fire_sample,
  input  logic        block_open,
  input  logic        block_close,
  input  logic        trigger_current,
  input  logic [11:0] block_pairs,
  input  logic        ring_room,
  input  logic        ring_settled,
  input  logic [3:0]  commit_pointer,
  output logic        length_done,
  output logic        length_final,
  output logic        stop_pad,
  output logic        status_update,
  output logic [71:0] status_fields
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] ARMED   = 2'd1;
  localparam logic [1:0] RUNNING = 2'd2;
  localparam logic [1:0] ENDING  = 2'd3;

  localparam logic [2:0] END_STOP    = 3'd1;
  localparam logic [2:0] END_LENGTH  = 3'd2;
  localparam logic [2:0] END_OVERRUN = 3'd3;
  localparam logic [2:0] END_RESET   = 3'd4;

  logic [1:0] state;

  // CONFIGURATION WRITES
  logic        control_write;
  logic        arm_request;
  logic        stop_request;
  logic        force_request;
  logic        setting_write;
  logic [23:0] length_blocks;
  logic        length_one;

  assign control_write = cfg_valid & (cfg_addr == 8'h00);
  assign arm_request   = control_write & cfg_data[0];
  assign stop_request  = control_write & cfg_data[1];
  assign force_request = control_write & cfg_data[2];
  assign config_locked = (state != IDLE);
  assign setting_write = cfg_valid & ~config_locked & (cfg_addr >= 8'h01) & (cfg_addr <= 8'h05);

  logic setting_clk;

  clock_gate u_setting_gate (
    .clk         (clk),
    .enable      (setting_write),
    .test_enable (scan_en),
    .gated_clk   (setting_clk)
  );

  always_ff @(posedge setting_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_code    <= 3'd0;
      ratio_minus_one <= 24'd0;
      window_blocks   <= 3'd0;
      length_blocks   <= 24'd0;
      length_one      <= 1'b0;
      active_stages   <= 3'd0;
    end else begin
      case (cfg_addr[2:0])
        3'd1:    channel_code    <= cfg_data[2:0];
        3'd2:    ratio_minus_one <= cfg_data[23:0];
        3'd3:    window_blocks   <= (cfg_data[2:0] > 3'd4) ? 3'd4 : cfg_data[2:0];
        3'd4: begin
          length_blocks <= cfg_data[23:0];
          length_one    <= (cfg_data[23:0] == 24'd1);
        end
        default: active_stages   <= cfg_data[2:0];
      endcase
    end
  end

  // EVENTS
  // A stop that meets the trigger in one cycle is kept and acted on in the
  // next cycle, after the capture has become RUNNING. The samples of the
  // last block are counted in the cycle after a stop, once no pair enters.
  // A LENGTH capture ends with the last pair of its last block, which the
  // trigger pair itself can be when it closes the trigger block.
  // A final record that the link side has not acknowledged is lost by a
  // link reset, so the reset turns it into a RESET record sent again.
  logic arm_now;
  logic stop_pending;
  logic fire_now;
  logic stop_now;
  logic trigger_closed;
  logic length_end;
  logic room_end;
  logic end_now;
  logic finish_now;
  logic abort_now;
  logic triggered;
  logic final_open;
  logic reset_held;

  assign arm_now        = arm_request & (state == IDLE) & all_acked & status_idle & ~pipe_reset_seen;
  assign fire_now       = fire & (state == ARMED);
  assign stop_now       = (stop_request | stop_pending) & ~fire_now & ((state == ARMED) | (state == RUNNING));
  assign length_final   = fire_now & length_one;
  assign trigger_closed = trigger_current & (block_pairs == 12'd0);
  assign length_end     = (block_close & length_done & (state == RUNNING))
                        | (length_final & (block_close | trigger_closed));
  assign room_end       = block_open & ~ring_room & (state == RUNNING);
  assign end_now        = stop_now | length_end | room_end;
  assign finish_now     = (state == ENDING) & ~stop_pad & (~triggered | ring_settled);
  assign abort_now      = pipe_reset_seen & ((state != IDLE) | (final_open & ~reset_held));

  // FINAL RECORD
  // The record is rewritten once in each link reset, so that it is sent once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_open <= 1'b0;
      reset_held <= 1'b0;
    end else begin
      reset_held <= pipe_reset_seen;
      if (finish_now || abort_now) begin
        final_open <= 1'b1;
      end else if (status_idle && !pipe_reset_seen) begin
        final_open <= 1'b0;
      end
    end
  end

  // FULL BLOCK
  logic [11:0] full_pairs;

  always_comb begin
    case (channel_code)
      3'd0:    full_pairs = 12'd252;
      3'd1:    full_pairs = 12'd336;
      3'd2:    full_pairs = 12'd504;
      3'd3:    full_pairs = 12'd1008;
      3'd4:    full_pairs = 12'd2016;
      default: full_pairs = 12'd4032;
    endcase
  end

  // STATE
  logic [2:0]  end_reason;
  logic        overrun;
  logic        arm_refused;
  logic        refused_report;
  logic        trigger_word_sample;
  logic [11:0] valid_pairs;   // pairs in the last block
  logic        active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= IDLE;
      capture_start       <= 1'b0;
      capture_active      <= 1'b0;
      force_trigger       <= 1'b0;
      stop_pad            <= 1'b0;
      stop_pending        <= 1'b0;
      triggered           <= 1'b0;
      end_reason          <= 3'd0;
      overrun             <= 1'b0;
      arm_refused         <= 1'b0;
      refused_report      <= 1'b0;
      trigger_word_sample <= 1'b0;
      valid_pairs         <= 12'd0;
      active              <= 1'b0;
      status_update       <= 1'b0;
    end else begin
      capture_start <= arm_now;
      force_trigger <= force_request & (state == ARMED) & ~fire_now;
      stop_pad      <= 1'b0;
      status_update <= arm_now | fire_now | finish_now | abort_now;
      if (arm_request && !arm_now && state == IDLE) begin
        arm_refused <= 1'b1;
      end
      if (fire_now) begin
        triggered           <= 1'b1;
        trigger_word_sample <= fire_sample;
      end
      if (abort_now) begin
        state          <= IDLE;
        capture_active <= 1'b0;
        stop_pending   <= 1'b0;
        end_reason     <= END_RESET;
        valid_pairs    <= 12'd0;
        active         <= 1'b0;
      end else if (arm_now) begin
        state               <= ARMED;
        capture_active      <= 1'b1;
        stop_pending        <= 1'b0;
        triggered           <= 1'b0;
        end_reason          <= 3'd0;
        overrun             <= 1'b0;
        trigger_word_sample <= 1'b0;
        valid_pairs         <= 12'd0;
        active              <= 1'b1;
        refused_report      <= 1'b0;
      end else if (end_now) begin
        state          <= ENDING;
        capture_active <= 1'b0;
        stop_pending   <= 1'b0;
        if (stop_now) begin
          end_reason <= END_STOP;
          stop_pad   <= (state == RUNNING);
        end else if (length_end) begin
          end_reason    <= END_LENGTH;
          valid_pairs   <= full_pairs;
        end else begin
          end_reason    <= END_OVERRUN;
          overrun       <= 1'b1;
          valid_pairs   <= full_pairs;
        end
      end else if (fire_now) begin
        state        <= RUNNING;
        stop_pending <= stop_request;
      end else if (stop_pad) begin
        valid_pairs <= (block_pairs == 12'd0) ? full_pairs : block_pairs;
      end else if (finish_now) begin
        state          <= IDLE;
        active         <= 1'b0;
        refused_report <= arm_refused;
        arm_refused    <= 1'b0;
      end
    end
  end

  assign trigger_armed   = (state == ARMED);
  assign capture_running = (state == RUNNING) | (state == ENDING);

  // LENGTH
  // Blocks are counted from the trigger block, which is block 1.
  logic [23:0] length_left;
  logic        length_limited;
  logic [23:0] length_first;

  assign length_first = length_blocks - 24'(trigger_current) - 24'(block_open);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_left    <= 24'd0;
      length_limited <= 1'b0;
      length_done    <= 1'b0;
    end else if (fire_now) begin
      length_left    <= length_first;
      length_limited <= (length_blocks != 24'd0);
      length_done    <= (length_blocks != 24'd0) & (length_first == 24'd0);
    end else if (arm_now) begin
      length_limited <= 1'b0;
      length_done    <= 1'b0;
    end else if (block_open && state == RUNNING && !length_done) begin
      length_left <= length_left - 24'd1;
      length_done <= length_limited & (length_left == 24'd1);
    end
  end

  // TIME STAMP
  logic time_clk;

  clock_gate u_time_gate (
    .clk         (clk),
    .enable      (arm_now | (state != IDLE)),
    .test_enable (scan_en),
    .gated_clk   (time_clk)
  );

  always_ff @(posedge time_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_now <= 48'd0;
    end else if (arm_now) begin
      time_now <= 48'd0;
    end else begin
      time_now <= time_now + 48'd1;
    end
  end

  // The fire flag is three cycles behind the word at the port register.
  logic [47:0] trigger_time;
  logic        trigger_clk;

  clock_gate u_trigger_gate (
    .clk         (clk),
    .enable      (fire_now | arm_now),
    .test_enable (scan_en),
    .gated_clk   (trigger_clk)
  );

  always_ff @(posedge trigger_clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_time <= 48'd0;
    end else if (arm_now) begin
      trigger_time <= 48'd0;
    end else begin
      trigger_time <= time_now - 48'd3;
    end
  end

  // STATUS RECORD
  logic [3:0] final_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_pointer <= 4'd0;
    end else if (abort_now) begin
      final_pointer <= 4'd0;
    end else if (finish_now) begin
      final_pointer <= commit_pointer;
    end
  end

  assign status_fields = {trigger_time, valid_pairs, final_pointer, active, trigger_word_sample, refused_report, triggered, overrun, end_reason};

endmodule
