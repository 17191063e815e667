// ============================================================================
// venc_tb_cut.svh    Frame starts that cut a frame and lower its rate
// ============================================================================

  // ==========================================================================
  // Steps
  // ==========================================================================
  // Frame `cut` takes the raised LINE_CYCLES and LATENCY of its step and is
  // cut by the next frame start, which takes the case's LINE_CYCLES and the
  // lowered LATENCY. The frame sends `lines` lines, the last of them
  // `short_words` long, and the next frame starts `slots` clk_vin cycles
  // after its first word (0 for whole lines). `kept` precincts of it are
  // coded. At that frame start the start time of precinct `kept` has passed
  // when `fired` is set, precinct `waits` has not started and precinct
  // `ends` has sent its last word (keys of cut_key, -1 for none).
  typedef struct {
    string  name;
    int     cut;
    int     lines;
    int     short_words;
    int     slots;
    int     line_cycles;
    int     latency;
    int     lowered;
    int     kept;
    bit     rejected;
    bit     fired;
    longint waits;
    longint ends;
  } cut_step_t;

  cut_step_t cut_steps [$];
  bit        cut_watch = 0;
  longint    cut_first [longint];
  longint    cut_last [longint];
  int        cut_words [longint];
  longint    cut_start [int];
  int        cut_fresh [$];
  int        cut_cycles_now  = 0;
  int        cut_latency_now = 0;

  function automatic void clear_cut();
    cut_steps.delete();
    cut_watch = 0;
    cut_first.delete();
    cut_last.delete();
    cut_words.delete();
    cut_start.delete();
    cut_fresh.delete();
    cut_cycles_now  = 0;
    cut_latency_now = 0;
  endfunction

  function automatic longint cut_key(input int frame, input int index);
    return longint'(frame) * 4096 + index;
  endfunction

  function automatic int cut_step_of(input int frame);
    foreach (cut_steps[i])
      if (cut_steps[i].cut == frame)
        return i;
    return -1;
  endfunction

  // LATENCY of a frame: that of its own step when it is cut, otherwise the
  // lowered value of the last step before it
  function automatic int cut_frame_latency(input venc_case c, input int frame);
    int latency;
    latency = c.latency;
    foreach (cut_steps[i])
      if (cut_steps[i].cut == frame)
        latency = cut_steps[i].latency;
      else if (cut_steps[i].cut < frame)
        latency = cut_steps[i].lowered;
    return latency;
  endfunction

  // Words of each precinct on the east port. A word is taken on the rising
  // edge, as the scoreboard takes it, and charged on the falling edge, once
  // the scoreboard has opened the precinct of a first word.
  bit cut_word = 0;

  always @(posedge clk_core)
    cut_word = cut_watch && rst_core_n && cs_valid === 1'b1;

  always @(negedge clk_core)
    if (cut_word && precinct_open && precinct_expect != null) begin
      longint key;
      key = cut_key(precinct_expect.frame, precinct_expect.index);
      if (!cut_first.exists(key)) begin
        cut_first[key] = core_cycle;
        cut_words[key] = 0;
      end
      cut_words[key]++;
      cut_last[key] = core_cycle;
    end

  // ==========================================================================
  // Video
  // ==========================================================================
  task automatic cut_video(input venc_case c);
    int line_slots;
    line_slots = c.active_words + c.blanking_words;
    video_busy = 1;
    send_frame(c, 0, -1, -1, 0, 0, 1);
    /* verilator unroll_disable */
    for (int f = 1; f < c.frames; f++) begin
      int s;
      s = cut_step_of(f);
      if (s < 0)
        send_frame(c, f, -1, -1, 0, 1, 1);
      else begin
        int words;
        int slots;
        send_frame(c, f, cut_steps[s].lines - 1, -1, 0, 1, 1);
        words = (cut_steps[s].short_words < 0) ? c.active_words : cut_steps[s].short_words;
        slots = (cut_steps[s].slots > 0) ? cut_steps[s].slots - (cut_steps[s].lines - 1) * line_slots
                                         : line_slots;
        /* verilator unroll_disable */
        for (int w = 0; w < slots; w++) begin
          if (w < words)
            video_word_out(c, f, cut_steps[s].lines - 1, w);
          else
            video_idle();
          @(posedge clk_vin);
        end
      end
    end
    video_idle();
    video_busy = 0;
  endtask

  // ==========================================================================
  // Checks of a step
  // ==========================================================================
  task automatic cut_write(input logic [15:0] address, input int value, input int frame);
    reg_write(address, 32'(value));
    if (edge_line_cycles.exists(cut_key(frame, 0)))
      fail($sformatf("stimulus: register %h was written %0d after frame %0d started", address, value, frame));
  endtask

  // The stimulus must meet the frame start as planned.
  task automatic cut_premise(input venc_case c, input int s);
    cut_step_t step;
    longint    start;
    longint    aborted;
    longint    key;
    step = cut_steps[s];
    key  = cut_key(step.cut + 1, 0);
    while (!edge_line_cycles.exists(key))
      @(posedge clk_vin);
    start = edge_line_cycles[key];
    cut_start[s] = start;
    aborted = edge_line_cycles[cut_key(step.cut, 2 * step.kept)] + step.latency;
    $display("step %s: frame %0d starts %0d cycles after frame %0d, %0d cycles from t0 + LATENCY of precinct %0d of frame %0d",
             step.name, step.cut + 1, start - edge_line_cycles[cut_key(step.cut, 0)], step.cut, start - aborted,
             step.kept, step.cut);
    if ((aborted <= start) != step.fired)
      fail($sformatf("stimulus: step %s: frame %0d starts %0d cycles from t0 + LATENCY of precinct %0d of frame %0d",
                     step.name, step.cut + 1, start - aborted, step.kept, step.cut));
    if (step.waits >= 0 && cut_first.exists(step.waits) && cut_first[step.waits] <= start)
      fail($sformatf("stimulus: step %s: precinct %0d of frame %0d started before frame %0d", step.name,
                     step.waits % 4096, step.waits / 4096, step.cut + 1));
    if (step.ends >= 0) begin
      int entry;
      entry = c.record(int'(step.ends / 4096), int'(step.ends % 4096));
      if (!cut_words.exists(step.ends) || entry < 0 || cut_words[step.ends] != c.record_words[entry]
          || cut_last[step.ends] >= start)
        fail($sformatf("stimulus: step %s: precinct %0d of frame %0d had not ended when frame %0d started",
                       step.name, step.ends % 4096, step.ends / 4096, step.cut + 1));
      else
        $display("step %s: precinct %0d of frame %0d ended %0d cycles before it", step.name, step.ends % 4096,
                 step.ends / 4096, start - cut_last[step.ends]);
    end
  endtask

  // Precinct 0 starts within LATENCY of t0, so it has come by line 4.
  function automatic void cut_came(input cut_step_t step, input int frame);
    foreach (expected[i])
      if (expected[i].frame == frame && expected[i].index == 0) begin
        fail($sformatf("step %s: precinct 0 of frame %0d has not come by its line 4, so the frame was not encoded",
                       step.name, frame));
        break;
      end
  endfunction

  task automatic cut_judge(input int s);
    cut_step_t   step;
    logic [31:0] value;
    logic [9:0]  wanted;
    int          frame;
    step   = cut_steps[s];
    frame  = step.cut + 1;
    wanted = 10'(1 << CUT_FRAME) | (step.rejected ? 10'(1 << LATENCY_REJECTED) : 10'h0);
    wait_line(frame, 4);
    reg_read(STATUS, value);
    $display("step %s: STATUS %h in line 4 of frame %0d", step.name, value[9:0], frame);
    if ((value[9:0] & ~10'(1 << ZERO_REF)) != wanted)
      fail($sformatf("step %s: STATUS %h in frame %0d, expected CUT_FRAME%s and no other bit but ZERO_REF",
                     step.name, value, frame, step.rejected ? " and LATENCY_REJECTED" : " without LATENCY_REJECTED"));
    reg_write(STATUS, 32'(wanted | 10'(1 << ZERO_REF)));
    reg_expect(VALID, 32'h0, 32'hFFFFFFFF, $sformatf("in frame %0d, after step %s", frame, step.name));
    if (!step.rejected) begin
      cut_came(step, frame);
      return;
    end

    // The frame after the skipped one
    wait_line(frame + 1, 4);
    status_expect(10'h000, 10'h3FF & ~10'(1 << ZERO_REF),
                  $sformatf("in frame %0d, after the skipped frame of step %s", frame + 1, step.name));
    reg_expect(VALID, 32'h0, 32'hFFFFFFFF, $sformatf("in frame %0d, after step %s", frame + 1, step.name));
    cut_came(step, frame + 1);
  endtask

  task automatic cut_step_run(input venc_case c, input int s);
    cut_step_t step;
    step = cut_steps[s];

    // Raised values of the cut frame
    wait_line(step.cut - 1, 1);
    if (step.line_cycles != cut_cycles_now)
      cut_write(LINE_CYCLES, step.line_cycles, step.cut);
    if (step.latency != cut_latency_now)
      cut_write(LATENCY, step.latency, step.cut);

    // Values of the frame that cuts it, once its frame start is in
    wait_line(step.cut, 0, 8);
    if (step.line_cycles != c.line_cycles)
      cut_write(LINE_CYCLES, c.line_cycles, step.cut + 1);
    if (step.lowered != step.latency)
      cut_write(LATENCY, step.lowered, step.cut + 1);
    cut_cycles_now  = c.line_cycles;
    cut_latency_now = step.lowered;

    cut_premise(c, s);
    cut_judge(s);
  endtask

  // ==========================================================================
  // Segment
  // ==========================================================================
  // Frames go back to back without a reset through every step. Every
  // encoded frame is compared with the model, which cuts the frames of the
  // steps, and every precinct must start LATENCY after its t0.
  task automatic cut_segment(input venc_case c, input venc_case earlier);
    bit fresh;
    if (earlier == null) begin
      program_case(c);
      wait_config(20);
    end else begin
      if (earlier.profile != c.profile || earlier.gain != c.gain || earlier.band_priority != c.band_priority)
        fail($sformatf("case %s has other tables than case %s", c.name, earlier.name));
      program_config(c);
      core_reset_between_segments();
    end
    setup_clocks(c);
    clear_edge();
    cut_first.delete();
    cut_last.delete();
    cut_words.delete();
    cut_start.delete();
    cut_fresh.delete();
    cut_cycles_now  = c.line_cycles;
    cut_latency_now = c.latency;

    // Expected precincts and start times
    begin_segment(c);
    fresh = 1;
    /* verilator unroll_disable */
    for (int f = 0; f < c.frames; f++) begin
      int s;
      int last;
      int latency;
      s = cut_step_of(f);
      if (f > 0 && cut_step_of(f - 1) >= 0 && cut_steps[cut_step_of(f - 1)].rejected)
        continue;
      last = (s >= 0) ? cut_steps[s].kept - 1 : c.precincts() - 1;
      latency = cut_frame_latency(c, f);
      if (last >= 0) begin
        expect_frame(c, f, 1, 0, 0, last);
        frame_modes(c, f, fresh ? 24'h0 : 24'(c.band_mode));
        if (fresh && f > 0)
          cut_fresh.push_back(f);
        /* verilator unroll_disable */
        for (int n = 0; n <= last; n++)
          edge_starts.push_back('{frame: f, index: n, latency: latency});
      end
      fresh = s >= 0;
    end

    // Video, and the zero slack after each cut
    edge_watch = 1;
    cut_watch  = 1;
    video_restart();
    video_busy = 1;
    fork
      cut_video(c);
    join_none
    fork
      begin
        foreach (cut_fresh[i])
          restart_slack(cut_fresh[i]);
      end
    join_none

    foreach (cut_steps[s])
      cut_step_run(c, s);

    wait_video();
    end_segment();
    if (edge_starts.size() > 0)
      fail($sformatf("precinct %0d of frame %0d and %0d more never started", edge_starts[0].index,
                     edge_starts[0].frame, edge_starts.size() - 1));
    $display("precinct starts from %0d to %0d cycles off t0 + LATENCY", edge_spread_low, edge_spread_high);
    foreach (cut_steps[s])
      if (cut_steps[s].waits >= 0 && cut_first.exists(cut_steps[s].waits) && cut_start.exists(s))
        $display("step %s: precinct %0d of frame %0d started %0d cycles after frame %0d", cut_steps[s].name,
                 cut_steps[s].waits % 4096, cut_steps[s].waits / 4096, cut_first[cut_steps[s].waits] - cut_start[s],
                 cut_steps[s].cut + 1);
    status_expect(10'h000, 10'h3FF & ~10'((1 << CUT_FRAME) | (1 << ZERO_REF)),
                  $sformatf("at the end of case %s", c.name));
    clear_status();
    edge_watch = 0;
    cut_watch  = 0;
  endtask

  // ==========================================================================
  // cut_lowering: a frame start that cuts a frame and lowers its rate
  // ==========================================================================
  task automatic run_cut_lowering();
    venc_case back;
    venc_case idle;
    venc_case pairs;
    back  = load_case("cut_lower_a");
    idle  = load_case("cut_lower_b");
    pairs = load_case("cut_lower_c");
    start_run(back, 300000.0);

    // Frames cut from pair 0 on, at the values of the frame before
    cut_steps.delete();
    cut_steps.push_back('{name: "(a)", cut: 1, lines: 1, short_words: -1, slots: 0, line_cycles: 583,
                          latency: 2076, lowered: 1974, kept: 0, rejected: 0, fired: 0, waits: cut_key(0, 6),
                          ends: -1});
    cut_steps.push_back('{name: "(a) LINE_CYCLES and LATENCY", cut: 3, lines: 1, short_words: -1, slots: 0,
                          line_cycles: 584, latency: 2076, lowered: 1974, kept: 0, rejected: 0, fired: 0,
                          waits: cut_key(2, 6), ends: -1});
    cut_steps.push_back('{name: "(a) LINE_CYCLES", cut: 5, lines: 1, short_words: -1, slots: 0, line_cycles: 584,
                          latency: 1974, lowered: 1974, kept: 0, rejected: 0, fired: 0, waits: cut_key(4, 6),
                          ends: -1});
    cut_steps.push_back('{name: "(a) lines 0 and 1", cut: 7, lines: 2, short_words: -1, slots: 0, line_cycles: 583,
                          latency: 2076, lowered: 1974, kept: 0, rejected: 0, fired: 0, waits: -1, ends: -1});
    cut_steps.push_back('{name: "(a) short line 2", cut: 9, lines: 3, short_words: 24, slots: 0, line_cycles: 583,
                          latency: 2076, lowered: 1974, kept: 0, rejected: 0, fired: 0, waits: -1, ends: -1});
    cut_segment(back, null);

    // Frame f+1 cut 80 cycles before its start time, every precinct before
    // it coded
    cut_steps.delete();
    cut_steps.push_back('{name: "(b)", cut: 1, lines: 1, short_words: -1, slots: 684, line_cycles: 828,
                          latency: 2816, lowered: 2607, kept: 0, rejected: 0, fired: 0, waits: -1,
                          ends: cut_key(0, 4)});
    cut_segment(idle, back);

    // Cuts after pair 0 and through the last pair, and a cut after the
    // start time of pair 0
    cut_steps.delete();
    cut_steps.push_back('{name: "precinct 0 kept", cut: 1, lines: 3, short_words: -1, slots: 0, line_cycles: 480,
                          latency: 1600, lowered: 1520, kept: 1, rejected: 1, fired: 0, waits: cut_key(1, 0),
                          ends: -1});
    cut_steps.push_back('{name: "last pair", cut: 4, lines: 8, short_words: -1, slots: 949, line_cycles: 480,
                          latency: 1600, lowered: 1520, kept: 3, rejected: 0, fired: 0, waits: -1,
                          ends: cut_key(4, 2)});
    cut_steps.push_back('{name: "pair 1 aborted", cut: 6, lines: 4, short_words: -1, slots: 0, line_cycles: 480,
                          latency: 1600, lowered: 1520, kept: 1, rejected: 0, fired: 0, waits: -1,
                          ends: cut_key(6, 0)});
    cut_steps.push_back('{name: "after the start time", cut: 8, lines: 1, short_words: -1, slots: 430,
                          line_cycles: 480, latency: 1600, lowered: 1520, kept: 0, rejected: 0, fired: 1,
                          waits: -1, ends: cut_key(7, 3)});
    cut_segment(pairs, idle);
  endtask
