// Channel select, gearbox into 32-bit words and block framing.
module packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pair_valid,
  input  logic [31:0] pair_data,
  input  logic [47:0] pair_time,
  input  logic        capture_start,
  input  logic        capture_active,
  input  logic [2:0]  channel_code,
  input  logic        trigger_fire,
  input  logic        stop_pad,
  input  logic        ring_room,
  input  logic        length_done,
  input  logic        length_final,
  input  logic [7:0]  header_spare,
  output logic        block_open,
  output logic        block_close,
  output logic        block_keep_now,
  output logic        trigger_current,
  output logic [11:0] block_pairs,
  output logic        frame_valid,
  output logic        frame_keep,
  output logic [2:0]  frame_slot,
  output logic [7:0]  frame_address,
  output logic [31:0] frame_data,
  output logic        header_valid,
  output logic [2:0]  header_slot,
  output logic [1:0]  header_address,
  output logic [31:0] header_data,
  output logic        block_done,
  output logic        frame_mark,
  output logic        frame_mark_current,
  output logic [2:0]  frame_mark_slot
);

  // SELECT STAGE STATE
  logic [11:0] pair_index;  // pairs already in the open block
  logic [2:0]  open_slot;
  logic        block_keep;
  logic        flushing;

  // SELECT REGISTER
  logic        sel_valid;
  logic [31:0] sel_bits;
  logic        sel_keep;
  logic [2:0]  sel_slot;
  logic        sel_word;
  logic [1:0]  sel_offset;
  logic        sel_pad;

  // GEARBOX REGISTERS
  logic [31:0] buffer;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_keep;
  logic [2:0]  word_slot;
  logic        word_pad;

  // FRAMING STATE
  logic [7:0]  data_index;
  logic        pad_active;
  logic [2:0]  pad_slot;
  logic        pad_keep;

  // CHANNEL CODE
  logic [11:0] last_pair;
  logic [3:0]  phase_mask;
  logic        twelve;

  always_comb begin
    case (channel_code)
      3'd0: begin
        last_pair  = 12'd251;
        phase_mask = 4'd0;
      end
      3'd1: begin
        last_pair  = 12'd335;
        phase_mask = 4'd3;
      end
      3'd2: begin
        last_pair  = 12'd503;
        phase_mask = 4'd1;
      end
      3'd3: begin
        last_pair  = 12'd1007;
        phase_mask = 4'd3;
      end
      3'd4: begin
        last_pair  = 12'd2015;
        phase_mask = 4'd7;
      end
      default: begin
        last_pair  = 12'd4031;
        phase_mask = 4'd15;
      end
    endcase
  end

  assign twelve = (channel_code == 3'd1);

  // SELECT STAGE
  logic       accept;
  logic [3:0] phase;
  logic       unaligned;
  logic       inject;
  logic       enter;
  logic       ends_block;
  logic       flush_start;
  logic       pad_now;

  // With a LENGTH of one, a block that opens while the trigger pair sits in
  // the select register follows the trigger block and is not kept.
  assign phase           = pair_index[3:0] & phase_mask;
  assign unaligned       = (phase != 4'd0);
  assign accept          = pair_valid & capture_active;
  assign inject          = flushing & unaligned;
  assign enter           = accept | inject;
  assign ends_block      = (pair_index == last_pair);
  assign block_open      = accept & (pair_index == 12'd0);
  assign block_close     = accept & ends_block;
  assign block_keep_now  = ring_room & ~length_done & ~(length_final & sel_valid);
  assign trigger_current = sel_valid | (pair_index != 12'd0);
  assign block_pairs     = pair_index;
  assign flush_start     = stop_pad & (pair_index != 12'd0);
  assign pad_now         = flushing & ~unaligned & (pair_index != 12'd0);

  // A zero pair pushed in by STOP to finish a word counts as a pair of the
  // block, and the framing pads the remaining words after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_index <= 12'd0;
      open_slot  <= 3'd7;
      block_keep <= 1'b0;
      flushing   <= 1'b0;
    end else if (capture_start) begin
      pair_index <= 12'd0;
      open_slot  <= 3'd7;
      block_keep <= 1'b0;
      flushing   <= 1'b0;
    end else begin
      if (enter) begin
        pair_index <= ends_block ? 12'd0 : pair_index + 12'd1;
      end
      if (block_open) begin
        open_slot  <= open_slot + 3'd1;
        block_keep <= block_keep_now;
      end
      if (flush_start) begin
        flushing <= 1'b1;
      end else if (!unaligned) begin
        flushing <= 1'b0;
      end
    end
  end

  // CHANNEL SELECT
  logic [15:0] first;
  logic [15:0] second;
  logic [31:0] selected;
  logic        word_end;
  logic [1:0]  word_offset;

  assign first  = pair_data[15:0];
  assign second = pair_data[31:16];

  always_comb begin
    case (channel_code)
      3'd0:    selected = {second, first};
      3'd1:    selected = {8'h00, second[11:0], first[11:0]};
      3'd2:    selected = {16'h0000, second[7:0], first[7:0]};
      3'd3:    selected = {24'h000000, second[3:0], first[3:0]};
      3'd4:    selected = {28'h0000000, second[1:0], first[1:0]};
      default: selected = {30'h00000000, second[0], first[0]};
    endcase
    if (!accept) begin
      selected = 32'h0000_0000;
    end
  end

  // The pair that fills the phase finishes a word. At 12 channels three
  // words come out of every four pairs, at three different offsets.
  assign word_end    = twelve ? (pair_index[1:0] != 2'd0) : (phase == phase_mask);
  assign word_offset = twelve ? pair_index[1:0] : 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_valid  <= 1'b0;
      sel_pad    <= 1'b0;
      sel_keep   <= 1'b0;
      sel_slot   <= 3'd0;
      sel_word   <= 1'b0;
      sel_offset <= 2'd0;
    end else begin
      sel_valid  <= enter & ~capture_start;
      sel_pad    <= pad_now & ~capture_start;
      sel_keep   <= block_open ? block_keep_now : block_keep;
      sel_slot   <= block_open ? open_slot + 3'd1 : open_slot;
      sel_word   <= word_end;
      sel_offset <= word_offset;
    end
  end

  logic sel_clk;

  clock_gate u_sel_gate (
    .clk         (clk),
    .enable      (enter),
    .test_enable (scan_en),
    .gated_clk   (sel_clk)
  );

  always_ff @(posedge sel_clk) begin
    sel_bits <= selected;
  end

  // GEARBOX
  // New bits enter at the top and older bits shift down, so the oldest
  // sample sits at the low end of the word that leaves. Only the top 32
  // bits of the window can still reach a word, so only they are kept.
  logic [55:8] window;

  always_comb begin
    case (channel_code)
      3'd0:    window = {sel_bits[31:0], buffer[31:16]};
      3'd1:    window = {sel_bits[23:0], buffer[31:8]};
      3'd2:    window = {sel_bits[15:0], buffer};
      3'd3:    window = {sel_bits[7:0], buffer, 8'h00};
      3'd4:    window = {sel_bits[3:0], buffer, 12'h000};
      default: window = {sel_bits[1:0], buffer, 14'h0000};
    endcase
  end

  logic buffer_clk;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (sel_valid),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer <= window[55:24];
  end

  logic word_emit;

  assign word_emit = sel_valid & sel_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_pad   <= 1'b0;
      word_keep  <= 1'b0;
      word_slot  <= 3'd0;
    end else begin
      word_valid <= word_emit & ~capture_start;
      word_pad   <= sel_pad & ~capture_start;
      word_keep  <= sel_keep;
      word_slot  <= sel_slot;
    end
  end

  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_emit),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    case (sel_offset)
      2'd1:    word_data <= window[39:8];
      2'd2:    word_data <= window[47:16];
      default: word_data <= window[55:24];
    endcase
  end

  // FRAMING
  logic data_write;
  logic data_keep;
  logic data_last;

  assign data_write = word_valid | pad_active;
  assign data_keep  = word_valid ? word_keep : pad_keep;
  assign data_last  = data_write & (data_index == 8'd251);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_index <= 8'd0;
      pad_active <= 1'b0;
      pad_slot   <= 3'd0;
      pad_keep   <= 1'b0;
    end else if (capture_start) begin
      data_index <= 8'd0;
      pad_active <= 1'b0;
    end else begin
      if (data_write) begin
        data_index <= data_last ? 8'd0 : data_index + 8'd1;
      end
      if (word_pad) begin
        pad_active <= 1'b1;
        pad_slot   <= word_slot;
        pad_keep   <= word_keep;
      end else if (data_last) begin
        pad_active <= 1'b0;
      end
    end
  end

  assign frame_valid   = data_write;
  assign frame_keep    = data_keep;
  assign frame_slot    = word_valid ? word_slot : pad_slot;
  assign frame_address = data_index + 8'd4;
  assign frame_data    = word_valid ? word_data : 32'h0000_0000;

  // HEADER
  // Words 0 and 1 go out in the opening cycle and the one after it, which is
  // before the block's first data word can reach its SRAM. The two zero words
  // follow in any later cycle in which no data word is written on the same
  // write bus, so the header never takes a cycle from the data.
  logic        header_load;
  logic        high_due;      // word 1 of the newest block goes out now
  logic [23:0] high_time;
  logic [2:0]  high_slot;

  assign header_load = block_open & block_keep_now & ~capture_start;

  logic header_clk;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_load),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    high_time <= pair_time[47:24];
    high_slot <= open_slot + 3'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_due <= 1'b0;
    end else begin
      high_due <= header_load & ~capture_start;
    end
  end

  // BLOCK RECORDS
  // Entry 0 is the oldest kept block that is not yet complete. A block's zero
  // words can wait until its data is written, so its record lives on for a few
  // cycles into the next block, and two entries are enough.
  logic [1:0]      entry_valid;
  logic [1:0][2:0] entry_slot;
  logic [1:0][1:0] entry_owed;    // zero words still to write
  logic [1:0]      entry_filled;  // last data word written

  logic       zero_entry;
  logic       zero_wanted;
  logic [2:0] zero_slot;
  logic       zero_blocked;
  logic       zero_write;

  assign zero_entry   = (entry_owed[0] == 2'd0);
  assign zero_slot    = entry_slot[zero_entry];
  assign zero_wanted  = (entry_owed[zero_entry] != 2'd0);
  assign zero_blocked = data_write & data_keep & (frame_slot[0] == zero_slot[0]);
  assign zero_write   = zero_wanted & ~header_load & ~high_due & ~zero_blocked;

  logic [1:0]      filled_now;
  logic [1:0][1:0] owed_next;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      filled_now[i] = entry_valid[i] & data_last & data_keep & (frame_slot == entry_slot[i]);
      owed_next[i]  = entry_owed[i] - 2'(zero_write & (zero_entry == 1'(i)));
    end
  end

  assign block_done = entry_valid[0] & (entry_filled[0] | filled_now[0]) & (owed_next[0] == 2'd0);

  logic [1:0]      valid_next;
  logic [1:0][2:0] slot_next;
  logic [1:0][1:0] owed_after;
  logic [1:0]      filled_next;

  always_comb begin
    valid_next  = entry_valid;
    slot_next   = entry_slot;
    owed_after  = owed_next;
    filled_next = entry_filled | filled_now;
    if (block_done) begin
      valid_next[0]  = valid_next[1];
      slot_next[0]   = slot_next[1];
      owed_after[0]  = owed_after[1];
      filled_next[0] = filled_next[1];
      valid_next[1]  = 1'b0;
      owed_after[1]  = 2'd0;
      filled_next[1] = 1'b0;
    end
    if (header_load) begin
      if (valid_next[0]) begin
        valid_next[1]  = 1'b1;
        slot_next[1]   = open_slot + 3'd1;
        owed_after[1]  = 2'd2;
        filled_next[1] = 1'b0;
      end else begin
        valid_next[0]  = 1'b1;
        slot_next[0]   = open_slot + 3'd1;
        owed_after[0]  = 2'd2;
        filled_next[0] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid  <= 2'b00;
      entry_slot   <= '0;
      entry_owed   <= '0;
      entry_filled <= 2'b00;
    end else if (capture_start) begin
      entry_valid  <= 2'b00;
      entry_owed   <= '0;
      entry_filled <= 2'b00;
    end else begin
      entry_valid  <= valid_next;
      entry_slot   <= slot_next;
      entry_owed   <= owed_after;
      entry_filled <= filled_next;
    end
  end

  // HEADER OUTPUT
  always_comb begin
    header_valid   = header_load | high_due | zero_write;
    header_slot    = zero_slot;
    header_address = (entry_owed[zero_entry] == 2'd2) ? 2'd2 : 2'd3;
    header_data    = 32'h0000_0000;
    if (header_load) begin
      header_slot    = open_slot + 3'd1;
      header_address = 2'd0;
      header_data    = {header_spare, pair_time[23:0]};
    end else if (high_due) begin
      header_slot    = high_slot;
      header_address = 2'd1;
      header_data    = {8'h00, high_time};
    end
  end

  // TRIGGER MARKER
  // The marker waits while the block before the trigger block still owes
  // header words, so every block ahead of the trigger block has completed
  // when ring_write sizes the window. That wait ends long before the trigger
  // block itself can complete.
  logic       mark_wait;
  logic       mark_current;
  logic [2:0] mark_slot;
  logic [2:0] mark_before;
  logic       mark_behind;

  assign mark_before = mark_slot - 3'd1;
  assign mark_behind = (entry_valid[0] & (entry_slot[0] == mark_before)) | (entry_valid[1] & (entry_slot[1] == mark_before));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_wait    <= 1'b0;
      mark_current <= 1'b0;
      mark_slot    <= 3'd0;
    end else if (capture_start) begin
      mark_wait <= 1'b0;
    end else if (trigger_fire) begin
      mark_wait    <= 1'b1;
      mark_current <= trigger_current;
      mark_slot    <= trigger_current ? open_slot : open_slot + 3'd1;
    end else if (frame_mark) begin
      mark_wait <= 1'b0;
    end
  end

  assign frame_mark         = mark_wait & ~mark_behind;
  assign frame_mark_current = mark_current;
  assign frame_mark_slot    = mark_slot;

endmodule
