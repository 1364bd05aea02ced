diff --git a/rtl/plane/merge_plane.sv b/rtl/plane/merge_plane.sv
index 4a7fb30..f7e628a 100644
--- a/rtl/plane/merge_plane.sv
+++ b/rtl/plane/merge_plane.sv
@@ -178,6 +178,7 @@ module merge_plane
   logic        acc_to_tail_a;
   logic        acc_to_tail_b;
   logic        acc_divide;
+  logic        acc_reject;
   logic        q_write;
   logic        q_write_pair;
   logic [7:0]  q_write_bin;
@@ -199,6 +200,7 @@ module merge_plane
     .feed_tile_start  (head[10]),
     .feed_frame_start (head[9]),
     .feed_last_tile   (head[8]),
+    .feed_reject      (head[7]),
     .feed_frames      (head[6:4]),
     .feed_power       (head[3:0]),
     .advance          (advance),
@@ -233,6 +235,7 @@ module merge_plane
     .acc_to_tail_a    (acc_to_tail_a),
     .acc_to_tail_b    (acc_to_tail_b),
     .acc_divide       (acc_divide),
+    .acc_reject       (acc_reject),
     .q_write          (q_write),
     .q_write_pair     (q_write_pair),
     .q_write_bin      (q_write_bin)
@@ -373,6 +376,7 @@ module merge_plane
     .acc_to_tail_a   (acc_to_tail_a),
     .acc_to_tail_b   (acc_to_tail_b),
     .acc_divide      (acc_divide),
+    .acc_reject      (acc_reject),
     .c_re            (c_re),
     .c_im            (c_im),
     .c_w             (c_w),
diff --git a/rtl/plane/plane_accumulator.sv b/rtl/plane/plane_accumulator.sv
index b9ceade..7b394e8 100644
--- a/rtl/plane/plane_accumulator.sv
+++ b/rtl/plane/plane_accumulator.sv
@@ -21,6 +21,7 @@ module plane_accumulator
   input  logic                        acc_to_tail_a,    // kept in a tail register instead
   input  logic                        acc_to_tail_b,
   input  logic                        acc_divide,       // last frame: new sums go to the divider
+  input  logic                        acc_reject,       // frame rejected: it adds nothing
   input  logic signed [CONTRIB_W-1:0] c_re,             // weighted bin of this slot
   input  logic signed [CONTRIB_W-1:0] c_im,
   input  logic [WEIGHT_W-1:0]         c_w,
@@ -114,18 +115,19 @@ module plane_accumulator
   end
 
   // CONTRIBUTION REGISTERS
-  // The later reject revision clears these at their inputs, which leaves the stored sums,
-  // weight and exponent as they are.
+  // A rejected frame's contribution is cleared here, at the register inputs, because the read
+  // cycle after them has no room for a gate. With a zero exponent the compare keeps the stored
+  // sums, weight and exponent.
   logic signed [CONTRIB_W-1:0] contrib_re;
   logic signed [CONTRIB_W-1:0] contrib_im;
   logic [WEIGHT_W-1:0]         contrib_w;
   logic [EXP_W-1:0]            contrib_e;
 
   always_ff @(posedge contrib_clk) begin
-    contrib_re <= c_re;
-    contrib_im <= c_im;
-    contrib_w <= c_w;
-    contrib_e <= c_e;
+    contrib_re <= acc_reject ? '0 : c_re;
+    contrib_im <= acc_reject ? '0 : c_im;
+    contrib_w <= acc_reject ? '0 : c_w;
+    contrib_e <= acc_reject ? '0 : c_e;
   end
 
   // COMPARE POINT CONTROL
diff --git a/rtl/plane/plane_feed_fifo.sv b/rtl/plane/plane_feed_fifo.sv
index 928c15e..d0a8b5c 100644
--- a/rtl/plane/plane_feed_fifo.sv
+++ b/rtl/plane/plane_feed_fifo.sv
@@ -53,8 +53,8 @@ module plane_feed_fifo (
   assign next_ready = (next_count <= 4'(DEPTH - READY_FREE));
 
   // ENTRIES
-  // The reject bits have no reader in this revision. They are kept so that the later
-  // revision can read them at the head without a new register.
+  // The reject bits are marked keep because the base revision does not read them, and both
+  // revisions must have the same registers.
   localparam int REJECT = 7;
 
   logic [23:0] entry [DEPTH];
diff --git a/rtl/plane/plane_pins.sv b/rtl/plane/plane_pins.sv
index b6f35f7..b0787e5 100644
--- a/rtl/plane/plane_pins.sv
+++ b/rtl/plane/plane_pins.sv
@@ -49,7 +49,8 @@ module plane_pins (
   );
 
   // FEED AND CONFIGURATION
-  // The reject bit has no reader yet. It is kept so that the later revision finds it here.
+  // The reject bit is marked keep because the base revision does not read it, and both
+  // revisions must have the same registers.
   (* keep *) logic reject_pin;
 
   always_ff @(posedge clk) begin
diff --git a/rtl/plane/plane_sequencer.sv b/rtl/plane/plane_sequencer.sv
index 41d2eab..b6a5e9f 100644
--- a/rtl/plane/plane_sequencer.sv
+++ b/rtl/plane/plane_sequencer.sv
@@ -17,6 +17,7 @@ module plane_sequencer #(
   input  logic       feed_tile_start,        // head of the feed buffer
   input  logic       feed_frame_start,
   input  logic       feed_last_tile,
+  input  logic       feed_reject,
   input  logic [2:0] feed_frames,
   input  logic [3:0] feed_power,
   output logic       advance,
@@ -53,6 +54,7 @@ module plane_sequencer #(
   output logic       acc_to_tail_a,
   output logic       acc_to_tail_b,
   output logic       acc_divide,
+  output logic       acc_reject,
   output logic       q_write,
   output logic       q_write_pair,
   output logic [7:0] q_write_bin
@@ -102,6 +104,8 @@ module plane_sequencer #(
   logic       tile_last;
   pass_tag_t  current_tag;
   pass_tag_t  previous_tag;
+  logic       current_reject;                // alignment reject of the current pass
+  logic       previous_reject;
   pass_tag_t  next_tag;
   logic       need_beat;
   logic       wrap;
@@ -232,6 +236,26 @@ module plane_sequencer #(
     end
   end
 
+  // ALIGNMENT REJECT
+  // The flag travels beside the pass tags rather than in them, so that the pipeline points do
+  // not each gain a flop. It is taken from the first beat of every frame, and a flag on the
+  // reference frame is dropped. A pass without a frame keeps the last flag, and the
+  // accumulator ignores its contribution anyway.
+  logic frame_head;
+
+  assign frame_head = pop && (slot == 8'd0);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      current_reject <= 1'b0;
+      previous_reject <= 1'b0;
+    end else if (wrap) begin
+      previous_reject <= current_reject;
+    end else if (frame_head) begin
+      current_reject <= feed_reject && (frame != 3'd0);
+    end
+  end
+
   // PIPELINE POINTS
   logic [7:0] qread_slot;
   logic [7:0] row_slot;
@@ -383,6 +407,16 @@ module plane_sequencer #(
   assign acc_to_tail_b = accum_frame && accum_tag.mid && (accum_slot == 8'd255);
   assign acc_divide = accum_frame && accum_tag.last;
 
+  // The accumulator is past the transpose, so its pass is the sequencer's previous one. The
+  // flag is taken when the accumulator's own pass begins, as its tag is.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      acc_reject <= 1'b0;
+    end else if (advance && (accum_slot == 8'd255)) begin
+      acc_reject <= previous_reject;
+    end
+  end
+
   // Q WRITE
   assign q_write = (qwrite_tag.kind == KIND_FRAME) && qwrite_tag.last;
   assign q_write_pair = qwrite_tag.pair;
