diff -ruN a/rtl/capture_ctrl.sv b/rtl/capture_ctrl.sv
--- a/rtl/capture_ctrl.sv
+++ b/rtl/capture_ctrl.sv
@@ -24,6 +24,7 @@
   input  logic        fire_sample,
   input  logic        block_open,
   input  logic        block_close,
+  input  logic        block_keep,
   input  logic        trigger_current,
   input  logic [11:0] block_pairs,
   input  logic        ring_room,
@@ -43,7 +44,6 @@
 
   localparam logic [2:0] END_STOP    = 3'd1;
   localparam logic [2:0] END_LENGTH  = 3'd2;
-  localparam logic [2:0] END_OVERRUN = 3'd3;
   localparam logic [2:0] END_RESET   = 3'd4;
 
   logic [1:0] state;
@@ -103,6 +103,7 @@
   // trigger pair itself can be when it closes the trigger block.
   // A final record that the link side has not acknowledged is lost by a
   // link reset, so the reset turns it into a RESET record sent again.
+  // A block that opens without room is dropped and the capture goes on.
   logic arm_now;
   logic stop_pending;
   logic fire_now;
@@ -110,6 +111,7 @@
   logic trigger_closed;
   logic length_end;
   logic room_end;
+  logic drop_now;
   logic end_now;
   logic finish_now;
   logic abort_now;
@@ -125,7 +127,8 @@
   assign length_end     = (block_close & length_done & (state == RUNNING))
                         | (length_final & (block_close | trigger_closed));
   assign room_end       = block_open & ~ring_room & (state == RUNNING);
-  assign end_now        = stop_now | length_end | room_end;
+  assign drop_now       = room_end & ~length_done;
+  assign end_now        = stop_now | length_end;
   assign finish_now     = (state == ENDING) & ~stop_pad & (~triggered | ring_settled);
   assign abort_now      = pipe_reset_seen & ((state != IDLE) | (final_open & ~reset_held));
 
@@ -189,10 +192,13 @@
       capture_start <= arm_now;
       force_trigger <= force_request & (state == ARMED) & ~fire_now;
       stop_pad      <= 1'b0;
-      status_update <= arm_now | fire_now | finish_now | abort_now;
+      status_update <= arm_now | fire_now | finish_now | abort_now | (drop_now & ~overrun);
       if (arm_request && !arm_now && state == IDLE) begin
         arm_refused <= 1'b1;
       end
+      if (drop_now) begin
+        overrun <= 1'b1;
+      end
       if (fire_now) begin
         triggered           <= 1'b1;
         trigger_word_sample <= fire_sample;
@@ -222,19 +228,15 @@
         if (stop_now) begin
           end_reason <= END_STOP;
           stop_pad   <= (state == RUNNING);
-        end else if (length_end) begin
-          end_reason    <= END_LENGTH;
-          valid_pairs   <= full_pairs;
         end else begin
-          end_reason    <= END_OVERRUN;
-          overrun       <= 1'b1;
-          valid_pairs   <= full_pairs;
+          end_reason  <= END_LENGTH;
+          valid_pairs <= full_pairs;
         end
       end else if (fire_now) begin
         state        <= RUNNING;
         stop_pending <= stop_request;
       end else if (stop_pad) begin
-        valid_pairs <= (block_pairs == 12'd0) ? full_pairs : block_pairs;
+        valid_pairs <= (block_pairs == 12'd0 || !block_keep) ? full_pairs : block_pairs;
       end else if (finish_now) begin
         state          <= IDLE;
         active         <= 1'b0;
diff -ruN a/rtl/packer.sv b/rtl/packer.sv
--- a/rtl/packer.sv
+++ b/rtl/packer.sv
@@ -18,6 +18,7 @@
   output logic        block_open,
   output logic        block_close,
   output logic        block_keep_now,
+  output logic        block_keep,
   output logic        trigger_current,
   output logic [11:0] block_pairs,
   output logic        frame_valid,
@@ -38,7 +39,6 @@
   // SELECT STAGE STATE
   logic [11:0] pair_index;  // pairs already in the open block
   logic [2:0]  open_slot;
-  logic        block_keep;
   logic        flushing;
 
   // SELECT REGISTER
@@ -143,8 +143,10 @@
       if (enter) begin
         pair_index <= ends_block ? 12'd0 : pair_index + 12'd1;
       end
+      if (block_open && block_keep_now) begin
+        open_slot <= open_slot + 3'd1;
+      end
       if (block_open) begin
-        open_slot  <= open_slot + 3'd1;
         block_keep <= block_keep_now;
       end
       if (flush_start) begin
diff -ruN a/rtl/ring_write.sv b/rtl/ring_write.sv
--- a/rtl/ring_write.sv
+++ b/rtl/ring_write.sv
@@ -42,6 +42,7 @@
   logic       data_now;
   logic [1:0] data_here;
   logic [1:0] header_here;
+  logic [1:0] spare_here;
 
   assign data_now = frame_valid & frame_keep;
 
@@ -55,6 +56,26 @@
     end
   end
 
+  // LOST BLOCK COUNT
+  // The count of blocks dropped since the last written block. A written
+  // block's header word 0 takes it in its opening cycle, and the same edge
+  // clears it.
+  logic [7:0] lost_blocks;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lost_blocks <= 8'd0;
+    end else if (capture_start) begin
+      lost_blocks <= 8'd0;
+    end else if (block_open) begin
+      if (ring_room) begin
+        lost_blocks <= 8'd0;
+      end else if (lost_blocks != 8'hff) begin
+        lost_blocks <= lost_blocks + 8'd1;
+      end
+    end
+  end
+
   for (genvar b = 0; b < 2; b++) begin : g_bus
     logic        bus_clk;
     logic [7:0]  bus_address;
@@ -62,6 +83,7 @@
 
     assign data_here[b]   = data_now & (frame_slot[0] == 1'(b));
     assign header_here[b] = header_valid & (header_slot[0] == 1'(b));
+    assign spare_here[b]  = ~data_here[b] & (header_address == 2'd0);
 
     clock_gate u_bus_gate (
       .clk         (clk),
@@ -78,6 +100,10 @@
         bus_address <= {6'd0, header_address};
         bus_data    <= header_data;
       end
+      // Lost-block count in header word 0
+      if (spare_here[b]) begin
+        bus_data[31:24] <= lost_blocks;
+      end
     end
 
     assign write_address[b] = bus_address;
diff -ruN a/rtl/titlis_lac.sv b/rtl/titlis_lac.sv
--- a/rtl/titlis_lac.sv
+++ b/rtl/titlis_lac.sv
@@ -99,6 +99,7 @@
   logic        block_open;
   logic        block_close;
   logic        block_keep_now;
+  logic        block_keep;
   logic        trigger_current;
   logic [11:0] block_pairs;
   logic        frame_valid;
@@ -171,7 +172,8 @@
     .trig_out        (trig_out)
   );
 
-  // The spare byte of each header comes from a zero source in this revision.
+  // The spare byte's source stays zero, because ring_write inserts the
+  // lost-block count at its bus registers.
   packer u_packer (
     .clk                (sample_clk),
     .rst_n              (sample_reset_n),
@@ -191,6 +193,7 @@
     .block_open         (block_open),
     .block_close        (block_close),
     .block_keep_now     (block_keep_now),
+    .block_keep         (block_keep),
     .trigger_current    (trigger_current),
     .block_pairs        (block_pairs),
     .frame_valid        (frame_valid),
@@ -233,6 +236,7 @@
     .fire_sample     (fire_sample),
     .block_open      (block_open),
     .block_close     (block_close),
+    .block_keep      (block_keep),
     .trigger_current (trigger_current),
     .block_pairs     (block_pairs),
     .ring_room       (ring_room),
