// ============================================================================
// group_order.v    Canonical band and group sequence for the coder
// ============================================================================

module group_order (
    input        clk,
    input        reset,
    input [11:0] width,
    input        start,
    input        ready,
    output       valid,
    output [4:0] band,
    output [8:0] index,
    output       last
);

    // W is a multiple of 64
    wire unused_width = |width[5:0];

    // ------------------------------------------------------------------------
    // Steps
    // ------------------------------------------------------------------------
    // The steps of a precinct run one a cycle while the step queue has room,
    // and stop after the step that completes the last group.
    reg  running;
    wire full;
    wire closing;
    wire step = running && !full;

    always @(posedge clk) begin
        if (reset) begin
            running <= 1'b0;
        end else if (start) begin
            running <= 1'b1;
        end else if (step && closing) begin
            running <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Start-up
    // ------------------------------------------------------------------------
    // The first groups complete at steps 9 and 17, too far apart for a coder
    // that takes a group every two cycles. The output is therefore held
    // until step PRIME_STEP has been issued, after which the steps stay
    // ahead of the coder for the rest of the precinct.
    localparam [11:0] PRIME_STEP = 12'd24;

    wire [11:0] step_number;
    wire        sequence_valid;
    reg         primed;

    always @(posedge clk) begin
        if (reset || start) begin
            primed <= 1'b0;
        end else if (step && (step_number == PRIME_STEP)) begin
            primed <= 1'b1;
        end
    end

    assign valid = sequence_valid && primed;

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    wire        unused_line_end;
    wire [23:0] unused_complete;
    wire [4:0]  unused_pick_band;
    wire        unused_pick_take;
    wire        unused_first;

    group_sequence u_sequence (
        .clk           (clk),
        .reset         (reset),
        .blocks        (width[11:6]),
        .clear         (start),
        .step          (step),
        .step_first    (1'b0),
        .step_number   (step_number),
        .step_line_end (unused_line_end),
        .step_complete (unused_complete),
        .step_closing  (closing),
        .full          (full),
        .ready         (ready && primed),
        .pick_band     (unused_pick_band),
        .pick_take     (unused_pick_take),
        .valid         (sequence_valid),
        .band          (band),
        .index         (index),
        .first         (unused_first),
        .last          (last)
    );

endmodule
