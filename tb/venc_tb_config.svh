// ============================================================================
// venc_tb_config.svh    Configuration changes across frames and video resets
// ============================================================================

  // ==========================================================================
  // Shared steps
  // ==========================================================================
  // Frame starts, and the distance of each from the line start before it,
  // at the west port
  longint frame_start_cycles [$];
  longint line_start_cycle = 0;
  int     frame_start_after_line = 0;

  always @(posedge clk_vin)
    if (vin_valid === 1'b1 && vin_line_start === 1'b1) begin
      if (vin_frame_start === 1'b1) begin
        frame_start_cycles.push_back(core_cycle);
        frame_start_after_line = int'(core_cycle - line_start_cycle);
      end
      line_start_cycle = core_cycle;
    end

  function automatic void clear_config();
    frame_start_cycles.delete();
    line_start_cycle       = 0;
    frame_start_after_line = 0;
    rate_watch             = 0;
    rate_open_cycle        = 0;
  endfunction

  // The next frame starts `offset` cycles after the flush pass of this
  // frame has ended, LC + W after its last line start. clk_vin runs at
  // another rate in the blanking of the last line to place the start to a
  // cycle. The next frame is sent aligned.
  task automatic send_frame_flush(input venc_case c, input int frame, input int offset, input bit aligned = 1);
    real normal;
    real remaining;
    int words;
    normal = vin_period;
    send_frame(c, frame, c.height - 1, -1, 0, aligned, 1);
    /* verilator unroll_disable */
    for (int w = 0; w < c.active_words; w++) begin
      video_word_out(c, frame, c.height - 1, w);
      @(posedge clk_vin);
    end
    video_idle();
    remaining = real'(video_line_cycle + c.line_cycles + c.width + offset - core_cycle) * core_period;
    words = int'(remaining / normal);
    words = (words < 1) ? 1 : words;
    set_vin_period(remaining / real'(words));
    repeat (words) @(posedge clk_vin);
    set_vin_period(normal);
  endtask

  // A new stream starts from no position, so that wait_line does not take
  // the frame numbers of the stream before.
  function automatic void video_restart();
    video_frame = -1;
    video_line  = -1;
    video_word  = -1;
  endfunction

  function automatic int flush_distance(input venc_case c);
    return frame_start_after_line - c.line_cycles - c.width;
  endfunction

  function automatic bit precinct_on_port(input int frame, input int index);
    return precinct_open && precinct_expect != null && precinct_expect.frame == frame
           && precinct_expect.index == index;
  endfunction

  // The coder has finished a precinct 2G cycles after its first word, and
  // the slack is updated shortly after its last word.
  task automatic wait_precinct_done(input venc_case c);
    while (core_cycle - precinct_first_cycle < 2 * c.groups() + 40 || core_cycle - last_east_cycle < 32)
      @(posedge clk_core);
  endtask

  task automatic slack_after(input venc_case c, input int frame, input int index, input string what);
    logic [31:0] value;
    while (!precinct_on_port(frame, index))
      @(posedge clk_core);
    wait_precinct_done(c);
    close_precinct();
    reg_read(SLACK, value);
    $display("SLACK %0d after precinct %0d of frame %0d (%s)", $signed(value[17:0]), index, frame, what);
    if (value[17:0] != 18'(slack_tracked))
      fail($sformatf("SLACK reads %0d after precinct %0d of frame %0d (%s), the bytes sent leave %0d",
                     $signed(value[17:0]), index, frame, what, slack_tracked));
  endtask

  // ==========================================================================
  // rate_lowered: LINE_CYCLES and LATENCY lowered across a skipped frame
  // ==========================================================================
  // A frame start whose LINE_CYCLES or LATENCY differs from those of a
  // precinct still waiting for its start or being coded is not encoded.
  // Frames whose start comes within RATE_MARGIN cycles of the end of the
  // old precinct could go either way, and the stimulus keeps clear of them.
  localparam int RATE_MARGIN = 64;

  bit     rate_watch      = 0;
  longint rate_open_cycle = 0;

  always @(posedge clk_core)
    if (rate_watch && rst_core_n && cs_valid === 1'b1 && cs_precinct_start === 1'b1
        && core_cycle < rate_open_cycle)
      fail($sformatf("precinct %0d came in cycle %0d, from a frame that started while precinct 3 of old frame 1 was waiting or being coded",
                     cs_data[127:116], core_cycle));

  task automatic run_rate_lowered();
    venc_case old_rate;
    venc_case skipped;
    venc_case new_rate;
    expectation last_old;
    real line_old;
    real line_new;
    real old_end;
    real new_start;
    longint old_last_word;
    int rejected;
    int first_new;
    old_rate = load_case("rate_lowered");
    skipped  = load_case("rate_lowered_skip");
    new_rate = load_case("rate_lowered_new");
    frame_start_cycles.delete();
    rate_watch = 0;
    start_run(old_rate, 200000.0);
    program_case(old_rate);
    wait_config(20);

    // Expected frames
    begin_segment(old_rate);
    expect_frame(old_rate, 0);
    expect_frame(old_rate, 1);
    last_old = expected[expected.size() - 1];
    first_frame = -1;
    /* verilator unroll_disable */
    for (int f = 0; f < new_rate.frames; f++)
      expect_frame(new_rate, f);
    frame_modes(new_rate, 0, 24'h0);
    /* verilator unroll_disable */
    for (int f = 1; f < new_rate.frames; f++)
      frame_modes(new_rate, f, 24'(new_rate.band_mode));
    store_before = old_rate;
    segment_case = new_rate;

    // New-rate frame starts that come before the last old precinct has
    // been coded. That precinct starts LATENCY after line H-2 of old frame 1
    // and is coded in 2G cycles. One blank line follows old frame 1.
    line_new  = real'(new_rate.active_words + new_rate.blanking_words) * vin_period / core_period;
    line_old  = real'(old_rate.active_words + old_rate.blanking_words) * vin_period / core_period;
    old_end   = real'(2 * old_rate.height - 2) * line_old + real'(old_rate.latency + 2 * old_rate.groups());
    new_start = real'(2 * old_rate.height + old_rate.vblank_lines) * line_old + real'(skipped.height) * line_new;
    rejected  = 0;
    while (new_start < old_end) begin
      rejected++;
      new_start += real'(new_rate.height) * line_new;
    end
    $display("rate_lowered: %0d frames at the new rate expected to be skipped", rejected);

    // Video: two old frames, a blank line, the frame sent with ENABLE 0,
    // the frames that meet the old precinct, then the frames at the new
    // rate
    video_restart();
    fork
      begin
        video_busy = 1;
        send_frame(old_rate, 0, -1, -1, 0, 0, 1);
        send_frame(old_rate, 1);
        send_frame(skipped, 100, -1, -1, 0, 0, 1);
        /* verilator unroll_disable */
        for (int f = 0; f < rejected; f++)
          send_frame(new_rate, 101 + f, -1, -1, 0, 0, 1);
        /* verilator unroll_disable */
        for (int f = 0; f < new_rate.frames; f++)
          send_frame(new_rate, f, -1, -1, 0, 0, 1);
        video_busy = 0;
      end
    join_none

    // Registers: the new rate with ENABLE 0 during old frame 1, ENABLE 1
    // once the skipped frame has started
    wait_line(1, 2);
    write_changes(old_rate, skipped);
    wait_line(100, 1);
    write_changes(skipped, new_rate);
    if (video_frame != 100)
      fail("CTRL was written after the end of the skipped frame");

    // No precinct may come between the last old one and the first frame
    // that starts after it has been coded.
    while (!(precinct_open && precinct_expect == last_old))
      @(posedge clk_core);
    rate_open_cycle = 64'h7FFFFFFFFFFFFFFF;
    @(posedge clk_core);
    rate_watch = 1;
    old_last_word = 0;
    while (precinct_open && precinct_expect == last_old) begin
      old_last_word = precinct_last_cycle;
      if (core_cycle - precinct_first_cycle >= 2 * old_rate.groups() + 40 && core_cycle - last_east_cycle >= 32)
        break;
      @(posedge clk_core);
    end
    first_new = 3 + rejected;
    while (frame_start_cycles.size() <= first_new)
      @(posedge clk_core);
    rate_open_cycle = frame_start_cycles[first_new] + new_rate.latency - 8;

    // The stimulus must keep clear of the end of the old precinct.
    /* verilator unroll_disable */
    for (int f = 3; f <= first_new; f++) begin
      longint distance;
      distance = frame_start_cycles[f] - old_last_word;
      $display("new-rate frame start %0d: %0d cycles after the last word of the old precinct%s", f - 3,
               distance, f < first_new ? ", skipped" : ", encoded");
      if (f < first_new ? distance > -RATE_MARGIN : distance < RATE_MARGIN)
        fail($sformatf("stimulus: new-rate frame start %0d comes %0d cycles after the old precinct's last word, within %0d",
                       f - 3, distance, RATE_MARGIN));
    end

    wait_video();
    end_segment();
    rate_watch = 0;

    status_expect(10'(1 << LATENCY_REJECTED), 10'h3FF & ~10'(1 << LATENCY_REJECTED),
                  "after the frames at the lowered rate");
    reg_expect(FRAMES, 32'(old_rate.frames + new_rate.frames), 32'hFFFFFFFF, "frames coded");
  endtask

  // ==========================================================================
  // odd_pairs: the last precinct of a frame with H/2 odd keeps its copies
  // ==========================================================================
  // With H/2 odd the last precinct and precinct 0 of the next frame have the
  // same pair parity. Each step has the next frame start before the last
  // precinct is coded.
  localparam int FLUSH_NEAR = 6;
  localparam int FLUSH_FAR  = 18;

  task automatic run_odd_pairs();
    venc_case earlier;
    venc_case later;
    venc_case back;
    venc_case band_old;
    venc_case band_new;
    venc_case budget;
    earlier  = load_case("odd_slack");
    later    = load_case("odd_slack_next");
    back     = load_case("odd_slack_back");
    band_old = load_case("odd_band");
    band_new = load_case("odd_band_after");
    budget   = load_case("odd_budget");
    start_run(earlier, 400000.0);
    program_case(earlier);
    wait_config(20);

    // Frame 1 starts FLUSH_FAR cycles after the flush pass of frame 0 has
    // ended, with the same configuration. SLACK_LIMIT, PROFILE_SHIFT, width
    // and base then change at a frame start FLUSH_NEAR cycles after the
    // flush pass, and change back FLUSH_FAR cycles after the next one.
    begin_segment(earlier);
    expect_frame(earlier, 0);
    expect_frame(earlier, 1);
    first_frame = -1;
    expect_frame(later, 0);
    expect_frame(later, 1);
    frame_modes(later, 0, 24'h0);
    frame_modes(later, 1, 24'(later.band_mode));
    first_frame = -1;
    expect_frame(back, 0);
    expect_frame(back, 1);
    frame_modes(back, 0, 24'h0);
    frame_modes(back, 1, 24'(back.band_mode));
    store_before = earlier;
    segment_case = later;
    video_restart();
    fork
      begin
        video_busy = 1;
        send_frame_flush(earlier, 0, FLUSH_FAR, 0);
        send_frame_flush(earlier, 1, FLUSH_NEAR);
        send_frame(later, 0, -1, -1, 0, 1, 1);
        send_frame_flush(later, 1, FLUSH_FAR, 0);
        send_frame(back, 0, -1, -1, 0, 1, 1);
        send_frame(back, 1, -1, -1, 0, 0, 1);
        video_busy = 0;
      end
    join_none
    wait_line(1, 2);
    $display("odd_pairs: frame 1 starts %0d cycles after the flush pass of frame 0 ends", flush_distance(earlier));
    write_changes(earlier, later);
    wait_line(0, 1);
    $display("odd_pairs: the changed frame starts %0d cycles after the flush pass of the frame before ends",
             flush_distance(earlier));
    slack_after(earlier, 1, earlier.precincts() - 1, "SLACK_LIMIT of its own frame");
    wait_line(1, 2);
    store_before = later;
    segment_case = back;
    write_changes(later, back);
    wait_line(0, 1);
    $display("odd_pairs: the frame changed back starts %0d cycles after the flush pass of the frame before ends",
             flush_distance(later));
    wait_video();
    end_segment();
    status_expect(10'h000, 10'h3FF, "after the changes of SLACK_LIMIT and PROFILE_SHIFT");

    // A band entry written one line period after t0 of the last precinct
    // applies to precinct 0 of the next frame, which starts back to back.
    // SLACK_LIMIT 0 and PRED_EN 0 make each precinct independent of the
    // frames before, so the next frame is the model's with the new table.
    program_case(band_old);
    core_reset_between_segments();
    setup_clocks(band_old);
    begin_segment(band_old);
    expect_frame(band_old, 0);
    expect_frame(band_new, 1);
    video_restart();
    fork
      begin
        video_busy = 1;
        send_frame(band_old, 0, -1, -1, 0, 0, 1);
        send_frame(band_old, 1, -1, -1, 0, 0, 1);
        video_busy = 0;
      end
    join_none
    wait_line(0, band_old.height - 1);
    /* verilator unroll_disable */
    for (int b = 0; b < BANDS; b++)
      if (band_new.gain[b] != band_old.gain[b] || band_new.band_priority[b] != band_old.band_priority[b])
        reg_write(BAND + 16'(4 * b), 32'((band_new.band_priority[b] << 4) | band_new.gain[b]));
    if (video_frame != 0)
      fail("the band entry was written after the next frame start");
    wait_video();
    end_segment();
    status_expect(10'h000, 10'h3FF, "after the band entry written in the last precinct");

    // Inter frames at the full input rate, with the only legal LATENCY.
    // Each frame starts one cycle after the flush pass of the frame before
    // has started, where line H would start, so the next frame's copies
    // are made while the last precinct is costed. PROFILE[6] is two bytes
    // above the cost of candidate 4 of precinct 6 of frame 0, so a cost off
    // by one word there changes the choice.
    program_case(budget);
    core_reset_between_segments();
    setup_clocks(budget);
    begin_segment(budget);
    /* verilator unroll_disable */
    for (int f = 0; f < budget.frames; f++)
      expect_frame(budget, f);
    video_busy = 1;
    /* verilator unroll_disable */
    for (int f = 0; f < budget.frames; f++) begin
      send_frame_flush(budget, f, 1 - budget.width, f > 0);
      if (f > 0)
        $display("odd_pairs: frame %0d starts in cycle %0d of the flush pass of the frame before", f,
                 frame_start_after_line - budget.line_cycles);
    end
    video_busy = 0;
    end_segment();
    status_expect(10'h000, 10'h3FF, "after the frames at the full input rate");
  endtask

  // ==========================================================================
  // vin_reset_cut: rst_vin_n cuts the frame at the reset
  // ==========================================================================
  // Frames go on back to back through the reset. The west port drops the
  // words during it, the rest of the cut frame is dropped by the core, and
  // the next frame starts clean.
  task automatic vin_reset_in_line(input int frame, input int line, input int cycles);
    wait_line(frame, line);
    while (core_cycle < video_line_cycle + cycles)
      @(posedge clk_core);
    $display("rst_vin_n low %0d cycles after line %0d of frame %0d starts", core_cycle - video_line_cycle, line,
             frame);
    pulse_vin_reset();
  endtask

  task automatic judge_vin_cut(input int frame, input int line);
    logic [31:0] value;
    wait_line(frame, line);
    reg_read(STATUS, value);
    if (!value[CUT_FRAME] || (value[9:0] & ~10'((1 << CUT_FRAME) | (1 << ZERO_REF))) != 0)
      fail($sformatf("in frame %0d, after the video reset: STATUS %h, expected CUT_FRAME and no bit but ZERO_REF beside it",
                     frame, value));
    reg_write(STATUS, 32'((1 << CUT_FRAME) | (1 << ZERO_REF)));
    reg_expect(VALID, 32'h0, 32'hFFFFFFFF, $sformatf("in frame %0d, after the video reset", frame));
  endtask

  // An optional precinct that has not come by the given line is taken off
  // the list, because the precinct of the same index in the next frame
  // would otherwise be matched to it.
  task automatic optional_until(input int frame, input int index, input int video_frame_at, input int line);
    fork
      begin
        int at;
        wait_line(video_frame_at, line);
        at = -1;
        foreach (expected[i])
          if (at < 0 && expected[i].frame == frame && expected[i].index == index && expected[i].optional
              && !expected[i].received)
            at = i;
        if (at >= 0) begin
          $display("precinct %0d of frame %0d did not come", index, frame);
          expected.delete(at);
        end
      end
    join_none
  endtask

  task automatic run_vin_reset_cut();
    venc_case mid;
    venc_case late;
    venc_case kept;
    mid  = load_case("vin_cut_a");
    late = load_case("vin_cut_b");
    kept = load_case("vin_cut_b_kept");
    start_run(mid, 300000.0);
    program_case(mid);
    wait_config(20);

    // Reset in line 4 of frame 1, before its last word. Precinct 0 has been
    // coded, and precinct 1 is aborted before its start time.
    begin_segment(mid);
    expect_frame(mid, 0);
    expect_frame(mid, 1, 1, 0, 0, 0);
    expect_frame(mid, 2);
    expect_frame(mid, 3);
    frame_modes(mid, 2, 24'h0);
    frame_modes(mid, 3, 24'(mid.band_mode));
    start_frames(mid, 0, mid.frames);
    fork
      restart_slack(2);
    join_none
    vin_reset_in_line(1, 4, 200);
    judge_vin_cut(2, 4);
    wait_line(3, 4);
    status_expect(10'h000, 10'h3FF, "in the second frame after the video reset");
    reg_expect(VALID, 32'hFFFFFF, 32'hFFFFFFFF, "in the second frame after the video reset");
    wait_video();
    end_segment();
    status_expect(10'h000, 10'h3FF, "after the frames that follow the video reset in line 4");

    // Reset after the last word of line 2 of frame 1, while pair 0 is
    // leaving. Whether pair 0 has left when the core takes the cut depends
    // on the reset's crossing, so precinct 0 of frame 1 may come. Its groups
    // that reach temporal prediction after the cut take a zero reference,
    // which the model does not place, so it is judged by rule. The first
    // precinct coded after the reset takes the zero slack, and SLACK is
    // read right after it, before the limit hides the difference.
    program_case(late);
    core_reset_between_segments();
    setup_clocks(late);
    begin_segment(late);
    expect_frame(late, 0);
    expect_frame(kept, 1, 1, 1, 0, 0);
    frame_rules(1, 1, 1, 24'(late.band_mode));
    precinct_recon(1, 0, 0);
    optional_until(1, 0, 1, 5);
    expect_frame(late, 2);
    frame_recon(2, 0);
    frame_modes(late, 2, 24'h0);
    start_frames(late, 0, late.frames);
    fork
      begin
        while (!(precinct_open && precinct_expect != null && precinct_expect.frame >= 1))
          @(posedge clk_core);
        $display("tracked slack %0d set to 0 at precinct %0d of frame %0d, the first after the video reset",
                 slack_tracked, precinct_expect.index, precinct_expect.frame);
        slack_tracked = 0;
        slack_after(late, precinct_expect.frame, precinct_expect.index, "the first after the video reset");
      end
    join_none
    vin_reset_in_line(1, 2, 92);
    judge_vin_cut(2, 10);
    wait_video();
    end_segment();
    status_expect(10'h000, 10'h3FF, "after the frame that follows the video reset after line 2");
  endtask
