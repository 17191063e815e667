// ============================================================================
// venc_tb_edge.svh    Video resets at the first word of a frame
// ============================================================================

  // ==========================================================================
  // Frame starts and precinct start times
  // ==========================================================================
  // Every precinct start must come LATENCY after its t0. The distance from
  // the west port's line start to the first east word is taken from the
  // first precinct of the segment, and the FIFO crossing may move it by
  // EDGE_TOLERANCE cycles.
  localparam int EDGE_TOLERANCE = 3;

  typedef struct {
    int frame;
    int index;
    int latency;
  } edge_start_t;

  bit          edge_watch        = 0;
  realtime     edge_frame_times [$];
  longint      edge_line_cycles [longint];
  int          edge_line         = 0;
  edge_start_t edge_starts [$];
  bit          edge_offset_known = 0;
  int          edge_offset       = 0;
  int          edge_spread_low   = 0;
  int          edge_spread_high  = 0;
  logic [31:0] edge_owed [$];
  bit          edge_write_held   = 0;

  function automatic void clear_edge();
    edge_watch        = 0;
    edge_frame_times.delete();
    edge_line_cycles.delete();
    edge_line         = 0;
    edge_starts.delete();
    edge_offset_known = 0;
    edge_offset       = 0;
    edge_spread_low   = 0;
    edge_spread_high  = 0;
    edge_owed.delete();
    edge_write_held   = 0;
  endfunction

  always @(posedge clk_vin)
    if (edge_watch && vin_valid === 1'b1 && vin_line_start === 1'b1) begin
      if (vin_frame_start === 1'b1) begin
        edge_frame_times.push_back($realtime);
        edge_line = 0;
      end else
        edge_line++;
      edge_line_cycles[longint'(edge_frame_times.size() - 1) * 4096 + edge_line] = core_cycle;
    end

  always @(posedge clk_core)
    if (edge_watch && rst_core_n && cs_valid === 1'b1 && cs_precinct_start === 1'b1) begin
      if (edge_starts.size() == 0)
        fail($sformatf("precinct %0d started after every expected start", cs_data[127:116]));
      else begin
        edge_start_t start;
        longint line;
        int offset;
        start = edge_starts.pop_front();
        line  = longint'(start.frame) * 4096 + 2 * start.index;
        offset = int'(core_cycle - edge_line_cycles[line]) - start.latency;
        if (!edge_offset_known) begin
          edge_offset_known = 1;
          edge_offset = offset;
          $display("precinct %0d of frame %0d starts %0d cycles after line %0d starts plus LATENCY", start.index,
                   start.frame, offset, 2 * start.index);
        end
        offset -= edge_offset;
        edge_spread_low  = (offset < edge_spread_low) ? offset : edge_spread_low;
        edge_spread_high = (offset > edge_spread_high) ? offset : edge_spread_high;
        if (offset < -EDGE_TOLERANCE || offset > EDGE_TOLERANCE)
          fail($sformatf("precinct %0d of frame %0d (header index %0d) starts %0d cycles off its start time t0 + LATENCY",
                         start.index, start.frame, cs_data[127:116], offset));
      end
    end

  // ==========================================================================
  // Reconstruction reads and write-back of one address
  // ==========================================================================
  // A write burst may not be issued while a reconstruction read (ID 1) of
  // its address is requested or owed.
  always @(posedge clk_core) begin
    if (!edge_watch || !rst_core_n || !axi_aresetn) begin
      edge_owed.delete();
      edge_write_held = 0;
    end else begin
      if (axi_awvalid === 1'b1 && !edge_write_held) begin
        bit owed;
        owed = axi_arvalid === 1'b1 && axi_arid == 2'd1 && axi_araddr == axi_awaddr;
        foreach (edge_owed[i])
          if (edge_owed[i] == axi_awaddr)
            owed = 1;
        if (owed)
          fail($sformatf("write burst to %h issued while the reconstruction read (ID 1) of that address is owed",
                         axi_awaddr));
      end
      edge_write_held = axi_awvalid === 1'b1 && axi_awready !== 1'b1;
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1 && axi_arid == 2'd1)
        edge_owed.push_back(axi_araddr);
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1 && axi_rlast === 1'b1 && axi_rid == 2'd1
          && edge_owed.size() > 0)
        void'(edge_owed.pop_front());
    end
  end

  // ==========================================================================
  // vin_reset_edge: rst_vin_n at the first word of a frame
  // ==========================================================================
  // The offset is in clk_core cycles from the clk_vin edge that writes the
  // first word of the frame, negative before it. Frame starts come one
  // frame period apart, so that edge is known a frame ahead.
  task automatic edge_reset(input int frame, input real offset);
    realtime writes;
    realtime falls;
    while (edge_frame_times.size() < frame)
      @(posedge clk_vin);
    writes = 2 * edge_frame_times[frame - 1] - edge_frame_times[frame - 2];
    falls  = writes + offset * core_period;
    if (falls <= $realtime)
      fail($sformatf("stimulus: the reset %0.2f cycles from frame %0d's first word is already past", offset, frame));
    else
      #(falls - $realtime);
    rst_vin_n <= 0;
    repeat (vin_reset_cycles) @(posedge clk_vin);
    rst_vin_n <= #(SKEW) 1;
    while (edge_frame_times.size() <= frame)
      @(posedge clk_vin);
    $display("rst_vin_n fell %0.2f clk_core cycles from the clk_vin edge of frame %0d's first word", offset, frame);
    if (edge_frame_times[frame] - writes > 0.001 || writes - edge_frame_times[frame] > 0.001)
      fail($sformatf("stimulus: frame %0d's first word was written at %0.3f ns, not at %0.3f ns", frame,
                     edge_frame_times[frame], writes));
  endtask

  // Once CUT_FRAME shows the cut, the frames after it are the model's, the
  // first intra and with zero slack.
  function automatic void edge_model_after(input venc_case c, input int frame);
    foreach (expected[i])
      if (expected[i].frame > frame) begin
        expected[i].exact       = 1;
        expected[i].check_recon = 1;
        expected[i].modes_exact = 1;
        expected[i].zero_ref    = 0;
        expected[i].modes_known = 1;
        expected[i].modes       = (expected[i].frame == frame + 1) ? 24'h0 : 24'(c.band_mode);
      end
  endfunction

  // Frames go back to back through the reset at `frame`. The frame before
  // it is whole and model-equal. Its last precinct is judged by rule, since
  // the cut clears the reference flags and groups that reach temporal
  // prediction after it take a zero reference. The frames after the reset
  // are judged by rule until STATUS tells whether the reset cut the frame
  // or came before it.
  //
  // With raise set, the frame at the reset takes LATENCY + 64, is sent as
  // one line, and LATENCY is written back before the next frame starts,
  // while the last precinct of the frame before still waits for its start
  // time.
  // With stall set, the frame at the reset sends only that many words, and
  // the port stays idle until two frame periods after its start. The starts
  // of the pairs whose rows the stall holds fire before the reset cuts
  // them, and the frame before stays model-equal to its last precinct. The
  // precincts below kept had left the transform and are judged by rule.
  // The configuration is kept through a core reset, so a segment that
  // repeats the case before only resets the core.
  task automatic edge_segment(input venc_case c, input int frame, input real offset, input venc_case earlier,
                              input bit raise = 0, input int stall = 0, input int kept = 0);
    logic [31:0] value;
    int last;
    if (earlier != c)
      program_case(c);
    if (earlier == null)
      wait_config(20);
    else
      core_reset_between_segments();
    setup_clocks(c);
    clear_edge();
    last = c.precincts() - 1;

    // Expected precincts and start times
    begin_segment(c);
    /* verilator unroll_disable */
    for (int f = 0; f < c.frames; f++) begin
      if (f == frame) begin
        if (kept > 0) begin
          expect_frame(c, f, 0, 0, 0, kept - 1);
          frame_rules(f, 0, 0, 24'(c.band_mode));
          /* verilator unroll_disable */
          for (int n = 0; n < kept; n++)
            edge_starts.push_back('{frame: f, index: n, latency: c.latency});
        end
        continue;
      end
      expect_frame(c, f);
      frame_modes(c, f, f == 0 ? 24'h0 : 24'(c.band_mode));
      if (f > frame)
        frame_rules(f, 0, 0, 24'(c.band_mode));
      /* verilator unroll_disable */
      for (int n = 0; n <= last; n++)
        edge_starts.push_back('{frame: f, index: n, latency: c.latency});
    end
    foreach (expected[i])
      if (stall == 0 && expected[i].frame == frame - 1 && expected[i].index == last) begin
        expected[i].exact       = 0;
        expected[i].zero_ref    = 1;
        expected[i].modes_exact = 0;
        expected[i].modes_known = 0;
        expected[i].modes       = 24'(c.band_mode);
        expected[i].check_recon = 0;
      end

    // Video
    edge_watch = 1;
    video_restart();
    video_busy = 1;
    fork
      begin
        send_frame(c, 0, -1, -1, 0, 0, 1);
        /* verilator unroll_disable */
        for (int f = 1; f < c.frames; f++)
          if (stall > 0 && f == frame) begin
            int lines;
            lines = (stall + c.active_words - 1) / c.active_words;
            if (stall % c.active_words == 0)
              send_frame(c, f, lines, -1, 0, 1, 1);
            else
              send_frame(c, f, lines, lines - 1, stall % c.active_words, 1, 1);
            repeat ((2 * c.height - lines) * (c.active_words + c.blanking_words)) begin
              video_idle();
              @(posedge clk_vin);
            end
          end else
            send_frame(c, f, (raise && f == frame) ? 1 : -1, -1, 0, 1, 1);
        video_busy = 0;
      end
    join_none

    if (raise) begin
      wait_line(frame - 1, 1);
      reg_write(LATENCY, 32'(c.latency + 64));
    end
    edge_reset(frame, offset);
    if (raise) begin
      reg_write(LATENCY, 32'(c.latency));
      $display("LATENCY written back %0.1f ns after frame %0d's first word", $realtime - edge_frame_times[frame],
               frame);
      if (edge_frame_times.size() > frame + 1)
        fail($sformatf("stimulus: LATENCY was written back after frame %0d started", frame + 1));
    end
    repeat (32) @(posedge clk_vin);
    reg_read(STATUS, value);
    if (value[CUT_FRAME]) begin
      $display("frame %0d was cut, so the frames after it are compared with the model", frame);
      edge_model_after(c, frame);
      fork
        restart_slack(frame + 1);
      join_none
    end else
      $display("frame %0d was never seen, so the frames after it are judged by rule", frame);

    wait_video();
    end_segment();
    if (edge_starts.size() > 0)
      fail($sformatf("precinct %0d of frame %0d and %0d more never started", edge_starts[0].index,
                     edge_starts[0].frame, edge_starts.size() - 1));
    $display("precinct starts from %0d to %0d cycles off t0 + LATENCY", edge_spread_low, edge_spread_high);
    status_expect(10'h000, 10'h3FF & ~10'((1 << CUT_FRAME) | (1 << ZERO_REF)),
                  $sformatf("after the video reset %0.2f cycles from frame %0d's first word", offset, frame));
    clear_status();
    edge_watch = 0;
  endtask

  task automatic run_vin_reset_edge();
    venc_case wide;
    venc_case narrow;
    real      placements [$];
    wide   = load_case("vin_edge_a");
    narrow = load_case("vin_edge_b");
    start_run(wide, 400000.0);
    axi.read_latency_min  = 1;
    axi.read_latency_max  = 4;
    axi.write_latency_min = 4;
    axi.write_latency_max = 11;

    edge_segment(wide, 3, 3.7, null);
    placements = '{3.3, -16.0, -0.5, 0.5, 2.5, 4.5, 40.0};
    edge_segment(narrow, 2, placements[0], wide);
    /* verilator unroll_disable */
    for (int i = 1; i < placements.size(); i++)
      edge_segment(narrow, 2, placements[i], narrow);
    placements = '{2.5, 4.5, 40.0};
    /* verilator unroll_disable */
    for (int i = 0; i < placements.size(); i++)
      edge_segment(narrow, 2, placements[i], narrow, 1);
    edge_segment(narrow, 2, 1100.0, narrow, 0, 32);
    edge_segment(narrow, 2, 2350.0, narrow, 0, 68, 1);
  endtask
