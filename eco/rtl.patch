--- a/rtl/coder.v
+++ b/rtl/coder.v
@@ -205,8 +205,9 @@
     // The coder is busy from a launch until the precinct's last word is out
     // and its last written-back beat has been placed.
     wire producer_idle;
+    wire counts_written;
 
-    assign launch = !busy && producer_idle && head_valid && head_started;
+    assign launch = !busy && producer_idle && counts_written && head_valid && head_started;
 
     always @(posedge clk) begin
         if (reset) begin
@@ -410,7 +411,8 @@
         .previous_count      (previous_count),
         .count_valid         (count_valid),
         .count_last          (count_last),
-        .count_value         (count_value)
+        .count_value         (count_value),
+        .counts_written      (counts_written)
     );
 
     // ------------------------------------------------------------------------
--- a/rtl/coder_counts.v
+++ b/rtl/coder_counts.v
@@ -28,7 +28,8 @@
 
     input  wire        count_valid,
     input  wire        count_last,
-    input  wire [3:0]  count_value
+    input  wire [3:0]  count_value,
+    output wire        counts_written
 );
 
     // rate_cost serves at most one read and one write in 32 cycles
@@ -238,6 +239,11 @@
     wire first_holds  = (queued != 2'd0) && (first_address == next_address);
     wire second_holds = (queued == 2'd2) && (second_address == next_address);
 
+    // The next precinct launches only after every count word of the one
+    // before has been written, so that the queue starts each precinct empty
+    // however closely the starts follow each other.
+    assign counts_written = gathered && (queued == 2'd0);
+
     assign written = !first_holds && !second_holds
                   && (!fetching_ahead || gathered || (next_address < gather_address));
 
--- a/rtl/dwt_vert.v
+++ b/rtl/dwt_vert.v
@@ -124,11 +124,16 @@
 
     reg        flush_active;
     reg        width_same;
+    reg [15:0] flush_wait;
+
+    // flush_wait counts down one line period from each line start. A line
+    // start while eight or more cycles of it are left comes too early.
+    wire line_early = (flush_wait[15:3] != 13'd0);
 
-    // Cut: a frame or line start before the frame or line is complete, or
-    // a column that follows lost words
+    // Cut: a frame or line start before the frame or line is complete, a
+    // line start too early, or a column that follows lost words
     wire cut_frame = in_frame & (track_frame_start | track_error
-                               | (track_line_start & ~line_complete));
+                               | (track_line_start & (~line_complete | line_early)));
 
     // A frame that starts during the flush pass of the previous one must
     // have its width, because the flush shares the read-data register with
@@ -150,7 +155,7 @@
     wire start_frame       = track_frame_start & frame_allowed;
     wire reject_frame      = track_frame_start & cfg_enable & config_loaded & ~latency_legal;
 
-    wire start_line    = in_frame & line_complete & track_line_start
+    wire start_line    = in_frame & line_complete & track_line_start & ~line_early
                        & ~track_frame_start & ~track_error;
     wire continue_line = in_frame & ~line_complete & track_valid
                        & ~track_line_start & ~track_frame_start & ~track_error;
@@ -177,7 +182,6 @@
 
     wire [1:0] kind_now       = start_frame ? KIND_FIRST : (start_line ? kind_next : line_kind);
     wire       first_pair_now = start_line ? (line_next == 12'd2) : line_first_pair;
-    wire       last_line_start = start_line & (kind_next == KIND_LAST);
     wire       last_line_end   = last_column & (line_kind == KIND_LAST);
 
     // t0 of pair n: the first column of line 2n
@@ -250,7 +254,6 @@
     // of line 0 trails the flush read of the same word by at least eight
     // cycles.
     reg        flush_pending;
-    reg [15:0] flush_wait;
     reg [11:0] flush_column;
     reg [2:0]  flush_slot;
     reg [9:0]  flush_word;
@@ -259,7 +262,14 @@
     wire next_frame_start = stage_valid[3] & stage_column[3][21];
     wire flush_due        = (flush_wait[15:1] == 15'd0);
     wire flush_ready      = flush_pending | last_line_end;
-    wire flush_start      = flush_ready & (flush_due | next_frame_start);
+    // The frame start is seen here a cycle ahead of stage 4, while flush_wait
+    // is one higher, so the compare is one higher too.
+    wire frame_early      = (flush_wait[15:4] != 12'd0) | (flush_wait[3] & (flush_wait[2:0] != 3'd0));
+    wire flush_start      = flush_ready & (flush_due | (next_frame_start & ~frame_early));
+
+    // A frame start too early after line H-1 cuts the frame before: its
+    // last pair is dropped with the flush pass, and the new frame starts.
+    wire flush_cut        = flush_ready & next_frame_start & frame_early;
     wire flush_read       = flush_active & (flush_slot == 3'd0);
     wire flush_first      = flush_column == 12'd0;
     wire flush_last       = flush_column == frame_last_column;
@@ -269,12 +279,12 @@
             flush_wait    <= 16'd0;
             flush_pending <= 1'b0;
         end else begin
-            if (last_line_start) begin
+            if (line_begin) begin
                 flush_wait <= cfg_line_cycles;
             end else if (~flush_due) begin
                 flush_wait <= flush_wait - 16'd1;
             end
-            flush_pending <= flush_ready & ~flush_start;
+            flush_pending <= flush_ready & ~flush_start & ~flush_cut;
         end
     end
 
@@ -702,13 +712,13 @@
             pair_start_pending     <= pair_start_now;
             line_pair_start        <= pair_start_pending;
             pair_abort             <= cut_frame & normal_open;
-            start_abort            <= cut_frame;
-            event_cut_frame        <= cut_frame;
+            start_abort            <= cut_frame | flush_cut;
+            event_cut_frame        <= cut_frame | flush_cut;
             event_latency_rejected <= reject_frame;
         end
         pair_start_pending_index <= pair_start_now_index;
         pair_start_index         <= pair_start_pending_index;
-        if (cut_frame) begin
+        if (cut_frame | flush_cut) begin
             start_abort_index <= pairs_done;
         end
     end
