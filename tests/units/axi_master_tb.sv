// ============================================================================
// axi_master_tb.sv    Unit testbench for axi_master
// ============================================================================
// An AXI slave with random ready and latency, read IDs returned in order or
// interleaved, and injected errors serves the prediction stream, the
// reconstruction stream and the write-back. The tpred and coder ends take
// beats and return credit at random. Frames are appended, cut, rejected,
// and cut short by a core reset in mid-burst and by the bridge reset.

`timescale 1ns/1ps

module axi_master_tb;

  localparam int QUEUE = 65536;
  localparam int NEVER = 32'h7FFFFFFF;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  int cycle = 0;
  int errors = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // --------------------------------------------------------------------------
  // Unit
  // --------------------------------------------------------------------------
  logic         reset = 1'b1;
  logic         axi_aresetn = 1'b0;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [1:0]   axi_arid;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic [1:0]   axi_rid;
  logic         cfg_enable = 0;
  logic         cfg_pred_en = 0;
  logic [16:0]  cfg_fs_base = 0;
  logic [11:0]  cfg_line_width = 64;
  logic [11:0]  cfg_frame_height = 8;
  logic         frame_apply = 0;
  logic         event_cut_frame = 0;
  logic         pred_valid;
  logic [127:0] pred_data;
  logic         pred_error;
  logic         pred_ready;
  logic         pred_free;
  logic         pred_flush;
  logic         pred_frame_streamed;
  logic         pred_frame_begin = 0;
  logic         recon_valid;
  logic [127:0] recon_data;
  logic         recon_error;
  logic         recon_ready;
  logic         recon_free;
  logic         recon_fetch = 0;
  logic [10:0]  recon_fetch_pair = 0;
  logic         write_burst;
  logic [31:0]  write_burst_address;
  logic         writeback_valid;
  logic [127:0] writeback_data;
  logic         writeback_keep;
  logic         writeback_ready;
  logic         error_all;
  logic         event_axi_error;

  axi_master dut (.*);

  function automatic logic [127:0] pattern(input logic [31:0] address);
    return {address, address ^ 32'h5A5A_C3C3, ~address, address + 32'h0123_4567};
  endfunction

  function automatic int precinct_beats(input int width);
    int u;
    u = width / 64;
    return (61 * u + 4 * ((u + 1) / 2) + 4 * ((u + 3) / 4) + 1) / 2;
  endfunction

  // --------------------------------------------------------------------------
  // Slave: read channels
  // --------------------------------------------------------------------------
  int          ar_address [2][QUEUE];
  int          ar_ready_at [2][QUEUE];
  int          ar_order [2][QUEUE];
  int          ar_count = 0;
  bit          in_order = 1;
  int          ar_head [2] = '{0, 0};
  int          ar_tail [2] = '{0, 0};
  int          r_beat [2] = '{0, 0};
  bit          error_address [int];
  int          inject_read_errors = 0;
  int          errors_sent = 0;
  int          slave_ready_percent = 60;
  int          latency_limit = 60;
  int          pred_addresses [QUEUE];
  int          pred_address_count = 0;
  int          recon_addresses [QUEUE];
  int          recon_address_count = 0;
  bit          r_error_burst [2];
  bit          slave_reset;
  bit          core_draining = 0;

  assign slave_reset = !axi_aresetn;

  always @(posedge clk) begin
    int id;
    int pick;
    if (slave_reset) begin
      axi_arready <= 1'b0;
      axi_rvalid  <= 1'b0;
      for (int k = 0; k < 2; k++) begin
        ar_head[k] = ar_tail[k];
        r_beat[k] = 0;
      end
    end else begin
      if (axi_arvalid && axi_arready) begin
        id = int'(axi_arid);
        if (axi_arid > 1)
          fail("read ID out of range");
        if (axi_araddr[7:0] != 0 || axi_arlen != 15 || axi_arsize != 4 || axi_arburst != 1)
          fail("read burst not INCR 16 x 16 bytes, 256-byte aligned");
        ar_address[id][ar_tail[id]] = int'(axi_araddr);
        ar_ready_at[id][ar_tail[id]] = cycle + $urandom_range(3, latency_limit);
        ar_order[id][ar_tail[id]] = ar_count++;
        ar_tail[id]++;
        if (ar_tail[id] - ar_head[id] > 2)
          fail($sformatf("more than two read bursts outstanding on ID %0d", id));
        if (id == 0)
          pred_addresses[pred_address_count++] = int'(axi_araddr);
        else
          recon_addresses[recon_address_count++] = int'(axi_araddr);
      end
      axi_arready <= ($urandom_range(1, 100) <= slave_ready_percent);

      if (axi_rvalid && axi_rready) begin
        id = int'(axi_rid);
        r_beat[id]++;
        if (r_beat[id] == 16) begin
          r_beat[id] = 0;
          ar_head[id]++;
        end
      end
      if (!(axi_rvalid && !axi_rready)) begin
        pick = -1;
        if (in_order) begin
          // The oldest burst of either ID, and nothing else until it is done
          if (ar_head[0] != ar_tail[0]
              && (ar_head[1] == ar_tail[1] || ar_order[0][ar_head[0]] < ar_order[1][ar_head[1]]))
            id = 0;
          else
            id = 1;
          if (ar_head[id] != ar_tail[id] && ar_ready_at[id][ar_head[id]] <= cycle
              && (r_beat[id] != 0 || $urandom_range(1, 100) <= 75))
            pick = id;
        end else if ($urandom_range(1, 100) <= 75) begin
          id = $urandom_range(0, 1);
          for (int k = 0; k < 2; k++) begin
            if (pick < 0 && ar_head[id] != ar_tail[id] && ar_ready_at[id][ar_head[id]] <= cycle)
              pick = id;
            id = 1 - id;
          end
        end
        if (pick >= 0) begin
          logic [31:0] address;
          address = 32'(ar_address[pick][ar_head[pick]] + 16 * r_beat[pick]);
          if (r_beat[pick] == 0)
            r_error_burst[pick] = inject_read_errors > 0 && $urandom_range(1, 12) == 1;
          axi_rvalid <= 1'b1;
          axi_rid    <= 2'(pick);
          axi_rdata  <= pattern(address);
          axi_rlast  <= (r_beat[pick] == 15);
          if (r_error_burst[pick] && r_beat[pick] >= 5) begin
            axi_rresp <= 2'b10;
            error_address[2 * int'(address) + pick] = 1;
          end else begin
            axi_rresp <= 2'b00;
          end
        end else begin
          axi_rvalid <= 1'b0;
          axi_rdata  <= 'x;
          axi_rlast  <= 1'bx;
          axi_rid    <= 2'bxx;
          axi_rresp  <= 2'bxx;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slave: write channels
  // --------------------------------------------------------------------------
  int          aw_count = 0;
  int          w_count = 0;
  int          b_count = 0;
  int          b_ready_at [QUEUE];
  bit          b_error [QUEUE];
  int          inject_write_errors = 0;
  logic [127:0] taken_data [QUEUE];
  bit          taken_keep [QUEUE];
  int          taken_head = 0;
  int          taken_tail = 0;
  int          drain_beats = 0;

  always @(posedge clk) begin
    if (slave_reset) begin
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_bvalid  <= 1'b0;
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      taken_head = taken_tail;
    end else begin
      if (axi_awvalid && axi_awready) begin
        if (axi_awaddr[7:0] != 0 || axi_awlen != 15 || axi_awsize != 4 || axi_awburst != 1)
          fail("write burst not INCR 16 x 16 bytes, 256-byte aligned");
        aw_count++;
        if (aw_count - b_count > 2)
          fail("more than two write bursts outstanding");
      end
      if (axi_wvalid && axi_wready) begin
        if (taken_head != taken_tail) begin
          if (axi_wdata !== taken_data[taken_head] || axi_wstrb !== {16{taken_keep[taken_head]}})
            fail("write beat differs from the write-back beat");
          taken_head++;
        end else begin
          drain_beats++;
          if (axi_wstrb !== 16'd0)
            fail("write beat without a write-back beat has strobes");
          if (!core_draining)
            fail("write beat without a write-back beat outside a drain");
        end
        if (axi_wlast !== ((w_count % 16) == 15))
          fail("wlast not on the sixteenth beat");
        w_count++;
        if (w_count % 16 == 0) begin
          b_ready_at[w_count / 16 - 1] = cycle + $urandom_range(2, latency_limit);
          b_error[w_count / 16 - 1] = inject_write_errors > 0 && $urandom_range(1, 4) == 1;
        end
      end
      if (axi_bvalid && axi_bready)
        b_count++;
      if (!(axi_bvalid && !axi_bready)) begin
        if (b_count < aw_count && b_count < w_count / 16 && b_ready_at[b_count] <= cycle
            && $urandom_range(0, 1) == 1) begin
          axi_bvalid <= 1'b1;
          axi_bresp  <= b_error[b_count] ? 2'b10 : 2'b00;
        end else begin
          axi_bvalid <= 1'b0;
          axi_bresp  <= 2'bxx;
        end
      end
      axi_awready <= ($urandom_range(1, 100) <= slave_ready_percent);
      axi_wready  <= ($urandom_range(1, 100) <= slave_ready_percent);
    end
  end

  // --------------------------------------------------------------------------
  // Protocol checks on the manager's outputs
  // --------------------------------------------------------------------------
  logic        held_ar;
  logic        held_aw;
  logic        held_w;
  logic [33:0] held_ar_payload;
  logic [31:0] held_aw_payload;
  logic [144:0] held_w_payload;
  logic        core_reset_seen = 0;
  logic        last_arvalid = 0;
  logic        last_awvalid = 0;
  int          error_pulses = 0;
  int          settled = 0;

  always @(posedge clk) begin
    if (axi_aresetn) begin
      if (held_ar && (!axi_arvalid || {axi_arid, axi_araddr} !== held_ar_payload))
        fail("read address withdrawn or changed before its handshake");
      if (held_aw && (!axi_awvalid || axi_awaddr !== held_aw_payload))
        fail("write address withdrawn or changed before its handshake");
      if (held_w && (!axi_wvalid || {axi_wlast, axi_wstrb, axi_wdata} !== held_w_payload))
        fail("write beat withdrawn or changed before its handshake");
      if (core_reset_seen && axi_arvalid && !last_arvalid)
        fail("new read address during the core reset");
      if (core_reset_seen && axi_awvalid && !last_awvalid)
        fail("new write address during the core reset");
    end
    // Every burst finds room in its skid, so the manager never refuses a
    // read beat once it has settled after a reset or a drain.
    settled = (!axi_aresetn || reset || core_draining) ? 0 : settled + 1;
    if (settled > 4 && !axi_rready)
      fail("axi_rready low outside a reset or drain");
    held_ar <= axi_arvalid && !axi_arready;
    held_aw <= axi_awvalid && !axi_awready;
    held_w  <= axi_wvalid && !axi_wready;
    held_ar_payload <= {axi_arid, axi_araddr};
    held_aw_payload <= axi_awaddr;
    held_w_payload  <= {axi_wlast, axi_wstrb, axi_wdata};
    last_arvalid <= axi_arvalid;
    last_awvalid <= axi_awvalid;
    core_reset_seen <= reset;
    if (axi_aresetn && !reset
        && ((axi_rvalid && axi_rready && axi_rresp != 0) || (axi_bvalid && axi_bready && axi_bresp != 0)))
      errors_sent++;
    if (!reset && error_all !== event_axi_error)
      fail("error_all and event_axi_error differ");
    if (!reset && error_all)
      error_pulses++;
  end

  // --------------------------------------------------------------------------
  // Prediction end (tpred)
  // --------------------------------------------------------------------------
  int pred_expected [QUEUE];
  int pred_expected_head = 0;
  int pred_expected_tail = 0;
  int pred_release [QUEUE];
  int pred_hold_head = 0;
  int pred_hold_tail = 0;
  int pred_ready_percent = 70;
  int pred_free_limit = 30;                // 0 holds every beat
  int pred_received = 0;
  int flushes_seen = 0;
  int flush_point = -1;
  int pred_held_most = 0;
  bit free_in_flush = 0;
  bit force_free = 0;

  always @(posedge clk) begin
    if (reset) begin
      pred_ready <= 1'b0;
      pred_free  <= 1'b0;
      pred_hold_head = pred_hold_tail;
      pred_expected_head = pred_expected_tail;
    end else begin
      if (pred_valid && pred_ready) begin
        if (pred_expected_head == pred_expected_tail) begin
          fail("prediction beat with none expected");
        end else begin
          if (pred_data !== pattern(32'(pred_expected[pred_expected_head])))
            fail($sformatf("prediction beat for %08h carries other data", pred_expected[pred_expected_head]));
          if (pred_error !== error_address.exists(2 * pred_expected[pred_expected_head]))
            fail($sformatf("prediction beat for %08h has the wrong error flag", pred_expected[pred_expected_head]));
          pred_expected_head++;
        end
        pred_received++;
        pred_release[pred_hold_tail++] = (pred_free_limit == 0) ? NEVER : cycle + $urandom_range(1, pred_free_limit);
        if (pred_hold_tail - pred_hold_head > 256)
          fail("more than 256 prediction beats held");
      end
      if (pred_hold_tail - pred_hold_head > pred_held_most)
        pred_held_most = pred_hold_tail - pred_hold_head;
      if (pred_flush && pred_free)
        free_in_flush = 1;
      if (pred_flush) begin
        flushes_seen++;
        pred_hold_head = pred_hold_tail;
        pred_expected_head = (flush_point >= 0) ? flush_point : pred_expected_tail;
        flush_point = -1;
        pred_free <= 1'b0;
      end else if (pred_hold_head != pred_hold_tail && (pred_release[pred_hold_head] <= cycle || force_free)) begin
        pred_hold_head++;
        pred_free <= 1'b1;
      end else begin
        pred_free <= 1'b0;
      end
      pred_ready <= ($urandom_range(1, 100) <= pred_ready_percent);
    end
  end

  task automatic expect_prediction(input int base, input int width, input int height);
    for (int n = 0; n < height / 2; n++)
      for (int i = 0; i < precinct_beats(width); i++)
        pred_expected[pred_expected_tail++] = (base + n) * 32768 + 16 * i;
  endtask

  // --------------------------------------------------------------------------
  // Reconstruction end (coder)
  // --------------------------------------------------------------------------
  int recon_expected [QUEUE];
  int recon_expected_head = 0;
  int recon_expected_tail = 0;
  int recon_release [QUEUE];
  int recon_hold_head = 0;
  int recon_hold_tail = 0;

  always @(posedge clk) begin
    if (reset) begin
      recon_ready <= 1'b0;
      recon_free  <= 1'b0;
      recon_hold_head = recon_hold_tail;
      recon_expected_head = recon_expected_tail;
    end else begin
      if (recon_valid && recon_ready) begin
        if (recon_expected_head == recon_expected_tail) begin
          fail("reconstruction beat with none expected");
        end else begin
          if (recon_data !== pattern(32'(recon_expected[recon_expected_head])))
            fail($sformatf("reconstruction beat for %08h carries other data", recon_expected[recon_expected_head]));
          if (recon_error !== error_address.exists(2 * recon_expected[recon_expected_head] + 1))
            fail("reconstruction beat has the wrong error flag");
          recon_expected_head++;
        end
        recon_release[recon_hold_tail++] = cycle + $urandom_range(1, 20);
        if (recon_hold_tail - recon_hold_head > 128)
          fail("more than 128 reconstruction beats held");
      end
      if (recon_hold_head != recon_hold_tail && recon_release[recon_hold_head] <= cycle) begin
        recon_hold_head++;
        recon_free <= 1'b1;
      end else begin
        recon_free <= 1'b0;
      end
      recon_ready <= ($urandom_range(1, 100) <= 60);
    end
  end

  // --------------------------------------------------------------------------
  // Write-back source (coder)
  // --------------------------------------------------------------------------
  int          burst_address [QUEUE];
  int          burst_head = 0;
  int          burst_tail = 0;
  int          beats_left = 0;
  logic [127:0] beat_data [QUEUE];
  bit          beat_keep [QUEUE];
  int          beat_head = 0;
  int          beat_tail = 0;
  int          bursts_announced = 0;
  int          bursts_taken = 0;

  always @(posedge clk) begin
    if (reset) begin
      write_burst <= 1'b0;
      writeback_valid <= 1'b0;
      writeback_keep <= 1'b1;
      burst_head = burst_tail;
      beat_head = beat_tail;
      bursts_announced = 0;
      bursts_taken = 0;
    end else begin
      if (writeback_valid && writeback_ready) begin
        taken_data[taken_tail] = writeback_data;
        taken_keep[taken_tail] = writeback_keep;
        taken_tail++;
        beat_head++;
        if ((beat_head % 16) == 0)
          bursts_taken++;
      end
      if (burst_head != burst_tail && bursts_announced - bursts_taken < 8 && $urandom_range(0, 3) == 0) begin
        write_burst <= 1'b1;
        write_burst_address <= 32'(burst_address[burst_head]);
        for (int k = 0; k < 16; k++) begin
          beat_data[beat_tail] = {$urandom, $urandom, $urandom, $urandom};
          beat_keep[beat_tail] = (k < 12) || ((burst_address[burst_head] >> 8) % 3 != 2);
          beat_tail++;
        end
        burst_head++;
        bursts_announced++;
      end else begin
        write_burst <= 1'b0;
        write_burst_address <= 'x;
      end
      if (beat_head != beat_tail && $urandom_range(0, 3) != 0) begin
        writeback_valid <= 1'b1;
        writeback_data  <= beat_data[beat_head];
        writeback_keep  <= beat_keep[beat_head];
      end else begin
        writeback_valid <= 1'b0;
        writeback_data  <= 'x;
        writeback_keep  <= 1'bx;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Stimulus changes on the falling edge.
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // The configuration becomes active with frame_apply, as regs makes it.
  // A frame that is read gets the pulse of its first group from tpred.
  task automatic pulse_frame_apply(input bit enable, input bit pred_en, input int base,
                                   input int width, input int height, input bit skipped);
    frame_apply = 1'b1;
    @(negedge clk);
    frame_apply = 1'b0;
    cfg_enable = enable;
    cfg_pred_en = pred_en;
    cfg_fs_base = 17'(base);
    cfg_line_width = 12'(width);
    cfg_frame_height = 12'(height);
    if (!skipped) begin
      idle(12);
      pred_frame_begin = 1'b1;
      @(negedge clk);
      pred_frame_begin = 1'b0;
    end
  endtask

  // The coder announces a precinct when it starts it, so at most one
  // earlier precinct can still be fetching.
  int last_fetch_beats = 0;

  task automatic fetch_precinct(input int pair, input int base, input int width);
    while (recon_expected_tail - recon_expected_head > last_fetch_beats)
      @(negedge clk);
    last_fetch_beats = precinct_beats(width);
    recon_fetch = 1'b1;
    recon_fetch_pair = 11'(pair);
    @(negedge clk);
    recon_fetch = 1'b0;
    for (int i = 0; i < precinct_beats(width); i++)
      recon_expected[recon_expected_tail++] = (base + pair) * 32768 + 16 * i;
  endtask

  task automatic write_precinct(input int pair, input int base, input int width);
    for (int j = 0; j < (precinct_beats(width) + 15) / 16; j++)
      burst_address[burst_tail++] = (base + pair) * 32768 + 256 * j;
  endtask

  // A core reset stops the precincts of a frame that still runs beside it
  bit traffic_stop = 0;

  task automatic code_frame(input int base, input int width, input int height, input int spacing);
    for (int n = 0; n < height / 2 && !traffic_stop; n++) begin
      fetch_precinct(n, base, width);
      write_precinct(n, base, width);
      idle(spacing);
    end
  endtask

  task automatic wait_streams(input int limit);
    int waited;
    waited = 0;
    while ((pred_expected_head != pred_expected_tail || recon_expected_head != recon_expected_tail
            || beat_head != beat_tail || burst_head != burst_tail || aw_count != b_count) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("streams still busy: prediction %0d, reconstruction %0d, write beats %0d",
                     pred_expected_tail - pred_expected_head, recon_expected_tail - recon_expected_head,
                     beat_tail - beat_head));
  endtask

  task automatic wait_flush(input int start, input int limit);
    for (int k = 0; k < limit && flushes_seen == start; k++)
      @(negedge clk);
    if (flushes_seen == start)
      fail("no prediction flush");
  endtask

  // The next frame's beats are expected before its frame_apply, and the
  // flush that this frame_apply causes keeps them.
  task automatic restart_frame(input int base, input int width, input int height);
    int start;
    start = flushes_seen;
    flush_point = pred_expected_tail;
    expect_prediction(base, width, height);
    pulse_frame_apply(1, 1, base, width, height, 0);
    wait_flush(start, 10);
  endtask

  task automatic check_quiet(input string when);
    if (axi_arvalid || axi_awvalid || axi_wvalid || axi_rready || axi_bready)
      fail($sformatf("valid or ready outputs not low %s", when));
  endtask

  task automatic core_reset_in_burst();
    int waited;
    waited = 0;
    while (!((w_count % 16) >= 3 && (w_count % 16) <= 12 && ar_tail[0] != ar_head[0]) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    $display("core reset at cycle %0d: write beat %0d of a burst, %0d and %0d read bursts open",
             cycle, w_count % 16, ar_tail[0] - ar_head[0], ar_tail[1] - ar_head[1]);
    reset = 1'b1;
    core_draining = 1;
    traffic_stop = 1;
    idle(700);
    if (ar_head[0] != ar_tail[0] || ar_head[1] != ar_tail[1] || aw_count != b_count || (w_count % 16) != 0)
      fail("drain left a burst unfinished");
    check_quiet("after the drain");
    idle(324);
    reset = 1'b0;
    core_draining = 0;
    traffic_stop = 0;
    idle(4);
  endtask

  initial begin
    int base;
    int flush_mark;
    idle(10);
    axi_aresetn = 1'b1;
    idle(4);
    reset = 1'b0;
    idle(4);

    // one frame with every stream
    expect_prediction(3, 64, 8);
    pulse_frame_apply(1, 1, 3, 64, 8, 0);
    idle(20);
    if (!pred_frame_streamed)
      fail("pred_frame_streamed low for a streamed frame");
    code_frame(3, 64, 8, 150);
    wait_streams(20000);

    // wider frames, one appended to another, with read and write errors
    inject_read_errors = 1;
    inject_write_errors = 1;
    pred_free_limit = 90;
    expect_prediction(40, 192, 10);
    pulse_frame_apply(1, 1, 40, 192, 10, 0);
    fetch_precinct(0, 40, 192);
    write_precinct(0, 40, 192);
    idle(30);
    expect_prediction(90, 3840, 8);
    pulse_frame_apply(1, 1, 90, 3840, 8, 0);
    for (int n = 1; n < 5; n++) begin
      fetch_precinct(n, 40, 192);
      write_precinct(n, 40, 192);
      idle(100);
    end
    fetch_precinct(0, 90, 3840);
    write_precinct(0, 90, 3840);
    wait_streams(200000);
    inject_read_errors = 0;
    inject_write_errors = 0;
    pred_free_limit = 30;

    // frame without prediction: no stream; from here on the read IDs are
    // interleaved until the core reset
    in_order = 0;
    pulse_frame_apply(1, 0, 7, 64, 8, 0);
    idle(20);
    if (pred_frame_streamed)
      fail("pred_frame_streamed high without prediction");
    idle(100);

    // cut in the middle of a stream with a pred_free in the flush cycle,
    // then a fresh stream whose beats are held: it must stop at exactly
    // the 256 beats of credit
    pred_free_limit = 200;
    expect_prediction(120, 960, 16);
    pulse_frame_apply(1, 1, 120, 960, 16, 0);
    idle(400);
    flush_mark = flushes_seen;
    event_cut_frame = 1'b1;
    force_free = 1;
    @(negedge clk);
    event_cut_frame = 1'b0;
    force_free = 0;
    wait_flush(flush_mark, 10);
    idle(50);
    pred_free_limit = 0;
    pred_held_most = 0;
    expect_prediction(130, 1024, 8);
    pulse_frame_apply(1, 1, 130, 1024, 8, 0);
    idle(3000);
    if (pred_held_most != 256)
      fail($sformatf("prediction stream stopped at %0d held beats, not 256", pred_held_most));
    for (int k = pred_hold_head; k < pred_hold_head + 15; k++)
      pred_release[k] = cycle;
    idle(600);
    if (pred_hold_tail - pred_hold_head != 241)
      fail($sformatf("%0d beats held after 15 of 256 came back, not 241", pred_hold_tail - pred_hold_head));
    for (int k = pred_hold_head; k < pred_hold_tail; k++)
      pred_release[k] = cycle;
    pred_free_limit = 30;
    wait_streams(20000);

    // a skipped frame: its stream is never read and is flushed at the next
    // frame_apply, then the next stream starts afresh
    expect_prediction(140, 1024, 8);
    pulse_frame_apply(1, 1, 140, 1024, 8, 1);
    idle(400);
    restart_frame(150, 64, 8);
    wait_streams(20000);

    // a frame skipped while the previous stream still issues: its stream is
    // appended, never read, and flushed at the frame_apply after it
    expect_prediction(160, 1024, 8);
    pulse_frame_apply(1, 1, 160, 1024, 8, 0);
    idle(50);
    expect_prediction(170, 2048, 8);
    pulse_frame_apply(1, 1, 170, 2048, 8, 1);
    while (pred_expected_tail - pred_expected_head > 4 * precinct_beats(2048))
      @(negedge clk);
    idle(300);
    restart_frame(180, 64, 8);
    wait_streams(20000);

    // a stream still waiting to start at the next frame_apply, because the
    // one before it is held up: both are flushed and the next starts afresh
    pred_free_limit = 0;
    expect_prediction(190, 1024, 8);
    pulse_frame_apply(1, 1, 190, 1024, 8, 0);
    idle(600);
    pulse_frame_apply(1, 1, 195, 1024, 8, 0);
    idle(200);
    if (!pred_frame_streamed)
      fail("pred_frame_streamed low for a waiting stream");
    pred_free_limit = 30;
    restart_frame(199, 64, 8);
    wait_streams(20000);

    // core reset in the middle of write and read bursts, while the frame
    // still runs
    in_order = 1;
    pred_free_limit = 80;
    expect_prediction(200, 1024, 16);
    pulse_frame_apply(1, 1, 200, 1024, 16, 0);
    fork
      code_frame(200, 1024, 16, 60);
    join_none
    core_reset_in_burst();
    pred_free_limit = 30;
    expect_prediction(300, 64, 8);
    pulse_frame_apply(1, 1, 300, 64, 8, 0);
    code_frame(300, 64, 8, 50);
    wait_streams(20000);

    // a core reset shorter than the drain: the drain goes on after it
    expect_prediction(320, 1024, 8);
    pulse_frame_apply(1, 1, 320, 1024, 8, 0);
    code_frame(320, 1024, 8, 20);
    while (!((w_count % 16) >= 3 && (w_count % 16) <= 12 && ar_tail[0] != ar_head[0]))
      @(negedge clk);
    reset = 1'b1;
    core_draining = 1;
    idle(6);
    reset = 1'b0;
    expect_prediction(330, 192, 8);
    pulse_frame_apply(1, 1, 330, 192, 8, 0);
    code_frame(330, 192, 8, 40);
    idle(400);
    core_draining = 0;
    wait_streams(20000);

    // bridge reset with the core reset, in mid-traffic
    expect_prediction(400, 1024, 8);
    pulse_frame_apply(1, 1, 400, 1024, 8, 0);
    code_frame(400, 1024, 8, 30);
    reset = 1'b1;
    axi_aresetn = 1'b0;
    core_draining = 1;
    idle(3);
    for (int k = 0; k < 8; k++) begin
      check_quiet("in the bridge reset");
      @(negedge clk);
    end
    axi_aresetn = 1'b1;
    idle(1030);
    reset = 1'b0;
    core_draining = 0;
    idle(4);
    expect_prediction(500, 192, 8);
    pulse_frame_apply(1, 1, 500, 192, 8, 0);
    code_frame(500, 192, 8, 80);
    wait_streams(20000);

    idle(100);
    if (error_pulses != errors_sent)
      fail($sformatf("%0d error pulses for %0d error responses", error_pulses, errors_sent));
    if (!free_in_flush)
      fail("no pred_free fell in a flush cycle");
    $display("axi_master_tb: %0d prediction beats, %0d read bursts, %0d drain beats, %0d error responses",
             pred_received, pred_address_count + recon_address_count, drain_beats, errors_sent);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
