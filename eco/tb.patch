diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -25,6 +25,12 @@
 addresses. The east port is split into precincts at cs_precinct_start and
 compared with the model.
 
+Frames that are sent back to back have no blank lines between them, but the
+last line keeps its blanking, so the next frame starts one line period and one
+clk_vin cycle after the start of the last line. After a whole frame, that is
+in the first cycles of the flush pass. Frame starts that come earlier are the
+subject of the run early_lines (section 3.2).
+
 Every input changes 50 ps after the clock edge, because Verilator turns a
 nonblocking assignment in a process into a blocking one and would otherwise
 race with the design at the edge.
@@ -49,6 +55,7 @@
    venc_tb_axi.sv        frame-store subordinate model and the AXI manager checks
    venc_tb.sv            clocks, resets, design, port drivers, scoreboard
    venc_tb_runs.svh      the run sequences, included by venc_tb.sv
+   venc_tb_early.svh     the run early_lines (section 3.2), included by venc_tb.sv
    slack_run.mk          make targets of the long slack runs (section 2.7)
    ====================  =======================================================
 
@@ -175,11 +182,9 @@
 by the schedule margin (section 2.8), so a late beat does not break it. The
 steps that break the input rule on purpose set a reason, and an early read
 there is printed with the reason and counted apart instead of failing the
-run. They are the overflow run, whose lines come faster than LINE_CYCLES or
-are cut, and frame 1 of case resize_back in geometry, which ends without the
-blanking of its last line. In that last step the costing of the last precinct
-read the short last count word of precinct 4 before the coder had written
-it, which the model-equal output of that frame does not show. The late
+run. Only the overflow run does so, because its lines come faster than
+LINE_CYCLES or are cut. The frames that geometry sends back to back keep the
+line period (section 1), so their reads are judged. The late
 reconstruction beat of axi_faults has no reason set, so its reads are judged.
 
 In the run slack_long the monitor also logs every costed precinct in order,
@@ -668,8 +673,8 @@
                 and from words at 1.67 GHz with an idle cycle after each, so
                 that the overflow mark waits over idle cycles for the next
                 word; a short line; a short frame cut by the next frame
-                start; a frame of one line, sent right after the last line of
-                the frame before, cut by the next frame start while the last
+                start; a frame of one line, sent with no blank lines after the
+                frame before, cut by the next frame start while the last
                 precinct start of the frame before is still queued (that
                 precinct must come); each followed by a model-equal frame
    slack        slack held at +SLACK_LIMIT over flat precincts then spent on
@@ -693,6 +698,11 @@
                 rule after frame 0, LATE_RECON and no other STATUS bit
                 (sections 2.7 and 2.8); ``make slack-run`` only, not in
                 design.json
+   early_lines  line starts closer than LINE_CYCLES in a middle line, in
+                line H-1, at a frame start after line H-1 and back to back,
+                each followed by two frames at LINE_CYCLES without a reset:
+                CUT_FRAME, VALID 0, the precincts kept, and the frames after
+                the cut model-equal (section 3.2)
    ===========  ==============================================================
 
 3.1 Design-review findings
@@ -741,8 +751,82 @@
             reconstruction stream caught up two frames later       +late_bursts=2
    RF-6     a refused fetch, and a core or bridge reset right      refusal
             after it
+   RF-7     line starts closer than LINE_CYCLES cut the frame, so  early_lines
+            no precinct starts on lines that come closer
    =======  =====================================================  ==============
 
+3.2 Early line starts
+---------------------
+
+The run early_lines sends the 14 frames of case early_lines (W = 64, H = 8,
+LC = 257, LATENCY 868) as one segment, without a reset. Lines that keep the
+rule come 257.03 cycles apart, which is LC on the grid of the clk_vin period.
+In four frames line starts come early, as given in the following table, and
+two frames that keep the rule follow each of them. An early line start comes
+LC - 45 cycles after the one before, 36 cycles clear of the band from LC - 9
+to LC - 4 cycles in which the FIFO crossing can take it either way
+(Ravenna-VENC interface, section 2.2).
+
+.. table:: Steps of early_lines
+
+   ====  =====  ===============================================  ==============
+   Step  Frame  Early line starts                                Precincts kept
+   ====  =====  ===============================================  ==============
+   (a)   2      line 4                                           0
+   (b)   5      line 7, the last                                 0 to 2
+   (c)   8      the frame start of frame 9, after line 7         0 to 2
+   (d)   11     line 3, then lines 4 to 7 back to back at        0
+                281.25 MHz, 64 cycles apart
+   ====  =====  ===============================================  ==============
+
+The precincts kept are those whose rows had left the transform when the first
+early line started: pair n leaves during line 2n+2, and the last pair in the
+slot of line H. The model gives a record for each of them and an empty record
+for each precinct that the cut drops, and the run fails if the records do not
+agree with the table. A precinct that is dropped must not come. The precincts
+kept are judged by rule (section 2.1), with zero references allowed, because
+their band modes and references depend on whether their first group reaches
+tpred before the cut. Every later precinct and its write-back are compared
+with the model, whose reference and slack restart at the cut, and the headers
+of the two frames after each cut must carry no inter band and then BAND_MODE.
+The tracked slack restarts at zero with precinct 0 of the frame after the cut.
+
+STATUS is read in line 4 of the frame after each cut. It must show CUT_FRAME
+and no other bit but ZERO_REF, both are then cleared by writing 1, and VALID
+must read 0. In line 4 of the second frame after the cut STATUS must be clear
+and VALID must read all ones. At the end STATUS must be clear, and
+COEFFICIENTS and BYTES must match the precincts kept. No reason is set for
+the count-word monitor, so every read is judged. The run also fails if a line
+start that keeps the rule comes less than LC after the one before, or an early
+one more than LC - 40.
+
+The first early line of step (d) keeps part of its blanking before it. A pair
+is done only when the horizontal levels have drained, some cycles after its
+last column, and in a trial with line 3 right after the last word of line 2,
+precinct 0 of frame 11 was dropped as well.
+
+The run is not in the list of design.json. It takes about 2 s (40.4 us of
+simulated time) and was run with both monitors on the RTL of release 1.0 and
+on that RTL with the change for RF-7, which cuts the frame at an early line
+start and starts a precinct only once the count writes of the one before are
+complete. The results are given in the following table.
+
+.. table:: early_lines on the two RTL versions
+
+   ================  =============  ===================================================
+   RTL               Result         First error, and what follows with +keep_going
+   ================  =============  ===================================================
+   release 1.0       FAIL, 6        reconstruction of precinct 1 of frame 3: crc
+                     errors (165    8cd73d35, the model writes 6493d675 (frame 2 is not
+                     with           cut, and its precinct 1 is written back). No step
+                     +keep_going)   sets CUT_FRAME, VALID stays all ones, step (d)
+                                    sets FALLBACK and LATE_START, and from step (d) to
+                                    the end of the run the coder reads count words
+                                    before it writes them for the precinct before
+   with the change   PASS           none; the 48 precincts kept, those of the cut
+                                    frames included, equal the model's
+   ================  =============  ===================================================
+
 4. Running
 ==========
 
diff -ruN a/tb/venc_tb.sv b/tb/venc_tb.sv
--- a/tb/venc_tb.sv
+++ b/tb/venc_tb.sv
@@ -575,7 +575,10 @@
 
   // One frame. A line shorter than the case is cut there by the next line
   // start, and a frame of fewer lines is cut by the next frame start. With
-  // back_to_back the last line has no blanking and no blank lines follow.
+  // back_to_back no blank lines follow, and the next frame starts where line
+  // H would have started, at the flush pass. The last line keeps its
+  // blanking, because a frame start closer than LINE_CYCLES after it cuts
+  // the frame.
   task automatic send_frame(input venc_case c, input int frame, input int lines = -1,
                             input int short_line = -1, input int short_words = 0,
                             input bit aligned = 0, input bit back_to_back = 0);
@@ -588,11 +591,9 @@
     /* verilator unroll_disable */
     for (int y = 0; y < height && !video_stop; y++) begin
       int words;
-      int slots;
       words = (y == short_line) ? short_words : c.active_words;
-      slots = (back_to_back && y == height - 1) ? c.active_words : c.active_words + c.blanking_words;
       /* verilator unroll_disable */
-      for (int w = 0; w < slots && !video_stop; w++) begin
+      for (int w = 0; w < c.active_words + c.blanking_words && !video_stop; w++) begin
         if (w < words)
           video_word_out(c, frame, y, w);
         else
@@ -1808,6 +1809,7 @@
   endtask
 
   `include "venc_tb_runs.svh"
+  `include "venc_tb_early.svh"
 
   // ==========================================================================
   // Run selection
@@ -1841,6 +1843,7 @@
       "slack_long":  run_slack_long();
       "refusal":     run_refusal();
       "buffer_full": run_buffer_full();
+      "early_lines": run_early_lines();
       default: begin
         clocks_started = 1;
         fail($sformatf("no run named %s", test_name));
diff -ruN a/tb/venc_tb_early.svh b/tb/venc_tb_early.svh
--- a/tb/venc_tb_early.svh
+++ b/tb/venc_tb_early.svh
@@ -0,0 +1,262 @@
+// ============================================================================
+// venc_tb_early.svh    Early line starts and the frames they cut
+// ============================================================================
+
+  // ==========================================================================
+  // early_lines: line starts closer than LINE_CYCLES cut the frame (RF-7)
+  // ==========================================================================
+  // A step sends the lines first to last of its frame early, each LC - 40
+  // cycles or less after the line before. A first line of H stands for the
+  // frame start that follows the last line. A fast step sends the lines
+  // after its first back to back at the highest clk_vin rate, 64 cycles
+  // apart at W = 64.
+  //
+  // The first early line keeps some blanking before it. A pair is done only
+  // some cycles after its last column, when the horizontal levels have
+  // drained, and a cut right after the last word of line 2n+2 drops pair n.
+  typedef struct {
+    int    frame;
+    int    first;
+    int    last;
+    bit    fast;
+    string name;
+  } early_step_t;
+
+  localparam int  EARLY_MARGIN   = 40;
+  localparam real FAST_VIN_NS    = 3.556;
+
+  early_step_t early_steps [$];
+  int          early_slots     = 0;
+  realtime     last_line_time  = -1.0;
+  real         legal_least     = 1.0e9;
+  real         early_most      = 0.0;
+  int          early_starts    = 0;
+  int          legal_starts    = 0;
+
+  function automatic int early_step(input int frame);
+    foreach (early_steps[i])
+      if (early_steps[i].frame == frame)
+        return i;
+    return -1;
+  endfunction
+
+  // The precincts whose rows had left the transform when the first early
+  // line started: pair n leaves during line 2n+2, the last pair in the slot
+  // of line H.
+  function automatic int early_kept(input early_step_t step);
+    return (step.first - 1) / 2;
+  endfunction
+
+  // The steps, and the records of the case against them. The model keeps
+  // an empty record for every precinct that a cut drops.
+  function automatic void early_plan(input venc_case c);
+    early_steps.delete();
+    early_steps.push_back('{frame: 2, first: 4, last: 4, fast: 0, name: "(a) middle line 4"});
+    early_steps.push_back('{frame: 5, first: c.height - 1, last: c.height - 1, fast: 0,
+                            name: "(b) last line H-1"});
+    early_steps.push_back('{frame: 8, first: c.height, last: c.height, fast: 0,
+                            name: "(c) frame start after line H-1"});
+    early_steps.push_back('{frame: 11, first: 3, last: c.height - 1, fast: 1,
+                            name: "(d) lines 3 to H-1 back to back"});
+    early_slots = int'($floor(real'(c.line_cycles - EARLY_MARGIN) * core_period / vin_period));
+
+    foreach (early_steps[i]) begin
+      int kept;
+      int entry;
+      kept = early_kept(early_steps[i]);
+      /* verilator unroll_disable */
+      for (int n = 0; n < c.precincts(); n++) begin
+        entry = c.record(early_steps[i].frame, n);
+        if (entry < 0 || (c.record_words[entry] != 0) != (n < kept))
+          fail($sformatf("case %s does not cut frame %0d after %0d precincts, as step %s does", c.name,
+                         early_steps[i].frame, kept, early_steps[i].name));
+      end
+    end
+  endfunction
+
+  // Spacing of each line start from the one before, in clk_core cycles of
+  // real time at the west port
+  function automatic void line_start_spacing(input bit early);
+    real spacing;
+    if (last_line_time >= 0.0) begin
+      spacing = ($realtime - last_line_time) / core_period;
+      if (early) begin
+        early_starts++;
+        early_most = (spacing > early_most) ? spacing : early_most;
+      end else begin
+        legal_starts++;
+        legal_least = (spacing < legal_least) ? spacing : legal_least;
+      end
+    end
+    last_line_time = $realtime;
+  endfunction
+
+  // ==========================================================================
+  // Video
+  // ==========================================================================
+  task automatic send_early_frame(input venc_case c, input int frame, input bit early_start);
+    int  step;
+    real normal;
+    step   = early_step(frame);
+    normal = real'(c.vin_period_ps) / 1000.0;
+    /* verilator unroll_disable */
+    for (int y = 0; y < c.height; y++) begin
+      bit early;
+      bit next_early;
+      bit burst;
+      int idle;
+      early      = (y == 0 && early_start)
+                   || (step >= 0 && y >= early_steps[step].first && y <= early_steps[step].last);
+      next_early = step >= 0 && y + 1 >= early_steps[step].first && y + 1 <= early_steps[step].last;
+      burst      = step >= 0 && early_steps[step].fast && y >= early_steps[step].first
+                   && y <= early_steps[step].last;
+      set_vin_period(burst ? FAST_VIN_NS : normal);
+      if (burst && next_early)
+        idle = 0;
+      else if (next_early)
+        idle = early_slots - c.active_words;
+      else
+        idle = c.blanking_words;
+
+      /* verilator unroll_disable */
+      for (int w = 0; w < c.active_words; w++) begin
+        if (w == 0)
+          line_start_spacing(early);
+        video_word_out(c, frame, y, w);
+        @(posedge clk_vin);
+      end
+      video_idle();
+
+      // After the last line of a burst the input rests for a whole line at
+      // the case rate, so the next start keeps the line period.
+      if (burst && !next_early) begin
+        set_vin_period(normal);
+        idle = c.active_words + c.blanking_words;
+      end
+      repeat (idle) @(posedge clk_vin);
+    end
+
+    if (step < 0 || early_steps[step].last != c.height)
+      repeat (c.vblank_lines * (c.active_words + c.blanking_words)) @(posedge clk_vin);
+  endtask
+
+  task automatic send_early_video(input venc_case c);
+    int step;
+    video_busy = 1;
+    @(posedge clk_vin);
+    /* verilator unroll_disable */
+    for (int f = 0; f < c.frames; f++) begin
+      step = early_step(f - 1);
+      send_early_frame(c, f, step >= 0 && early_steps[step].first == c.height);
+    end
+    video_idle();
+    video_busy = 0;
+  endtask
+
+  // ==========================================================================
+  // Checks
+  // ==========================================================================
+  // The budget rule and the SLACK register are judged against the slack of
+  // the east port, which starts again at zero with the first precinct of
+  // the frame after a cut.
+  task automatic restart_slack(input int frame);
+    while (!(precinct_open && precinct_expect != null && precinct_expect.frame == frame
+             && precinct_expect.index == 0))
+      @(posedge clk_core);
+    $display("tracked slack %0d set to 0 at precinct 0 of frame %0d, the first after the cut", slack_tracked,
+             frame);
+    slack_tracked = 0;
+  endtask
+
+  // STATUS is read in line 4 of the frame after the cut and of the one after
+  // that, and is cleared in between by writing 1 to the bits that the cut
+  // may set. A kept precinct whose first group reaches tpred after the cut
+  // finds the reference invalid and the prediction stream flushed, so
+  // ZERO_REF may come with CUT_FRAME.
+  task automatic judge_cut(input venc_case c, input early_step_t step);
+    logic [31:0] value;
+    logic [9:0]  allowed;
+    allowed = 10'((1 << CUT_FRAME) | (1 << ZERO_REF));
+    wait_line(step.frame + 1, 4);
+    reg_read(STATUS, value);
+    $display("step %s: STATUS %h in frame %0d", step.name, value, step.frame + 1);
+    if (!value[CUT_FRAME] || (value[9:0] & ~allowed) != 0)
+      fail($sformatf("in frame %0d, after step %s: STATUS %h, expected CUT_FRAME set and no bit but ZERO_REF beside it",
+                     step.frame + 1, step.name, value));
+    reg_write(STATUS, 32'(allowed));
+    reg_expect(VALID, 32'h0, 32'hFFFFFFFF, $sformatf("in frame %0d, after step %s", step.frame + 1, step.name));
+
+    wait_line(step.frame + 2, 4);
+    status_expect(10'h000, 10'h3FF, $sformatf("in frame %0d, the second after step %s, with lines LC apart",
+                                              step.frame + 2, step.name));
+    reg_expect(VALID, 32'hFFFFFF, 32'hFFFFFFFF, $sformatf("in frame %0d, the second after step %s",
+                                                          step.frame + 2, step.name));
+  endtask
+
+  task automatic run_early_lines();
+    venc_case c;
+    int kept_precincts;
+    logic [31:0] value;
+    c = load_case("early_lines");
+    start_run(c, 200000.0);
+    early_plan(c);
+    program_case(c);
+    wait_config(20);
+
+    // Expected precincts and header modes. The precincts that a cut keeps
+    // are judged by rule, because their modes and references depend on when
+    // their groups reach tpred. From the frame after the cut on the output
+    // is the model's.
+    begin_segment(c);
+    kept_precincts = 0;
+    /* verilator unroll_disable */
+    for (int f = 0; f < c.frames; f++) begin
+      int step;
+      int last;
+      step = early_step(f);
+      last = (step >= 0) ? early_kept(early_steps[step]) - 1 : c.precincts() - 1;
+      if (last >= 0)
+        expect_frame(c, f, 1, 0, 0, last);
+      kept_precincts += last + 1;
+      if (step >= 0) begin
+        frame_rules(f, 1, 0, 24'(c.band_mode));
+        frame_modes(c, f + 1, 24'h0);
+        frame_modes(c, f + 2, 24'(c.band_mode));
+      end
+    end
+
+    fork
+      send_early_video(c);
+    join_none
+    foreach (early_steps[i]) begin
+      automatic int frame = early_steps[i].frame + 1;
+      fork
+        restart_slack(frame);
+      join_none
+    end
+    foreach (early_steps[i]) begin
+      $display("step %s: frame %0d, %0d precincts kept", early_steps[i].name, early_steps[i].frame,
+               early_kept(early_steps[i]));
+      judge_cut(c, early_steps[i]);
+    end
+    wait_video();
+    end_segment();
+
+    // Stimulus
+    $display("line starts: %0d legal at least %.1f cycles apart, %0d early at most %.1f cycles apart (LC %0d)",
+             legal_starts, legal_least, early_starts, early_most, c.line_cycles);
+    if (legal_least < real'(c.line_cycles))
+      fail($sformatf("a legal line start came %.1f cycles after the one before, less than LC", legal_least));
+    if (early_most > real'(c.line_cycles - EARLY_MARGIN) || early_starts == 0)
+      fail($sformatf("an early line start came %.1f cycles after the one before, more than LC - %0d",
+                     early_most, EARLY_MARGIN));
+
+    status_expect(10'h000, 10'h3FF, "after the frames that follow the last step");
+    reg_read(COEFFICIENTS, value);
+    if (value != 32'(kept_precincts * 4 * c.groups()) || longint'(value) != positions_coded)
+      fail($sformatf("COEFFICIENTS reads %0d, %0d precincts of %0d positions were kept and %0d positions sent",
+                     value, kept_precincts, 4 * c.groups(), positions_coded));
+    reg_read(BYTES, value);
+    if (longint'(value) != bytes_seen)
+      fail($sformatf("BYTES reads %0d, the east port carried %0d bytes", value, bytes_seen));
+  endtask
diff -ruN a/tb/venc_tb_runs.svh b/tb/venc_tb_runs.svh
--- a/tb/venc_tb_runs.svh
+++ b/tb/venc_tb_runs.svh
@@ -973,11 +973,11 @@
     changed_frames(moved, unpredicted, "PRED_EN 0");
     changed_frames(unpredicted, predicted, "PRED_EN 1");
 
-    // 1,088 pixels take column counts past 1,023. Frame 1 ends without
-    // blanking, the registers of case back are written during its line 2,
-    // and a frame of case back follows at once. That frame starts in the
-    // flush pass of frame 1 with another width, so it is skipped, and the
-    // last precinct of frame 1 must keep the configuration of its own frame.
+    // 1,088 pixels take column counts past 1,023. The registers of case back
+    // are written during line 2 of frame 1, and a frame of case back follows
+    // it with no blank lines between. That frame starts in the flush pass of
+    // frame 1 with another width, so it is skipped, and the last precinct of
+    // frame 1 must keep the configuration of its own frame.
     write_changes(predicted, broad);
     follow_case(predicted, broad);
     set_vin_period(real'(broad.vin_period_ps) / 1000.0);
@@ -994,35 +994,26 @@
     send_frame(back, 0);
     video_busy = 0;
 
-    // Back to 128 pixels. Frame 1 ends without blanking, so frame 2 starts
-    // in the flush pass of frame 1, whose last precinct still takes its
-    // prediction beats then.
+    // Back to 128 pixels. Frame 2 follows frame 1 with no blank lines, so it
+    // starts in the flush pass of frame 1, whose last precinct still takes
+    // its prediction beats then.
     follow_case(broad, back);
     set_vin_period(real'(back.vin_period_ps) / 1000.0);
     expect_changed(back, "width");
     video_busy = 1;
     send_frame(back, 0);
-    count_order_waiver = "frame 2 starts in the blanking of the last line of frame 1";
     send_frame(back, 1, -1, -1, 0, 0, 1);
 
-    // Frame 2 keeps the blanking of its last line but has no blank lines, and
-    // FRAME_HEIGHT, FS_BASE and BAND_MODE of case resize_flush are written
-    // during it. The first frame of resize_flush starts where line H would
-    // have started, in the flush pass of frame 2 and with the same width, so
-    // it is encoded, while the last precinct of frame 2 must still be coded,
-    // predicted and written back with the values of its own frame. Write
-    // bursts are matched to either frame store from then on.
+    // Frame 2 has no blank lines after it either, and FRAME_HEIGHT, FS_BASE
+    // and BAND_MODE of case resize_flush are written during it. The first
+    // frame of resize_flush starts in the flush pass of frame 2 and with the
+    // same width, so it is encoded, while the last precinct of frame 2 must
+    // still be coded, predicted and written back with the values of its own
+    // frame. Write bursts are matched to either frame store from then on.
     fork
-      begin
-        int blank_lines;
-        blank_lines = back.vblank_lines;
-        back.vblank_lines = 0;
-        send_frame(back, 2);
-        back.vblank_lines = blank_lines;
-      end
+      send_frame(back, 2, -1, -1, 0, 0, 1);
       begin
         wait_line(2, 2);
-        count_order_waiver = "";
         write_changes(back, flushed);
       end
     join
@@ -1127,10 +1118,10 @@
     status_expect(10'(1 << CUT_FRAME), 10'(1 << FIFO_OVERFLOW), "after the short frame");
     clear_status();
 
-    // Frame 1 ends without blanking, and frame 2 of one line is cut by the
-    // next frame start while the start of the last precinct of frame 1 is
-    // still queued. That start belongs to the frame before the cut and must
-    // stay. Frame 3 is cut in its line 1, so the next segment starts clean.
+    // Frame 2 of one line follows frame 1 with no blank lines and is cut by the
+    // next frame start while the start of the last precinct of frame 1 is still
+    // queued. That start belongs to the frame before the cut and must stay.
+    // Frame 3 is cut in its line 1, so the next segment starts clean.
     begin_segment(c);
     expect_frame(c, 0);
     expect_frame(c, 1);
