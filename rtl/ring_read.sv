// Read side of the ring: read requests, eight-way read mux and the pointers seen by bulk_in.
module ring_read (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            sample_reset_seen,
  output logic [7:0]      read_enable,
  output logic [7:0]      read_address,
  input  logic [7:0]      read_valid,
  input  logic [7:0][31:0] read_data,
  input  logic [3:0]      write_gray,
  output logic [3:0]      release_gray,
  input  logic            start_toggle,
  input  logic [2:0]      start_slot,
  output logic            start_ack_toggle,
  input  logic            ring_rd_en,
  input  logic [2:0]      ring_rd_slot,
  input  logic [7:0]      ring_rd_word,
  output logic            ring_rd_valid,
  output logic [31:0]     ring_rd_data,
  output logic [3:0]      ring_ready_count,
  output logic [2:0]      ring_base_slot,
  input  logic            ring_release,
  output logic            capture_open,
  input  logic            status_taken,
  output logic [3:0]      write_pointer,
  output logic [31:0]     block_count,
  output logic [47:0]     first_time
);

  // READ REQUEST
  // The request goes to the macro pins in its own cycle, its data reaches
  // the read-data registers one cycle later and the mux register after that.
  for (genvar i = 0; i < 8; i++) begin : g_enable
    assign read_enable[i] = ring_rd_en & (ring_rd_slot == 3'(i));
  end

  assign read_address = ring_rd_word;

  // READ MUX
  // Each half serves the four SRAMs on one side of the centre gap, so no
  // stretch of the channel carries more than two read buses.
  logic [31:0] left_half;
  logic [31:0] right_half;
  logic        any_valid;
  logic        mux_clk;

  always_comb begin
    left_half  = 32'h0000_0000;
    right_half = 32'h0000_0000;
    for (int i = 0; i < 2; i++) begin
      left_half  = left_half | (read_data[i] & {32{read_valid[i]}}) | (read_data[i + 4] & {32{read_valid[i + 4]}});
      right_half = right_half | (read_data[i + 2] & {32{read_valid[i + 2]}}) | (read_data[i + 6] & {32{read_valid[i + 6]}});
    end
  end

  assign any_valid = |read_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_rd_valid <= 1'b0;
    end else begin
      ring_rd_valid <= any_valid;
    end
  end

  clock_gate u_mux_gate (
    .clk         (clk),
    .enable      (any_valid),
    .test_enable (scan_en),
    .gated_clk   (mux_clk)
  );

  always_ff @(posedge mux_clk) begin
    ring_rd_data <= left_half | right_half;
  end

  // WRITE POINTER SYNCHRONIZER
  // The copy runs two flops behind the sample reset indication, so the
  // freeze is in place before a pointer cleared by that reset can arrive.
  // The Gray code is decoded between the two delay flops.
  logic [3:0] write_sync;
  logic [3:0] write_delay;
  logic [3:0] write_late;     // binary

  for (genvar i = 0; i < 4; i++) begin : g_write
    sync_bit u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[i]),
      .q     (write_sync[i])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_delay <= 4'd0;
      write_late  <= 4'd0;
    end else begin
      write_delay <= write_sync;
      write_late  <= {write_delay[3], ^write_delay[3:2], ^write_delay[3:1], ^write_delay[3:0]};
    end
  end

  // START RECORD RECEIVER
  // The toggle passes one delay flop beyond the synchronizer, so that a
  // toggle cleared by a sample reset arrives no earlier than the sample
  // reset indication, even when the indication's capture flop takes the
  // reset one edge later than this synchronizer takes the cleared toggle.
  // A toggle that arrives before the indication is a record sent before
  // the reset, and is taken.
  logic start_sync;
  logic start_delay;
  logic start_now;

  sync_bit u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_toggle),
    .q     (start_sync)
  );

  assign start_now = (start_delay != start_ack_toggle) & ~sample_reset_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay      <= 1'b0;
      start_ack_toggle <= 1'b0;
    end else begin
      start_delay      <= start_sync;
      start_ack_toggle <= start_delay;
    end
  end

  // POINTERS
  // After a sample reset the copy stays frozen until the capture closes,
  // then both pointers return to zero with the sample side.
  logic       frozen;
  logic       realign;
  logic [3:0] ready_pointer;  // blocks crossed, for the ready count
  logic [3:0] release_pointer;
  logic [3:0] release_next;
  logic [3:0] write_step;
  logic [3:0] counted_step;
  logic [3:0] status_step;
  logic       pointer_clk;

  assign realign      = frozen & ~sample_reset_seen & ~capture_open;
  assign release_next = realign ? 4'd0 : release_pointer + 4'(ring_release);
  assign write_step   = (frozen | sample_reset_seen) ? 4'd0 : write_late - ready_pointer;

  // Kept on the free clock. Gated, the Gray copy matches release_pointer only
  // through an invariant, and the equivalence check did not close on it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pointer <= 4'd0;
      release_gray    <= 4'd0;
    end else begin
      release_pointer <= release_next;
      release_gray    <= release_next ^ (release_next >> 1);
    end
  end

  // write_step is zero while write_late equals ready_pointer
  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (sample_reset_seen | realign | ring_release | start_now | status_taken
                  | (write_late != ready_pointer) | (counted_step != 4'd0) | (status_step != 4'd0)),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      frozen          <= 1'b0;
      ready_pointer   <= 4'd0;
      counted_step    <= 4'd0;
      status_step     <= 4'd0;
      write_pointer   <= 4'd0;
      ring_base_slot  <= 3'd0;
      capture_open    <= 1'b0;
    end else begin
      if (sample_reset_seen) begin
        frozen <= 1'b1;
      end else if (realign) begin
        frozen <= 1'b0;
      end
      if (realign) begin
        ready_pointer <= 4'd0;
        counted_step  <= 4'd0;
        status_step   <= 4'd0;
        write_pointer <= 4'd0;
      end else begin
        ready_pointer <= ready_pointer + write_step;
        counted_step  <= write_step;
        status_step   <= counted_step;
        write_pointer <= write_pointer + status_step;
      end
      if (start_now) begin
        ring_base_slot <= start_slot;
      end else if (ring_release) begin
        ring_base_slot <= ring_base_slot + 3'd1;
      end
      if (start_now) begin
        capture_open <= 1'b1;
      end else if (status_taken) begin
        capture_open <= 1'b0;
      end
    end
  end

  assign ring_ready_count = ready_pointer - release_pointer;

  // STATUS FIELDS
  // The block count is the number of pointer steps in the capture, added
  // in two halves with a registered carry. The write pointer given to the
  // status record takes each step after both halves have, so the record
  // never shows a final pointer ahead of its block count. The first block's
  // time stamp is taken from its header words as bulk_in reads them, before
  // that block is released.
  logic       first_block;
  logic [2:0] header_read;
  logic [2:0] header_high;
  logic       header_hit;
  logic       count_carry;
  logic       status_clk;

  assign header_hit = ring_rd_en & first_block & (ring_rd_slot == ring_base_slot) & (ring_rd_word[7:1] == 7'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_block <= 1'b0;
      header_read <= 3'd0;
      header_high <= 3'd0;
    end else begin
      if (start_now) begin
        first_block <= 1'b1;
      end else if (ring_release || status_taken) begin
        first_block <= 1'b0;
      end
      header_read <= {header_read[1:0], header_hit};
      header_high <= {header_high[1:0], ring_rd_word[0]};
    end
  end

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_taken | realign | count_carry | (counted_step != 4'd0) | header_read[2]),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_carry <= 1'b0;
      block_count <= 32'd0;
      first_time  <= 48'd0;
    end else begin
      if (status_taken || realign) begin
        count_carry <= 1'b0;
        block_count <= 32'd0;
        first_time  <= 48'd0;
      end else begin
        {count_carry, block_count[15:0]} <= 17'(block_count[15:0]) + 17'(counted_step);
        block_count[31:16] <= block_count[31:16] + 16'(count_carry);
        if (header_read[2] && ring_rd_valid) begin
          if (header_high[2]) begin
            first_time[47:24] <= ring_rd_data[23:0];
          end else begin
            first_time[23:0] <= ring_rd_data[23:0];
          end
        end
      end
    end
  end

endmodule
