// ============================================================================
// venc_tb_early.svh    Early line starts and the frames they cut
// ============================================================================

  // ==========================================================================
  // early_lines: line starts closer than LINE_CYCLES cut the frame (RF-7)
  // ==========================================================================
  // A step sends the lines first to last of its frame early, each LC - 40
  // cycles or less after the line before. A first line of H stands for the
  // frame start that follows the last line. A fast step sends the lines
  // after its first back to back at the highest clk_vin rate, 64 cycles
  // apart at W = 64.
  //
  // The first early line keeps some blanking before it. A pair is done only
  // some cycles after its last column, when the horizontal levels have
  // drained, and a cut right after the last word of line 2n+2 drops pair n.
  typedef struct {
    int    frame;
    int    first;
    int    last;
    bit    fast;
    string name;
  } early_step_t;

  localparam int  EARLY_MARGIN   = 40;
  localparam real FAST_VIN_NS    = 3.556;

  early_step_t early_steps [$];
  int          early_slots     = 0;
  realtime     last_line_time  = -1.0;
  real         legal_least     = 1.0e9;
  real         early_most      = 0.0;
  int          early_starts    = 0;
  int          legal_starts    = 0;

  function automatic void clear_early();
    early_steps.delete();
    early_slots    = 0;
    last_line_time = -1.0;
    legal_least    = 1.0e9;
    early_most     = 0.0;
    early_starts   = 0;
    legal_starts   = 0;
  endfunction

  function automatic int early_step(input int frame);
    foreach (early_steps[i])
      if (early_steps[i].frame == frame)
        return i;
    return -1;
  endfunction

  // The precincts whose rows had left the transform when the first early
  // line started: pair n leaves during line 2n+2, the last pair in the slot
  // of line H.
  function automatic int early_kept(input early_step_t step);
    return (step.first - 1) / 2;
  endfunction

  // The steps, and the records of the case against them. The model keeps
  // an empty record for every precinct that a cut drops.
  function automatic void early_plan(input venc_case c);
    early_steps.delete();
    early_steps.push_back('{frame: 2, first: 4, last: 4, fast: 0, name: "(a) middle line 4"});
    early_steps.push_back('{frame: 5, first: c.height - 1, last: c.height - 1, fast: 0,
                            name: "(b) last line H-1"});
    early_steps.push_back('{frame: 8, first: c.height, last: c.height, fast: 0,
                            name: "(c) frame start after line H-1"});
    early_steps.push_back('{frame: 11, first: 3, last: c.height - 1, fast: 1,
                            name: "(d) lines 3 to H-1 back to back"});
    early_slots = int'($floor(real'(c.line_cycles - EARLY_MARGIN) * core_period / vin_period));

    foreach (early_steps[i]) begin
      int kept;
      int entry;
      kept = early_kept(early_steps[i]);
      /* verilator unroll_disable */
      for (int n = 0; n < c.precincts(); n++) begin
        entry = c.record(early_steps[i].frame, n);
        if (entry < 0 || (c.record_words[entry] != 0) != (n < kept))
          fail($sformatf("case %s does not cut frame %0d after %0d precincts, as step %s does", c.name,
                         early_steps[i].frame, kept, early_steps[i].name));
      end
    end
  endfunction

  // Spacing of each line start from the one before, in clk_core cycles of
  // real time at the west port
  function automatic void line_start_spacing(input bit early);
    real spacing;
    if (last_line_time >= 0.0) begin
      spacing = ($realtime - last_line_time) / core_period;
      if (early) begin
        early_starts++;
        early_most = (spacing > early_most) ? spacing : early_most;
      end else begin
        legal_starts++;
        legal_least = (spacing < legal_least) ? spacing : legal_least;
      end
    end
    last_line_time = $realtime;
  endfunction

  // ==========================================================================
  // Video
  // ==========================================================================
  task automatic send_early_frame(input venc_case c, input int frame, input bit early_start);
    int  step;
    real normal;
    step   = early_step(frame);
    normal = real'(c.vin_period_ps) / 1000.0;
    /* verilator unroll_disable */
    for (int y = 0; y < c.height; y++) begin
      bit early;
      bit next_early;
      bit burst;
      int idle;
      early      = (y == 0 && early_start)
                   || (step >= 0 && y >= early_steps[step].first && y <= early_steps[step].last);
      next_early = step >= 0 && y + 1 >= early_steps[step].first && y + 1 <= early_steps[step].last;
      burst      = step >= 0 && early_steps[step].fast && y >= early_steps[step].first
                   && y <= early_steps[step].last;
      set_vin_period(burst ? FAST_VIN_NS : normal);
      if (burst && next_early)
        idle = 0;
      else if (next_early)
        idle = early_slots - c.active_words;
      else
        idle = c.blanking_words;

      /* verilator unroll_disable */
      for (int w = 0; w < c.active_words; w++) begin
        if (w == 0)
          line_start_spacing(early);
        video_word_out(c, frame, y, w);
        @(posedge clk_vin);
      end
      video_idle();

      // After the last line of a burst the input rests for a whole line at
      // the case rate, so the next start keeps the line period.
      if (burst && !next_early) begin
        set_vin_period(normal);
        idle = c.active_words + c.blanking_words;
      end
      repeat (idle) @(posedge clk_vin);
    end

    if (step < 0 || early_steps[step].last != c.height)
      repeat (c.vblank_lines * (c.active_words + c.blanking_words)) @(posedge clk_vin);
  endtask

  task automatic send_early_video(input venc_case c);
    int step;
    video_busy = 1;
    @(posedge clk_vin);
    /* verilator unroll_disable */
    for (int f = 0; f < c.frames; f++) begin
      step = early_step(f - 1);
      send_early_frame(c, f, step >= 0 && early_steps[step].first == c.height);
    end
    video_idle();
    video_busy = 0;
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================
  // The budget rule and the SLACK register are judged against the slack of
  // the east port, which starts again at zero with the first precinct of
  // the frame after a cut.
  task automatic restart_slack(input int frame);
    while (!(precinct_open && precinct_expect != null && precinct_expect.frame == frame
             && precinct_expect.index == 0))
      @(posedge clk_core);
    $display("tracked slack %0d set to 0 at precinct 0 of frame %0d, the first after the cut", slack_tracked,
             frame);
    slack_tracked = 0;
  endtask

  // STATUS is read in line 4 of the frame after the cut and of the one after
  // that, and is cleared in between by writing 1 to the bits that the cut
  // may set. A kept precinct whose first group reaches tpred after the cut
  // finds the reference invalid and the prediction stream flushed, so
  // ZERO_REF may come with CUT_FRAME.
  task automatic judge_cut(input venc_case c, input early_step_t step);
    logic [31:0] value;
    logic [9:0]  allowed;
    allowed = 10'((1 << CUT_FRAME) | (1 << ZERO_REF));
    wait_line(step.frame + 1, 4);
    reg_read(STATUS, value);
    $display("step %s: STATUS %h in frame %0d", step.name, value, step.frame + 1);
    if (!value[CUT_FRAME] || (value[9:0] & ~allowed) != 0)
      fail($sformatf("in frame %0d, after step %s: STATUS %h, expected CUT_FRAME set and no bit but ZERO_REF beside it",
                     step.frame + 1, step.name, value));
    reg_write(STATUS, 32'(allowed));
    reg_expect(VALID, 32'h0, 32'hFFFFFFFF, $sformatf("in frame %0d, after step %s", step.frame + 1, step.name));

    wait_line(step.frame + 2, 4);
    status_expect(10'h000, 10'h3FF, $sformatf("in frame %0d, the second after step %s, with lines LC apart",
                                              step.frame + 2, step.name));
    reg_expect(VALID, 32'hFFFFFF, 32'hFFFFFFFF, $sformatf("in frame %0d, the second after step %s",
                                                          step.frame + 2, step.name));
  endtask

  task automatic run_early_lines();
    venc_case c;
    int kept_precincts;
    logic [31:0] value;
    c = load_case("early_lines");
    start_run(c, 200000.0);
    early_plan(c);
    program_case(c);
    wait_config(20);

    // Expected precincts and header modes. The precincts that a cut keeps
    // are judged by rule, because their modes and references depend on when
    // their groups reach tpred. From the frame after the cut on the output
    // is the model's.
    begin_segment(c);
    kept_precincts = 0;
    /* verilator unroll_disable */
    for (int f = 0; f < c.frames; f++) begin
      int step;
      int last;
      step = early_step(f);
      last = (step >= 0) ? early_kept(early_steps[step]) - 1 : c.precincts() - 1;
      if (last >= 0)
        expect_frame(c, f, 1, 0, 0, last);
      kept_precincts += last + 1;
      if (step >= 0) begin
        frame_rules(f, 1, 0, 24'(c.band_mode));
        frame_modes(c, f + 1, 24'h0);
        frame_modes(c, f + 2, 24'(c.band_mode));
      end
    end

    fork
      send_early_video(c);
    join_none
    foreach (early_steps[i]) begin
      automatic int frame = early_steps[i].frame + 1;
      fork
        restart_slack(frame);
      join_none
    end
    foreach (early_steps[i]) begin
      $display("step %s: frame %0d, %0d precincts kept", early_steps[i].name, early_steps[i].frame,
               early_kept(early_steps[i]));
      judge_cut(c, early_steps[i]);
    end
    wait_video();
    end_segment();

    // Stimulus
    $display("line starts: %0d legal at least %.1f cycles apart, %0d early at most %.1f cycles apart (LC %0d)",
             legal_starts, legal_least, early_starts, early_most, c.line_cycles);
    if (legal_least < real'(c.line_cycles))
      fail($sformatf("a legal line start came %.1f cycles after the one before, less than LC", legal_least));
    if (early_most > real'(c.line_cycles - EARLY_MARGIN) || early_starts == 0)
      fail($sformatf("an early line start came %.1f cycles after the one before, more than LC - %0d",
                     early_most, EARLY_MARGIN));

    status_expect(10'h000, 10'h3FF, "after the frames that follow the last step");
    reg_read(COEFFICIENTS, value);
    if (value != 32'(kept_precincts * 4 * c.groups()) || longint'(value) != positions_coded)
      fail($sformatf("COEFFICIENTS reads %0d, %0d precincts of %0d positions were kept and %0d positions sent",
                     value, kept_precincts, 4 * c.groups(), positions_coded));
    reg_read(BYTES, value);
    if (longint'(value) != bytes_seen)
      fail($sformatf("BYTES reads %0d, the east port carried %0d bytes", value, bytes_seen));
  endtask
