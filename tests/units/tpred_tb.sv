// ============================================================================
// tpred_tb.sv    Unit testbench for tpred
// ============================================================================
// Precincts of a 64-pixel line (69 groups, odd, so precincts can meet on
// even groups) pass with early, late, failed and randomly timed beats. The
// checker takes z[b] from the output as the unit's decision and holds it to
// the beat arrival times, the residual values and the reference flags.

`timescale 1ns/1ps

module tpred_tb;

  localparam int GROUPS    = 69;
  localparam int BEATS     = 35;
  localparam int PRECINCTS = 64;
  localparam int STREAM    = 4096;
  localparam int NEVER     = 32'h7FFFFFFF;

  localparam int EARLY  = 0;
  localparam int LATE   = 1;
  localparam int FAILED = 2;
  localparam int RANDOM = 3;
  localparam int NONE   = 4;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #0.5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Unit
  // --------------------------------------------------------------------------
  logic         group_valid = 0;
  logic [4:0]   group_band = 0;
  logic [8:0]   group_index = 0;
  logic [63:0]  group_data = 0;
  logic         group_first = 0;
  logic         group_last = 0;
  logic [10:0]  group_pair = 0;
  logic         group_pair_first = 0;
  logic         group_pair_last = 0;
  logic         group_abort = 0;
  logic         cfg_pred_en = 0;
  logic [23:0]  cfg_band_mode = 0;
  logic         config_geometry_changed = 0;
  logic         event_cut_frame = 0;
  logic         event_wb_dropped = 0;
  logic         error_all = 0;
  logic         error_band = 0;
  logic [4:0]   error_band_index = 0;
  logic         pred_valid = 0;
  logic [127:0] pred_data = 0;
  logic         pred_error = 0;
  logic         pred_ready;
  logic         pred_free;
  logic         pred_flush = 0;
  logic         pred_frame_streamed = 0;
  logic         pred_frame_begin;
  logic         residual_valid;
  logic [4:0]   residual_band;
  logic [8:0]   residual_index;
  logic [63:0]  residual_data;
  logic         residual_first;
  logic         residual_last;
  logic [10:0]  residual_pair;
  logic         residual_pair_first;
  logic         residual_pair_last;
  logic         residual_abort;
  logic [23:0]  residual_mode;
  logic [239:0] residual_zero_start;
  logic [23:0]  valid_flags;
  logic         event_zero_ref;

  tpred dut (.*);

  // --------------------------------------------------------------------------
  // Layout and bookkeeping
  // --------------------------------------------------------------------------
  int band_groups [24] = '{1, 1, 1, 2, 4, 8, 8, 8, 1, 1, 1, 1, 2, 4, 4, 4,
                           1, 1, 1, 1, 2, 4, 4, 4};
  int layout_band [GROUPS];
  int layout_index [GROUPS];

  logic [63:0]  coefficient [PRECINCTS][GROUPS];
  logic [15:0]  reference [PRECINCTS][GROUPS*4];
  logic [23:0]  mode_expected [PRECINCTS];
  int           stream_base [PRECINCTS];
  bit           streamed [PRECINCTS];
  int           group_edge [PRECINCTS][GROUPS];
  bit           lost_read_allowed [PRECINCTS];
  int           precincts_sent = 0;

  logic [127:0] stream_data [STREAM];
  bit           stream_error [STREAM];
  int           stream_release [STREAM];
  int           stream_arrival [STREAM];
  int           stream_total = 0;
  int           deliver_index = 0;
  int           outstanding = 0;
  int           throttle = 100;

  int  cycle = 0;
  int  errors = 0;
  int  zero_pulses = 0;
  int  zero_expected = 0;
  int  checked = 0;

  logic [23:0] model_valid = 0;
  logic [23:0] model_clean = 0;
  logic [23:0] model_modes = 0;
  bit          model_geometry = 0;
  logic [23:0] mode_observed [PRECINCTS];

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [15:0] residual_of(input logic [15:0] c, input logic [15:0] r, input bit use_ref);
    int cv;
    int rv;
    int d;
    cv = int'($signed(c));
    rv = r[15] ? -int'(r[14:0]) : int'(r[14:0]);
    d = use_ref ? cv - rv : cv;
    if (d > 32767)
      d = 32767;
    if (d < -32767)
      d = -32767;
    return (d < 0) ? {1'b1, 15'(-d)} : {1'b0, 15'(d)};
  endfunction

  function automatic logic [15:0] random_coefficient();
    int pick;
    pick = $urandom_range(0, 15);
    if (pick == 0)
      return 16'h7FFF;
    if (pick == 1)
      return 16'h8000;
    if (pick == 2)
      return 16'h8001;
    if (pick < 8)
      return 16'($urandom_range(0, 16000)) - 16'd8000;
    return 16'($urandom);
  endfunction

  function automatic logic [15:0] random_reference();
    logic [14:0] magnitude;
    int pick;
    pick = $urandom_range(0, 15);
    if (pick == 0)
      magnitude = 15'h7FFF;
    else if (pick == 1)
      magnitude = 15'd0;
    else if (pick < 8)
      magnitude = 15'($urandom_range(0, 9000));
    else
      magnitude = 15'($urandom);
    return {(magnitude != 0) && ($urandom_range(0, 1) == 1), magnitude};
  endfunction

  // --------------------------------------------------------------------------
  // Prediction stream, as axi_master gives it
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (pred_valid && pred_ready) begin
      stream_arrival[deliver_index] = cycle;
      deliver_index++;
      outstanding++;
    end
    if (pred_free && !pred_flush && !reset) begin
      outstanding--;
      if (outstanding < 0)
        fail("pred_free returned a beat that was never delivered");
    end
    if (pred_flush) begin
      deliver_index = stream_total;
      outstanding = 0;
    end
    if (!pred_flush && deliver_index < stream_total && stream_release[deliver_index] <= cycle
        && outstanding < 256 && $urandom_range(1, 100) <= throttle) begin
      pred_valid <= 1'b1;
      pred_data  <= stream_data[deliver_index];
      pred_error <= stream_error[deliver_index];
    end else begin
      pred_valid <= 1'b0;
      pred_data  <= ~pred_data;
      pred_error <= 1'bx;
    end
  end

  // --------------------------------------------------------------------------
  // Reference flags and events
  // --------------------------------------------------------------------------
  always @(negedge clk) begin
    if (!reset && valid_flags !== model_valid) begin
      fail($sformatf("valid_flags %06h, expected %06h", valid_flags, model_valid));
      model_valid = valid_flags;
    end
  end

  int frame_begins = 0;
  int frames_sent = 0;

  always @(posedge clk) begin
    if (event_zero_ref && !reset)
      zero_pulses++;
    if (pred_frame_begin && !reset)
      frame_begins++;
  end

  task automatic clear_flags(input logic [23:0] mask);
    model_valid &= ~mask;
    model_clean &= ~mask;
  endtask

  // Stimulus changes on the falling edge. The model follows on the rising
  // edge that samples it, as the unit does.
  task automatic pulse_error_band(input int band);
    error_band = 1'b1;
    error_band_index = 5'(band);
    @(posedge clk);
    clear_flags(24'd1 << band);
    @(negedge clk);
    error_band = 1'b0;
  endtask

  task automatic pulse_clear(input int kind);
    case (kind)
      0: error_all = 1'b1;
      1: event_wb_dropped = 1'b1;
      default: event_cut_frame = 1'b1;
    endcase
    @(posedge clk);
    clear_flags(24'hFFFFFF);
    @(negedge clk);
    error_all = 1'b0;
    event_wb_dropped = 1'b0;
    event_cut_frame = 1'b0;
  endtask

  // A frame start that applies a new size or base. The flags of the frame
  // in progress stay, and the next frame is intra.
  task automatic pulse_geometry();
    config_geometry_changed = 1'b1;
    @(posedge clk);
    model_geometry = 1;
    @(negedge clk);
    config_geometry_changed = 1'b0;
  endtask

  task automatic flush_stream();
    pred_flush = 1'b1;
    @(negedge clk);
    pred_flush = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Precinct driver
  // --------------------------------------------------------------------------
  // beats: EARLY (all delivered before the first group), LATE (beats from
  // 'from' on held until the last group has passed), FAILED (beats 'from'
  // and 'from' + 13 with an error), RANDOM (a few beats ahead, then
  // throttled delivery), NONE.
  function automatic int prepare_precinct(input int beats, input int from);
    int s;
    s = precincts_sent++;
    for (int g = 0; g < GROUPS; g++)
      coefficient[s][g] = {random_coefficient(), random_coefficient(), random_coefficient(), random_coefficient()};
    for (int p = 0; p < GROUPS * 4; p++)
      reference[s][p] = random_reference();
    lost_read_allowed[s] = 0;
    streamed[s] = (beats != NONE);
    stream_base[s] = stream_total;
    if (beats != NONE) begin
      for (int i = 0; i < BEATS; i++) begin
        for (int k = 0; k < 8; k++)
          stream_data[stream_total][16*k +: 16] = (8*i + k < GROUPS*4) ? reference[s][8*i + k] : 16'h1234;
        stream_error[stream_total] = (beats == FAILED) && (i == from || i == from + 13);
        stream_release[stream_total] = (beats == LATE && i >= from) ? NEVER : cycle;
        stream_arrival[stream_total] = NEVER;
        stream_total++;
      end
    end
    return s;
  endfunction

  task automatic wait_delivered(input int s, input int beats);
    throttle = 100;
    while (deliver_index < stream_base[s] + beats)
      @(negedge clk);
    idle(4);
  endtask

  // gaps: most idle cycles between groups; stop: groups sent before an
  // abort, or GROUPS for a whole precinct
  task automatic send_precinct(input int s, input int pair, input bit pair_first, input bit pair_last,
                               input int gaps, input int stop);
    for (int g = 0; g < stop; g++) begin
      group_valid      = 1'b1;
      group_band       = 5'(layout_band[g]);
      group_index      = 9'(layout_index[g]);
      group_data       = coefficient[s][g];
      group_first      = (g == 0);
      group_last       = (g == GROUPS - 1);
      group_pair       = 11'(pair);
      group_pair_first = pair_first;
      group_pair_last  = pair_last;
      group_edge[s][g] = cycle;
      if (g == 0 && s > 0 && group_edge[s-1][GROUPS-1] == cycle - 1)
        lost_read_allowed[s] = 1;
      @(posedge clk);
      if (g == 0) begin
        if (pair_first) begin
          frames_sent++;
          model_valid = model_clean & {24{cfg_pred_en && !model_geometry}};
          model_clean = {24{cfg_pred_en}};
          model_modes = cfg_band_mode & {24{cfg_pred_en}};
          model_geometry = 0;
        end
        mode_expected[s] = model_modes & model_valid;
      end
      @(negedge clk);
      group_valid = 1'b0;
      if (gaps > 0)
        idle($urandom_range(0, gaps));
    end
    if (stop < GROUPS) begin
      group_abort = 1'b1;
      @(negedge clk);
      group_abort = 1'b0;
    end
  endtask

  task automatic run_precinct(input int pair, input bit pair_first, input bit pair_last,
                              input int beats, input int from, input int gaps, input int stop);
    int s;
    s = prepare_precinct(beats, from);
    if (beats == EARLY || beats == FAILED)
      wait_delivered(s, BEATS);
    else if (beats == LATE)
      wait_delivered(s, from);
    else if (beats == RANDOM)
      wait_delivered(s, $urandom_range(2, 12));
    throttle = (beats == RANDOM) ? $urandom_range(30, 70) : 100;
    send_precinct(s, pair, pair_first, pair_last, gaps, stop);
    throttle = 100;
    if (beats == LATE) begin
      idle(2);
      for (int i = from; i < BEATS; i++)
        stream_release[stream_base[s] + i] = cycle;
    end
  endtask

  // --------------------------------------------------------------------------
  // Residual checker
  // --------------------------------------------------------------------------
  logic [63:0] observed [GROUPS];
  int          observed_count = 0;
  int          observed_precinct = 0;

  task automatic check_precinct(input int s);
    int z [24];
    int g;
    int first_group;
    int beat;
    int arrival;
    bit error_beat;
    bit must_zero;
    bit must_ref;
    bit inter;
    logic [15:0] c;
    logic [15:0] r;
    for (int b = 0; b < 24; b++) begin
      z[b] = int'(residual_zero_start[10*b +: 10]);
      inter = mode_expected[s][b];
      if (!inter && z[b] != band_groups[b])
        fail($sformatf("precinct %0d intra band %0d: z %0d, expected %0d", s, b, z[b], band_groups[b]));
      if (inter && z[b] > band_groups[b])
        fail($sformatf("precinct %0d band %0d: z %0d beyond %0d groups", s, b, z[b], band_groups[b]));
      if (inter)
        zero_expected += band_groups[b] - z[b];
    end
    for (g = 0; g < GROUPS; g++) begin
      int b;
      int k;
      b = layout_band[g];
      k = layout_index[g];
      inter = mode_expected[s][b];
      beat = g / 2;
      first_group = 2 * beat;
      arrival = streamed[s] ? stream_arrival[stream_base[s] + beat] : NEVER;
      error_beat = streamed[s] && stream_error[stream_base[s] + beat];
      must_zero = error_beat || arrival >= group_edge[s][first_group] - 1;
      must_ref = !error_beat && arrival <= group_edge[s][first_group] - 3
                 && !(first_group == 0 && lost_read_allowed[s]);
      if (inter && k < z[b] && must_zero)
        fail($sformatf("precinct %0d group %0d band %0d: reference used, beat arrived at %0d for %0d",
                       s, g, b, arrival, group_edge[s][first_group]));
      if (inter && k == z[b] && must_ref)
        fail($sformatf("precinct %0d group %0d band %0d: zero reference, beat arrived at %0d for %0d",
                       s, g, b, arrival, group_edge[s][first_group]));
      for (int q = 0; q < 4; q++) begin
        c = coefficient[s][g][16*q +: 16];
        r = reference[s][4*g + q];
        if (observed[g][16*q +: 16] !== residual_of(c, r, inter && k < z[b]))
          fail($sformatf("precinct %0d group %0d q %0d: residual %04h, expected %04h (c %04h r %04h)",
                         s, g, q, observed[g][16*q +: 16], residual_of(c, r, inter && k < z[b]), c, r));
      end
    end
    checked++;
  endtask

  always @(posedge clk) begin
    if (reset) begin
      observed_count = 0;
    end else if (residual_abort) begin
      observed_count = 0;
      observed_precinct++;
    end
    if (residual_valid && !reset) begin
      if (residual_band !== 5'(layout_band[observed_count]) || residual_index !== 9'(layout_index[observed_count]))
        fail($sformatf("group %0d out of order: band %0d index %0d", observed_count, residual_band, residual_index));
      if (residual_first !== (observed_count == 0) || residual_last !== (observed_count == GROUPS - 1))
        fail("first or last flag misplaced");
      if (residual_first)
        mode_observed[observed_precinct] = residual_mode;
      if (residual_mode !== mode_expected[observed_precinct])
        fail($sformatf("precinct %0d: mode %06h, expected %06h", observed_precinct, residual_mode,
                       mode_expected[observed_precinct]));
      observed[observed_count] = residual_data;
      observed_count++;
      if (residual_last) begin
        check_precinct(observed_precinct);
        observed_count = 0;
        observed_precinct++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  logic [23:0] band_mode = 24'hF3A5DE;

  task automatic run_frame(input int beats [4], input int from [4], input int gaps);
    for (int n = 0; n < 4; n++) begin
      run_precinct(n, n == 0, n == 3, beats[n], from[n], gaps, GROUPS);
      idle(40);
    end
  endtask

  initial begin
    int g;
    int first;
    int second;
    int opening;
    int last;
    g = 0;
    for (int k = 0; k < 8; k++)
      for (int b = 0; b < 24; b++)
        if (k < band_groups[b]) begin
          layout_band[g] = b;
          layout_index[g] = k;
          g++;
        end

    repeat (8) @(negedge clk);
    reset = 1'b0;
    cfg_pred_en = 1'b1;
    cfg_band_mode = band_mode;
    pred_frame_streamed = 1'b1;
    idle(4);

    // frame 0: reference not yet valid, so every band is intra
    run_frame('{EARLY, EARLY, RANDOM, EARLY}, '{0, 0, 0, 0}, 2);

    // frame 1: late beats, failed beats, a band error between precincts
    run_precinct(0, 1, 0, EARLY, 0, 2, GROUPS);
    idle(40);
    run_precinct(1, 0, 0, LATE, 12, 1, GROUPS);
    idle(40);
    pulse_error_band(5);
    run_precinct(2, 0, 0, FAILED, 7, 2, GROUPS);
    idle(40);
    run_precinct(3, 0, 1, RANDOM, 0, 1, GROUPS);
    idle(40);

    // frame 2: band 5 stays intra; precincts 0 and 1 meet back to back
    first = prepare_precinct(EARLY, 0);
    second = prepare_precinct(EARLY, 0);
    wait_delivered(second, BEATS);
    send_precinct(first, 0, 1, 0, 0, GROUPS);
    send_precinct(second, 1, 0, 0, 0, GROUPS);
    idle(40);
    run_precinct(2, 0, 0, RANDOM, 0, 0, GROUPS);
    idle(40);
    pulse_clear(1);
    run_precinct(3, 0, 1, EARLY, 0, 2, GROUPS);
    idle(40);

    // frame 3: intra after the dropped write-back, then cut in precinct 2
    run_precinct(0, 1, 0, EARLY, 0, 1, GROUPS);
    idle(40);
    run_precinct(1, 0, 0, EARLY, 0, 1, GROUPS);
    idle(40);
    run_precinct(2, 0, 0, EARLY, 0, 1, 30);
    pulse_clear(3);
    flush_stream();
    idle(40);

    // frame 4: intra after the cut; frame 5: inter with a fresh stream
    run_frame('{EARLY, EARLY, EARLY, EARLY}, '{0, 0, 0, 0}, 2);
    run_frame('{LATE, RANDOM, FAILED, EARLY}, '{0, 0, 30, 0}, 1);

    // frame 6 after a geometry change, frame 7 with prediction off
    pulse_geometry();
    run_frame('{EARLY, EARLY, EARLY, EARLY}, '{0, 0, 0, 0}, 2);
    cfg_pred_en = 1'b0;
    pred_frame_streamed = 1'b0;
    run_frame('{NONE, NONE, NONE, NONE}, '{0, 0, 0, 0}, 2);

    // frames 8 and 9: intra after the frame without prediction, then inter
    cfg_pred_en = 1'b1;
    pred_frame_streamed = 1'b1;
    run_frame('{EARLY, EARLY, EARLY, EARLY}, '{0, 0, 0, 0}, 2);
    pulse_clear(0);
    run_frame('{RANDOM, RANDOM, RANDOM, RANDOM}, '{0, 0, 0, 0}, 0);
    cfg_band_mode = 24'hFFFFFF;
    run_frame('{EARLY, RANDOM, LATE, EARLY}, '{0, 0, 3, 0}, 1);
    run_frame('{RANDOM, RANDOM, FAILED, RANDOM}, '{0, 0, 0, 0}, 0);

    // frames 12 to 14: the next frame start applies another band mode and a
    // size change before the last precinct of frame 12 arrives, as when the
    // flush pass follows it. That precinct keeps the modes of its frame,
    // frame 13 is intra and frame 14 is inter with the new modes.
    opening = precincts_sent;
    for (int n = 0; n < 3; n++) begin
      run_precinct(n, n == 0, 0, EARLY, 0, 2, GROUPS);
      idle(40);
    end
    cfg_band_mode = 24'h0F0F0F;
    pulse_geometry();
    last = prepare_precinct(EARLY, 0);
    wait_delivered(last, BEATS);
    send_precinct(last, 3, 0, 1, 2, GROUPS);
    idle(40);
    if (mode_observed[last] !== mode_expected[opening] || mode_expected[opening] == 24'd0)
      fail($sformatf("the last precinct of frame 12 took modes %06h, precinct 0 of its frame %06h",
                     mode_observed[last], mode_expected[opening]));
    run_frame('{EARLY, EARLY, EARLY, EARLY}, '{0, 0, 0, 0}, 2);
    run_frame('{EARLY, RANDOM, EARLY, EARLY}, '{0, 0, 0, 0}, 1);

    idle(200);
    if (outstanding != 0)
      fail($sformatf("%0d beats were never freed", outstanding));
    if (zero_pulses != zero_expected)
      fail($sformatf("event_zero_ref pulsed %0d times, expected %0d", zero_pulses, zero_expected));
    if (frame_begins != frames_sent)
      fail($sformatf("pred_frame_begin pulsed %0d times for %0d frames", frame_begins, frames_sent));
    if (checked != precincts_sent - 1)
      fail($sformatf("checked %0d precincts of %0d", checked, precincts_sent - 1));
    $display("tpred_tb: %0d precincts, %0d zero-reference groups", checked, zero_pulses);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
