// ============================================================================
// venc_tb_memory.svh    Frame-store order, write-back drain and bridge reset
// ============================================================================

  // ==========================================================================
  // Prediction reads against the write-back of the frame before
  // ==========================================================================
  // A prediction read is judged when arvalid rises, and fails while a write
  // burst to the same address is presented or unanswered. With order_counted
  // set it is also charged to the last frame started at the west port, and
  // for frame g it must follow the write responses of frames 0 to g-1 at that
  // address. That count needs every burst of every frame to be written, so
  // it is left out where write-back is dropped.
  bit          order_watch         = 0;
  bit          order_counted       = 0;
  int          order_frame         = -1;
  logic        order_frame_start   = 0;
  logic        order_read_held     = 0;
  logic [31:0] order_writes [$];
  int          order_issued [int];
  int          order_written [int];
  longint      order_response [int];
  int          order_reads         = 0;
  int          order_judged        = 0;
  int          order_failures      = 0;
  longint      order_margin        = 0;
  string       order_margin_at     = "";

  function automatic void order_begin(input bit counted);
    order_watch       = 1;
    order_counted     = counted;
    order_frame       = -1;
    order_frame_start = 0;
    order_read_held   = 0;
    order_writes.delete();
    order_issued.delete();
    order_written.delete();
    order_response.delete();
    order_reads     = 0;
    order_judged    = 0;
    order_failures  = 0;
    order_margin    = 64'h7FFF_FFFF_FFFF_FFFF;
    order_margin_at = "";
  endfunction

  function automatic void order_read(input logic [31:0] address);
    int key;
    int written;
    int issued;
    bit presented;
    key       = int'(address >> 8);
    written   = order_written.exists(key) ? order_written[key] : 0;
    issued    = order_issued.exists(key) ? order_issued[key] : 0;
    presented = axi_awvalid && axi_awaddr >> 8 == address >> 8;
    order_reads++;
    if (presented || issued > written) begin
      order_failures++;
      fail($sformatf("prediction read of %h while a write burst there is %s", address,
                     presented ? "presented and not yet accepted" : "unanswered"));
      return;
    end
    if (!order_counted || order_frame < 1)
      return;
    order_judged++;
    if (written < order_frame) begin
      order_failures++;
      fail($sformatf("prediction read of %h for frame %0d comes before the write-back of frame %0d there (%0d of the %0d earlier frames written there)",
                     address, order_frame, order_frame - 1, written, order_frame));
    end else if (core_cycle - order_response[key] < order_margin) begin
      order_margin    = core_cycle - order_response[key];
      order_margin_at = $sformatf("%h in frame %0d", address, order_frame);
    end
  endfunction

  always @(posedge clk_core) begin
    if (order_watch && axi_aresetn) begin
      if (vin_frame_start && !order_frame_start)
        order_frame++;
      order_frame_start <= vin_frame_start;

      if (axi_arvalid && !order_read_held && axi_arid == 2'd0)
        order_read(axi_araddr);
      order_read_held <= axi_arvalid && !axi_arready;

      if (axi_awvalid && axi_awready) begin
        int key;
        key = int'(axi_awaddr >> 8);
        order_writes.push_back(axi_awaddr);
        order_issued[key] = order_issued.exists(key) ? order_issued[key] + 1 : 1;
      end
      if (axi_bvalid && axi_bready && order_writes.size() > 0) begin
        int key;
        key = int'(order_writes.pop_front() >> 8);
        order_written[key]  = order_written.exists(key) ? order_written[key] + 1 : 1;
        order_response[key] = core_cycle;
      end
    end
  end

  function automatic void order_end(input string what);
    order_watch = 0;
    $display("%s: %0d prediction reads, %0d too early, %0d after frame 0 counted against the write-back, least gap after its response %0d cycles (%s)",
             what, order_reads, order_failures, order_judged, order_margin_at == "" ? 0 : order_margin,
             order_margin_at == "" ? "none" : order_margin_at);
    if (order_reads == 0 || (order_counted && order_judged == 0))
      fail($sformatf("%s: too few prediction reads were seen to check their order", what));
  endfunction

  // ==========================================================================
  // Write-back beats with their strobes set
  // ==========================================================================
  bit     beat_watch   = 0;
  longint beats_stored = 0;

  always @(posedge clk_core)
    if (beat_watch && axi_aresetn && axi_wvalid && axi_wready && axi_wstrb != 16'h0000)
      beats_stored <= beats_stored + 1;

  function automatic void clear_memory();
    order_watch   = 0;
    order_counted = 0;
    order_frame   = -1;
    order_writes.delete();
    order_issued.delete();
    order_written.delete();
    order_response.delete();
    beat_watch    = 0;
    beats_stored  = 0;
  endfunction

  localparam logic [9:0] REFERENCE_BITS = 10'((1 << ZERO_REF) | (1 << LATE_RECON));

  // ==========================================================================
  // pred_order: prediction reads after the write-back they read
  // ==========================================================================
  // Step 1 sends W = 64, H = 8 frames back to back at the least legal line
  // period. Step 2 sends H = 18 and holds axi_awready low for 4,000 cycles
  // from the first write-back burst of frame 1. A late prediction read may
  // give zero references, and a late reconstruction beat may give a band up,
  // so the inter frames are judged by rule.
  localparam int ADDRESS_HOLD_CYCLES = 4000;

  task automatic order_frames(input venc_case c, input bit counted);
    begin_segment(c);
    /* verilator unroll_disable */
    for (int f = 0; f < c.frames; f++)
      expect_frame(c, f);
    /* verilator unroll_disable */
    for (int f = 1; f < c.frames; f++)
      frame_rules(f, 1, 0, 24'(c.band_mode));
    order_begin(counted);
    video_busy = 1;
    fork
      begin
        /* verilator unroll_disable */
        for (int f = 0; f < c.frames; f++)
          send_frame(c, f, -1, -1, 0, f > 0);
        video_busy = 0;
      end
    join_none
  endtask

  task automatic run_pred_order();
    venc_case c;
    venc_case tall;
    c    = load_case("pred_order");
    tall = load_case("pred_order_tall");
    start_run(c, 200000.0);
    axi.read_latency_min    = 12;
    axi.read_latency_max    = 12;
    axi.write_latency_min   = 16;
    axi.write_latency_max   = 16;
    axi.address_stall_from  = -1;
    axi.address_stall_to    = -1;
    program_case(c);
    wait_config(20);

    // Frames back to back
    order_frames(c, 1);
    wait_video();
    end_segment();
    order_end("frames of 8 lines");
    status_expect(10'h000, 10'h3FF & ~REFERENCE_BITS, "after frames of 8 lines back to back");
    core_reset_between_segments();

    // Slow write address channel. The stall starts once the last burst of
    // frame 0 is accepted, so the first write-back burst of frame 1 waits.
    // The write-back of frame 1 can run out of burst records, so
    // WB_DROPPED is allowed here.
    program_case(tall);
    wait_config(20);
    order_frames(tall, 0);
    wait_line(1, 0);
    while (!(axi_awvalid === 1'b1 && axi_awready === 1'b1
             && axi_awaddr == 32'(tall.fs_base + REGION_BYTES * (tall.precincts() - 1)
                                  + 256 * ((tall.groups() + 31) / 32 - 1))))
      @(posedge clk_core);
    axi.address_stall_from = axi.cycle;
    axi.address_stall_to   = axi.cycle + ADDRESS_HOLD_CYCLES;
    wait_video();
    end_segment();
    axi.address_stall_to = -1;
    order_end("frames of 18 lines with a slow write address channel");
    status_expect(10'h000, 10'h3FF & ~REFERENCE_BITS & ~10'(1 << WB_DROPPED), "after the slow write address channel");
  endtask

  // ==========================================================================
  // wb_drain: write-back at the least line period of a full-rate line
  // ==========================================================================
  // The bridge takes every address and beat at once and answers each burst
  // in the cycle after its last beat.
  task automatic run_wb_drain();
    venc_case c;
    longint beats;
    c = load_case("wb_drain");
    start_run(c, 120000.0);
    axi.write_latency_min = 0;
    axi.write_latency_max = 0;
    program_case(c);
    wait_config(20);

    begin_segment(c);
    expect_frame(c, 0);
    beats_stored = 0;
    beat_watch   = 1;
    start_frames(c, 0, 1);
    wait_video();
    end_segment();
    beat_watch = 0;

    beats = longint'(c.precincts()) * ((4 * c.groups() + 7) / 8);
    $display("write-back: %0d of the frame's %0d beats written", beats_stored, beats);
    if (beats_stored != beats)
      fail($sformatf("%0d write-back beats were written, the frame has %0d", beats_stored, beats));
    status_expect(10'h000, 10'h3FF, "after one frame at the least line period");
  endtask

  // ==========================================================================
  // aresetn_alone: axi_aresetn alone in the middle of a frame
  // ==========================================================================
  // The bridge reset comes in frame 2 while a write burst and a
  // reconstruction burst are owed, and the bridge model drops them. Frame 2
  // is judged by rule, frame 3 must be intra in every band, and frame 4
  // inter in every band of BAND_MODE with no zero reference.
  localparam int BRIDGE_RESET_LINE = 8;

  task automatic run_aresetn_alone();
    venc_case c;
    longint deadline;
    int bursts;
    int missing;
    c = load_case("aresetn_alone");
    start_run(c, 200000.0);
    program_case(c);
    wait_config(20);

    begin_segment(c);
    /* verilator unroll_disable */
    for (int f = 0; f < c.frames; f++)
      expect_frame(c, f);
    frame_rules(2, 1, 0, 24'(c.band_mode));
    frame_rules(3, 0, 1, 24'h0);
    frame_rules(4, 0, 1, 24'(c.band_mode));
    start_frames(c, 0, c.frames);

    // Bridge reset with a write burst and a reconstruction burst owed
    wait_line(2, BRIDGE_RESET_LINE);
    deadline = core_cycle + 2 * c.line_cycles;
    while (!(axi.writes_outstanding > 0 && axi.reads_outstanding[1] > 0) && core_cycle < deadline)
      @(posedge clk_core);
    if (core_cycle >= deadline)
      fail("no write burst and reconstruction burst were owed together in two lines of frame 2");
    $display("bridge reset at %0.1f ns with %0d write bursts, %0d beats and %0d reconstruction bursts owed",
             $realtime, axi.writes_outstanding, axi.beats_owed, axi.reads_outstanding[1]);
    recon_tracking = 0;
    axi_aresetn <= #(SKEW) 0;
    repeat (axi_reset_cycles) @(posedge clk_core);
    axi_aresetn <= #(SKEW) 1;
    axi.write_log.delete();
    axi.log_bursts = 1;

    wait_line(3, 4);
    reg_expect(VALID, 32'h0, 32'hFFFFFFFF, "in frame 3, after the bridge reset in frame 2");
    wait_line(4, 4);
    reg_expect(VALID, 32'hFFFFFF, 32'hFFFFFFFF, "in frame 4, two frames after the bridge reset");
    wait_video();
    end_segment(0, 1, 0);
    axi.log_bursts = 0;

    // Frames 3 and 4 write every burst of every region.
    bursts  = (c.groups() + 31) / 32;
    missing = 0;
    /* verilator unroll_disable */
    for (int r = 0; r < c.precincts(); r++) begin
      /* verilator unroll_disable */
      for (int b = 0; b < bursts; b++) begin
        logic [31:0] address;
        int count;
        address = 32'(c.fs_base + REGION_BYTES * r + 256 * b);
        count = 0;
        /* verilator unroll_disable */
        for (int i = 0; i < axi.write_log.size(); i++)
          if (axi.write_log[i] == address)
            count++;
        if (count < 2)
          missing++;
      end
    end
    $display("after the bridge reset: %0d write bursts, %0d of the %0d burst addresses written fewer than twice",
             axi.write_log.size(), missing, c.precincts() * bursts);
    if (missing > 0)
      fail($sformatf("after the bridge reset %0d write bursts were issued, and %0d burst addresses of frames 3 and 4 were not written",
                     axi.write_log.size(), missing));
    status_expect(10'h000, 10'h3FF & ~REFERENCE_BITS, "after the bridge reset alone");
  endtask
