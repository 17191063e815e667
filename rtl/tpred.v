// ============================================================================
// tpred.v    Temporal prediction and reference prefetch
// ============================================================================

module tpred (
  input  wire          clk,
  input  wire          reset,

  input  wire          group_valid,
  input  wire [4:0]    group_band,
  input  wire [8:0]    group_index,
  input  wire [63:0]   group_data,
  input  wire          group_first,
  input  wire          group_last,
  input  wire [10:0]   group_pair,
  input  wire          group_pair_first,
  input  wire          group_pair_last,
  input  wire          group_abort,

  input  wire          cfg_pred_en,
  input  wire [23:0]   cfg_band_mode,
  input  wire          config_geometry_changed,
  input  wire          event_cut_frame,
  input  wire          event_wb_dropped,
  input  wire          error_all,
  input  wire          error_band,
  input  wire [4:0]    error_band_index,

  input  wire          pred_valid,
  input  wire [127:0]  pred_data,
  input  wire          pred_error,
  output wire          pred_ready,
  output reg           pred_free,
  input  wire          pred_flush,
  input  wire          pred_frame_streamed,
  output reg           pred_frame_begin,

  output reg           residual_valid,
  output reg  [4:0]    residual_band,
  output reg  [8:0]    residual_index,
  output reg  [63:0]   residual_data,
  output reg           residual_first,
  output reg           residual_last,
  output reg  [10:0]   residual_pair,
  output reg           residual_pair_first,
  output reg           residual_pair_last,
  output reg           residual_abort,
  output reg  [23:0]   residual_mode,
  output wire [239:0]  residual_zero_start,

  output wire [23:0]   valid_flags,
  output reg           event_zero_ref
);

  // An error beat is stored with negative zero in position 0. The coder
  // never writes that value, so no flag per buffer slot is needed.
  localparam [15:0] ERROR_MARK = 16'h8000;

  integer b;
  integer q;

  // --------------------------------------------------------------------------
  // Reference-valid and clean flags
  // --------------------------------------------------------------------------
  reg  [23:0] valid;
  reg  [23:0] clean;
  reg  [23:0] mode;
  reg  [23:0] frame_modes;
  reg         geometry_pending;

  wire        frame_start = group_valid & group_first & group_pair_first;
  wire        clear_all   = event_cut_frame | error_all | event_wb_dropped;
  wire [23:0] band_clear  = error_band ? (24'd1 << error_band_index) : 24'd0;
  wire [23:0] clear_mask  = {24{clear_all}} | band_clear;

  // The configuration is taken when the first group of a frame arrives and
  // held for the frame. The next frame start can apply new values while
  // the last precinct of this frame is still to come, and a size or base
  // change waits here for the frame that it belongs to.
  wire [23:0] modes_start = cfg_band_mode & {24{cfg_pred_en}};
  wire [23:0] frame_mask  = frame_start ? modes_start : frame_modes;

  // A frame without prediction writes nothing back, so it leaves the
  // clean flags clear as well as the valid flags.
  wire [23:0] valid_start = clean & {24{cfg_pred_en & ~geometry_pending}};
  wire [23:0] valid_next  = (frame_start ? valid_start : valid) & ~clear_mask;
  wire [23:0] clean_next  = (frame_start ? {24{cfg_pred_en}} : clean) & ~clear_mask;
  wire [23:0] mode_start  = frame_mask & valid_next;
  wire [23:0] mode_now    = group_first ? mode_start : mode;
  wire [31:0] mode_wide   = {8'd0, mode_now};
  wire        group_inter = mode_wide[group_band];

  always @(posedge clk) begin
    if (reset) begin
      valid            <= 24'd0;
      clean            <= 24'd0;
      mode             <= 24'd0;
      frame_modes      <= 24'd0;
      geometry_pending <= 1'b0;
      pred_frame_begin <= 1'b0;
    end else begin
      valid            <= valid_next;
      clean            <= clean_next;
      pred_frame_begin <= frame_start;
      if (group_valid & group_first)
        mode <= mode_start;
      if (frame_start)
        frame_modes <= modes_start;
      if (config_geometry_changed)
        geometry_pending <= 1'b1;
      else if (frame_start)
        geometry_pending <= 1'b0;
    end
  end

  assign valid_flags = valid;

  // --------------------------------------------------------------------------
  // Prefetch accounting
  // --------------------------------------------------------------------------
  // beat_balance counts committed beats less consumed beats. It goes
  // negative when groups run ahead of a slow stream, and every beat that
  // arrives while it is negative belongs to a group that has passed.
  reg          odd_next;
  reg          stream_frame;
  reg  [23:0]  beat_balance;
  reg  [7:0]   read_pointer;
  reg  [7:0]   write_pointer;
  reg          last_beat_ok;
  reg          last_beat_slot;
  reg          beat_full;
  reg  [127:0] beat_data;
  reg          phase;
  reg          read_pending;
  reg  [7:0]   pending_address;
  reg          pending_slot;

  wire group_even       = group_first | ~odd_next;
  wire stream_now       = frame_start ? pred_frame_streamed : stream_frame;
  wire consume          = group_valid & group_even & stream_now & ~pred_flush;
  wire balance_zero     = (beat_balance == 24'd0);
  wire balance_negative = beat_balance[23];
  wire present          = ~balance_negative & ~balance_zero;
  wire read_request     = consume & present;
  wire beat_ok_even     = read_request & ~read_pending;
  wire group_beat_ok    = group_even ? beat_ok_even : last_beat_ok;
  wire group_beat_slot  = group_even ? read_pointer[0] : last_beat_slot;

  // phase 0: the next cycle is a write slot; phase 1: a read slot
  wire write_turn       = ~phase;
  wire accept           = pred_valid & ~beat_full;
  wire commit           = beat_full & write_turn & ~pred_flush;
  wire drop_beat        = commit & (balance_negative | (balance_zero & consume));
  wire store_beat       = commit & ~drop_beat;

  // The count moves by one at most, so both neighbours are formed from the
  // register alone and the group inputs only select.
  wire [23:0] balance_up   = beat_balance + 24'd1;
  wire [23:0] balance_down = beat_balance - 24'd1;

  assign pred_ready = ~beat_full;

  always @(posedge clk) begin
    if (reset | pred_flush) begin
      stream_frame  <= 1'b0;
      beat_balance  <= 24'd0;
      read_pointer  <= 8'd0;
      write_pointer <= 8'd0;
      beat_full     <= 1'b0;
    end else begin
      if (frame_start)
        stream_frame <= pred_frame_streamed;
      if (consume & ~commit)
        beat_balance <= balance_down;
      else if (commit & ~consume)
        beat_balance <= balance_up;
      if (consume)
        read_pointer <= read_pointer + 8'd1;
      if (commit)
        write_pointer <= write_pointer + 8'd1;
      if (accept)
        beat_full <= 1'b1;
      else if (commit)
        beat_full <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (accept)
      beat_data <= {pred_data[127:16], pred_error ? ERROR_MARK : pred_data[15:0]};
  end

  always @(posedge clk) begin
    if (reset) begin
      odd_next       <= 1'b0;
      last_beat_ok   <= 1'b0;
      last_beat_slot <= 1'b0;
      pred_free      <= 1'b0;
    end else begin
      if (group_valid) begin
        odd_next <= group_even;
        if (group_even) begin
          last_beat_ok   <= beat_ok_even;
          last_beat_slot <= read_pointer[0];
        end
      end
      pred_free <= read_request | drop_beat;
    end
  end

  // --------------------------------------------------------------------------
  // Prefetch buffer access
  // --------------------------------------------------------------------------
  // A read that falls on a write turn waits one cycle. Two reads in
  // consecutive cycles can only come from two precincts meeting, and the
  // second is then taken as late.
  reg          macro_enable;
  reg          macro_write;
  reg  [7:0]   macro_address;
  reg          macro_slot;
  reg          capture_valid;
  reg          capture_slot;
  reg  [127:0] beat_even;
  reg  [127:0] beat_odd;
  wire [127:0] read_data;

  always @(posedge clk) begin
    if (reset) begin
      phase         <= 1'b0;
      macro_enable  <= 1'b0;
      macro_write   <= 1'b0;
      read_pending  <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      phase         <= ~phase;
      read_pending  <= read_request & write_turn;
      capture_valid <= macro_enable & ~macro_write;
      if (write_turn) begin
        macro_enable <= store_beat;
        macro_write  <= 1'b1;
      end else begin
        macro_enable <= read_pending | read_request;
        macro_write  <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (read_request & write_turn) begin
      pending_address <= read_pointer;
      pending_slot    <= read_pointer[0];
    end
    if (write_turn)
      macro_address <= write_pointer;
    else if (read_pending)
      macro_address <= pending_address;
    else
      macro_address <= read_pointer;
    if (read_pending)
      macro_slot <= pending_slot;
    else
      macro_slot <= read_pointer[0];
    capture_slot <= macro_slot;
    if (capture_valid & ~capture_slot)
      beat_even <= read_data;
    if (capture_valid & capture_slot)
      beat_odd <= read_data;
  end

  sram_256x128 u_prefetch (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (beat_data),
    .read_data  (read_data)
  );

  // --------------------------------------------------------------------------
  // Group pipeline, stages 1 to 4
  // --------------------------------------------------------------------------
  // Four stages cover a read that waits for its slot and the capture of
  // the read data, so every group meets its beat in stage 4.
  reg         s1_valid, s2_valid, s3_valid, s4_valid;
  reg         s1_abort, s2_abort, s3_abort, s4_abort;
  reg  [4:0]  s1_band, s2_band, s3_band, s4_band;
  reg  [8:0]  s1_index, s2_index, s3_index, s4_index;
  reg  [63:0] s1_data, s2_data, s3_data, s4_data;
  reg         s1_first, s2_first, s3_first, s4_first;
  reg         s1_last, s2_last, s3_last, s4_last;
  reg  [10:0] s1_pair, s2_pair, s3_pair, s4_pair;
  reg         s1_pair_first, s2_pair_first, s3_pair_first, s4_pair_first;
  reg         s1_pair_last, s2_pair_last, s3_pair_last, s4_pair_last;
  reg         s1_inter, s2_inter, s3_inter, s4_inter;
  reg         s1_beat_ok, s2_beat_ok, s3_beat_ok, s4_beat_ok;
  reg         s1_slot, s2_slot, s3_slot, s4_slot;
  reg         s1_half, s2_half, s3_half, s4_half;

  always @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s1_abort <= 1'b0;
      s2_abort <= 1'b0;
      s3_abort <= 1'b0;
      s4_abort <= 1'b0;
    end else begin
      s1_valid <= group_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s1_abort <= group_abort;
      s2_abort <= s1_abort;
      s3_abort <= s2_abort;
      s4_abort <= s3_abort;
    end
  end

  always @(posedge clk) begin
    s1_band       <= group_band;
    s1_index      <= group_index;
    s1_data       <= group_data;
    s1_first      <= group_first;
    s1_last       <= group_last;
    s1_pair       <= group_pair;
    s1_pair_first <= group_pair_first;
    s1_pair_last  <= group_pair_last;
    s1_inter      <= group_inter;
    s1_beat_ok    <= group_beat_ok;
    s1_slot       <= group_beat_slot;
    s1_half       <= ~group_even;

    s2_band       <= s1_band;
    s2_index      <= s1_index;
    s2_data       <= s1_data;
    s2_first      <= s1_first;
    s2_last       <= s1_last;
    s2_pair       <= s1_pair;
    s2_pair_first <= s1_pair_first;
    s2_pair_last  <= s1_pair_last;
    s2_inter      <= s1_inter;
    s2_beat_ok    <= s1_beat_ok;
    s2_slot       <= s1_slot;
    s2_half       <= s1_half;

    s3_band       <= s2_band;
    s3_index      <= s2_index;
    s3_data       <= s2_data;
    s3_first      <= s2_first;
    s3_last       <= s2_last;
    s3_pair       <= s2_pair;
    s3_pair_first <= s2_pair_first;
    s3_pair_last  <= s2_pair_last;
    s3_inter      <= s2_inter;
    s3_beat_ok    <= s2_beat_ok;
    s3_slot       <= s2_slot;
    s3_half       <= s2_half;

    s4_band       <= s3_band;
    s4_index      <= s3_index;
    s4_data       <= s3_data;
    s4_first      <= s3_first;
    s4_last       <= s3_last;
    s4_pair       <= s3_pair;
    s4_pair_first <= s3_pair_first;
    s4_pair_last  <= s3_pair_last;
    s4_inter      <= s3_inter;
    s4_beat_ok    <= s3_beat_ok;
    s4_slot       <= s3_slot;
    s4_half       <= s3_half;
  end

  // --------------------------------------------------------------------------
  // Stage 4: zero reference and difference
  // --------------------------------------------------------------------------
  reg  [23:0] late;

  wire [127:0] s4_beat     = s4_slot ? beat_odd : beat_even;
  wire         s4_marked   = (s4_beat[15:0] == ERROR_MARK);
  wire [63:0]  s4_ref      = s4_half ? s4_beat[127:64] : s4_beat[63:0];
  wire [23:0]  late_base   = s4_first ? 24'd0 : late;
  wire [31:0]  late_wide   = {8'd0, late_base};
  wire         late_before = late_wide[s4_band];
  wire         s4_zero     = s4_inter & (late_before | ~s4_beat_ok | s4_marked);
  wire         s4_use_ref  = s4_inter & ~s4_zero;
  wire [23:0]  late_set    = s4_zero ? (24'd1 << s4_band) : 24'd0;

  // c - r with r in sign-magnitude: c - m for a positive reference and
  // c + m for a negative one, as one adder with a carry in. The zero
  // decision selects after the adder, so that it stays off the carry chain.
  reg  [67:0] difference;
  reg  [16:0] coefficient;
  reg  [16:0] with_reference;

  always @(*) begin
    for (q = 0; q < 4; q = q + 1) begin : subtract
      coefficient = {s4_data[16*q+15], s4_data[16*q +: 16]};
      with_reference = coefficient
                     + ({2'b00, s4_ref[16*q +: 15]} ^ {17{~s4_ref[16*q+15]}})
                     + {16'd0, ~s4_ref[16*q+15]};
      difference[17*q +: 17] = s4_use_ref ? with_reference : coefficient;
    end
  end

  reg         s5_valid;
  reg         s5_abort;
  reg  [4:0]  s5_band;
  reg  [8:0]  s5_index;
  reg  [67:0] s5_difference;
  reg         s5_first;
  reg         s5_last;
  reg  [10:0] s5_pair;
  reg         s5_pair_first;
  reg         s5_pair_last;
  reg         s5_zero;
  reg         s5_late_before;

  always @(posedge clk) begin
    if (reset) begin
      late           <= 24'd0;
      s5_valid       <= 1'b0;
      s5_abort       <= 1'b0;
      event_zero_ref <= 1'b0;
    end else begin
      if (s4_valid)
        late <= late_base | late_set;
      s5_valid       <= s4_valid;
      s5_abort       <= s4_abort;
      event_zero_ref <= s4_valid & s4_zero;
    end
  end

  always @(posedge clk) begin
    s5_band        <= s4_band;
    s5_index       <= s4_index;
    s5_difference  <= difference;
    s5_first       <= s4_first;
    s5_last        <= s4_last;
    s5_pair        <= s4_pair;
    s5_pair_first  <= s4_pair_first;
    s5_pair_last   <= s4_pair_last;
    s5_zero        <= s4_zero;
    s5_late_before <= late_before;
  end

  // --------------------------------------------------------------------------
  // Stage 5: saturation to sign-magnitude, zero-reference starts
  // --------------------------------------------------------------------------
  reg  [63:0]  residual_next;
  reg  [16:0]  magnitude_full;
  reg  [239:0] zero_start;

  always @(*) begin
    for (q = 0; q < 4; q = q + 1) begin : saturate
      magnitude_full = s5_difference[17*q+16] ? (~s5_difference[17*q +: 17] + 17'd1) : s5_difference[17*q +: 17];
      residual_next[16*q+15] = s5_difference[17*q+16];
      residual_next[16*q +: 15] = (magnitude_full[16:15] != 2'b00) ? 15'h7FFF : magnitude_full[14:0];
    end
  end

  wire [9:0] zero_start_value = s5_zero ? {1'b0, s5_index} : {1'b0, s5_index} + 10'd1;

  always @(posedge clk) begin
    for (b = 0; b < 24; b = b + 1) begin
      if (s5_valid & ~s5_late_before & (s5_band == b[4:0]))
        zero_start[10*b +: 10] <= zero_start_value;
    end
  end

  assign residual_zero_start = zero_start;

  always @(posedge clk) begin
    if (reset) begin
      residual_valid      <= 1'b0;
      residual_abort      <= 1'b0;
      residual_first      <= 1'b0;
      residual_last       <= 1'b0;
      residual_pair_first <= 1'b0;
      residual_pair_last  <= 1'b0;
      residual_mode       <= 24'd0;
    end else begin
      residual_valid      <= s5_valid;
      residual_abort      <= s5_abort;
      residual_first      <= s5_first;
      residual_last       <= s5_last;
      residual_pair_first <= s5_pair_first;
      residual_pair_last  <= s5_pair_last;
      // The mode register holds for at least the 69 groups of a precinct,
      // so it still belongs to this precinct when its first group leaves.
      if (s5_valid & s5_first)
        residual_mode <= mode;
    end
  end

  always @(posedge clk) begin
    residual_band  <= s5_band;
    residual_index <= s5_index;
    residual_data  <= residual_next;
    residual_pair  <= s5_pair;
  end

endmodule
