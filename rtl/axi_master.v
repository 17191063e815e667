// ============================================================================
// axi_master.v    AXI4 manager for the frame store
// ============================================================================

module axi_master (
  input  wire          clk,
  input  wire          reset,
  input  wire          axi_aresetn,

  output reg           axi_awvalid,
  input  wire          axi_awready,
  output reg  [31:0]   axi_awaddr,
  output wire [7:0]    axi_awlen,
  output wire [2:0]    axi_awsize,
  output wire [1:0]    axi_awburst,
  output reg           axi_wvalid,
  input  wire          axi_wready,
  output reg  [127:0]  axi_wdata,
  output reg  [15:0]   axi_wstrb,
  output reg           axi_wlast,
  input  wire          axi_bvalid,
  output reg           axi_bready,
  input  wire [1:0]    axi_bresp,
  output reg           axi_arvalid,
  input  wire          axi_arready,
  output reg  [31:0]   axi_araddr,
  output wire [7:0]    axi_arlen,
  output wire [2:0]    axi_arsize,
  output wire [1:0]    axi_arburst,
  output wire [1:0]    axi_arid,
  input  wire          axi_rvalid,
  output reg           axi_rready,
  input  wire [127:0]  axi_rdata,
  input  wire [1:0]    axi_rresp,
  input  wire          axi_rlast,
  input  wire [1:0]    axi_rid,

  input  wire          cfg_enable,
  input  wire          cfg_pred_en,
  input  wire [16:0]   cfg_fs_base,
  input  wire [11:0]   cfg_line_width,
  input  wire [11:0]   cfg_frame_height,
  input  wire          frame_apply,
  input  wire          event_cut_frame,

  output wire          pred_valid,
  output wire [127:0]  pred_data,
  output wire          pred_error,
  input  wire          pred_ready,
  input  wire          pred_free,
  output reg           pred_flush,
  output wire          pred_frame_streamed,
  input  wire          pred_frame_begin,

  output wire          recon_valid,
  output wire [127:0]  recon_data,
  output wire          recon_error,
  input  wire          recon_ready,
  input  wire          recon_free,
  input  wire          recon_fetch,
  input  wire [10:0]   recon_fetch_pair,
  output reg           recon_refused,

  input  wire          write_burst,
  input  wire [31:0]   write_burst_address,
  input  wire [1:0]    write_burst_frame,
  input  wire          writeback_valid,
  input  wire [127:0]  writeback_data,
  input  wire          writeback_keep,
  output wire          writeback_ready,
  input  wire [1:0]    writeback_frame,
  input  wire [18:0]   writeback_position,
  output wire          writeback_reset,

  output reg           error_all,
  output reg           event_axi_error
);

  localparam [8:0] PRED_CREDIT  = 9'd256;
  localparam [7:0] RECON_CREDIT = 8'd128;
  localparam [3:0] FULL_BURST   = 4'd15;

  // Skid depths in beats, the output register included
  localparam [5:0] PRED_SKID    = 6'd32;
  localparam [4:0] RECON_SKID   = 5'd24;

  assign axi_awlen   = 8'd15;
  assign axi_awsize  = 3'd4;
  assign axi_awburst = 2'd1;
  assign axi_arlen   = 8'd15;
  assign axi_arsize  = 3'd4;
  assign axi_arburst = 2'd1;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  // The R and B inputs are sampled without reset and qualified by the
  // delayed ready, which is reset, so no gate sits between pin and flop.
  reg          aresetn_port;
  reg          rvalid_port;
  reg  [127:0] rdata_port;
  reg  [1:0]   rresp_port;
  reg          rlast_port;
  reg  [1:0]   rid_port;
  reg          bvalid_port;
  reg  [1:0]   bresp_port;

  always @(posedge clk) begin
    aresetn_port <= axi_aresetn;
    rvalid_port  <= axi_rvalid;
    rdata_port   <= axi_rdata;
    rresp_port   <= axi_rresp;
    rlast_port   <= axi_rlast;
    rid_port     <= axi_rid;
    bvalid_port  <= axi_bvalid;
    bresp_port   <= axi_bresp;
  end

  wire axi_reset    = ~aresetn_port;
  wire stream_reset = reset | axi_reset;

  // --------------------------------------------------------------------------
  // Outstanding-burst state (cleared by axi_aresetn only)
  // --------------------------------------------------------------------------
  reg        draining;
  reg        rready_delayed;
  reg        bready_delayed;
  reg  [1:0] reads_pred;
  reg  [1:0] reads_recon;
  reg  [1:0] writes_open;
  reg  [1:0] write_bursts_owed;
  reg  [3:0] write_beat;

  wire drain_mode   = reset | draining;
  wire beat_in      = rvalid_port & rready_delayed;
  wire beat_pred    = beat_in & (rid_port == 2'd0);
  wire beat_recon   = beat_in & (rid_port == 2'd1);
  wire response_in  = bvalid_port & bready_delayed;

  wire reads_busy   = axi_arvalid | (reads_pred != 2'd0) | (reads_recon != 2'd0);
  wire writes_busy  = axi_awvalid | axi_wvalid | (write_bursts_owed != 2'd0) | (writes_open != 2'd0);

  wire ar_load;
  wire ar_pred;
  wire aw_load;
  wire w_load;

  wire w_last_load  = w_load & (write_beat == FULL_BURST);

  // One gate lies between each ready pin and its valid flop, because AXI
  // forbids dropping valid before the handshake. Every later decision
  // waits for a cycle with valid low, so nothing else sees the pin.
  always @(posedge clk) begin
    if (axi_reset) begin
      axi_arvalid       <= 1'b0;
      axi_awvalid       <= 1'b0;
      axi_wvalid        <= 1'b0;
      axi_rready        <= 1'b0;
      axi_bready        <= 1'b0;
      rready_delayed    <= 1'b0;
      bready_delayed    <= 1'b0;
      draining          <= 1'b0;
      reads_pred        <= 2'd0;
      reads_recon       <= 2'd0;
      writes_open       <= 2'd0;
      write_bursts_owed <= 2'd0;
      write_beat        <= 4'd0;
    end else begin
      axi_arvalid <= axi_arvalid ? ~axi_arready : ar_load;
      axi_awvalid <= axi_awvalid ? ~axi_awready : aw_load;
      axi_wvalid  <= axi_wvalid ? ~axi_wready : w_load;

      axi_rready     <= drain_mode ? reads_busy : 1'b1;
      axi_bready     <= drain_mode ? writes_busy : 1'b1;
      rready_delayed <= axi_rready;
      bready_delayed <= axi_bready;

      if (reset)
        draining <= 1'b1;
      else if (~reads_busy & ~writes_busy)
        draining <= 1'b0;

      reads_pred  <= reads_pred + {1'b0, ar_load & ar_pred} - {1'b0, beat_pred & rlast_port};
      reads_recon <= reads_recon + {1'b0, ar_load & ~ar_pred} - {1'b0, beat_recon & rlast_port};
      writes_open <= writes_open + {1'b0, aw_load} - {1'b0, response_in};
      write_bursts_owed <= write_bursts_owed + {1'b0, aw_load} - {1'b0, w_last_load};
      if (w_load)
        write_beat <= write_beat + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Response errors
  // --------------------------------------------------------------------------
  wire read_fault  = beat_in & (rresp_port != 2'b00) & ~drain_mode;
  wire write_fault = response_in & (bresp_port != 2'b00) & ~drain_mode;

  // A bridge reset also clears every reference flag, since the write-back
  // that it cuts off leaves regions of the frame store unwritten.
  always @(posedge clk) begin
    if (reset) begin
      error_all       <= 1'b0;
      event_axi_error <= 1'b0;
    end else begin
      error_all       <= read_fault | write_fault | axi_reset;
      event_axi_error <= (read_fault | write_fault) & ~axi_reset;
    end
  end

  // --------------------------------------------------------------------------
  // Region geometry
  // --------------------------------------------------------------------------
  // With u = W/64 a precinct has G = 61u + 4 ceil(u/2) + 4 ceil(u/4) groups
  // and ceil(G/2) beats. Beats less one, (G - 1) / 2, give the last burst
  // in bits 10:4 and the last beat kept in it in bits 3:0.
  wire [5:0]  units         = cfg_line_width[11:6];
  wire [5:0]  half_units    = {1'b0, units[5:1]} + {5'd0, units[0]};
  wire [5:0]  quarter_units = {2'b00, units[5:2]} + {5'd0, |units[1:0]};
  wire [11:0] groups_less_one = {units, 6'd0} - {5'd0, units, 1'b0} - {6'd0, units}
                              + {4'd0, half_units, 2'b00} + {4'd0, quarter_units, 2'b00} - 12'd1;

  reg  [10:0] geometry_beats;
  reg  [10:0] geometry_pairs;

  always @(posedge clk) begin
    geometry_beats <= groups_less_one[11:1];
    geometry_pairs <= cfg_frame_height[11:1] - 11'd1;
  end

  wire [6:0] geometry_bursts = geometry_beats[10:4];
  wire [3:0] geometry_keep   = geometry_beats[3:0];

  // W is a multiple of 64, H is even and a beat holds two groups, so these
  // bits carry nothing.
  // verilator lint_off UNUSEDSIGNAL
  wire [7:0] unused_geometry = {cfg_line_width[5:0], cfg_frame_height[0], groups_less_one[0]};
  // verilator lint_on UNUSEDSIGNAL

  // --------------------------------------------------------------------------
  // Prediction stream control
  // --------------------------------------------------------------------------
  // A stream is owned by the frame of the latest frame_apply once it has
  // started. A frame that starts while the previous stream still issues
  // waits as pending, and its stream is appended. A frame can still be
  // skipped after its frame_apply, so tpred reports the first group of each
  // frame. A stream that was never read, or never started, by the next
  // frame_apply is flushed then, when the frame before it is surely done.
  reg        apply_delay;
  reg        apply_check;
  reg        pred_active;
  reg        pred_pending;
  reg        pred_owner;
  reg        pred_used;
  reg        pred_unread;
  reg        pred_draining;

  wire settled         = ~frame_apply & ~apply_delay & ~apply_check;
  wire pred_candidate  = cfg_enable & cfg_pred_en;
  wire conflict        = pred_pending | pred_unread;
  wire flush_now       = event_cut_frame | (apply_check & conflict);
  wire stream_free     = ~pred_active & ~pred_draining;
  wire start_apply     = apply_check & pred_candidate & ~conflict & stream_free;
  wire start_pending   = pred_pending & settled & stream_free;
  wire pred_start      = ~flush_now & (start_apply | start_pending);

  assign pred_frame_streamed = pred_owner | pred_pending;

  always @(posedge clk) begin
    if (stream_reset) begin
      apply_delay   <= 1'b0;
      apply_check   <= 1'b0;
      pred_pending  <= 1'b0;
      pred_owner    <= 1'b0;
      pred_used     <= 1'b0;
      pred_unread   <= 1'b0;
      pred_draining <= 1'b0;
    end else begin
      apply_delay <= frame_apply;
      apply_check <= apply_delay;

      if (frame_apply)
        pred_unread <= pred_owner & ~pred_used;

      if (flush_now)
        pred_pending <= apply_check & pred_candidate;
      else if (pred_start)
        pred_pending <= 1'b0;
      else if (apply_check & pred_candidate)
        pred_pending <= 1'b1;

      if (frame_apply | flush_now)
        pred_owner <= 1'b0;
      else if (pred_start)
        pred_owner <= 1'b1;

      if (frame_apply)
        pred_used <= 1'b0;
      else if (pred_frame_begin)
        pred_used <= 1'b1;

      if (flush_now)
        pred_draining <= 1'b1;
      else if (reads_pred == 2'd0)
        pred_draining <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (reset)
      pred_flush <= 1'b0;
    else
      pred_flush <= flush_now | axi_reset;
  end

  // --------------------------------------------------------------------------
  // Prediction stream addresses
  // --------------------------------------------------------------------------
  reg  [10:0] pred_pair;
  reg  [6:0]  pred_burst;
  reg  [16:0] pred_region;
  reg  [6:0]  pred_bursts;
  reg  [3:0]  pred_keep;
  reg  [10:0] pred_pairs;
  reg  [8:0]  pred_credit;
  reg  [5:0]  pred_room;
  reg  [1:0]  pred_reference;
  reg         pred_clear;

  wire pred_load       = ar_load & ar_pred;
  wire pred_last_burst = (pred_burst == pred_bursts);
  wire pred_request    = pred_active & ~pred_draining & pred_clear & (pred_credit[8:4] != 5'd0)
                       & (pred_room[5:4] != 2'd0) & (reads_pred != 2'd2);
  wire [3:0] pred_burst_keep = pred_last_burst ? pred_keep : FULL_BURST;

  always @(posedge clk) begin
    if (stream_reset | flush_now) begin
      pred_active <= 1'b0;
    end else if (pred_start) begin
      pred_active <= 1'b1;
    end else if (pred_load & pred_last_burst & (pred_pair == pred_pairs)) begin
      pred_active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (pred_start) begin
      pred_pair      <= 11'd0;
      pred_burst     <= 7'd0;
      pred_region    <= cfg_fs_base;
      pred_reference <= writeback_frame;
      pred_bursts <= geometry_bursts;
      pred_keep   <= geometry_keep;
      pred_pairs  <= geometry_pairs;
    end else if (pred_load) begin
      if (pred_last_burst) begin
        pred_burst  <= 7'd0;
        pred_pair   <= pred_pair + 11'd1;
        pred_region <= pred_region + 17'd1;
      end else begin
        pred_burst <= pred_burst + 7'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reconstruction stream addresses
  // --------------------------------------------------------------------------
  // Precinct 0 of a frame takes the geometry then active, and later
  // precincts of the frame keep it, since the coder can still be in a
  // frame after the next one has been applied.
  reg         fetch_request;
  reg  [10:0] fetch_pair;
  reg  [16:0] frame_base;
  reg  [6:0]  frame_bursts;
  reg  [3:0]  frame_keep;

  reg         recon_active;
  reg  [16:0] recon_region;
  reg  [6:0]  recon_burst;
  reg  [6:0]  recon_bursts;
  reg  [3:0]  recon_keep;
  reg         next_valid;
  reg  [16:0] next_region;
  reg  [6:0]  next_bursts;
  reg  [3:0]  next_keep;
  reg  [7:0]  recon_credit;
  reg  [4:0]  recon_room;

  wire        fetch_first      = (fetch_pair == 11'd0);
  wire [16:0] fetch_base       = fetch_first ? cfg_fs_base : frame_base;
  wire [6:0]  fetch_bursts     = fetch_first ? geometry_bursts : frame_bursts;
  wire [3:0]  fetch_keep       = fetch_first ? geometry_keep : frame_keep;
  wire [16:0] fetch_region     = fetch_base + {6'd0, fetch_pair};

  wire        recon_load       = ar_load & ~ar_pred;
  wire        recon_last_burst = (recon_burst == recon_bursts);
  wire        recon_request    = recon_active & (recon_credit[7:4] != 4'd0) & recon_room[4]
                               & (reads_recon != 2'd2);
  wire [3:0]  recon_burst_keep = recon_last_burst ? recon_keep : FULL_BURST;
  wire        active_free      = ~recon_active | (recon_load & recon_last_burst);
  wire        take_fetch       = fetch_request & active_free & ~next_valid;
  wire        take_next        = next_valid & active_free;
  wire        park_fetch       = fetch_request & ~take_fetch & (~next_valid | take_next);
  // A fetch that finds the active and the parked region both taken, after
  // late bursts, is refused. The coder then gives the precinct's bands up
  // and counts none of its beats as owed, since none will come.
  wire        refuse_fetch     = fetch_request & ~take_fetch & ~park_fetch;

  always @(posedge clk) begin
    if (stream_reset) begin
      fetch_request <= 1'b0;
      recon_active  <= 1'b0;
      next_valid    <= 1'b0;
      recon_refused <= 1'b0;
    end else begin
      fetch_request <= recon_fetch;
      recon_refused <= refuse_fetch;
      if (take_fetch | take_next)
        recon_active <= 1'b1;
      else if (active_free)
        recon_active <= 1'b0;
      if (park_fetch)
        next_valid <= 1'b1;
      else if (take_next)
        next_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    fetch_pair <= recon_fetch_pair;
    if (fetch_request & fetch_first) begin
      frame_base   <= cfg_fs_base;
      frame_bursts <= geometry_bursts;
      frame_keep   <= geometry_keep;
    end
    if (park_fetch) begin
      next_region <= fetch_region;
      next_bursts <= fetch_bursts;
      next_keep   <= fetch_keep;
    end
    if (take_next) begin
      recon_region <= next_region;
      recon_bursts <= next_bursts;
      recon_keep   <= next_keep;
      recon_burst  <= 7'd0;
    end else if (take_fetch) begin
      recon_region <= fetch_region;
      recon_bursts <= fetch_bursts;
      recon_keep   <= fetch_keep;
      recon_burst  <= 7'd0;
    end else if (recon_load) begin
      recon_burst <= recon_burst + 7'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Read address channel
  // --------------------------------------------------------------------------
  reg        last_was_pred;
  reg        arid_recon;

  wire ar_free = ~axi_arvalid & ~drain_mode;

  assign ar_pred = pred_request & (~recon_request | ~last_was_pred);
  assign ar_load = ar_free & (pred_request | recon_request);
  assign axi_arid = {1'b0, arid_recon};

  always @(posedge clk) begin
    if (stream_reset)
      last_was_pred <= 1'b0;
    else if (ar_load)
      last_was_pred <= ar_pred;
  end

  always @(posedge clk) begin
    if (ar_load) begin
      arid_recon <= ~ar_pred;
      if (ar_pred)
        axi_araddr <= {pred_region, pred_burst, 8'd0};
      else
        axi_araddr <= {recon_region, recon_burst, 8'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Kept beats of each outstanding read burst
  // --------------------------------------------------------------------------
  // Two bursts of each ID at most, returned in order. Nothing is pushed
  // or popped in the drain, which starts and ends with both lists empty.
  reg  [3:0] pred_keep_list [0:1];
  reg  [3:0] recon_keep_list [0:1];
  reg        pred_list_head;
  reg        pred_list_tail;
  reg        recon_list_head;
  reg        recon_list_tail;
  reg  [3:0] pred_beat;
  reg  [3:0] recon_beat;

  wire pred_in   = beat_pred & ~drain_mode;
  wire recon_in  = beat_recon & ~drain_mode;
  wire pred_kept  = pred_beat <= pred_keep_list[pred_list_head];
  wire recon_kept = recon_beat <= recon_keep_list[recon_list_head];

  always @(posedge clk) begin
    if (stream_reset) begin
      pred_list_head  <= 1'b0;
      pred_list_tail  <= 1'b0;
      recon_list_head <= 1'b0;
      recon_list_tail <= 1'b0;
      pred_beat       <= 4'd0;
      recon_beat      <= 4'd0;
    end else begin
      if (pred_load)
        pred_list_tail <= ~pred_list_tail;
      if (recon_load)
        recon_list_tail <= ~recon_list_tail;
      if (pred_in) begin
        pred_beat <= rlast_port ? 4'd0 : pred_beat + 4'd1;
        if (rlast_port)
          pred_list_head <= ~pred_list_head;
      end
      if (recon_in) begin
        recon_beat <= rlast_port ? 4'd0 : recon_beat + 4'd1;
        if (rlast_port)
          recon_list_head <= ~recon_list_head;
      end
    end
  end

  always @(posedge clk) begin
    if (pred_load)
      pred_keep_list[pred_list_tail] <= pred_burst_keep;
    if (recon_load)
      recon_keep_list[recon_list_tail] <= recon_burst_keep;
  end

  // --------------------------------------------------------------------------
  // Read skid buffers
  // --------------------------------------------------------------------------
  // A burst is issued only when its skid has room for all 16 beats, so
  // axi_rready stays high and a slow stream never holds the channel. Each
  // skid is a store and an output register that a beat bypasses the store
  // into when both are empty.
  //
  // Every beat of a stream is written into the store entry at the tail, and
  // the tail moves only for a beat that stays. The credit keeps that entry
  // free whenever a beat can arrive, and the write enable then comes from
  // registers alone, early enough for a clock gate per entry.
  reg  [128:0] pred_store [0:30];
  reg  [4:0]   pred_store_head;
  reg  [4:0]   pred_store_tail;
  reg  [4:0]   pred_store_count;
  reg          pred_out_valid;
  reg  [128:0] pred_out;
  reg  [128:0] recon_store [0:22];
  reg  [4:0]   recon_store_head;
  reg  [4:0]   recon_store_tail;
  reg  [4:0]   recon_store_count;
  reg          recon_out_valid;
  reg  [128:0] recon_out;

  wire [128:0] beat_word = {rresp_port != 2'b00, rdata_port};

  wire pred_push   = pred_in & ~pred_draining & pred_kept;
  wire pred_drop   = pred_in & ~pred_draining & ~pred_kept;
  wire pred_pop    = pred_out_valid & pred_ready;
  wire recon_push  = recon_in & recon_kept;
  wire recon_drop  = recon_in & ~recon_kept;
  wire recon_pop   = recon_out_valid & recon_ready;

  wire pred_take        = ~pred_out_valid | pred_pop;
  wire pred_store_empty = (pred_store_count == 5'd0);
  wire pred_unload      = pred_take & ~pred_store_empty;
  wire pred_bypass      = pred_take & pred_store_empty & pred_push;
  wire pred_store_write = pred_push & ~pred_bypass;

  wire recon_take        = ~recon_out_valid | recon_pop;
  wire recon_store_empty = (recon_store_count == 5'd0);
  wire recon_unload      = recon_take & ~recon_store_empty;
  wire recon_bypass      = recon_take & recon_store_empty & recon_push;
  wire recon_store_write = recon_push & ~recon_bypass;

  assign pred_valid  = pred_out_valid;
  assign pred_data   = pred_out[127:0];
  assign pred_error  = pred_out[128];
  assign recon_valid = recon_out_valid;
  assign recon_data  = recon_out[127:0];
  assign recon_error = recon_out[128];

  always @(posedge clk) begin
    if (stream_reset | flush_now) begin
      pred_store_head  <= 5'd0;
      pred_store_tail  <= 5'd0;
      pred_store_count <= 5'd0;
      pred_out_valid   <= 1'b0;
    end else begin
      pred_store_count <= pred_store_count + {4'd0, pred_store_write} - {4'd0, pred_unload};
      if (pred_store_write)
        pred_store_tail <= (pred_store_tail == 5'd30) ? 5'd0 : pred_store_tail + 5'd1;
      if (pred_unload)
        pred_store_head <= (pred_store_head == 5'd30) ? 5'd0 : pred_store_head + 5'd1;
      if (pred_take)
        pred_out_valid <= pred_unload | pred_bypass;
    end
  end

  always @(posedge clk) begin
    if (stream_reset) begin
      recon_store_head  <= 5'd0;
      recon_store_tail  <= 5'd0;
      recon_store_count <= 5'd0;
      recon_out_valid   <= 1'b0;
    end else begin
      recon_store_count <= recon_store_count + {4'd0, recon_store_write} - {4'd0, recon_unload};
      if (recon_store_write)
        recon_store_tail <= (recon_store_tail == 5'd22) ? 5'd0 : recon_store_tail + 5'd1;
      if (recon_unload)
        recon_store_head <= (recon_store_head == 5'd22) ? 5'd0 : recon_store_head + 5'd1;
      if (recon_take)
        recon_out_valid <= recon_unload | recon_bypass;
    end
  end

  always @(posedge clk) begin
    if (beat_pred)
      pred_store[pred_store_tail] <= beat_word;
    if (pred_unload)
      pred_out <= pred_store[pred_store_head];
    else if (pred_bypass)
      pred_out <= beat_word;
    if (beat_recon)
      recon_store[recon_store_tail] <= beat_word;
    if (recon_unload)
      recon_out <= recon_store[recon_store_head];
    else if (recon_bypass)
      recon_out <= beat_word;
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  // The credit is restored when the flush is decided, so the pred_free of
  // the next cycle, which tpred formed before it saw the flush, is ignored.
  wire [8:0] pred_returned  = {8'd0, pred_free & ~pred_flush} + {8'd0, pred_drop};
  wire [7:0] recon_returned = {7'd0, recon_free} + {7'd0, recon_drop};

  always @(posedge clk) begin
    if (stream_reset | flush_now)
      pred_credit <= PRED_CREDIT;
    else
      pred_credit <= pred_credit - (pred_load ? 9'd16 : 9'd0) + pred_returned;
  end

  always @(posedge clk) begin
    if (stream_reset)
      recon_credit <= RECON_CREDIT;
    else
      recon_credit <= recon_credit - (recon_load ? 8'd16 : 8'd0) + recon_returned;
  end

  // Skid room: a beat holds its place from the issue of its burst until it
  // leaves the skid or is dropped.
  always @(posedge clk) begin
    if (stream_reset | flush_now)
      pred_room <= PRED_SKID;
    else
      pred_room <= pred_room - (pred_load ? 6'd16 : 6'd0) + {5'd0, pred_pop} + {5'd0, pred_drop};
  end

  always @(posedge clk) begin
    if (stream_reset)
      recon_room <= RECON_SKID;
    else
      recon_room <= recon_room - (recon_load ? 5'd16 : 5'd0) + {4'd0, recon_pop} + {4'd0, recon_drop};
  end

  // --------------------------------------------------------------------------
  // Write-back bursts
  // --------------------------------------------------------------------------
  // The coder announces a burst once its 16 beats are buffered. Eight
  // announcements fill its write-back half, so the list never overflows.
  reg  [25:0] burst_list [0:7];
  reg  [2:0]  burst_head;
  reg  [2:0]  burst_tail;
  reg  [3:0]  burst_count;

  assign aw_load = ~axi_awvalid & ~drain_mode & (burst_count != 4'd0) & (writes_open != 2'd2);
  assign w_load  = ~axi_wvalid & (write_bursts_owed != 2'd0) & (drain_mode | writeback_valid);
  assign writeback_ready = ~axi_wvalid & (write_bursts_owed != 2'd0) & ~drain_mode;
  assign writeback_reset = axi_reset;

  always @(posedge clk) begin
    if (stream_reset) begin
      burst_head  <= 3'd0;
      burst_tail  <= 3'd0;
      burst_count <= 4'd0;
    end else begin
      burst_count <= burst_count + {3'd0, write_burst} - {3'd0, aw_load};
      if (write_burst)
        burst_tail <= burst_tail + 3'd1;
      if (aw_load)
        burst_head <= burst_head + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (write_burst)
      burst_list[burst_tail] <= {write_burst_frame, write_burst_address[31:8]};
    if (aw_load)
      axi_awaddr <= {burst_list[burst_head][23:0], 8'd0};
  end

  // --------------------------------------------------------------------------
  // Prediction reads behind the write-back
  // --------------------------------------------------------------------------
  // Write-back regions are owed in order: bursts waiting for a response,
  // announced bursts, then the coder's position. A prediction read of
  // region r waits while the oldest region owed is r or below in the
  // reference frame (the coder's frame at the stream's start) or lies in an
  // earlier frame.
  reg  [18:0] open_list [0:1];
  reg         open_head;
  reg         open_tail;

  always @(posedge clk) begin
    if (axi_reset) begin
      open_head <= 1'b0;
      open_tail <= 1'b0;
    end else begin
      if (aw_load)
        open_tail <= ~open_tail;
      if (response_in)
        open_head <= ~open_head;
    end
  end

  always @(posedge clk) begin
    if (aw_load)
      open_list[open_tail] <= {burst_list[burst_head][25:24], burst_list[burst_head][23:7]};
  end

  wire [18:0] owed         = (writes_open != 2'd0) ? open_list[open_head]
                           : (burst_count != 4'd0) ? {burst_list[burst_head][25:24], burst_list[burst_head][23:7]}
                           : writeback_position;
  wire [1:0]  owed_frame   = owed[18:17] - pred_reference;
  wire        owed_before  = (owed_frame == 2'd3);
  wire        owed_here    = (owed_frame == 2'd0) & (owed[16:0] <= pred_region);

  // Cleared for a cycle whenever the region changes, so that the registered
  // decision always belongs to the region being read.
  always @(posedge clk) begin
    if (stream_reset | flush_now)
      pred_clear <= 1'b0;
    else
      pred_clear <= ~owed_before & ~owed_here & ~pred_start & ~(pred_load & pred_last_burst);
  end

  // Drain beats go out with strobes 0, whatever the data.
  always @(posedge clk) begin
    if (w_load) begin
      axi_wstrb <= {16{writeback_keep & ~drain_mode}};
      axi_wlast <= (write_beat == FULL_BURST);
      axi_wdata <= writeback_data;
    end
  end

  // Bursts are aligned to 256 bytes, so the low address bits are unused.
  // verilator lint_off UNUSEDSIGNAL
  wire [7:0] unused_address = write_burst_address[7:0];
  // verilator lint_on UNUSEDSIGNAL

endmodule
