--- a/model/lac_capture_pkg.sv
+++ b/model/lac_capture_pkg.sv
@@ -246,9 +246,24 @@
       return kept_edge(block * setup.samples_per_block());
     endfunction
 
-    // Sample bits of a block with its first valid_samples samples, padding after them
+    // Block whose header time stamp is `stamp`, searched from block `from` on, or -1
+    function longint block_of_stamp(longint stamp, longint arm_edge, longint from);
+      longint spb = setup.samples_per_block();
+      longint start;
+      for (longint block = from; block * spb < kept_available(); block++) begin
+        start = block_first_edge(block) - arm_edge;
+        if (start == stamp)
+          return block;
+        if (start > stamp)
+          return -1;
+      end
+      return -1;
+    endfunction
+
+    // Sample bits of a block with its first valid_samples samples, padding after them, and the
+    // lost-block count in the spare byte
     function void block_words(longint block, longint arm_edge, int valid_samples,
-                              ref logic [31:0] words[BLOCK_WORDS]);
+                              ref logic [31:0] words[BLOCK_WORDS], input int spare = 0);
       int channels = setup.channels();
       int spb = setup.samples_per_block();
       logic [DATA_BITS-1:0] stream = '0;
@@ -259,7 +274,7 @@
         for (int c = 0; c < channels; c++)
           stream[k * channels + c] = sample[c];
       end
-      words[0] = {8'h00, stamp[23:0]};
+      words[0] = {8'(spare), stamp[23:0]};
       words[1] = {8'h00, stamp[47:24]};
       words[2] = 32'h0;
       words[3] = 32'h0;
@@ -268,6 +283,11 @@
     endfunction
   endclass
 
+  // The spare byte's count of the blocks lost before a written block
+  function automatic int lost_count(longint gap);
+    return (gap > 255) ? 255 : int'(gap);
+  endfunction
+
   // STATUS PACKET
   typedef struct {
     int reason;
--- a/tb/titlis_lac_tb.sv
+++ b/tb/titlis_lac_tb.sv
@@ -343,7 +343,29 @@
 
   // Checks every block and the status packet of the capture against the model. last_valid is the
   // expected sample count of the last block, or -1 when the status packet's count is taken.
+  // One process serves every call, because the simulator copies a task's body into each place
+  // that calls it, and the checks are long.
+  int finish_reason;
+  int finish_limit_us;
+  int finish_last_valid;
+  bit finish_request = 1'b0;
+
   task automatic finish_capture(int reason, int limit_us, int last_valid);
+    finish_reason = reason;
+    finish_limit_us = limit_us;
+    finish_last_valid = last_valid;
+    finish_request = 1'b1;
+    wait (finish_request == 1'b0);
+  endtask
+
+  initial
+    forever begin
+      wait (finish_request == 1'b1);
+      serve_finish(finish_reason, finish_limit_us, finish_last_valid);
+      finish_request = 1'b0;
+    end
+
+  task automatic serve_finish(int reason, int limit_us, int last_valid);
     device_packet blocks[$];
     int index;
     wait_status(limit_us, 1'b1, index);
@@ -370,10 +392,10 @@
   endtask
 
   function automatic void compare_block(int index, longint block, longint arm_edge, int valid,
-                                        device_packet packet);
+                                        int spare, device_packet packet);
     logic [31:0] expected[BLOCK_WORDS];
     int shown = 0;
-    model.block_words(block, arm_edge, valid, expected);
+    model.block_words(block, arm_edge, valid, expected, spare);
     for (int w = 0; w < BLOCK_WORDS; w++)
       if (packet.payload[w] !== expected[w]) begin
         if (shown < 4)
@@ -385,6 +407,57 @@
       fail($sformatf("packet %0d: %0d words differ in all", index, shown));
   endfunction
 
+  // DROPPED BLOCKS
+  // Which block is dropped first depends on when releases cross, so every packet after the first
+  // is placed in the model by its header time stamp, and its spare byte must count the blocks
+  // skipped before it.
+  bit drops_allowed = 1'b0;
+  int stop_in_drop = 0;           // 1: a STOP met a dropped block, -1: either
+  int reset_overrun = -1;         // OVERRUN after a reset: 0, 1, or -1 for either
+  longint last_index[$];          // model block of each packet
+  longint last_gaps[$];           // blocks lost before each packet
+  longint last_lost = 0;
+  longint last_trailing = 0;
+  int first_gap_packet = -1;
+
+  function automatic void place_blocks(device_packet blocks[$], longint first, longint arm_edge);
+    longint previous = first - 1;
+    longint block;
+    longint gap;
+    int spare;
+    last_index.delete();
+    last_gaps.delete();
+    last_lost = 0;
+    last_trailing = 0;
+    first_gap_packet = -1;
+    foreach (blocks[i]) begin
+      spare = int'(blocks[i].payload[0][31:24]);
+      if (i == 0)
+        block = first;
+      else
+        block = model.block_of_stamp(block_stamp(blocks[i]), arm_edge, previous + 1);
+      if (block < 0) begin
+        fail($sformatf("packet %0d: time stamp %0d belongs to no block after block %0d", i,
+                       block_stamp(blocks[i]), previous));
+        block = previous + 1;
+      end
+      gap = block - previous - 1;
+      if (spare != lost_count(gap))
+        fail($sformatf("packet %0d (block %0d): spare byte %0d after %0d lost blocks", i, block,
+                       spare, gap));
+      if (gap > 0 && previous < model.trigger_block())
+        fail($sformatf("packet %0d: a kept block or the trigger block is missing", i));
+      if (gap > 0 && first_gap_packet < 0)
+        first_gap_packet = i;
+      last_index.push_back(block);
+      last_gaps.push_back(gap);
+      last_lost += gap;
+      previous = block;
+    end
+    if (last_lost > 0 && !drops_allowed)
+      fail($sformatf("%0d blocks dropped", last_lost));
+  endfunction
+
   task automatic check_capture(device_packet blocks[$], int reason, int last_valid);
     status_t status = status_decode(last_status_words);
     int spb = setup.samples_per_block();
@@ -392,7 +465,10 @@
     longint arm_edge;
     longint first_edge;
     longint last_edge;
+    longint end_edge;
+    longint planned_last;
     longint expected_valid;
+    bit expected_overrun;
     int valid;
     int latency;
     bit forced;
@@ -407,8 +483,6 @@
       fail($sformatf("status end reason %0d, expected %0d", status.reason, reason));
     if (status.blocks != blocks.size())
       fail($sformatf("status counts %0d blocks, %0d were delivered", status.blocks, blocks.size()));
-    if (status.overrun != (reason == END_OVERRUN))
-      fail($sformatf("status OVERRUN flag %0d", status.overrun));
 
     model = new(setup, BUILT_STAGES);
     foreach (source.log_data[i])
@@ -449,14 +523,27 @@
       return;
     end
 
-    // After a sample reset the sample side cannot report its time stamps, so only the blocks
-    // and their count are held to the model.
+    first = model.first_block();
+    if (blocks.size() > 0)
+      arm_edge = model.block_first_edge(first) - block_stamp(blocks[0]);
+    else
+      arm_edge = model.trigger_edge() - status.trigger_stamp;
+    place_blocks(blocks, first, arm_edge);
+
+    // After a sample reset the sample side cannot report its time stamps, so only the blocks,
+    // their count and the flag that crossed before the reset are held to the model.
     if (reason == END_RESET) begin
-      first = model.first_block();
-      if (blocks.size() > 0)
-        arm_edge = model.block_first_edge(first) - block_stamp(blocks[0]);
       foreach (blocks[i])
-        compare_block(i, first + i, arm_edge, spb, blocks[i]);
+        compare_block(i, last_index[i], arm_edge, spb, lost_count(last_gaps[i]), blocks[i]);
+      if (status.last_valid != 0)
+        fail($sformatf("status of a reset gives %0d valid samples", status.last_valid));
+      if (last_lost > 0 && !status.overrun)
+        fail("status of a reset: OVERRUN clear after a gap");
+      if (reset_overrun >= 0 && status.overrun != reset_overrun)
+        fail($sformatf("status of a reset: OVERRUN %0d, expected %0d", status.overrun,
+                       reset_overrun));
+      if (reset_overrun < 0 && status.overrun && !drops_allowed)
+        fail("status of a reset: OVERRUN set");
       return;
     end
     if (!status.triggered)
@@ -465,11 +552,6 @@
       fail($sformatf("status trigger sample %0d, model %0d", status.trigger_sample,
                      model.trigger_sample));
 
-    first = model.first_block();
-    if (blocks.size() > 0)
-      arm_edge = model.block_first_edge(first) - block_stamp(blocks[0]);
-    else
-      arm_edge = model.trigger_edge() - status.trigger_stamp;
     if (arm_edge < arm_low_edge || arm_edge > first_edge)
       fail($sformatf("time stamps put the ARM at edge %0d, outside %0d to %0d", arm_edge,
                      arm_low_edge, first_edge));
@@ -482,6 +564,7 @@
 
     // blocks in order, each exact
     last_planned = model.planned_blocks();
+    planned_last = first + last_planned - 1;
     last_bits = 0;
     foreach (blocks[i]) begin
       valid = spb;
@@ -491,27 +574,40 @@
           fail($sformatf("status gives %0d valid samples in the last block, expected %0d",
                          valid, last_valid));
       end
-      expected_valid = model.kept_available() - (first + i) * spb;
+      if (setup.length > 0 && last_index[i] > planned_last)
+        fail($sformatf("packet %0d: block %0d is past LENGTH", i, last_index[i]));
+      expected_valid = model.kept_available() - last_index[i] * spb;
       if (valid > expected_valid) begin
-        fail($sformatf("block %0d holds %0d samples, only %0d were kept", first + i, valid,
+        fail($sformatf("block %0d holds %0d samples, only %0d were kept", last_index[i], valid,
                        expected_valid));
         continue;
       end
-      if (i > 0)
-        assert (block_stamp(blocks[i]) - block_stamp(blocks[i - 1])
-                == model.block_first_edge(first + i) - model.block_first_edge(first + i - 1))
-        else
-          fail($sformatf("block sequence broken at packet %0d", i));
-      compare_block(i, first + i, arm_edge, valid, blocks[i]);
+      compare_block(i, last_index[i], arm_edge, valid, lost_count(last_gaps[i]), blocks[i]);
       last_bits += longint'(valid) * setup.channels();
       if (valid > 0)
-        last_edge = model.kept_edge((first + i) * spb + valid - 1);
+        last_edge = model.kept_edge(last_index[i] * spb + valid - 1);
     end
-    if ((reason == END_LENGTH || reason == END_OVERRUN) && blocks.size() > 0
-        && status.last_valid != spb)
+
+    // OVERRUN and the last block's count: LENGTH gives the loss after the last written block,
+    // a STOP gives it only where the test knows that the open block was being dropped
+    if (reason == END_LENGTH && blocks.size() > 0)
+      last_trailing = planned_last - last_index[$];
+    if (last_trailing > 0 && !drops_allowed)
+      fail($sformatf("%0d blocks dropped at the end of LENGTH", last_trailing));
+    expected_overrun = last_lost + last_trailing > 0 || (reason == END_STOP && stop_in_drop > 0);
+    if (reason == END_STOP && stop_in_drop < 0 && last_lost == 0)
+      expected_overrun = status.overrun;
+    if (status.overrun != expected_overrun)
+      fail($sformatf("status OVERRUN flag %0d, expected %0d", status.overrun, expected_overrun));
+    if ((reason == END_LENGTH || (reason == END_STOP && status.overrun && stop_in_drop != 0
+                                  && last_lost == 0))
+        && blocks.size() > 0 && status.last_valid != spb)
       fail($sformatf("status gives %0d valid samples in the last block, expected %0d",
                      status.last_valid, spb));
-    if (reason == END_LENGTH && blocks.size() != last_planned)
+    if (reason == END_STOP && stop_in_drop > 0 && status.last_valid != spb)
+      fail($sformatf("status gives %0d valid samples after a STOP in a dropped block",
+                     status.last_valid));
+    if (reason == END_LENGTH && !drops_allowed && blocks.size() != last_planned)
       fail($sformatf("%0d blocks delivered, %0d planned", blocks.size(), last_planned));
     if (blocks.size() > 0) begin
       last_span_edges = last_edge - model.block_first_edge(first) + 1;
@@ -528,7 +624,10 @@
       fail($sformatf("trigger latency %0d cycles", latency));
     else if (latency > worst_latency)
       worst_latency = latency;
-    if (blocks.size() > 0 && source.trig_fall_edge >= 0 && source.trig_fall_edge < last_edge)
+    end_edge = last_edge;
+    if (reason == END_LENGTH && (planned_last + 1) * spb <= model.kept_available())
+      end_edge = model.kept_edge((planned_last + 1) * spb - 1);
+    if (blocks.size() > 0 && source.trig_fall_edge >= 0 && source.trig_fall_edge < end_edge)
       fail("trig_out fell before the last sample of the capture");
   endtask
 
@@ -965,30 +1064,153 @@
   endtask
 
   // OVERRUN AND STATUS ORDER
+  // The host holds its acknowledgments by scheduling them far ahead, and release sends every
+  // held one at once.
+  localparam int SILENT_CYCLES = 10_000_000;
+
+  function automatic void silence_host();
+    host.ack_delay_min = SILENT_CYCLES;
+    host.ack_delay_max = SILENT_CYCLES;
+  endfunction
+
+  function automatic void release_host(int delay_min = 20, int delay_max = 110);
+    host.ack_delay_min = delay_min;
+    host.ack_delay_max = delay_max;
+    foreach (host.sched_due[i])
+      if (host.sched_due[i] > host.cycle + 2)
+        host.sched_due[i] = host.cycle + 2;
+  endfunction
+
+  function automatic realtime edge_time(longint number);
+    return number * sample_period - sample_period / 2.0;
+  endfunction
+
+  // Waits until the port register has captured valid word `word` of the capture
+  task automatic wait_word(longint word);
+    while (source.log_edge.size() <= word || source.log_edge[word] > source.edge_count)
+      @(posedge sample_clk);
+  endtask
+
+  // Edge at which the port register captures valid word `word`, once the source has sent it
+  task automatic word_edge(longint word, output longint captured);
+    while (source.log_edge.size() <= word)
+      @(negedge sample_clk);
+    captured = source.log_edge[word];
+  endtask
+
+  // At ratio 1 a block opens two edges after its first word is captured, and the opening
+  // cycle ends at the third edge.
+  localparam int OPEN_EDGES = 3;
+
+  // 16 channels at ratio 1 with the host silent from the ARM on. The trigger is in block
+  // `trigger`, so the ring holds the kept blocks and the trigger block, then fills, and the
+  // ninth block from the first kept one is the first dropped.
+  task automatic start_silent(int window, int length, longint trigger, longint words,
+                              int idle = 0);
+    capture_setup settings = new_setup(0, 1, window, length);
+    silence_host();
+    drops_allowed = 1'b1;
+    arm(settings, 1'b1);
+    @(negedge sample_clk);
+    source.push_idle(idle);
+    push_rising_at(trigger * 504 + 101, words);
+  endtask
+
+  function automatic longint first_word(longint block);
+    return block * 252;
+  endfunction
+
+  task automatic expect_first_gap(int packet, longint gap, string what);
+    if (first_gap_packet != packet)
+      fail($sformatf("%s: first gap before packet %0d, expected %0d", what, first_gap_packet,
+                     packet));
+    else if (last_gaps[packet] != gap)
+      fail($sformatf("%s: first gap of %0d blocks, expected %0d", what, last_gaps[packet], gap));
+  endtask
+
+  task automatic end_drops();
+    source.drain();
+    drops_allowed = 1'b0;
+    stop_in_drop = 0;
+    reset_overrun = -1;
+    host.ack_delay_min = 20;
+    host.ack_delay_max = 110;
+  endtask
+
   task automatic test_overrun();
     capture_setup settings;
     longint spb;
+    longint first;
+    longint last;
 
-    // a host that acknowledges 20 us late lets the ring fill
-    host.ack_delay_min = 2500;
-    host.ack_delay_max = 2550;
-    settings = new_setup(1, 1, 0, 0);
+    // acknowledgments held back to 5 us at 16 channels: drops and resumes until LENGTH
+    host.ack_delay_min = 600;
+    host.ack_delay_max = 625;
+    drops_allowed = 1'b1;
+    settings = new_setup(0, 1, 0, 40);
     arm(settings, 1'b1);
-    push_rising_at(21, 6000);
-    finish_capture(END_OVERRUN, 300, -1);
-    if (last_delivered < 8)
-      fail($sformatf("overrun after only %0d blocks", last_delivered));
-    if (source.trig_fall_edge < 0)
-      fail("trig_out still high after the overrun");
-    $display("overrun: %0d blocks before the overrun", last_delivered);
-    source.drain();
-    host.ack_delay_min = 20;
-    host.ack_delay_max = 110;
+    push_rising_at(21, words_through(settings, 40) + 8);
+    finish_capture(END_LENGTH, 300, -1);
+    if (last_lost == 0 || !last_status.overrun)
+      fail("acknowledgments 5 us late dropped no block");
+    $display("overrun: %0d blocks written, %0d lost in gaps, %0d after the last", last_delivered,
+             last_lost, last_trailing);
+    end_drops();
 
     // the next ARM clears the flag
     settings = new_setup(1, 1, 0, 2);
     run_capture(settings, 1'b1, 301, 60);
 
+    // windows 0 to 4 with the host silent: the kept blocks, the trigger block and 7 - K more
+    // are written, room that returns within a dropped block leaves it dropped, and with the
+    // host silent again the LENGTH's last blocks are dropped
+    for (int window = 0; window <= 4; window++) begin
+      first = (window < 3) ? 0 : 12 - window;
+      last = first + window + 19;
+      start_silent(window, 20, first + window, first_word(last + 2) + 8);
+      wait_word(first_word(first + 11) + 30);
+      release_host();
+      wait_word(first_word(first + 14) + 10);
+      silence_host();
+      wait_word(first_word(last + 1) + 200);
+      release_host();
+      finish_capture(END_LENGTH, 150, -1);
+      expect_first_gap(8, 4, $sformatf("window %0d", window));
+      if (last_trailing == 0)
+        fail($sformatf("window %0d: the LENGTH's last block was written", window));
+      $display("overrun: window %0d, %0d blocks written, %0d lost in gaps, %0d after the last",
+               window, last_delivered, last_lost, last_trailing);
+      end_drops();
+    end
+
+    // STOP while a dropped block is open, then an ARM with the trigger in the first block
+    start_silent(0, 0, 0, first_word(11));
+    wait_word(first_word(9) + 100);
+    stop_in_drop = 1;
+    write_control(CONTROL_STOP);
+    wait_sample(100);
+    release_host();
+    finish_capture(END_STOP, 100, -1);
+    if (last_delivered != 8)
+      fail($sformatf("STOP in a dropped block: %0d blocks, expected 8", last_delivered));
+    end_drops();
+    settings = new_setup(0, 1, 0, 2);
+    run_capture(settings, 1'b1, 61, 60);
+
+    // gaps of 254, 255 and 256 blocks, read from the time stamps
+    for (int gap = 254; gap <= 256; gap++) begin
+      start_silent(0, 0, 0, first_word(gap + 12));
+      wait_word(first_word(gap + 7) + 30);
+      release_host();
+      wait_word(first_word(gap + 10) + 10);
+      stop_in_drop = -1;
+      write_control(CONTROL_STOP);
+      finish_capture(END_STOP, 100, -1);
+      expect_first_gap(8, gap, "saturation");
+      $display("overrun: a gap of %0d blocks, spare byte %0d", gap, lost_count(gap));
+      end_drops();
+    end
+
     // trigger and end of capture one cycle apart: the trigger on the last samples of a block
     for (int j = 0; j < 4; j++) begin
       settings = new_setup(1, 1, j % 2, 1);
@@ -997,6 +1219,323 @@
     end
   endtask
 
+  // RESETS WHILE BLOCKS ARE DROPPED
+  // Phase of a time against the pipe_clk rising edges
+  function automatic real pipe_phase(realtime at);
+    real offset = at - pipe_offset - 4.0;
+    return offset - 8.0 * $floor(offset / 8.0);
+  endfunction
+
+  // A silent capture whose first dropped block, block 8, ends its opening cycle at edge `opening`.
+  // With `target` at 0 or above, an idle lead before the samples puts `opening` plus `delay`
+  // nearest that phase of pipe_clk.
+  task automatic start_timed(real delay, real target, longint words, output longint opening);
+    longint predicted;
+    longint captured;
+    real distance;
+    real best = 9.0;
+    int idle = 0;
+    start_silent(0, 0, 0, 0);
+    if (source.plan.size() != 0)
+      fail("test error: samples still queued at the ARM");
+    predicted = source.edge_count + 2 + first_word(8) + OPEN_EDGES;
+    for (int lead = 0; lead < 11 && target >= 0.0; lead++) begin
+      distance = pipe_phase(edge_time(predicted + lead) + delay) - target;
+      if (distance < 0.0)
+        distance = -distance;
+      if (distance > 4.0)
+        distance = 8.0 - distance;
+      if (distance < best) begin
+        best = distance;
+        idle = lead;
+      end
+    end
+    source.push_idle(idle);
+    push_rising_at(101, words);
+    word_edge(first_word(8) - 20, captured);
+    opening = captured + 20 + OPEN_EDGES;
+    if (opening != predicted + idle)
+      fail($sformatf("test error: block 8 opens at edge %0d, predicted %0d", opening,
+                     predicted + idle));
+  endtask
+
+  task automatic wait_until(realtime at);
+    if (at < $realtime)
+      fail($sformatf("test error: %0.3f ns is past", at));
+    else
+      #(at - $realtime);
+  endtask
+
+  task automatic test_drops();
+    longint opening;
+    realtime fall;
+    real delay;
+
+    // sample_rst_n 19 ns and 60 ns after the first drop, at eight phases of pipe_clk
+    for (int late = 0; late < 2; late++)
+      for (int phase = 0; phase < 8; phase++) begin
+        delay = late ? 60.0 : 19.0;
+        start_timed(delay, phase + 0.5, first_word(10), opening);
+        fall = edge_time(opening) + delay;
+        wait_until(fall);
+        pulse_reset(1'b1, 1'b0, RESET_NS);
+        source.plan.delete();
+        reset_overrun = late;
+        release_host();
+        finish_capture(END_RESET, 100, -1);
+        if (last_delivered < 7)
+          fail($sformatf("sample reset %0.1f ns after the first drop: %0d blocks", delay,
+                         last_delivered));
+        $display("drops: sample reset %0.1f ns after the first drop, phase %0.2f ns, %0d blocks",
+                 delay, pipe_phase(fall), last_delivered);
+        end_drops();
+        wait_pipe(300);
+      end
+
+    // sample_rst_n in mid-burst, long after the first drop
+    start_silent(0, 0, 0, first_word(40));
+    wait_word(first_word(12));
+    release_host();
+    wait_word(first_word(30) + 77);
+    pulse_reset(1'b1, 1'b0, RESET_NS);
+    source.plan.delete();
+    reset_overrun = 1;
+    finish_capture(END_RESET, 100, -1);
+    end_drops();
+    wait_pipe(300);
+
+    // pipe_rst_n around the first drop: OVERRUN is set when the block opens up to the first
+    // cycle of the link reset's indication, two edges after the pin falls
+    for (int early = 4; early >= -8; early -= (early > 0) ? 1 : 8) begin
+      start_timed(0.0, -1.0, first_word(10), opening);
+      fall = edge_time(opening - early) - 3.6;
+      wait_until(fall);
+      link_reset_and_wait();
+      source.plan.delete();
+      release_host();
+      reset_overrun = (early <= 2);
+      finish_capture(END_RESET, 100, -1);
+      if (last_status.blocks != 0)
+        fail($sformatf("status after a link reset counts %0d blocks", last_status.blocks));
+      $display("drops: link reset %0d cycles before the first drop, OVERRUN %0d", early,
+               last_status.overrun);
+      end_drops();
+      wait_pipe(300);
+    end
+
+    // both resets while blocks are dropped: power-on state, then a clean capture
+    start_silent(0, 0, 0, first_word(14));
+    wait_word(first_word(11));
+    pulse_reset(1'b1, 1'b1, RESET_NS);
+    source.plan.delete();
+    host.in_packets.delete();
+    in_base = 0;
+    host.wait_link();
+    release_host();
+    wait_pipe(1000);
+    if (host.in_packets.size() != 0)
+      fail("Bulk-IN packets after both resets");
+    end_drops();
+    run_capture(new_setup(0, 1, 0, 2), 1'b1, 61, 60);
+  endtask
+
+  // STOP SWEEP AROUND A BLOCK OPENING
+  // A STOP acts a few sample cycles after its packet's CRC check, and the ports do not fix that
+  // delay. The sweep therefore steers STOPs to every cycle around an opening and judges each
+  // capture by the cycle in which its STOP acted. Only the sweep's own top sees that cycle, and
+  // it fills the probe variables below from the capture control and the Bulk-OUT endpoint.
+  bit probe_attached = 1'b0;
+  longint probe_openings[$];          // edge that ends each opening cycle of the capture
+  bit probe_kept[$];                  // whether each opened block is written
+  longint probe_stop_edge = -1;       // edge that ends the cycle in which STOP acted
+  realtime probe_stop_time = 0.0;
+  realtime probe_check_time = 0.0;    // link edge that ends the last good configuration DPP
+
+  localparam int SWEEP_REACH = 6;         // cycles on either side of the opening
+  localparam int SWEEP_TRIES = 16;        // captures at most for one cycle
+  localparam int SWEEP_FIRST_LEAD = 26;   // edges from the STOP's call to its effect, first guess
+  localparam int SWEEP_LAST_WRITTEN = 7;  // last block before the first gap
+
+  string sweep_name[2] = '{"dropped block", "block after a gap"};
+  int sweep_leads[64];
+  real sweep_delay_low = 1.0e9;
+  real sweep_delay_high = 0.0;
+
+  // Case 0 drops block 8, the first block that finds no room. Case 1 drops blocks 8 and 9, room
+  // returns during block 9, and block 10 is the first block after the gap.
+  function automatic bit sweep_kept(int kind, longint block);
+    if (block <= SWEEP_LAST_WRITTEN)
+      return 1'b1;
+    return kind == 1 && block == 10;
+  endfunction
+
+  // The latency seen most often so far
+  function automatic int sweep_lead();
+    int best = SWEEP_FIRST_LEAD;
+    foreach (sweep_leads[i])
+      if (sweep_leads[i] > sweep_leads[best])
+        best = i;
+    return best;
+  endfunction
+
+  // One capture with a STOP aimed `aim` cycles after the opening of the case's block. `acted`
+  // returns the cycle in which it acted, counted from the opening cycle.
+  task automatic sweep_capture(int kind, int aim, output longint acted, output bit at_opening);
+    longint target = (kind == 0) ? 8 : 10;
+    int errors_before = total_errors();
+    int lead = sweep_lead();
+    int spb;
+    longint opening;
+    longint send_edge;
+    longint current;
+    longint pairs;
+    longint last_block;
+    longint gap = 0;
+    int expected_valid;
+    int expected_blocks;
+    bit expected_overrun = 1'b0;
+    bit sent = 1'b0;
+    real delay;
+    string what;
+
+    // capture and STOP
+    acted = 0;
+    at_opening = 1'b0;
+    start_silent(0, 0, 0, 0);
+    spb = setup.samples_per_block();
+    opening = source.edge_count + 2 + first_word(target) + OPEN_EDGES;
+    push_rising_at(101, first_word(target) + 2 * SWEEP_REACH + 40);
+    if (kind == 1) begin
+      wait_word(first_word(9) + 30);
+      release_host();
+    end
+    send_edge = opening + aim - lead;
+    if (source.edge_count >= send_edge)
+      fail($sformatf("test error: the STOP was due at edge %0d", send_edge));
+    while (source.edge_count < send_edge - 1)
+      @(negedge sample_clk);
+    fork
+      begin
+        write_control(CONTROL_STOP);
+        sent = 1'b1;
+      end
+    join_none
+    for (int waited = 0; waited < 400 && probe_stop_edge < 0; waited++)
+      @(posedge sample_clk);
+    wait (sent);
+    if (probe_stop_edge < 0) begin
+      fail($sformatf("sweep: %s, aim %0d: no STOP acted within 400 cycles", sweep_name[kind],
+                     aim));
+      resynchronize();
+      end_drops();
+      return;
+    end
+    acted = probe_stop_edge - opening;
+    what = $sformatf("STOP %0d cycles from the opening of block %0d", acted, target);
+    sweep_leads[probe_stop_edge - send_edge]++;
+    delay = probe_stop_time - probe_check_time;
+
+    // openings as planned
+    if (probe_openings.size() < target || probe_openings[target - 1] + 252 != opening)
+      fail($sformatf("test error: block %0d was to open at edge %0d", target, opening));
+    else if (probe_openings.size() > target && probe_openings[target] != opening)
+      fail($sformatf("test error: block %0d opened at edge %0d, planned %0d", target,
+                     probe_openings[target], opening));
+    if (probe_openings.size() != target + (acted >= 0))
+      fail($sformatf("sweep: %s: %0d blocks opened", what, probe_openings.size()));
+    foreach (probe_kept[b])
+      if (probe_kept[b] != sweep_kept(kind, b))
+        fail($sformatf("test error: block %0d %s", b, probe_kept[b] ? "written" : "dropped"));
+    at_opening = probe_openings.size() > target && probe_openings[target] == probe_stop_edge;
+
+    // Bound: one link cycle to the request toggle, then four to five sample cycles through the
+    // synchronizer and its two delay flops, one more where the first flop goes metastable.
+    if (delay <= 8.0 + 4.0 * sample_period || delay > 8.0 + 6.0 * sample_period)
+      fail($sformatf("sweep: STOP acted %0.3f ns after its CRC check", delay));
+    if (delay < sweep_delay_low)
+      sweep_delay_low = delay;
+    if (delay > sweep_delay_high)
+      sweep_delay_high = delay;
+
+    // The block open at the STOP and its pairs after the STOP's cycle give the last block. A
+    // block that took its last pair in that cycle holds no sample of the next one.
+    current = (acted >= 0) ? target : target - 1;
+    pairs = (acted >= 0) ? acted + 1 : acted + 253;
+    if (sweep_kept(kind, current)) begin
+      last_block = current;
+      expected_valid = int'(2 * pairs);
+    end else begin
+      last_block = SWEEP_LAST_WRITTEN;
+      expected_valid = spb;
+    end
+    for (longint b = 0; b <= current; b++)
+      if (!sweep_kept(kind, b))
+        expected_overrun = 1'b1;
+    for (longint b = last_block - 1; b >= 0 && !sweep_kept(kind, b); b--)
+      gap++;
+    expected_blocks = SWEEP_LAST_WRITTEN + 1 + int'(last_block > SWEEP_LAST_WRITTEN);
+    stop_in_drop = sweep_kept(kind, current) ? 0 : 1;
+
+    // outcome at the ports
+    release_host();
+    finish_capture(END_STOP, 100, -1);
+    if (last_delivered != expected_blocks)
+      fail($sformatf("sweep: %s: %0d blocks, expected %0d", what, last_delivered,
+                     expected_blocks));
+    else if (last_index[$] != last_block || last_gaps[$] != gap)
+      fail($sformatf("sweep: %s: last block %0d after %0d lost, expected %0d after %0d", what,
+                     last_index[$], last_gaps[$], last_block, gap));
+    if (last_status.last_valid != expected_valid)
+      fail($sformatf("sweep: %s: %0d valid samples in the last block, expected %0d", what,
+                     last_status.last_valid, expected_valid));
+    if (last_status.overrun != expected_overrun)
+      fail($sformatf("sweep: %s: OVERRUN %0d, expected %0d", what, last_status.overrun,
+                     expected_overrun));
+
+    what = $sformatf("sweep run: %s, aim %0d, acted at %0d, opening cycle %0d,", sweep_name[kind],
+                     aim, acted, at_opening);
+    $display("%s %0d edges after the call, %0.3f ns after the CRC check, %0d blocks, %0d valid, %s",
+             what, probe_stop_edge - send_edge, delay, last_delivered, last_status.last_valid,
+             $sformatf("OVERRUN %0d, %0d errors", last_status.overrun,
+                       total_errors() - errors_before));
+    end_drops();
+  endtask
+
+  // Each cycle of the window is tried until a STOP acts in it, the opening cycle included.
+  task automatic test_stop_sweep();
+    longint acted;
+    bit at_opening;
+    int runs;
+    int reached;
+    int opening_runs;
+    int tries;
+    if (!probe_attached) begin
+      fail("the STOP sweep needs its own top, which watches the capture control");
+      return;
+    end
+    for (int kind = 0; kind < 2; kind++) begin
+      runs = 0;
+      reached = 0;
+      opening_runs = 0;
+      for (int aim = -SWEEP_REACH; aim <= SWEEP_REACH; aim++) begin
+        tries = 0;
+        do begin
+          sweep_capture(kind, aim, acted, at_opening);
+          tries++;
+          opening_runs += at_opening;
+        end while (acted != aim && tries < SWEEP_TRIES);
+        runs += tries;
+        reached += (acted == aim);
+      end
+      $display("sweep case: %s, %0d runs, %0d of %0d cycles reached, %0d in the opening cycle",
+               sweep_name[kind], runs, reached, 2 * SWEEP_REACH + 1, opening_runs);
+      if (opening_runs == 0)
+        fail($sformatf("sweep: no STOP acted in the opening cycle of the %s", sweep_name[kind]));
+    end
+    $display("sweep delay: %0.3f to %0.3f ns from the CRC check to the end of the STOP's cycle",
+             sweep_delay_low, sweep_delay_high);
+  endtask
+
   // RESETS
   task automatic expect_no_trigger(int cycles, string what);
     repeat (cycles) begin
@@ -1654,6 +2193,8 @@
       "trigger": watchdog_us = 1500;
       "pretrigger": watchdog_us = 3000;
       "resets": watchdog_us = 2500;
+      "overrun": watchdog_us = 3000;
+      "stop_sweep": watchdog_us = 12000;
       default: watchdog_us = 1500;
     endcase
     fork
@@ -1678,6 +2219,8 @@
       "trigger": test_trigger();
       "pretrigger": test_pretrigger();
       "overrun": test_overrun();
+      "drops": test_drops();
+      "stop_sweep": test_stop_sweep();
       "resets": test_resets();
       "errors": test_errors();
       "ep0": test_ep0();
--- a/tb/titlis_lac_sweep_tb.sv
+++ b/tb/titlis_lac_sweep_tb.sv
@@ -0,0 +1,35 @@
+`timescale 1ns / 1ps
+
+module titlis_lac_sweep_tb;
+
+  titlis_lac_tb bench ();
+
+  initial
+    bench.probe_attached = 1'b1;
+
+  // CAPTURE CONTROL
+  // Read between edges, so that each value belongs to the cycle that the next edge ends.
+  always @(negedge bench.sample_clk) begin
+    if (bench.dut.u_capture_ctrl.capture_start) begin
+      bench.probe_openings.delete();
+      bench.probe_kept.delete();
+      bench.probe_stop_edge = -1;
+    end else begin
+      if (bench.dut.u_capture_ctrl.block_open) begin
+        bench.probe_openings.push_back(bench.source.edge_count + 1);
+        bench.probe_kept.push_back(bench.dut.u_packer.block_keep_now);
+      end
+      if (bench.dut.u_capture_ctrl.stop_now && bench.dut.u_capture_ctrl.state == 2'd2
+          && bench.probe_stop_edge < 0) begin
+        bench.probe_stop_edge = bench.source.edge_count + 1;
+        bench.probe_stop_time = $realtime + bench.sample_period / 2.0;
+      end
+    end
+  end
+
+  // CRC CHECK OF A CONFIGURATION PACKET
+  always @(negedge bench.pipe_clk)
+    if (bench.dut.u_bulk_out.commit)
+      bench.probe_check_time = $realtime + 4.0;
+
+endmodule
