// ============================================================================
// cs_out.v    Precinct start timer and east port
// ============================================================================

module cs_out (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_enable,

    input  wire [15:0]  cfg_latency,
    input  wire [15:0]  cfg_line_cycles,
    input  wire         line_pair_start,
    input  wire [10:0]  pair_start_index,
    input  wire         pair_start_slot,
    input  wire         start_abort,
    input  wire [10:0]  start_abort_index,
    input  wire         abort_next,
    input  wire [10:0]  abort_next_index,
    input  wire [10:0]  pairs_done_next,
    input  wire         first_start_taken,
    input  wire         first_start_pending,
    input  wire         coder_pending,

    input  wire         word_valid,
    input  wire [127:0] word_data,
    input  wire         word_first,

    output reg  [127:0] cs_data,
    output reg          cs_valid,
    output reg          cs_precinct_start,

    output reg          start_pulse,
    output reg  [10:0]  start_pair,
    output reg          start_slot,
    output reg          frame_blocked,
    output reg          cut_blocked,
    output reg  [1:0]   start_taken_back
);

    // ------------------------------------------------------------------------
    // Start queue
    // ------------------------------------------------------------------------
    // Each entry counts down from its t0 and fires when one cycle is left,
    // so start_pulse comes exactly cfg_latency cycles after line_pair_start.
    // A legal latency is far above the two cycles that this needs.
    reg  [1:0]  entry_valid;
    reg  [10:0] entry_pair  [0:1];
    reg  [15:0] entry_count [0:1];
    reg  [1:0]  entry_slot;

    wire [1:0] entry_fire;
    wire [1:0] entry_drop;

    assign entry_fire[0] = entry_valid[0] && entry_count[0] == 16'd1;
    assign entry_fire[1] = entry_valid[1] && entry_count[1] == 16'd1;

    // An abort concerns the frame in progress only. The last start of the
    // previous frame can still be queued when the new frame is cut in its
    // first lines, so each entry records whether it belongs to the latest
    // frame. The abort of a frame always arrives before the next frame's
    // first start, and an abort in the cycle of that start concerns the
    // arriving frame, whose start is refused, and no queued entry.
    wire       new_frame    = line_pair_start && pair_start_index == 11'd0;
    wire       abort_queued = start_abort && !new_frame;
    reg  [1:0] entry_latest;

    assign entry_drop[0] = abort_queued && entry_latest[0] && entry_pair[0] >= start_abort_index;
    assign entry_drop[1] = abort_queued && entry_latest[1] && entry_pair[1] >= start_abort_index;

    wire       arrive    = line_pair_start && !(start_abort && pair_start_index >= start_abort_index);
    wire [1:0] entry_new;

    wire [1:0] entry_free = ~entry_valid | entry_drop;

    assign entry_new[0] = arrive && entry_free[0];
    assign entry_new[1] = arrive && !entry_free[0] && entry_free[1];

    always @(posedge clk) begin : entry_state
        integer e;

        for (e = 0; e < 2; e = e + 1) begin
            if (reset) begin
                entry_valid[e] <= 1'b0;
            end else if (entry_new[e]) begin
                entry_valid[e] <= 1'b1;
            end else if (entry_fire[e] || entry_drop[e]) begin
                entry_valid[e] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin : entry_fields
        integer e;

        for (e = 0; e < 2; e = e + 1) begin
            if (entry_new[e]) begin
                entry_latest[e] <= 1'b1;
            end else if (new_frame) begin
                entry_latest[e] <= 1'b0;
            end
            if (entry_new[e]) begin
                entry_pair[e]  <= pair_start_index;
                entry_slot[e]  <= pair_start_slot;
                entry_count[e] <= cfg_latency - 16'd1;
            end else if (entry_count[e] != 16'd0) begin
                entry_count[e] <= entry_count[e] - 16'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            start_pulse <= 1'b0;
        end else begin
            start_pulse <= (entry_fire[0] && !entry_drop[0]) || (entry_fire[1] && !entry_drop[1]);
        end
    end

    reg start_latest;

    always @(posedge clk) begin
        if (entry_fire[0] && !entry_drop[0]) begin
            start_pair   <= entry_pair[0];
            start_slot   <= entry_slot[0];
            start_latest <= entry_latest[0] && !new_frame;
        end else if (entry_fire[1] && !entry_drop[1]) begin
            start_pair   <= entry_pair[1];
            start_slot   <= entry_slot[1];
            start_latest <= entry_latest[1] && !new_frame;
        end else if (new_frame) begin
            start_latest <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Starts taken back
    // ------------------------------------------------------------------------
    // A start fires before a cut aborts its precinct when a line stalls for
    // longer than LATENCY. Starts fire in pair order, the cut aborts the
    // pairs from start_abort_index up, and only that pair and the next can
    // have reached their start, so the last start of the frame gives the
    // number of starts that the rate selection takes back.
    reg  fired_valid;
    wire fired_aborted = abort_queued && (fired_valid || start_pulse) && start_latest &&
                         start_pair >= start_abort_index;

    always @(posedge clk) begin
        if (reset) begin
            fired_valid      <= 1'b0;
            start_taken_back <= 2'd0;
        end else begin
            fired_valid      <= (fired_valid || start_pulse) && !fired_aborted && !new_frame;
            start_taken_back <= !fired_aborted                      ? 2'd0
                              : (start_pair == start_abort_index) ? 2'd1 : 2'd2;
        end
    end

    // ------------------------------------------------------------------------
    // Frame start check
    // ------------------------------------------------------------------------
    // A frame start that lowers LINE_CYCLES or LATENCY below those of the
    // last encoded frame is skipped while a precinct still waits here, waits
    // in the coder or is being coded, because the new starts would overtake
    // it. A cut from pair 0 on leaves its frame with no precinct, so the
    // values of the frame before it count again.
    reg [15:0] held_latency;
    reg [15:0] held_line_cycles;
    reg [15:0] before_latency;
    reg [15:0] before_line_cycles;

    wire frame_arrives = arrive && new_frame;
    wire held_restored = abort_queued && start_abort_index == 11'd0;

    always @(posedge clk) begin
        if (frame_arrives) begin
            before_latency     <= held_latency;
            before_line_cycles <= held_line_cycles;
            held_latency       <= cfg_latency;
            held_line_cycles   <= cfg_line_cycles;
        end else if (held_restored) begin
            held_latency       <= before_latency;
            held_line_cycles   <= before_line_cycles;
        end
    end

    // dwt_vert decides a frame start in the cycle after these flags are
    // formed, and a cut made by that frame start's column, or by the column
    // before it, reaches the queue only after the decision. The flags are
    // therefore formed on the queue and values as they will stand after
    // those cuts: frame_blocked for a frame start that cuts nothing, and
    // cut_blocked for one that cuts the frame in progress. A frame whose
    // first t0 has not yet reached the queue leaves nothing to take back.
    wire lower_than_held   = cfg_latency < held_latency || cfg_line_cycles < held_line_cycles;
    wire lower_than_before = cfg_latency < before_latency || cfg_line_cycles < before_line_cycles;

    wire next_lower_than_held   = frame_arrives ? 1'b0
                                : held_restored ? lower_than_before : lower_than_held;
    wire next_lower_than_before = frame_arrives ? lower_than_held : lower_than_before;

    // Entries in the next cycle, with a start firing now still counted
    wire [1:0]  next_waiting = entry_new | (entry_valid & ~entry_drop);
    wire [1:0]  next_latest;
    wire [10:0] next_pair [0:1];

    assign next_latest[0] = entry_new[0] || (entry_latest[0] && !new_frame);
    assign next_latest[1] = entry_new[1] || (entry_latest[1] && !new_frame);
    assign next_pair[0]   = entry_new[0] ? pair_start_index : entry_pair[0];
    assign next_pair[1]   = entry_new[1] ? pair_start_index : entry_pair[1];

    // Cut by the column before, unless it met a first t0 in flight
    wire       plain_cut     = abort_next && !first_start_pending;
    wire [1:0] plain_kept;
    wire       plain_lower   = (plain_cut && abort_next_index == 11'd0) ? next_lower_than_before
                                                                         : next_lower_than_held;

    assign plain_kept[0] = next_waiting[0] && !(plain_cut && next_latest[0] && next_pair[0] >= abort_next_index);
    assign plain_kept[1] = next_waiting[1] && !(plain_cut && next_latest[1] && next_pair[1] >= abort_next_index);

    // Cut by the frame start itself
    wire       cut_settled = abort_next || first_start_taken || first_start_pending;
    wire [1:0] cut_kept;
    wire       cut_lower   = (pairs_done_next == 11'd0) ? next_lower_than_before : next_lower_than_held;

    assign cut_kept[0] = next_waiting[0] && !(next_latest[0] && next_pair[0] >= pairs_done_next);
    assign cut_kept[1] = next_waiting[1] && !(next_latest[1] && next_pair[1] >= pairs_done_next);

    wire plain_blocked = (plain_kept != 2'b00 || coder_pending) && plain_lower;

    always @(posedge clk) begin
        if (reset) begin
            frame_blocked <= 1'b0;
            cut_blocked   <= 1'b0;
        end else begin
            frame_blocked <= plain_blocked;
            cut_blocked   <= cut_settled ? plain_blocked
                           : (cut_kept != 2'b00 || coder_pending) && cut_lower;
        end
    end

    // ------------------------------------------------------------------------
    // East port
    // ------------------------------------------------------------------------
    wire word_clock;

    clock_gate u_word_gate (
        .clk_in      (clk),
        .enable      (word_valid),
        .test_enable (scan_enable),
        .clk_out     (word_clock)
    );

    always @(posedge word_clock) begin
        cs_data <= word_data;
    end

    always @(posedge clk) begin
        if (reset) begin
            cs_valid          <= 1'b0;
            cs_precinct_start <= 1'b0;
        end else begin
            cs_valid          <= word_valid;
            cs_precinct_start <= word_valid && word_first;
        end
    end

endmodule
