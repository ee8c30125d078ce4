// Trigger stages over the raw port word, their sequencer and the trigger output.
module trigger #(
  parameter int TRIGGER_STAGES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        port_valid,
  input  logic [31:0] port_data,
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic        config_locked,
  input  logic [2:0]  active_stages,
  input  logic        capture_start,
  input  logic        trigger_armed,
  input  logic        force_trigger,
  input  logic        capture_running,
  output logic        fire,
  output logic        fire_sample,
  output logic        trig_out
);

  localparam int S = TRIGGER_STAGES;

  // CONFIGURATION REGISTERS
  logic [S-1:0][15:0] level_mask;
  logic [S-1:0][15:0] level_value;
  logic [S-1:0][15:0] edge_mask;
  logic [S-1:0][15:0] edge_rising;
  logic [S-1:0]       edge_either;
  logic [S-1:0][15:0] count;

  logic [5:0] cfg_stage;
  logic       cfg_stage_range;

  assign cfg_stage       = cfg_addr[7:2] - 6'd4;
  assign cfg_stage_range = cfg_valid & ~config_locked & (cfg_addr[7:4] != 4'h0);

  for (genvar s = 0; s < S; s++) begin : g_config
    logic        write;
    logic        config_clk;
    logic [15:0] stage_level_mask;
    logic [15:0] stage_level_value;
    logic [15:0] stage_edge_mask;
    logic [15:0] stage_edge_rising;
    logic        stage_edge_either;
    logic [15:0] stage_count;

    assign write = cfg_stage_range & (cfg_stage == 6'(s));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_level_mask  <= 16'h0000;
        stage_level_value <= 16'h0000;
        stage_edge_mask   <= 16'h0000;
        stage_edge_rising <= 16'h0000;
        stage_edge_either <= 1'b0;
        stage_count       <= 16'h0000;
      end else begin
        case (cfg_addr[1:0])
          2'd0: begin
            stage_level_mask  <= cfg_data[15:0];
            stage_level_value <= cfg_data[31:16];
          end
          2'd1: begin
            stage_edge_mask   <= cfg_data[15:0];
            stage_edge_rising <= cfg_data[31:16];
          end
          2'd2: begin
            stage_edge_either <= cfg_data[0];
          end
          default: begin
            stage_count <= cfg_data[15:0];
          end
        endcase
      end
    end

    assign level_mask[s]  = stage_level_mask;
    assign level_value[s] = stage_level_value;
    assign edge_mask[s]   = stage_edge_mask;
    assign edge_rising[s] = stage_edge_rising;
    assign edge_either[s] = stage_edge_either;
    assign count[s]       = stage_count;
  end

  // PREVIOUS SAMPLE
  // Sample 0 is compared with sample 1 of the last valid word. The first
  // word of a capture has no previous sample and so shows no edge.
  logic [15:0] previous;
  logic        previous_known;
  logic        previous_clk;
  logic        previous_ok;

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous <= port_data[31:16];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_known <= 1'b0;
    end else if (capture_start) begin
      previous_known <= port_valid;
    end else if (port_valid) begin
      previous_known <= 1'b1;
    end
  end

  assign previous_ok = previous_known & ~capture_start;

  // ARMED CLOCK
  // The term valid flag, the match bits and the sequencer flags all rest at
  // zero or hold while the trigger is not armed, so they share one gate.
  logic              term_valid;
  logic              match_valid;
  logic [1:0][S-1:0] match;
  logic              armed_enable;
  logic              armed_clk;

  assign armed_enable = trigger_armed | capture_start | term_valid | match_valid | (|match) | fire;

  clock_gate u_armed_gate (
    .clk         (clk),
    .enable      (armed_enable),
    .test_enable (scan_en),
    .gated_clk   (armed_clk)
  );

  // TERMS
  // Level and edge terms are reduced to groups of four channels here and
  // finished in the match stage, to split the compare over two cycles.
  logic [S-1:0][1:0][3:0] level_group;
  logic [S-1:0][1:0][3:0] edge_group;

  always_ff @(posedge armed_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= port_valid & trigger_armed;
    end
  end

  for (genvar s = 0; s < S; s++) begin : g_terms
    logic level_enable;
    logic edge_enable;
    logic level_clk;
    logic edge_clk;

    // A stage whose mask is zero computes all ones for its level groups and
    // all zeros for its edge groups, so its gate opens only to reach them.
    assign level_enable = (level_mask[s] != 16'h0000) | ~&level_group[s];
    assign edge_enable  = (edge_mask[s] != 16'h0000) | (|edge_group[s]);

    clock_gate u_level_gate (
      .clk         (clk),
      .enable      (level_enable),
      .test_enable (scan_en),
      .gated_clk   (level_clk)
    );

    clock_gate u_edge_gate (
      .clk         (clk),
      .enable      (edge_enable),
      .test_enable (scan_en),
      .gated_clk   (edge_clk)
    );

    for (genvar j = 0; j < 2; j++) begin : g_sample
      logic [15:0] current;
      logic [15:0] earlier;
      logic [15:0] level_miss;
      logic [15:0] rise;
      logic [15:0] fall;
      logic [15:0] edge_hit;

      assign current    = port_data[16*j +: 16];
      assign earlier     = (j == 0) ? previous : port_data[15:0];
      assign level_miss = (current ^ level_value[s]) & level_mask[s];
      assign rise       = ~earlier & current;
      assign fall       = earlier & ~current;

      always_comb begin
        if (edge_either[s]) begin
          edge_hit = edge_mask[s] & (rise | fall);
        end else begin
          edge_hit = edge_mask[s] & ((edge_rising[s] & rise) | (~edge_rising[s] & fall));
        end
        if ((j == 0) && !previous_ok) begin
          edge_hit = 16'h0000;
        end
      end

      always_ff @(posedge level_clk) begin
        for (int g = 0; g < 4; g++) begin
          level_group[s][j][g] <= ~|level_miss[4*g +: 4];
        end
      end

      always_ff @(posedge edge_clk) begin
        for (int g = 0; g < 4; g++) begin
          edge_group[s][j][g] <= |edge_hit[4*g +: 4];
        end
      end
    end
  end

  // MATCH BITS
  always_ff @(posedge armed_clk or negedge rst_n) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      match       <= '0;
    end else begin
      match_valid <= term_valid;
      for (int s = 0; s < S; s++) begin
        for (int j = 0; j < 2; j++) begin
          match[j][s] <= term_valid & (&level_group[s][j]) & ((edge_mask[s] == 16'h0000) | (|edge_group[s][j]));
        end
      end
    end
  end

  // STAGE LOOKUPS
  logic [2:0] active;
  logic       stages_zero;
  logic [2:0] stage_index;
  logic [2:0] index_plus1;
  logic [2:0] index_plus2;

  assign active      = (active_stages > 3'(S)) ? 3'(S) : active_stages;
  assign stages_zero = (active == 3'd0);
  assign index_plus1 = stage_index + 3'd1;
  assign index_plus2 = stage_index + 3'd2;

  logic        match0;
  logic        match1_here;
  logic        match1_next;
  logic [15:0] count_next;
  logic        count_next_zero;
  logic        count_next_one;
  logic        count_next_two;
  logic [15:0] count_skip;
  logic        count_skip_zero;
  logic        count_skip_one;
  logic [15:0] count_first;

  always_comb begin
    match0          = 1'b0;
    match1_here     = 1'b0;
    match1_next     = 1'b0;
    count_next      = 16'h0000;
    count_skip      = 16'h0000;
    for (int s = 0; s < S; s++) begin
      if (stage_index == 3'(s)) begin
        match0      = match[0][s];
        match1_here = match[1][s];
      end
      if (index_plus1 == 3'(s)) begin
        match1_next = match[1][s];
        count_next  = count[s];
      end
      if (index_plus2 == 3'(s)) begin
        count_skip = count[s];
      end
    end
  end

  assign count_first     = count[0];
  assign count_next_zero = (count_next == 16'd0);
  assign count_next_one  = (count_next == 16'd1);
  assign count_next_two  = (count_next == 16'd2);
  assign count_skip_zero = (count_skip == 16'd0);
  assign count_skip_one  = (count_skip == 16'd1);

  // SEQUENCER
  // The remaining count holds matches still needed earlier the stage
  // advances. remaining_zero and remaining_one are kept as registers so
  // that the loop sees only flags, a stage mux and the next-state choice.
  logic [15:0] remaining;
  logic        remaining_zero;
  logic        remaining_one;
  logic        at_last;
  logic        next_last;
  logic        fired;

  logic        evaluate;
  logic        advance0;
  logic        count0;
  logic        zero_after0;
  logic        advance1_here;
  logic        count1_here;
  logic        advance1_next;
  logic        count1_next;
  logic        fire0;
  logic        fire1;
  logic        fire_now;

  assign evaluate      = trigger_armed & ~fired;
  assign advance0      = match0 & remaining_zero;
  assign count0        = match0 & ~remaining_zero;
  assign zero_after0   = count0 ? remaining_one : remaining_zero;
  assign advance1_here = match1_here & zero_after0;
  assign count1_here   = match1_here & ~zero_after0;
  assign advance1_next = match1_next & count_next_zero;
  assign count1_next   = match1_next & ~count_next_zero;
  assign fire0         = stages_zero ? match_valid : (advance0 & at_last);
  assign fire1         = advance0 ? (advance1_next & next_last) : (advance1_here & at_last);
  assign fire_now      = evaluate & (force_trigger | fire0 | fire1);

  logic [2:0]  index_new;
  logic [15:0] remaining_new;
  logic        zero_new;
  logic        one_new;

  always_comb begin
    if (advance0 && advance1_next) begin
      index_new     = index_plus2;
      remaining_new = count_skip;
      zero_new      = count_skip_zero;
      one_new       = count_skip_one;
    end else if (advance0 && count1_next) begin
      index_new     = index_plus1;
      remaining_new = count_next - 16'd1;
      zero_new      = count_next_one;
      one_new       = count_next_two;
    end else if (advance0 || advance1_here) begin
      index_new     = index_plus1;
      remaining_new = count_next;
      zero_new      = count_next_zero;
      one_new       = count_next_one;
    end else if (count0 && count1_here) begin
      index_new     = stage_index;
      remaining_new = remaining - 16'd2;
      zero_new      = (remaining == 16'd2);
      one_new       = (remaining == 16'd3);
    end else if (count0 || count1_here) begin
      index_new     = stage_index;
      remaining_new = remaining - 16'd1;
      zero_new      = remaining_one;
      one_new       = (remaining == 16'd2);
    end else begin
      index_new     = stage_index;
      remaining_new = remaining;
      zero_new      = remaining_zero;
      one_new       = remaining_one;
    end
  end

  // The stage index and the remaining count move only on a match of the
  // current stage. The last-stage flags follow active_stages in every
  // evaluated cycle and stay on the armed clock.
  logic stage_enable;
  logic stage_clk;

  assign stage_enable = capture_start | (evaluate & (match0 | match1_here));

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_index    <= 3'd0;
      remaining      <= 16'd0;
      remaining_zero <= 1'b1;
      remaining_one  <= 1'b0;
    end else if (capture_start) begin
      stage_index    <= 3'd0;
      remaining      <= count_first;
      remaining_zero <= (count_first == 16'd0);
      remaining_one  <= (count_first == 16'd1);
    end else if (evaluate && !fire_now) begin
      stage_index    <= index_new;
      remaining      <= remaining_new;
      remaining_zero <= zero_new;
      remaining_one  <= one_new;
    end
  end

  always_ff @(posedge armed_clk or negedge rst_n) begin
    if (!rst_n) begin
      at_last     <= 1'b0;
      next_last   <= 1'b0;
      fired       <= 1'b0;
      fire        <= 1'b0;
      fire_sample <= 1'b0;
    end else if (capture_start) begin
      at_last     <= (active == 3'd1);
      next_last   <= (active == 3'd2);
      fired       <= 1'b0;
      fire        <= 1'b0;
      fire_sample <= 1'b0;
    end else begin
      fire <= fire_now;
      if (fire_now) begin
        fired       <= 1'b1;
        fire_sample <= ~(force_trigger | fire0);
      end else if (evaluate) begin
        at_last   <= (index_new == active - 3'd1);
        next_last <= (index_new == active - 3'd2);
      end
    end
  end

  // TRIGGER OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_out <= 1'b0;
    end else begin
      trig_out <= (fire & trigger_armed) | (trig_out & capture_running);
    end
  end

endmodule
