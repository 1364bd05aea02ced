diff --git a/tb/merge_engine_tb.sv b/tb/merge_engine_tb.sv
index ca98ea4..47a0650 100644
--- a/tb/merge_engine_tb.sv
+++ b/tb/merge_engine_tb.sv
@@ -62,6 +62,7 @@ module merge_engine_tb;
 
   // RUN SETTINGS
   string       test_name = "workload";
+  string       case_name = "";               // case folder, the test's own unless +case= names another
   int unsigned seed = 1;
   real         core_period_ns = 0.943;
   real         isp_period_ns = 1.25;
@@ -149,6 +150,13 @@ module merge_engine_tb;
   longint last_progress_cycle = 0;
   int     frame_beat = 0;           // beats of the current frame already taken
   bit     in_forward_frame = 1'b0;
+  bit     frame_rejected = 1'b0;    // the frame being taken carries the reject flag
+  bit     frame_first = 1'b0;       // the frame being taken is a tile's first
+  bit     previous_rejected = 1'b0;
+  bit     previous_first = 1'b0;
+  bit     flag_change = 1'b0;       // the two frames before this one differ in their flag
+  int     rejected_frames = 0;
+  int     reject_stalls = 0;        // ingress stalls inside rejected frames
   bit     ready_seen = 1'b0;
   bit     stall_offsets [256];
   int     long_gap_left = 0;
@@ -170,7 +178,7 @@ module merge_engine_tb;
     int    egress_next;
     int    count;
 
-    folder = {"tests/cases/", test_name, "/"};
+    folder = {"tests/cases/", case_name, "/"};
     ingress_next = 0;
     egress_next = 0;
     for (int s = 0; s < segment_count; s++) begin
@@ -182,7 +190,8 @@ module merge_engine_tb;
       ingress_length[s] = ingress_next - ingress_base[s];
       ingress_next++;
 
-      $readmemh({folder, $sformatf("egress_%0d.mem", s)}, egress_mem, egress_next);
+      // expected egress of the reference model with its reject option on
+      $readmemh({folder, $sformatf("egress_reject_%0d.mem", s)}, egress_mem, egress_next);
       egress_base[s] = egress_next;
       while (egress_next < EGRESS_DEPTH - 1 && egress_mem[egress_next] !== '1) begin
         egress_next++;
@@ -358,6 +367,12 @@ module merge_engine_tb;
         end
         if (word[66]) begin
           frame_beat = 0;
+          flag_change = frame_rejected != previous_rejected && !previous_first;
+          previous_rejected = frame_rejected;
+          previous_first = frame_first;
+          frame_rejected = word[68] && !word[65];
+          frame_first = word[65];
+          rejected_frames += int'(frame_rejected);
         end
         frame_beat++;
         in_forward_frame = frame_beat < 256;
@@ -369,6 +384,7 @@ module merge_engine_tb;
     // partition stall seen inside a frame (the F1 to I change aside)
     if (ingress_tvalid && !ingress_tready && rst_core_n && ready_seen && in_forward_frame && frame_beat > 16) begin
       stall_offsets[frame_beat] = 1'b1;
+      reject_stalls += int'(frame_rejected);
     end
     ready_seen = ingress_tready;
 
@@ -378,11 +394,13 @@ module merge_engine_tb;
       switch_pending = 1'b0;
       frame_beat = 0;
       in_forward_frame = 1'b0;
+      frame_rejected = 1'b0;
+      previous_first = 1'b1;        // no flag change before the segment's second frame
     end
 
     // offer, or hold a beat that is waiting
     if (!(ingress_tvalid && !ingress_tready && rst_core_n)) begin
-      offer = ingress_enable && !bubble()
+      offer = ingress_enable && !bubble() && !reject_gap()
            && ingress_position < ingress_base[sending_segment] + ingress_length[sending_segment];
       if (offer) begin
         word = ingress_mem[ingress_position];
@@ -910,6 +928,81 @@ module merge_engine_tb;
     end
   endtask
 
+  // ALIGNMENT REJECT
+  // The core reset falls 100 beats into the last rejected frame of the first segment, while
+  // the rejected frame before it is in the accumulator, and the second segment's first beat
+  // is on the bus in the first cycle after the reset. In the second segment egress_tready is
+  // high one cycle in twelve, so that the egress FIFO fills and merged_ready falls while a
+  // tile's frame 2, which is rejected, is in the row engine. merged_ready falls only while a
+  // tile's top-left quarter leaves, so the other passes get their stalls from ingress gaps.
+  // A gap before the first beat of the frame after a rejected frame stops the partition as
+  // the flag is taken. A pass reaches the accumulator 318 cycles after the row engine (256 +
+  // L_ROW + 2 + L_FFT + L_MAG), so the accumulator takes the next pass's flag near beat 62 of
+  // the row pass after next. Where the two frames before the one being taken differ in their
+  // flag, and the earlier is not a tile's first (an inverse pass follows that one), a gap
+  // before one of beats 56 to 71, one more each time, stops the partition there.
+  int reject_gap_cycles = 0;     // idle ingress cycles of a gap, 0 for none
+  int accum_gap_beat = 56;
+  int gap_left = 0;
+  int gap_done_at = -1;
+  int gap_frame = -1;            // first ingress position of the frame that had the last late gap
+  int reject_gaps = 0;
+
+  function automatic bit reject_gap();
+    logic [71:0] word;
+    bit          wanted;
+
+    if (gap_left > 0) begin
+      gap_left--;
+      return 1'b1;
+    end
+    word = ingress_mem[ingress_position];
+    if (reject_gap_cycles == 0 || word[67] || gap_done_at == ingress_position) begin
+      return 1'b0;
+    end
+    if (word[66]) begin
+      wanted = frame_rejected;
+    end else begin
+      wanted = flag_change && frame_beat == accum_gap_beat && gap_frame != ingress_position - frame_beat;
+      if (wanted) begin
+        gap_frame = ingress_position - frame_beat;
+        accum_gap_beat = 56 + (accum_gap_beat - 55) % 16;
+      end
+    end
+    if (!wanted) begin
+      return 1'b0;
+    end
+    gap_done_at = ingress_position;
+    gap_left = reject_gap_cycles + 8 * (reject_gaps % 4) - 1;
+    reject_gaps++;
+    return 1'b1;
+  endfunction
+
+  task automatic reject_scenario();
+    int last_reject;
+
+    last_reject = -1;
+    for (int i = ingress_base[0]; i < ingress_base[0] + ingress_length[0]; i++) begin
+      if (ingress_mem[i][68:65] == 4'b1010) begin
+        last_reject = i;
+      end
+    end
+    if (last_reject < 0) begin
+      fail("reject case without a rejected frame in its first segment");
+      return;
+    end
+    while (!stop_now && ingress_position < last_reject + 100) begin
+      @(posedge clk_core);
+    end
+    core_cycles(1);
+    core_reset_fall(0.4, 1'b1);
+    core_reset_rise(0.7);
+
+    ready_mode = READY_THROTTLE;
+    throttle_period = 12;
+    reject_gap_cycles = 24;
+  endtask
+
   // THROUGHPUT
   // Cycles per tile from the spacing of blocks inside each band, one block per tile.
   // The spacing of tile starts at the ingress is printed beside it.
@@ -945,6 +1038,8 @@ module merge_engine_tb;
   // MAIN
   initial begin
     void'($value$plusargs("test=%s", test_name));
+    case_name = test_name;
+    void'($value$plusargs("case=%s", case_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", core_period_ns));
     ingress_random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
@@ -988,11 +1083,14 @@ module merge_engine_tb;
       end
       "end_of_image": begin
       end
+      "reject": begin
+        segment_count = 2;
+      end
       default: begin
         fail($sformatf("unknown test %s", test_name));
       end
     endcase
-    $display("test %s seed %0d clk_core %0.3f ns clk_isp %0.3f ns", test_name, seed, core_period_ns, isp_period_ns);
+    $display("test %s case %s seed %0d clk_core %0.3f ns clk_isp %0.3f ns", test_name, case_name, seed, core_period_ns, isp_period_ns);
 
     if (!stop_now) begin
       load_case();
@@ -1009,6 +1107,7 @@ module merge_engine_tb;
           "isp_reset": isp_reset_scenario();
           "reset_phases": reset_phase_scenario();
           "stall_sweep": stall_sweep_scenario();
+          "reject": reject_scenario();
           default: ;
         endcase
       end
@@ -1038,6 +1137,11 @@ module merge_engine_tb;
     $display("%0d blocks received, %0d completed by filler, %0d lost to ISP resets, %0d core and %0d isp resets",
              received_blocks, filler_blocks, skipped_blocks, core_resets, isp_resets);
     $display("ingress stalls seen at %0d beat positions of a frame", covered);
+    $display("%0d rejected frames taken, %0d ingress stalls inside them, %0d gaps after them",
+             rejected_frames, reject_stalls, reject_gaps);
+    if (test_name == "reject" && (reject_stalls == 0 || reject_gaps == 0)) begin
+      fail("no partition stall met a rejected frame");
+    end
     if (test_name == "workload") begin
       $display("FIGURE tile_cycles %0d", tile_cycles());
     end
diff --git a/tb/units/merge_plane_tb.sv b/tb/units/merge_plane_tb.sv
index a26b519..880caef 100644
--- a/tb/units/merge_plane_tb.sv
+++ b/tb/units/merge_plane_tb.sv
@@ -36,7 +36,7 @@ module merge_plane_tb;
     void'($value$plusargs("test=%s", test));
     void'($urandom(seed));
     $readmemh("tests/cases/units/merge_plane_feed.mem", feed_words);
-    $readmemh("tests/cases/units/merge_plane_expect.mem", expect_words);
+    $readmemh("tests/cases/units/merge_plane_expect_reject.mem", expect_words);
     first_beats = int'(feed_words[0]);
     total_beats = int'(feed_words[1]);
     first_samples = int'(expect_words[0]);
