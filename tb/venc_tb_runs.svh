// ============================================================================
// venc_tb_runs.svh    Run sequences of the testbench
// ============================================================================

  // ==========================================================================
  // Shared steps
  // ==========================================================================
  function automatic void check_pattern_words();
    pattern_t full_rate_pattern;
    pattern_t tall_pattern;
    pattern_t workload_pattern;
    workload_pattern  = '{seed: 1, gx: 3, gy: 5, gf: 1, noise_bits: 4};
    full_rate_pattern = '{seed: 2, gx: 1, gy: 2, gf: 3, noise_bits: 5};
    tall_pattern      = '{seed: 4, gx: 2, gy: 1, gf: 0, noise_bits: 5};
    if (west_word(workload_pattern, 0, 0, 0) != 80'h0481201807034080000A
        || west_word(workload_pattern, 1, 5, 17) != 80'h3C0D43B4AF3DCC6398AD
        || west_word(workload_pattern, 2, 15, 127) != 80'h92D5192C589294D90C49
        || west_word(full_rate_pattern, 1, 7, 959) != 80'hC728EC7F27CA2A4C7717
        || west_word(tall_pattern, 0, 2159, 31) != 80'h5BD785DD3C5E58561136)
      fail("the testbench video pattern differs from the check words of the test cases");
  endfunction

  task automatic start_run(input venc_case c, input real watchdog, input bit minimum = 0);
    setup_clocks(c);
    watchdog_ns = watchdog;
    start_watchdog();
    axi_fast();
    power_up(minimum);
  endtask

  task automatic clear_status();
    reg_write(STATUS, 32'h3FF);
  endtask

  // The register request is present in the first clk_reg cycle after the
  // reset ends.
  task automatic release_reg_with_access(input bit write, input logic [15:0] address,
                                         input logic [31:0] data, output logic [31:0] value,
                                         output bit done);
    while (reg_busy)
      @(posedge clk_reg);
    reg_busy   = 1;
    rst_reg_n <= #(SKEW) 1;
    reg_req   <= #(SKEW) 1;
    reg_we    <= #(SKEW) write;
    reg_addr  <= #(SKEW) address;
    reg_wdata <= #(SKEW) write ? data : 32'h0;
    reg_wait_ack(value, done);
  endtask

  // The core reset ends on a clk_reg edge with a table read on the south
  // port, and a frame start follows on the west port in the first clk_vin
  // cycle. That frame is lost to the FIFO flush and must give no output.
  task automatic release_core_with_access(input venc_case c, input int entry);
    logic [31:0] value;
    bit done;
    video_stop = 0;
    @(posedge clk_reg);
    while (reg_busy)
      @(posedge clk_reg);
    reg_busy    = 1;
    rst_core_n <= #(SKEW) 1;
    reg_req    <= #(SKEW) 1;
    reg_we     <= #(SKEW) 0;
    reg_addr   <= #(SKEW) PROFILE + 16'(4 * entry);
    video_busy  = 1;
    fork
      begin
        @(posedge clk_vin);
        send_frame(c, 0, -1, -1, 0, 1);
        video_busy = 0;
      end
    join_none
    reg_wait_ack(value, done);
    if (!done)
      fail("the table read at the end of the core reset did not complete");
    else if (value[15:0] != 16'(c.profile[entry])) begin
      if (value != 0)
        fail($sformatf("PROFILE[%0d] reads %h at the end of the core reset, expected %h or 0", entry,
                       value, c.profile[entry]));
      else
        status_expect(10'(1 << CORE_IN_RESET), 10'h000, "read of a table while the core leaves reset");
    end
  endtask

  task automatic throughput_figure(input venc_case c);
    logic [31:0] coefficients;
    logic [31:0] cycles;
    logic [31:0] bytes;
    reg_read(COEFFICIENTS, coefficients);
    reg_read(CODER_CYCLES, cycles);
    reg_read(BYTES, bytes);
    if (cycles == 0)
      fail("CODER_CYCLES reads 0");
    else begin
      $display("coder: %0d coefficients in %0d cycles; east port: %0d positions in %0d cycles over %0d precincts, at most %0d cycles over positions/2",
               coefficients, cycles, positions_coded, east_cycles, timed_precincts, worst_excess);
      $display("FIGURE coefficients_per_cycle %.3f", real'(coefficients) / real'(cycles));
      if (longint'(coefficients) != positions_coded)
        fail($sformatf("COEFFICIENTS reads %0d, the east port carried %0d positions", coefficients, positions_coded));
      if (timed_precincts > 0 && (longint'(cycles) > east_cycles + 16 * timed_precincts
                                  || longint'(cycles) + 16 * timed_precincts < east_cycles))
        fail($sformatf("CODER_CYCLES reads %0d, the east port spread the precincts over %0d cycles", cycles,
                       east_cycles));
    end
    if (longint'(bytes) != bytes_seen)
      fail($sformatf("BYTES reads %0d, the east port carried %0d bytes", bytes, bytes_seen));
  endtask

  task automatic wait_region_written(input int region, input int count, input int timeout_cycles = 100000);
    longint deadline;
    deadline = core_cycle + timeout_cycles;
    while (region_writes[region] < count && core_cycle < deadline)
      @(posedge clk_core);
    if (region_writes[region] < count)
      fail($sformatf("region %0d was not written back %0d times", region, count));
  endtask

  task automatic core_reset_between_segments();
    pulse_core_reset();
    wait_config();
    clear_status();
  endtask

  // ==========================================================================
  // workload: three frames at 4K60 line timing, model-equal, throughput
  // ==========================================================================
  task automatic run_workload();
    venc_case c;
    c = load_case("workload");
    start_run(c, 150000.0);
    check_pattern_words();
    axi.interleave            = 1;
    axi.read_latency_min      = 8;
    axi.read_latency_max      = 24;
    axi.address_ready_percent = 90;
    axi.write_ready_percent   = 90;
    program_case(c);
    wait_config(20);

    begin_segment(c);
    $display("FIGURE traffic_start_ns %0.0f", $realtime);
    for (int f = 0; f < c.frames; f++) begin
      expect_frame(c, f);
      frame_timing(f);
    end
    start_frames(c, 0, c.frames);
    wait_line(1, 4);
    reg_expect(VALID, 32'hFFFFFF, 32'hFFFFFFFF, "in the second frame of the workload");
    wait_video();
    end_segment();
    $display("FIGURE traffic_end_ns %0.0f", $realtime);

    status_expect(10'h000, 10'h3FF, "after the workload");
    check_counters(c.frames, c.frames * c.precincts(), c);
    throughput_figure(c);
  endtask

  // ==========================================================================
  // full_rate: 3,840-pixel lines at two samples a clk_core cycle (DR-02,
  // DR-04, DR-11, DR-16)
  // ==========================================================================
  task automatic run_full_rate();
    venc_case c;
    c = load_case("full_rate");
    start_run(c, 150000.0);
    program_case(c);
    wait_config(20);

    begin_segment(c);
    run_frames(c, 0, c.frames, 1);
    end_segment();

    status_expect(10'h000, 10'h3FF, "after the full-rate frames");
    check_counters(c.frames, c.frames * c.precincts(), c);
    throughput_figure(c);
  endtask

  // ==========================================================================
  // reset_core: core reset with bursts outstanding (DR-06), then intra
  // (DR-08)
  // ==========================================================================
  task automatic run_reset_core();
    venc_case c;
    longint deadline;
    c = load_case("small");
    start_run(c, 100000.0);
    axi_busy();
    axi.write_ready_percent = 40;
    program_case(c);
    wait_config(20);

    begin_segment(c);
    expect_frame(c, 0);
    expect_frame(c, 1, 1, 1);
    start_frames(c, 0, 2);
    wait_line(1, 2);

    deadline = core_cycle + 20000;
    while (!(axi.beats_sent >= 5 && axi.reads_outstanding[0] + axi.reads_outstanding[1] > 0)
           && core_cycle < deadline)
      @(posedge clk_core);
    if (core_cycle >= deadline)
      fail("no write burst was part sent with a read outstanding");
    $display("core reset with %0d beats of a write burst sent, %0d write and %0d read bursts outstanding",
             axi.beats_sent, axi.writes_outstanding, axi.reads_outstanding[0] + axi.reads_outstanding[1]);
    video_stop = 1;
    recon_tracking = 0;
    rst_core_n <= #(SKEW) 0;
    repeat (core_reset_cycles) @(posedge clk_core);
    end_segment(1);
    wait_video();
    release_core_with_access(c, 5);
    wait_video();
    wait_config();
    clear_status();

    begin_segment(c);
    for (int f = 0; f < 3; f++)
      expect_frame(c, f);
    start_frames(c, 0, 3);
    wait_line(1, 4);
    reg_expect(VALID, 32'hFFFFFF, 32'hFFFFFFFF, "in the second frame after the core reset");
    wait_video();
    end_segment();
    status_expect(10'h000, 10'h3FF, "after the frames that follow the core reset");
    check_counters(3, 3 * c.precincts(), c);
  endtask

  // ==========================================================================
  // reset_vin: video reset with the FIFO pointers apart (DR-07)
  // ==========================================================================
  task automatic run_reset_vin();
    venc_case c;
    c = load_case("small");
    start_run(c, 100000.0);
    program_case(c);
    wait_config(20);

    // Precinct 0 of frame 1 has left the transform when the reset cuts the frame.
    begin_segment(c);
    expect_frame(c, 0);
    expect_frame(c, 1, 1, 0, 0, 0);
    start_frames(c, 0, 2);
    wait_line(1, 3);

    // Words arrive faster than the read side takes them, so the write
    // pointer runs ahead of the read pointer.
    set_vin_period(1.5);
    wait_line(1, 3, 14);
    @(posedge clk_vin);
    rst_vin_n <= #(SKEW) 0;
    video_stop = 1;
    set_vin_period(real'(c.vin_period_ps) / 1000.0);
    repeat (vin_reset_cycles) @(posedge clk_vin);
    wait_video();
    rst_vin_n  <= #(SKEW) 1;
    video_stop  = 0;
    video_busy  = 1;
    send_frame(c, 0, -1, -1, 0, 1);
    video_busy  = 0;
    end_segment(0, 0, 4 * c.line_cycles);
    status_expect(10'(1 << CUT_FRAME), 10'(1 << FIFO_OVERFLOW), "after the video reset");
    clear_status();

    begin_segment(c);
    run_frames(c, 0, 3);
    end_segment();
    status_expect(10'h000, 10'h3FF, "after the frames that follow the video reset");
  endtask

  // ==========================================================================
  // reset_reg: register reset during encoding and across a handshake
  // ==========================================================================
  task automatic run_reset_reg();
    venc_case c;
    logic [31:0] value;
    logic [31:0] entry_value;
    bit done;
    int span;
    c = load_case("small");
    start_run(c, 150000.0);
    program_case(c);
    wait_config(20);

    // The register file restarts, is programmed again before the next frame
    // start, and the encoding goes on as the model's.
    begin_segment(c);
    /* verilator unroll_disable */
    for (int f = 0; f < c.frames; f++)
      expect_frame(c, f);
    start_frames(c, 0, c.frames);
    wait_line(0, 1);
    video_gate = 0;
    fork
      reg_access(0, FRAMES, 32'h0, value, done);
    join_none
    @(posedge clk_reg);
    repeat (2) @(posedge clk_reg);
    rst_reg_n <= #(SKEW) 0;
    repeat (reg_reset_cycles) @(posedge clk_reg);
    release_reg_with_access(0, LINE_WIDTH, 32'h0, value, done);
    if (!done || value != 32'd3840)
      fail($sformatf("LINE_WIDTH reads %h in the first access after the register reset, expected its reset value",
                     value));
    reg_expect(CTRL, 32'h0, 32'hFFFFFFFF, "reset value");
    reg_expect(BAND_MODE, 32'h0, 32'hFFFFFFFF, "reset value");
    program_config(c);
    wait_config(20);
    video_gate = 1;
    wait_video();
    end_segment();

    // Register reset swept over the clk_reg cycles of a table access
    reg_read(PROFILE + 16'd28, entry_value);
    span = reg_cycles;
    $display("a table read takes %0d clk_reg cycles", span);
    /* verilator unroll_disable */
    for (int d = 0; d <= span + 1; d++) begin
      bit write;
      logic [15:0] data;
      write = (d % 2) == 0;
      data  = 16'h1000 + 16'(d);
      @(posedge clk_reg);
      while (reg_busy)
        @(posedge clk_reg);
      reg_req   <= #(SKEW) 1;
      reg_we    <= #(SKEW) write;
      reg_addr  <= #(SKEW) write ? PROFILE + 16'd28 : STATUS;
      reg_wdata <= #(SKEW) write ? {16'h0, data} : 32'h0;
      /* verilator unroll_disable */
      for (int i = 0; i < d; i++) begin
        @(posedge clk_reg);
        if (reg_ack === 1'b1)
          reg_req <= #(SKEW) 0;
      end
      @(posedge clk_reg);
      rst_reg_n <= #(SKEW) 0;
      reg_req   <= #(SKEW) 0;
      repeat (reg_reset_cycles) @(posedge clk_reg);
      release_reg_with_access(0, PROFILE + 16'd28, 32'h0, value, done);
      if (!done)
        fail($sformatf("sweep %0d: the first access after the register reset did not complete", d));
      else if (value[15:0] != entry_value[15:0] && !(write && value[15:0] == data))
        fail($sformatf("sweep %0d: PROFILE[7] reads %h, expected %h%s", d, value, entry_value,
                       write ? $sformatf(" or %h", data) : ""));
      entry_value = value;
      reg_expect(LINE_WIDTH, 32'd3840, 32'hFFFFFFFF, "reset value");
    end
    reg_write(PROFILE + 16'd28, c.profile[7]);
    program_config(c);
    core_reset_between_segments();

    begin_segment(c);
    run_frames(c, 0, 2);
    end_segment();
    status_expect(10'h000, 10'h3FF, "after the register reset sweep");
  endtask

  // ==========================================================================
  // resets_min: every reset at its minimum length, from a random start,
  // together and swept over the transfers between clocks
  // ==========================================================================
  task automatic run_resets_min();
    venc_case c;
    venc_case intra;
    logic [31:0] value;
    logic [31:0] entry_value;
    bit done;
    int span;
    int step;
    bit reset_over;
    c = load_case("small");
    intra = load_case("intra_only");
    start_run(c, 400000.0, 1);

    // axi_aresetn alone while the port is idle
    @(posedge clk_core);
    axi_aresetn <= #(SKEW) 0;
    repeat (axi_reset_cycles) @(posedge clk_core);
    axi_aresetn <= #(SKEW) 1;

    program_case(c);
    wait_config(20);
    begin_segment(c);
    run_frames(c, 0, 2);
    end_segment();

    // Core reset swept over the clk_core cycles of a table access
    reg_read(PROFILE + 16'd36, entry_value);
    span = int'(real'(reg_cycles) * reg_period / core_period) + 12;
    step = (span > 48) ? 2 : 1;
    $display("a table read takes %0d clk_reg cycles, the core reset is swept over %0d clk_core cycles in steps of %0d",
             reg_cycles, span, step);
    /* verilator unroll_disable */
    for (int d = 0; d <= span; d += step) begin
      bit write;
      logic [15:0] data;
      write = (d % (2 * step)) == 0;
      data  = 16'h2000 + 16'(d);
      @(posedge clk_reg);
      while (reg_busy)
        @(posedge clk_reg);
      reg_busy   = 1;
      reg_req   <= #(SKEW) 1;
      reg_we    <= #(SKEW) write;
      reg_addr  <= #(SKEW) PROFILE + 16'd36;
      reg_wdata <= #(SKEW) write ? {16'h0, data} : 32'h0;
      reset_over = 0;
      fork
        begin
          repeat (d) @(posedge clk_core);
          pulse_core_reset();
          reset_over = 1;
        end
      join_none
      reg_wait_ack(value, done);
      if (!done)
        fail($sformatf("sweep %0d: the table access met by the core reset did not complete", d));
      else if (!write && value[15:0] != entry_value[15:0] && value != 0)
        fail($sformatf("sweep %0d: PROFILE[9] reads %h, expected %h or 0", d, value, entry_value));
      wait (reset_over);
      repeat (8) @(posedge clk_core);
      reg_read(PROFILE + 16'd36, value);
      if (value[15:0] != entry_value[15:0] && !(write && value[15:0] == data))
        fail($sformatf("sweep %0d: PROFILE[9] reads %h after the core reset, expected %h%s", d, value,
                       entry_value, write ? $sformatf(" or %h", data) : ""));
      entry_value = value;
      clear_status();
    end
    reg_write(PROFILE + 16'd36, c.profile[9]);
    wait_config();

    // Video reset swept over the clk_core cycles of a FIFO word, with the
    // video going on through and after the reset. Precinct 0 has left the
    // transform before the cut, so it must still come, and nothing of the
    // rest of the frame may.
    for (int d = 0; d < 10; d++) begin
      begin_segment(c);
      expect_frame(c, 0, 1, 0, 0, 0);
      start_frames(c, 0, 1);
      wait_line(0, 3, 4);
      @(posedge clk_vin);
      repeat (d) @(posedge clk_core);
      $display("video reset %0d clk_core cycles after a word", d);
      rst_vin_n <= #(SKEW) 0;
      repeat (vin_reset_cycles) @(posedge clk_vin);
      rst_vin_n <= #(SKEW) 1;
      wait_video();
      end_segment(0, 0, c.latency + 2 * c.line_cycles);
      status_expect(10'(1 << CUT_FRAME), 10'(1 << FIFO_OVERFLOW),
                    $sformatf("video reset %0d clk_core cycles after a word", d));
      clear_status();
    end

    // Core reset swept over the same cycles
    for (int d = 0; d < 10; d++) begin
      begin_segment(c);
      expect_frame(c, 0, 1, 1);
      start_frames(c, 0, 1);
      wait_line(0, 3, 4);
      @(posedge clk_vin);
      repeat (d) @(posedge clk_core);
      $display("core reset %0d clk_core cycles after a word", d);
      pulse_core_reset();
      end_segment(1);
      wait_video();
      wait_config(60);
    end
    clear_status();
    begin_segment(c);
    run_frames(c, 0, 2);

    // All four together in mid-frame, each released at its own minimum
    expect_frame(c, 2, 1, 1);
    start_frames(c, 2, 1);
    wait_line(2, 5, 3);
    video_stop = 1;
    recon_tracking = 0;
    @(posedge clk_core);
    rst_core_n  <= #(SKEW) 0;
    rst_vin_n   <= #(SKEW) 0;
    rst_reg_n   <= #(SKEW) 0;
    axi_aresetn <= #(SKEW) 0;
    fork
      begin
        repeat (axi_reset_cycles) @(posedge clk_core);
        axi_aresetn <= #(SKEW) 1;
      end
      begin
        repeat (core_reset_cycles) @(posedge clk_core);
        rst_core_n <= #(SKEW) 1;
      end
      begin
        repeat (vin_reset_cycles) @(posedge clk_vin);
        rst_vin_n <= #(SKEW) 1;
      end
      begin
        repeat (reg_reset_cycles) @(posedge clk_reg);
        rst_reg_n <= #(SKEW) 1;
      end
    join
    end_segment(1);
    wait_video();
    axi.clear_memory();
    reg_expect(CTRL, 32'h0, 32'hFFFFFFFF, "reset value");
    program_config(c);
    wait_config();
    begin_segment(c);
    run_frames(c, 0, 2);
    end_segment();
    status_expect(10'h000, 10'h3FF, "after the resets together");

    // Core and register resets of one scan_clk edge in the test mode
    reg_read(BYTES, value);
    if (value == 0)
      fail("BYTES reads 0 before the core reset in the test mode");
    enter_test_mode();
    pulse_in_test_mode(1, 0, 1);
    leave_test_mode();
    wait_config();
    reg_expect(LINE_WIDTH, 32'd3840, 32'hFFFFFFFF, "after the register reset in the test mode");
    reg_expect(BYTES, 32'h0, 32'hFFFFFFFF, "after the core reset in the test mode");

    // Video reset of one scan_clk edge in the test mode, in the blanking
    // after line 4, between the words of precincts 0 and 1. With PRED_EN 0
    // the north port stays idle while the frame-store model stands still.
    // Precincts 0 and 1 have left the transform, and the rest of the frame
    // is cut when its video goes on.
    program_case(intra);
    wait_config();
    begin_segment(intra);
    expect_frame(intra, 0, 1, 0, 0, 1);
    start_frames(intra, 0, 1);
    wait_line(0, 4, intra.active_words - 1);
    repeat (2) @(posedge clk_vin);
    enter_test_mode();
    pulse_in_test_mode(0, 1, 0);
    leave_test_mode();
    wait_video();
    end_segment(0, 0, intra.latency + 4 * intra.line_cycles);
    status_expect(10'(1 << CUT_FRAME), 10'h3FF & ~10'(1 << CUT_FRAME), "after the video reset in the test mode");
    clear_status();

    begin_segment(intra);
    run_frames(intra, 0, 2);
    end_segment();
    status_expect(10'h000, 10'h3FF, "after the resets in the test mode");
  endtask

  // ==========================================================================
  // registers: fields, tables, accesses in core reset and during encoding
  // (DR-09)
  // ==========================================================================
  task automatic run_registers();
    venc_case a;
    venc_case b;
    logic [31:0] value;
    int longest;
    a = load_case("gains_a");
    b = load_case("gains_b");
    start_run(a, 200000.0);

    // Reset values
    reg_expect(CTRL,          32'h0,      32'hFFFFFFFF, "reset value");
    reg_expect(STATUS,        32'h0,      32'hFFFFFFFF, "reset value");
    reg_expect(LINE_WIDTH,    32'd3840,   32'hFFFFFFFF, "reset value");
    reg_expect(FRAME_HEIGHT,  32'd2160,   32'hFFFFFFFF, "reset value");
    reg_expect(LINE_CYCLES,   32'd8333,   32'hFFFFFFFF, "reset value");
    reg_expect(LATENCY,       32'd26000,  32'hFFFFFFFF, "reset value");
    reg_expect(FS_BASE,       32'h0,      32'hFFFFFFFF, "reset value");
    reg_expect(RECON_WAIT,    32'd256,    32'hFFFFFFFF, "reset value");
    reg_expect(SLACK_LIMIT,   32'd4096,   32'hFFFFFFFF, "reset value");
    reg_expect(PROFILE_SHIFT, 32'd5,      32'hFFFFFFFF, "reset value");
    reg_expect(BAND_MODE,     32'h0,      32'hFFFFFFFF, "reset value");
    reg_expect(VALID,         32'h0,      32'hFFFFFFFF, "reset value");
    reg_expect(FRAMES,        32'h0,      32'hFFFFFFFF, "reset value");
    reg_expect(COEFFICIENTS,  32'h0,      32'hFFFFFFFF, "reset value");
    reg_expect(CODER_CYCLES,  32'h0,      32'hFFFFFFFF, "reset value");
    reg_expect(SLACK,         32'h0,      32'hFFFFFFFF, "reset value");
    reg_expect(BYTES,         32'h0,      32'hFFFFFFFF, "reset value");

    // Fields of the configuration registers, read back at once
    begin
      logic [15:0] address [10];
      logic [31:0] field   [10];
      address = '{CTRL, LINE_WIDTH, FRAME_HEIGHT, LINE_CYCLES, LATENCY, FS_BASE, RECON_WAIT,
                  SLACK_LIMIT, PROFILE_SHIFT, BAND_MODE};
      field   = '{32'h3, 32'hFFF, 32'hFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF8000, 32'hFFF,
                  32'hFFFF, 32'hF, 32'hFFFFFF};
      /* verilator unroll_disable */
      for (int i = 0; i < 10; i++) begin
        reg_write(address[i], 32'hFFFFFFFF);
        reg_expect(address[i], field[i], 32'hFFFFFFFF, "all ones written");
        reg_write(address[i], 32'h5A5A5A5A);
        reg_expect(address[i], 32'h5A5A5A5A & field[i], 32'hFFFFFFFF, "5A5A5A5A written");
      end
    end
    reg_write(LINE_WIDTH | 16'h3, 32'd1234);
    reg_expect(LINE_WIDTH, 32'd1234, 32'hFFFFFFFF, "written with address bits 1:0 set");

    // Unmapped addresses and read-only registers
    begin
      logic [15:0] unmapped [6];
      logic [15:0] read_only [6];
      unmapped  = '{16'h0044, 16'h00FC, 16'h0260, 16'h02FC, 16'h0FFC, 16'hFFFC};
      read_only = '{VALID, FRAMES, COEFFICIENTS, CODER_CYCLES, SLACK, BYTES};
      /* verilator unroll_disable */
      for (int i = 0; i < 6; i++) begin
        reg_write(unmapped[i], 32'hFFFFFFFF);
        reg_expect(unmapped[i], 32'h0, 32'hFFFFFFFF, "unmapped");
        reg_write(read_only[i], 32'hFFFFFFFF);
        reg_expect(read_only[i], 32'h0, 32'hFFFFFFFF, "read only");
      end
    end
    reg_expect(STATUS, 32'h0, 32'hFFFFFFFF, "after writes of ones to unmapped addresses");

    // Tables, with the bits above each field ignored
    for (int i = 0; i < 64; i++)
      reg_write(PROFILE + 16'(4 * i), 32'hDEAD0000 | ((32'(i) * 32'h1357) ^ 32'hA5A5));
    /* verilator unroll_disable */
    for (int i = 0; i < 24; i++)
      reg_write(BAND + 16'(4 * i), 32'hFFFFFF00 | (32'(i) * 37));
    /* verilator unroll_disable */
    for (int i = 0; i < 64; i++)
      reg_expect(PROFILE + 16'(4 * i), ((32'(i) * 32'h1357) ^ 32'hA5A5) & 32'hFFFF, 32'hFFFFFFFF, "profile entry");
    /* verilator unroll_disable */
    for (int i = 0; i < 24; i++)
      reg_expect(BAND + 16'(4 * i), (32'(i) * 37) & 32'hFF, 32'hFFFFFFFF, "band entry");

    // Accesses while the core is in reset
    rst_core_n <= #(SKEW) 0;
    recon_tracking = 0;
    repeat (40) @(posedge clk_core);
    reg_expect(VALID, 32'h0, 32'hFFFFFFFF, "read in core reset");
    reg_expect(PROFILE + 16'd8, 32'h0, 32'hFFFFFFFF, "read in core reset");
    reg_write(PROFILE + 16'd8, 32'h1234);
    reg_expect(LINE_WIDTH, 32'd1234, 32'hFFFFFFFF, "configuration read in core reset");
    repeat (core_reset_cycles) @(posedge clk_core);
    rst_core_n <= #(SKEW) 1;
    wait_config();
    status_expect(10'(1 << CORE_IN_RESET), 10'h1FF, "accesses in core reset");
    reg_expect(PROFILE + 16'd8, ((32'd2 * 32'h1357) ^ 32'hA5A5) & 32'hFFFF, 32'hFFFFFFFF,
               "written in core reset");
    reg_write(STATUS, 32'(1 << CORE_IN_RESET));
    reg_expect(STATUS, 32'h0, 32'hFFFFFFFF, "CORE_IN_RESET written with 1");

    // Encoding with register writes that meet it. The band entries that
    // differ are rewritten between t0 of precincts 1 and 2 of frame 0, so
    // precincts 0 and 1 keep the table of gains_a and the rest take gains_b.
    // SLACK_LIMIT 0 and PRED_EN 0 make every precinct independent of the
    // ones before, so frame 4 still matches after two frames without output.
    program_case(a);
    wait_config(20);
    begin_segment(a);
    expect_frame(a, 0, 1, 0, 0, 1);
    expect_frame(b, 0, 1, 0, 2, 3);
    expect_frame(b, 1);
    expect_frame(b, 4);
    start_frames(a, 0, 5);

    wait_line(0, 0, 8);
    reg_write(CTRL, 32'h0);
    reg_expect(CTRL, 32'h0, 32'hFFFFFFFF, "read at once after a write");
    reg_write(CTRL, 32'h1);
    reg_expect(CTRL, 32'h1, 32'hFFFFFFFF, "second write");
    reg_write(LATENCY, 32'd100);
    reg_write(LATENCY, 32'(a.latency));
    reg_write(LINE_CYCLES, 32'd9999);
    reg_expect(LINE_CYCLES, 32'd9999, 32'hFFFFFFFF, "read at once after a write");
    reg_write(LINE_CYCLES, 32'(a.line_cycles));

    wait_line(0, 2, 8);
    longest = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 24; i++)
      if (b.gain[i] != a.gain[i] || b.band_priority[i] != a.band_priority[i]) begin
        reg_write(BAND + 16'(4 * i), 32'((b.band_priority[i] << 4) | b.gain[i]));
        if (reg_cycles > longest)
          longest = reg_cycles;
      end
    if (video_frame != 0 || video_line >= 4)
      fail("the band writes of frame 0 ended after line 4 had started");
    $display("table writes during encoding took at most %0d clk_reg cycles", longest);
    if (longest > 16)
      fail($sformatf("a table write during encoding took %0d clk_reg cycles", longest));

    wait_line(1, 1);
    reg_write(CTRL, 32'h0);
    wait_line(2, 1);
    reg_write(LATENCY, 32'd4000);
    reg_write(CTRL, 32'h1);
    wait_line(3, 1);
    reg_write(LATENCY, 32'(a.latency));
    wait_video();
    end_segment();
    status_expect(10'(1 << LATENCY_REJECTED), 10'h3FF & ~10'(1 << LATENCY_REJECTED), "after the rejected frame");
    reg_write(STATUS, 32'(1 << LATENCY_REJECTED));
    reg_expect(STATUS, 32'h0, 32'hFFFFFFFF, "LATENCY_REJECTED written with 1");
    reg_expect(FRAMES, 32'd3, 32'hFFFFFFFF, "frames coded");
  endtask

  // ==========================================================================
  // axi_faults: late and erroring frame-store responses (DR-05)
  // ==========================================================================
  task automatic run_axi_faults();
    venc_case c;
    logic [31:0] value;
    c = load_case("small");
    start_run(c, 200000.0);
    axi.interleave = 1;
    program_case(c);
    wait_config(20);

    // Late prediction beats. The second burst of region 0 in frame 1 comes
    // 1,500 cycles late, so its groups and the rest of their bands take a
    // zero reference. Frames 1 and 2 are judged by rule from here on.
    begin_segment(c);
    expect_frame(c, 0);
    expect_frame(c, 1);
    frame_rules(1, 1, 1, 24'(c.band_mode));
    expect_frame(c, 2, 0);
    frame_rules(2, 0, 1, 24'(c.band_mode));
    zero_ref_precincts = 0;
    start_frames(c, 0, 3);
    wait_region_written(0, 1);
    axi.trap_id     = 0;
    axi.trap_region = 32'(c.fs_base);
    axi.trap_skip   = 1;
    axi.trap_count  = 1;
    axi.trap_delay  = 1500;
    axi.trap_armed  = 1;
    wait_line(2, 4);
    reg_expect(VALID, 32'hFFFFFF, 32'hFFFFFFFF, "after late prediction beats, which are no reference error");
    wait_video();
    end_segment();
    axi.trap_armed = 0;
    if (zero_ref_precincts == 0)
      fail("no precinct carries a zero-reference start after the late prediction beats");
    status_expect(10'(1 << ZERO_REF), 10'((1 << AXI_ERROR) | (1 << WB_DROPPED) | (1 << FIFO_OVERFLOW)
                                          | (1 << CUT_FRAME)), "after late prediction beats");
    core_reset_between_segments();

    // Late reconstruction beats. The band of the waiting group loses its
    // reference, so frame 2 codes it intra. The write-back of frames 1 and 2
    // is not compared. The coder waits for the beat until RECON_WAIT or the
    // schedule margin D of the frame runs out, whichever is less, so precinct
    // 0 of frame 1, which reads the held-back region, spreads its words
    // beyond its 2G cycles by at least that much. No precinct of the frame
    // may exceed D and its allowance. Within D the coder keeps ahead of the
    // next costing, so the count-word order holds.
    //
    // The lower check takes precinct 0 and the whole wait. A coder that gives
    // up at once still loses a cycle on each missing beat, and precinct 1
    // waits up to D for beats on their way after the drop, so half the wait
    // or the longest precinct of the frame would not show it.
    begin_segment(c);
    stall_frame  = 1;
    stall_index  = 0;
    stall_excess = -1000000;
    stall_where  = -1;
    stall_held   = -1000000;
    expect_frame(c, 0);
    expect_frame(c, 1, 0);
    frame_rules(1, 0, 0, 24'(c.band_mode));
    expect_frame(c, 2, 0);
    frame_rules(2, 0, 0, 24'(c.band_mode));
    start_frames(c, 0, 3);
    wait_region_written(0, 1);
    axi.trap_id     = 1;
    axi.trap_region = 32'(c.fs_base);
    axi.trap_skip   = 1;
    axi.trap_count  = 1;
    axi.trap_delay  = c.recon_wait + 400;
    axi.trap_armed  = 1;
    wait_line(2, 4);
    reg_read(VALID, value);
    if (value[23:0] == 24'hFFFFFF)
      fail("VALID still has every band set after a late reconstruction beat");
    frame_rules(2, 0, 1, 24'(c.band_mode) & value[23:0]);
    wait_video();
    end_segment();
    axi.trap_armed = 0;
    begin
      int longest;
      longest = (c.recon_wait < schedule_margin(c)) ? c.recon_wait : schedule_margin(c);
      $display("late reconstruction beat: precinct 0 of frame 1 took %0d cycles over 2G, the longest (precinct %0d) %0d, RECON_WAIT %0d, D %0d",
               stall_held, stall_where, stall_excess, c.recon_wait, schedule_margin(c));
      if (stall_held < longest)
        fail($sformatf("the coder gave up on the late reconstruction beat after at most %0d cycles, the lesser of RECON_WAIT and D is %0d",
                       stall_held, longest));
      if (stall_excess > schedule_margin(c) + WAIT_ALLOWANCE)
        fail($sformatf("precinct %0d of frame 1: its words spread %0d cycles beyond 2G, more than the schedule margin D = %0d plus %0d",
                       stall_where, stall_excess, schedule_margin(c), WAIT_ALLOWANCE));
    end
    stall_frame = -1;
    stall_index = -1;
    status_expect(10'(1 << LATE_RECON), 10'((1 << AXI_ERROR) | (1 << WB_DROPPED) | (1 << ZERO_REF)),
                  "after a late reconstruction beat");
    core_reset_between_segments();

    // A prediction beat of region 1 read for frame 1 answers SLVERR. Every
    // band loses its reference from then on, so VALID is 0 in frame 1 and
    // its last precinct is intra.
    begin_segment(c);
    expect_frame(c, 0);
    expect_frame(c, 1, 0);
    frame_rules(1, 1, 0, 24'(c.band_mode));
    precinct_modes(1, 3, 24'h0);
    expect_frame(c, 2, 0);
    frame_rules(2, 1, 0, 24'(c.band_mode));
    start_frames(c, 0, 3);
    wait_region_written(1, 1);
    axi.trap_id     = 0;
    axi.trap_region = 32'(c.fs_base + REGION_BYTES);
    axi.trap_skip   = 0;
    axi.trap_count  = 1;
    axi.trap_delay  = 0;
    axi.trap_error  = 1;
    axi.trap_armed  = 1;
    wait_line(1, 6);
    reg_expect(VALID, 32'h0, 32'hFFFFFFFF, "after an error response on a prediction beat");
    wait_video();
    end_segment();
    if (axi.trap_count != 0)
      fail("the prediction error response was not sent");
    axi.trap_armed = 0;
    axi.trap_error = 0;
    status_expect(10'(1 << AXI_ERROR), 10'((1 << WB_DROPPED) | (1 << CUT_FRAME)),
                  "after an error response on a prediction beat");
    core_reset_between_segments();

    // A reconstruction beat and a write response of frame 1 answer SLVERR,
    // so frame 2 is intra.
    begin_segment(c);
    expect_frame(c, 0);
    expect_frame(c, 1, 0);
    frame_rules(1, 0, 0, 24'(c.band_mode));
    expect_frame(c, 2, 0);
    frame_rules(2, 0, 1, 24'h0);
    start_frames(c, 0, 3);
    wait_line(1, 2);
    axi.read_errors_pending[1] = 1;
    axi.write_errors_pending   = 1;
    wait_line(2, 4);
    reg_expect(VALID, 32'h0, 32'hFFFFFFFF, "after error responses on the reconstruction and a write");
    wait_video();
    end_segment();
    if (axi.read_errors_pending[1] != 0 || axi.write_errors_pending != 0)
      fail("the error responses were not all sent");
    status_expect(10'(1 << AXI_ERROR), 10'((1 << WB_DROPPED) | (1 << CUT_FRAME)),
                  "after error responses on the reconstruction and a write");
    core_reset_between_segments();

    // Write channel stalled from the start of frame 0. At this width the
    // write-back buffer takes about 2,700 cycles of write-back before it
    // fills, so the stall lasts 4,500 cycles and beats are dropped during
    // frame 1. The coded stream of frame 0 does not wait for the write-back.
    begin_segment(c);
    expect_frame(c, 0);
    frame_recon(0, 0);
    expect_frame(c, 1, 0);
    frame_rules(1, 0, 0, 24'(c.band_mode));
    expect_frame(c, 2, 0);
    frame_rules(2, 0, 1, 24'h0);
    start_frames(c, 0, 3);
    wait_line(0, 0);
    axi.write_stall_from = axi.cycle;
    axi.write_stall_to   = axi.cycle + 4500;
    wait_line(2, 4);
    reg_expect(VALID, 32'h0, 32'hFFFFFFFF, "after write-back beats were dropped");
    wait_video();
    end_segment();
    status_expect(10'(1 << WB_DROPPED), 10'((1 << AXI_ERROR) | (1 << CUT_FRAME)), "after the write stall");
  endtask

  // ==========================================================================
  // geometry: 2,160 lines, the extreme columns of DR-14, and size and base
  // changes between frames (SR-2)
  // ==========================================================================
  // The frames of case `to` after a change without a reset. With PRED_EN,
  // the first frame is intra in every band and the later ones are predicted
  // again, in the model's output, the header and the VALID register.
  task automatic expect_changed(input venc_case to, input string what);
    /* verilator unroll_disable */
    for (int f = 0; f < to.frames; f++)
      expect_frame(to, f);
    frame_modes(to, 0, 24'h0);
    /* verilator unroll_disable */
    for (int f = 1; f < to.frames; f++)
      frame_modes(to, f, 24'(to.band_mode));
    video_frame = -1;
    fork
      begin
        wait_line(0, 4);
        reg_expect(VALID, 32'h0, 32'hFFFFFFFF, {"in the first frame after the ", what, " change"});
        if (to.frames > 1) begin
          wait_line(1, 4);
          reg_expect(VALID, 32'hFFFFFF, 32'hFFFFFFFF, {"in the second frame after the ", what, " change"});
        end
      end
    join_none
  endtask

  // The registers are written once the video of `from` has ended.
  task automatic changed_frames(input venc_case from, input venc_case to, input string what);
    write_changes(from, to);
    follow_case(from, to);
    set_vin_period(real'(to.vin_period_ps) / 1000.0);
    expect_changed(to, what);
    start_frames(to, 0, to.frames);
    wait_video();
  endtask

  task automatic run_geometry();
    venc_case tall;
    venc_case extreme;
    venc_case narrow;
    venc_case wide;
    venc_case taller;
    venc_case moved;
    venc_case unpredicted;
    venc_case predicted;
    venc_case broad;
    venc_case back;
    venc_case flushed;
    tall        = load_case("tall");
    extreme     = load_case("dr14");
    narrow      = load_case("resize");
    wide        = load_case("resize_wide");
    taller      = load_case("resize_tall");
    moved       = load_case("resize_base");
    unpredicted = load_case("resize_off");
    predicted   = load_case("resize_on");
    broad       = load_case("resize_large");
    back        = load_case("resize_back");
    flushed     = load_case("resize_flush");
    start_run(tall, 800000.0);
    program_case(tall);
    wait_config(20);
    begin_segment(tall);
    run_frames(tall, 0, tall.frames);
    end_segment();
    check_counters(tall.frames, tall.frames * tall.precincts(), tall);
    status_expect(10'h000, 10'h3FF, "after the 2,160-line frame");

    // Column 15 of luma carries 0, 1023, 1023 on lines 0 to 2 and column 10
    // carries 1023, 0, 0, the extremes of both partial sums.
    program_case(extreme);
    core_reset_between_segments();
    setup_clocks(extreme);
    begin_segment(extreme);
    run_frames(extreme, 0, extreme.frames);
    end_segment();
    status_expect(10'h000, 10'h3FF, "after the extreme columns");

    // Width, then height, then base changed between frames. Each case has
    // the same line period and LATENCY, so only the named register differs.
    program_case(narrow);
    core_reset_between_segments();
    setup_clocks(narrow);
    begin_segment(narrow);
    expect_frame(narrow, 0);
    expect_frame(narrow, 1);
    frame_modes(narrow, 1, 24'(narrow.band_mode));
    start_frames(narrow, 0, 2);
    wait_video();
    changed_frames(narrow, wide, "width");
    changed_frames(wide, taller, "height");
    changed_frames(taller, moved, "base");

    // A frame with PRED_EN 0 leaves VALID 0 and writes nothing back, so the
    // frame after it is intra too.
    changed_frames(moved, unpredicted, "PRED_EN 0");
    changed_frames(unpredicted, predicted, "PRED_EN 1");

    // 1,088 pixels take column counts past 1,023. The registers of case back
    // are written during line 2 of frame 1, and a frame of case back follows
    // it with no blank lines between. That frame starts in the flush pass of
    // frame 1 with another width, so it is skipped, and the last precinct of
    // frame 1 must keep the configuration of its own frame.
    write_changes(predicted, broad);
    follow_case(predicted, broad);
    set_vin_period(real'(broad.vin_period_ps) / 1000.0);
    expect_changed(broad, "width and line period");
    video_busy = 1;
    send_frame(broad, 0);
    fork
      send_frame(broad, 1, -1, -1, 0, 0, 1);
      begin
        wait_line(1, 2);
        write_changes(broad, back);
      end
    join
    send_frame(back, 0);
    video_busy = 0;

    // Back to 128 pixels. Frame 2 follows frame 1 with no blank lines, so it
    // starts in the flush pass of frame 1, whose last precinct still takes
    // its prediction beats then.
    follow_case(broad, back);
    set_vin_period(real'(back.vin_period_ps) / 1000.0);
    expect_changed(back, "width");
    video_busy = 1;
    send_frame(back, 0);
    send_frame(back, 1, -1, -1, 0, 0, 1);

    // Frame 2 has no blank lines after it either, and FRAME_HEIGHT, FS_BASE
    // and BAND_MODE of case resize_flush are written during it. The first
    // frame of resize_flush starts in the flush pass of frame 2 and with the
    // same width, so it is encoded, while the last precinct of frame 2 must
    // still be coded, predicted and written back with the values of its own
    // frame. Write bursts are matched to either frame store from then on.
    fork
      send_frame(back, 2, -1, -1, 0, 0, 1);
      begin
        wait_line(2, 2);
        write_changes(back, flushed);
      end
    join
    store_before = back;
    segment_case = flushed;
    first_frame  = -1;
    expect_changed(flushed, "height, base and band mode");
    /* verilator unroll_disable */
    for (int f = 0; f < flushed.frames; f++)
      send_frame(flushed, f);
    video_busy = 0;
    end_segment();
    status_expect(10'h000, 10'h3FF, "after the size, base and PRED_EN changes");
  endtask

  // ==========================================================================
  // overflow: FIFO overflow and cut frames, each followed by recovery
  // ==========================================================================
  task automatic run_overflow();
    venc_case c;
    int blanking;
    c = load_case("small");
    start_run(c, 200000.0);
    program_case(c);
    wait_config(20);
    count_order_waiver = "lines shorter than LINE_CYCLES";

    // Frame 2 arrives at 1 GHz with no line blanking and overflows the
    // FIFO. Its precincts before the cut may come, and are judged by rule.
    begin_segment(c);
    expect_frame(c, 0);
    expect_frame(c, 1);
    expect_frame(c, 2, 0, 1);
    frame_rules(2, 1, 0, 24'(c.band_mode));
    start_frames(c, 0, 2);
    wait_video();
    blanking = c.blanking_words;
    c.blanking_words = 0;
    set_vin_period(1.0);
    video_busy = 1;
    send_frame(c, 2);
    video_busy = 0;
    c.blanking_words = blanking;
    set_vin_period(real'(c.vin_period_ps) / 1000.0);
    end_segment(0, 0, c.latency + 6 * c.line_cycles);
    status_expect(10'((1 << FIFO_OVERFLOW) | (1 << CUT_FRAME)), 10'h000, "after the overflow");
    clear_status();

    // Words at 1.67 GHz with an idle cycle after each, so that the FIFO
    // fills in the last lines and every dropped word is followed by an idle
    // cycle. The overflow mark must wait there for the next written word. A
    // stray word after the frame, which the core drops, takes the last mark.
    begin_segment(c);
    expect_frame(c, 0, 0, 1);
    frame_rules(0, 1, 0, 24'(c.band_mode));
    set_vin_period(0.6);
    video_busy = 1;
    @(posedge clk_vin);
    /* verilator unroll_disable */
    for (int y = 0; y < c.height; y++) begin
      /* verilator unroll_disable */
      for (int w = 0; w < c.active_words; w++) begin
        video_word_out(c, 0, y, w);
        @(posedge clk_vin);
        video_idle();
        @(posedge clk_vin);
      end
    end
    set_vin_period(real'(c.vin_period_ps) / 1000.0);
    repeat (c.active_words) @(posedge clk_vin);
    video_word_out(c, 0, c.height - 1, c.active_words);
    @(posedge clk_vin);
    video_idle();
    video_busy = 0;
    end_segment(0, 0, c.latency + 6 * c.line_cycles);
    status_expect(10'((1 << FIFO_OVERFLOW) | (1 << CUT_FRAME)), 10'h000, "after the overflow with idle cycles");
    clear_status();

    // A line start arrives early in line 5 of frame 1, after precinct 1 has
    // left the transform.
    begin_segment(c);
    expect_frame(c, 0);
    expect_frame(c, 1, 1, 0, 0, 1);
    video_busy = 1;
    send_frame(c, 0);
    send_frame(c, 1, -1, 5, 8);
    video_busy = 0;
    end_segment(0, 0, c.latency + 4 * c.line_cycles);
    status_expect(10'(1 << CUT_FRAME), 10'(1 << FIFO_OVERFLOW), "after the short line");
    clear_status();

    // A frame of three lines is cut by the next frame start. That frame is
    // cut again in its line 1, so the frame after it starts clean whichever
    // frame start the core took.
    begin_segment(c);
    expect_frame(c, 0, 1, 0, 0, 0);
    video_busy = 1;
    send_frame(c, 0, 3);
    send_frame(c, 0, -1, 1, 4);
    video_busy = 0;
    end_segment(0, 0, c.latency + 4 * c.line_cycles);
    status_expect(10'(1 << CUT_FRAME), 10'(1 << FIFO_OVERFLOW), "after the short frame");
    clear_status();

    // Frame 2 of one line follows frame 1 with no blank lines and is cut by the
    // next frame start while the start of the last precinct of frame 1 is still
    // queued. That start belongs to the frame before the cut and must stay.
    // Frame 3 is cut in its line 1, so the next segment starts clean.
    begin_segment(c);
    expect_frame(c, 0);
    expect_frame(c, 1);
    video_busy = 1;
    send_frame(c, 0);
    send_frame(c, 1, -1, -1, 0, 0, 1);
    send_frame(c, 2, 1, -1, 0, 0, 1);
    send_frame(c, 3, -1, 1, 4);
    video_busy = 0;
    end_segment(0, 0, c.latency + 4 * c.line_cycles);
    status_expect(10'(1 << CUT_FRAME), 10'(1 << FIFO_OVERFLOW), "after the frame cut behind a queued start");
    clear_status();

    begin_segment(c);
    run_frames(c, 0, 2);
    end_segment();
    status_expect(10'h000, 10'h3FF, "after recovery");
  endtask

  // ==========================================================================
  // slack: carried slack at its limit (DR-01), saturated budget, and a
  // budget below the coarsest candidate
  // ==========================================================================
  task automatic run_slack();
    venc_case flat;
    venc_case saturate;
    venc_case tight;
    flat     = load_case("flat_detail");
    saturate = load_case("budget_saturate");
    tight    = load_case("tight_budget");
    start_run(flat, 200000.0);

    // Flat precincts push the slack to +SLACK_LIMIT, and each fourth one
    // holds a wrap of the vertical ramp that needs it.
    program_case(flat);
    wait_config(20);
    begin_segment(flat);
    run_frames(flat, 0, flat.frames);
    end_segment();

    // Profile entries of 65,535 saturate the budget and the slack.
    program_case(saturate);
    core_reset_between_segments();
    begin_segment(saturate);
    run_frames(saturate, 0, saturate.frames);
    end_segment();

    // Every cost exceeds the budget, so K-1 is chosen with no FALLBACK, and
    // the slack ends at -SLACK_LIMIT.
    program_case(tight);
    core_reset_between_segments();
    begin_segment(tight);
    run_frames(tight, 0, tight.frames);
    end_segment();
    status_expect(10'h000, 10'h3FF, "after the budget runs");
  endtask

  // ==========================================================================
  // slack_long: carried slack over 400 back-to-back frames at the least
  // legal line period, with late reconstruction beats (RF-5)
  // ==========================================================================
  // The bridge returns a read beat within 512 cycles of its request. With
  // the read latency of 12 and up to 16 cycles of interleaved prediction
  // beats, a burst held back by 469 cycles ends its last beat at cycle 512.
  localparam int LATE_BEAT_DELAY = 512 - 12 - 15 - 16;

  // Every fourth frame from frame 1, the first reconstruction burst of one
  // region (or the first N with +late_bursts=N) arrives at the bridge limit.
  // A burst is requested only when the one before has arrived, so the delays
  // of several add up. The region moves on by one each time and stays clear
  // of the last two precincts of the frame.
  //
  // The coder gives up the bands of the groups whose beats are not stored
  // when its margin runs out, and the frame after the late one codes them
  // intra. VALID is read at line 3 of that frame, after its frame start and
  // before its first precinct is judged, and gives its band modes exactly.
  task automatic late_reconstruction_beats(input venc_case c);
    /* verilator unroll_disable */
    for (int f = 1; f < c.frames - 1 && late_bursts > 0; f += 4) begin
      int region;
      int judged;
      longint deadline;
      logic [31:0] value;
      region = (f / 4) % (c.precincts() - 2);
      wait_region_written(region, f, 20 * c.height * c.line_cycles);
      axi.trap_id     = 1;
      axi.trap_region = 32'(c.fs_base + REGION_BYTES * region);
      axi.trap_skip   = 0;
      axi.trap_count  = late_bursts;
      axi.trap_delay  = LATE_BEAT_DELAY;
      axi.trap_error  = 0;
      axi.trap_armed  = 1;
      late_region[f]  = region;
      deadline = core_cycle + 2 * c.height * c.line_cycles;
      while (axi.trap_count > 0 && core_cycle < deadline)
        @(posedge clk_core);
      if (axi.trap_count > 0)
        fail($sformatf("the late reconstruction bursts of region %0d in frame %0d were never requested", region, f));
      axi.trap_armed = 0;

      while (video_frame < f + 1 || (video_frame == f + 1 && video_line < 3))
        @(posedge clk_vin);
      if (video_frame > f + 1) begin
        fail($sformatf("frame %0d had passed before VALID could be read for it", f + 1));
        continue;
      end
      reg_read(VALID, value);
      late_valid[f] = value[23:0];
      $display("frame %0d: VALID %h after the late reconstruction bursts of region %0d in frame %0d", f + 1,
               value[23:0], region, f);
      if ((24'(c.band_mode) & ~value[23:0]) == 0)
        fail($sformatf("VALID reads %h in frame %0d, so no band was given up after the late reconstruction bursts of frame %0d",
                       value[23:0], f + 1, f));

      // Precinct 0 of frame f+1 may be on the east port already. It is
      // judged when it ends, so it takes the modes as well.
      judged = c.precincts();
      foreach (expected[i])
        if (expected[i].frame == f + 1)
          judged--;
      if (precinct_open && precinct_expect.frame == f + 1) begin
        judged--;
        precinct_expect.modes_exact = 1;
        precinct_expect.modes       = 24'(c.band_mode) & value[23:0];
      end
      if (judged != 0)
        fail($sformatf("VALID was read for frame %0d after %0d of its precincts had been judged", f + 1, judged));
      frame_rules(f + 1, 0, 1, 24'(c.band_mode) & value[23:0]);
    end
  endtask

  // In a late frame a band turns intra at the first precinct that reaches
  // tpred after the band was given up, and stays intra to the frame's end.
  // The modes therefore shrink from BAND_MODE and never fall below the flags
  // that VALID shows in the frame after. Two frames after a late one every
  // band of BAND_MODE is inter again, which shows that the reconstruction
  // stream has caught up.
  function automatic void slack_long_modes(input venc_case c);
    foreach (late_valid[f]) begin
      logic [23:0] earlier;
      earlier = 24'(c.band_mode);
      /* verilator unroll_disable */
      for (int n = 0; n < c.precincts(); n++) begin
        longint key;
        logic [23:0] modes;
        key = longint'(f) * 4096 + n;
        if (!seen_modes.exists(key))
          continue;
        modes = seen_modes[key];
        if (n > 0 && (modes & ~earlier) != 0)
          fail($sformatf("precinct %0d.%0d: band modes %h take back a band that precinct %0d.%0d coded intra (%h)",
                         f, n, modes, f, n - 1, earlier));
        if ((24'(c.band_mode) & late_valid[f] & ~modes) != 0)
          fail($sformatf("precinct %0d.%0d: band modes %h, but the bands %h were never given up (VALID %h)", f, n,
                         modes, 24'(c.band_mode) & late_valid[f] & ~modes, late_valid[f]));
        earlier = modes;
      end
    end

    /* verilator unroll_disable */
    for (int f = 2; f < c.frames; f++) begin
      if (late_region.exists(f) || late_region.exists(f - 1))
        continue;
      /* verilator unroll_disable */
      for (int n = 0; n < c.precincts(); n++) begin
        longint key;
        key = longint'(f) * 4096 + n;
        if (seen_modes.exists(key) && seen_modes[key] != 24'(c.band_mode)) begin
          if (intra_frames == 0)
            first_intra_frame = f;
          intra_frames++;
          break;
        end
      end
    end
    if (intra_frames > 0)
      fail($sformatf("%0d frames from frame %0d on code bands intra although neither they nor the frames before them had late bursts, so the reconstruction stream has not caught up",
                     intra_frames, first_intra_frame));
  endfunction

  // The slack range of the later half of the frames must lie within the
  // range that the earlier half reached, frame 0 left out as intra.
  task automatic slack_trajectory(input venc_case c);
    int half;
    int early_low;
    int early_high;
    int late_low;
    int late_high;
    half       = c.frames / 2;
    early_low  = 1000000;
    early_high = -1000000;
    late_low   = 1000000;
    late_high  = -1000000;
    /* verilator unroll_disable */
    for (int f = 0; f < c.frames; f++) begin
      if (!slack_low.exists(f)) begin
        fail($sformatf("no precinct of frame %0d reached the slack account", f));
        continue;
      end
      $display("slack frame %0d: %0d to %0d%s", f, slack_low[f], slack_high[f],
               late_region.exists(f) ? $sformatf(", late beats in region %0d", late_region[f]) : "");
      if (f >= 1 && f < half) begin
        early_low  = slack_low[f] < early_low ? slack_low[f] : early_low;
        early_high = slack_high[f] > early_high ? slack_high[f] : early_high;
      end else if (f >= half) begin
        late_low  = slack_low[f] < late_low ? slack_low[f] : late_low;
        late_high = slack_high[f] > late_high ? slack_high[f] : late_high;
      end
    end
    $display("slack of frames 1 to %0d: %0d to %0d; of frames %0d to %0d: %0d to %0d", half - 1, early_low,
             early_high, half, c.frames - 1, late_low, late_high);
    if (late_low < early_low || late_high > early_high)
      fail("the slack of the later frames leaves the range of the earlier ones, so it has not settled");
  endtask

  task automatic run_slack_long();
    venc_case c;
    longint deadline;
    logic [9:0] late_status;
    c = load_case("slack_long");
    start_run(c, 2.0e6);
    if (!count_monitor_bound || !slack_monitor_bound)
      fail("slack_long needs the count-word monitor in rate_cost and the slack monitor in rate_select");
    if (!$value$plusargs("slack_double=%d", double_precinct))
      double_precinct = -1;
    if (!$value$plusargs("late_bursts=%d", late_bursts))
      late_bursts = 1;
    axi.read_latency_min = 12;
    axi.read_latency_max = 12;
    axi.interleave       = 1;
    program_case(c);
    wait_config(20);

    // Frames follow each other with no blank line, and the first word of a
    // frame comes one line period after the first word of the last line.
    begin_segment(c);
    slack_log.delete();
    costing_log.delete();
    costs_log.delete();
    late_valid.delete();
    seen_modes.delete();
    count_costing_log = 1;
    slack_run         = 1;
    /* verilator unroll_disable */
    for (int f = 0; f < c.frames; f++)
      expect_frame(c, f);
    frame_modes(c, 0, 24'h0);

    // A band given up in frame 1 leaves its reconstruction, and with it
    // every later frame, apart from the model's. From frame 1 on the frames
    // are then judged by rule: BAND_MODE exactly, within it in the late
    // frames, and the flags of VALID in the frame after each late one.
    /* verilator unroll_disable */
    for (int f = 1; f < c.frames; f++)
      if (late_bursts == 0)
        frame_modes(c, f, 24'(c.band_mode));
      else
        frame_rules(f, 0, 1, 24'(c.band_mode));
    /* verilator unroll_disable */
    for (int f = 1; f < c.frames - 1 && late_bursts > 0; f += 4)
      frame_rules(f, 0, 0, 24'(c.band_mode));
    fork
      late_reconstruction_beats(c);
    join_none
    video_busy = 1;
    /* verilator unroll_disable */
    for (int f = 0; f < c.frames; f++)
      send_frame(c, f, -1, -1, 0, f > 0);
    video_busy = 0;
    end_segment();

    deadline = core_cycle + 1000;
    while (slack_steps.size() > 0 && core_cycle < deadline)
      @(posedge clk_core);
    if (slack_steps.size() > 0 || slack_log.size() > 0)
      fail($sformatf("%0d precincts without a slack register update and %0d updates without a precinct",
                     slack_steps.size(), slack_log.size()));
    if (run_precincts != c.frames * c.precincts())
      fail($sformatf("%0d precincts reached the slack account, %0d were sent", run_precincts,
                     c.frames * c.precincts()));
    slack_long_modes(c);
    slack_trajectory(c);

    // No start may be late and no precinct may fall back under legal input.
    // LATE_RECON shows that the late beats gave a band up.
    late_status = (late_bursts > 0) ? 10'(1 << LATE_RECON) : 10'h000;
    status_expect(late_status, 10'h3FF & ~late_status, "after the long slack run");
  endtask

  // ==========================================================================
  // refusal: core and bridge resets right after a refused reconstruction
  // fetch (RF-6)
  // ==========================================================================
  // A fetch is refused when the AXI manager's active and parked slots both
  // hold regions of inter precincts. With lines LINE_CYCLES apart the coder
  // gives up the bands of a precinct whose region is late before the next
  // two precincts take their band modes, so these come intra and fetch
  // nothing. Frame 1 of case small is therefore sent without line blanking,
  // 121 cycles a line instead of 257, and precincts 1 and 2 take their modes
  // before the coder starts precinct 0. The first two reconstruction bursts
  // of region 0 return at the bridge limit, which keeps region 0 active and
  // region 1 parked. The coder's queue takes precinct 2 when precinct 0
  // starts, and its fetch is refused within 20 cycles of the first word of
  // precinct 0, so the task returns 32 cycles after that word.
  task automatic refuse_fetch(input venc_case c, input int frames);
    begin_segment(c);
    expect_frame(c, 0);
    /* verilator unroll_disable */
    for (int f = 1; f < frames; f++) begin
      expect_frame(c, f, 0, 1);
      frame_rules(f, 1, 0, 24'(c.band_mode));
    end
    count_order_waiver = "lines closer than LINE_CYCLES";
    video_frame = -1;
    video_stop  = 0;
    video_busy  = 1;
    fork
      begin
        int blanking;
        send_frame(c, 0);
        blanking = c.blanking_words;
        c.blanking_words = 0;
        send_frame(c, 1);
        c.blanking_words = blanking;
        /* verilator unroll_disable */
        for (int f = 2; f < frames && !video_stop; f++)
          send_frame(c, f);
        video_busy = 0;
      end
    join_none

    // Region 0 held at the bridge
    wait_region_written(0, 1);
    axi.read_log[1].delete();
    axi.log_bursts  = 1;
    axi.trap_id     = 1;
    axi.trap_region = 32'(c.fs_base);
    axi.trap_skip   = 0;
    axi.trap_count  = 2;
    axi.trap_delay  = LATE_BEAT_DELAY;
    axi.trap_error  = 0;
    axi.trap_armed  = 1;
    while (!(precinct_open && precinct_expect.frame == 1))
      @(posedge clk_core);
    wait_cycles(32);
  endtask

  // Region 0 is still being requested, and region 1 waits behind it.
  function automatic void expect_slots_taken(input venc_case c, input string what);
    int bursts;
    bit other;
    bursts = (c.groups() + 31) / 32;
    other  = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < axi.read_log[1].size(); i++)
      if (axi.read_log[1][i] >> 15 != 32'(c.fs_base) >> 15)
        other = 1;
    if (other || axi.read_log[1].size() == 0 || axi.read_log[1].size() >= bursts)
      fail($sformatf("%s: %0d reconstruction bursts read, so the fetch slots were no longer both taken", what,
                     axi.read_log[1].size()));
    $display("%s at %0.1f ns, %0d of the %0d bursts of region 0 read", what, $realtime, axi.read_log[1].size(),
             bursts);
  endfunction

  task automatic run_refusal();
    venc_case c;
    expectation refused;
    c = load_case("small");
    start_run(c, 100000.0);
    axi.interleave = 1;
    program_case(c);
    wait_config(20);

    // The refusal itself: precinct 2 of frame 1 comes with its bands inter,
    // and region 2 is never read. The close lines leave more precincts in
    // flight than cs_out holds start times, so precinct 2 starts late, in
    // frame 2.
    refuse_fetch(c, 3);
    refused = null;
    foreach (expected[i])
      if (expected[i].frame == 1 && expected[i].index == 2)
        refused = expected[i];
    precinct_modes(1, 2, 24'(c.band_mode));
    wait_video();
    end_segment();
    count_order_waiver = "";
    axi.trap_armed = 0;
    if (refused == null || !refused.received)
      fail("precinct 2 of frame 1 never came");
    /* verilator unroll_disable */
    for (int i = 0; i < axi.read_log[1].size(); i++)
      if (axi.read_log[1][i] >> 15 == 32'(c.fs_base + 2 * REGION_BYTES) >> 15)
        fail($sformatf("region 2 was read at %h, so its fetch was not refused", axi.read_log[1][i]));
    status_expect(10'(1 << LATE_RECON), 10'((1 << AXI_ERROR) | (1 << WB_DROPPED)), "after the refused fetch");
    core_reset_between_segments();

    // Core reset. The two frames after it are the model's, the second
    // predicted from the first.
    refuse_fetch(c, 2);
    expect_slots_taken(c, "core reset");
    video_stop = 1;
    pulse_core_reset();
    end_segment(1);
    wait_video();
    count_order_waiver = "";
    axi.trap_armed = 0;
    wait_config();
    clear_status();

    begin_segment(c);
    run_frames(c, 0, 2);
    end_segment();
    status_expect(10'h000, 10'h3FF, "after the core reset that followed a refused fetch");

    // Bridge reset within a core reset. A bridge reset alone while
    // reconstruction beats are owed leaves the coder's count of beats to
    // drop ahead of the stream, and every later inter frame gives its bands
    // up, so the frames return to the model's only after a core reset. The
    // bridge reset comes once the manager drains. Before that, the manager
    // goes on loading its fetch slots while axi_aresetn holds arvalid low,
    // which would empty slots that the reset failed to clear.
    core_reset_between_segments();
    refuse_fetch(c, 2);
    expect_slots_taken(c, "bridge reset");
    video_stop = 1;
    recon_tracking = 0;
    rst_core_n <= #(SKEW) 0;
    repeat (8) @(posedge clk_core);
    axi_aresetn <= #(SKEW) 0;
    repeat (axi_reset_cycles) @(posedge clk_core);
    axi_aresetn <= #(SKEW) 1;
    axi.trap_armed = 0;
    repeat (core_reset_cycles - 8 - axi_reset_cycles) @(posedge clk_core);
    rst_core_n <= #(SKEW) 1;
    end_segment(1);
    wait_video();
    count_order_waiver = "";
    wait_config();
    clear_status();

    begin_segment(c);
    run_frames(c, 0, 2);
    end_segment();
    status_expect(10'h000, 10'h3FF, "after the bridge reset that followed a refused fetch");
  endtask

  // ==========================================================================
  // buffer_full: write channel held until the write-back buffer is full
  // (SR-4)
  // ==========================================================================
  // At W = 512 a precinct has 256 write-back beats, twice the buffer, so
  // the buffer fills while the second burst record is still free and the
  // drop is decided by the buffer alone. The coder makes a beat every fourth
  // cycle and announces its first burst after 16 beats. The 128 beats of
  // the buffer and the two at the port are full about 460 cycles later, and
  // precinct 0 ends about 960 cycles later.
  localparam int WRITE_HOLD_CYCLES = 640;

  task automatic run_buffer_full();
    venc_case c;
    int bursts;
    int sent;
    c = load_case("workload");
    start_run(c, 100000.0);
    program_case(c);
    wait_config(20);

    // Frame 0 is the model's on the east port and in every region but 0.
    // The drop clears the clean flags, so frame 1 is intra.
    begin_segment(c);
    expect_frame(c, 0);
    precinct_recon(0, 0, 0);
    expect_frame(c, 1, 0);
    frame_rules(1, 0, 1, 24'h0);
    start_frames(c, 0, 2);

    // Write channel held from frame 0 on
    wait_line(0, 0);
    axi.write_log.delete();
    axi.log_bursts       = 1;
    axi.write_stall_from = axi.cycle;
    axi.write_stall_to   = 64'h7FFF_FFFF_FFFF_FFFF;
    while (axi_awvalid !== 1'b1)
      @(posedge clk_core);
    wait_cycles(WRITE_HOLD_CYCLES);
    axi.write_stall_to = axi.cycle;
    wait_line(1, 4);
    reg_expect(VALID, 32'h0, 32'hFFFFFFFF, "in frame 1, after write-back was dropped in frame 0");
    wait_video();
    end_segment();
    status_expect(10'(1 << WB_DROPPED), 10'h3FF & ~10'(1 << WB_DROPPED), "after the write-back buffer filled");

    // Precinct 0 writes whole bursts from the start of its region, and none
    // after the drop.
    bursts = (c.groups() + 31) / 32;
    sent = 0;
    while (sent < axi.write_log.size() && axi.write_log[sent] >> 15 == 32'(c.fs_base) >> 15) begin
      if (axi.write_log[sent] != 32'(c.fs_base + 256 * sent))
        fail($sformatf("write burst %0d of region 0 at %h, expected %h", sent, axi.write_log[sent],
                       c.fs_base + 256 * sent));
      sent++;
    end
    $display("region 0 of frame 0: %0d of its %0d bursts written", sent, bursts);
    if (sent == 0 || sent >= bursts)
      fail($sformatf("region 0 of frame 0 got %0d of its %0d bursts, but the drop must keep the first and end the rest",
                     sent, bursts));
  endtask
