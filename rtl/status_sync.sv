// Status record from the sample domain to the link domain, with acknowledge.
module status_sync (
  input  logic         sample_clk,
  input  logic         sample_rst_n,
  input  logic         pipe_clk,
  input  logic         pipe_rst_n,
  input  logic         scan_en,
  input  logic         pipe_reset_seen,
  input  logic         sample_reset_seen,
  input  logic         status_update,
  input  logic         capture_start,
  input  logic [71:0]  status_fields,
  output logic         status_idle,
  input  logic [3:0]   write_pointer,
  input  logic [31:0]  block_count,
  input  logic [47:0]  first_time,
  input  logic         config_rejected,
  output logic         status_valid,
  output logic [255:0] status_record,
  input  logic         status_taken
);

  logic        acknowledge;  // link side, equal to the last request taken

  // SAMPLE SIDE
  // Updates that arrive while one is in flight are merged into the next.
  // The ARM's update, made with capture_start, leaves in the cycle in which
  // it is made, a cycle before pending could send it: it is the link side's
  // only sign of the capture, and a sample reset soon after the ARM finds
  // it crossed the sooner. Nothing is pending or in flight at an ARM.
  logic        pending;
  logic        request;
  logic        acknowledge_sync;
  logic        in_flight;
  logic        send;
  logic [71:0] hold;
  logic        hold_clk;

  assign in_flight   = (request != acknowledge_sync);
  assign send        = (pending | capture_start) & ~in_flight & ~pipe_reset_seen;
  assign status_idle = ~pending & ~in_flight & ~status_update;

  sync_bit u_acknowledge_sync (
    .clk   (sample_clk),
    .rst_n (sample_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      pending <= (status_update & ~(capture_start & send)) | (pending & ~send);
      if (pipe_reset_seen) begin
        request <= 1'b0;
      end else if (send) begin
        request <= ~request;
      end
    end
  end

  clock_gate u_hold_gate (
    .clk         (sample_clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= status_fields;
  end

  // LINK SIDE
  // A final record waits here until bulk_in takes it, and its acknowledge
  // returns only then, so the sample side sees the capture closed before
  // it can arm again. The request passes one delay flop beyond the
  // synchronizer, so that a toggle cleared by a sample reset arrives no
  // earlier than the sample reset indication, even when the indication's
  // capture flop takes the reset one edge later than this synchronizer
  // takes the cleared toggle.
  logic        request_sync;
  logic        request_delay;
  logic        capture;
  logic        record_final;
  logic        waiting;
  logic        reset_hit;
  logic        reset_ended;
  logic        copy_active;
  logic        rejected;
  logic [71:8] copy_upper;
  logic [6:0]  copy_lower;
  logic        copy_clk;

  sync_bit u_request_sync (
    .clk   (pipe_clk),
    .rst_n (pipe_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign capture      = (request_delay != acknowledge) & ~sample_reset_seen & ~waiting;
  assign record_final = ~hold[7] & (hold[2:0] != 3'd0);

  always_ff @(posedge pipe_clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      request_delay <= 1'b0;
      acknowledge   <= 1'b0;
      waiting       <= 1'b0;
      reset_hit     <= 1'b0;
      reset_ended   <= 1'b0;
      copy_active   <= 1'b0;
      rejected      <= 1'b0;
    end else begin
      request_delay <= request_sync;
      if ((capture && !record_final) || (waiting && status_taken) || sample_reset_seen) begin
        acknowledge <= request_delay;
      end
      if (status_taken) begin
        waiting     <= 1'b0;
        reset_hit   <= 1'b0;
        reset_ended <= 1'b0;
      end else if (sample_reset_seen) begin
        if (copy_active) begin
          waiting     <= 1'b1;
          reset_ended <= 1'b1;
        end
        reset_hit <= copy_active | waiting;
      end else if (capture) begin
        waiting <= record_final;
      end
      if (sample_reset_seen) begin
        copy_active <= 1'b0;
      end else if (capture) begin
        copy_active <= hold[7];
      end
      if (config_rejected) begin
        rejected <= 1'b1;
      end else if (status_taken) begin
        rejected <= 1'b0;
      end
    end
  end

  clock_gate u_copy_gate (
    .clk         (pipe_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      copy_upper <= '0;
      copy_lower <= '0;
    end else begin
      copy_upper <= hold[71:8];
      copy_lower <= hold[6:0];
    end
  end

  // RECORD
  logic [2:0]  end_reason;
  logic [47:0] trigger_time;

  assign end_reason   = reset_ended ? 3'd4 : copy_lower[2:0];
  assign trigger_time = copy_upper[71:24];
  assign status_valid = waiting & (reset_hit | (write_pointer == copy_upper[11:8]));

  assign status_record[31:0]    = {15'd0, copy_lower[6], rejected, copy_lower[5], copy_lower[4], copy_lower[3], 1'b0, end_reason, 8'h53};
  assign status_record[63:32]   = block_count;
  assign status_record[95:64]   = trigger_time[31:0];
  assign status_record[127:96]  = {16'd0, trigger_time[47:32]};
  assign status_record[159:128] = first_time[31:0];
  assign status_record[191:160] = {16'd0, first_time[47:32]};
  assign status_record[223:192] = {19'd0, copy_upper[23:12], 1'b0};
  assign status_record[255:224] = 32'd0;

endmodule
