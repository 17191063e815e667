// ============================================================================
// dwt_horz.v    Horizontal wavelet levels and canonical group output
// ============================================================================

module dwt_horz (
    input             clk,
    input             reset,
    input             scan_enable,
    input      [5:0]  pair_blocks,
    input             step_enable,
    input             step_column,
    input             step_first,
    input             step_last,
    input      [15:0] low_y,
    input      [15:0] high_y,
    input      [15:0] low_c,
    input      [15:0] high_c,
    input      [10:0] pair_index,
    input             pair_first,
    input             pair_last,
    input             pair_abort,
    output            group_valid,
    output     [4:0]  group_band,
    output     [8:0]  group_index,
    output reg [63:0] group_data,
    output            group_first,
    output            group_last,
    output reg [10:0] group_pair,
    output reg        group_pair_first,
    output reg        group_pair_last,
    output reg        group_abort
);

    // The step count marks the end of a pair
    wire unused_inputs = step_last;

    // The width comes with the pair, not from the active configuration,
    // because the flush pass of a frame's last pair can run after the next
    // frame start has applied another width.
    wire [5:0] blocks = pair_blocks;

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------
    reg        in_step;
    reg        in_first;
    reg        in_column;
    reg        in_abort;
    reg [15:0] in_low_y;
    reg [15:0] in_high_y;
    reg [15:0] in_low_c;
    reg [15:0] in_high_c;

    always @(posedge clk) begin
        if (reset) begin
            in_step   <= 1'b0;
            in_first  <= 1'b0;
            in_column <= 1'b0;
            in_abort  <= 1'b0;
        end else begin
            in_step   <= step_enable;
            in_first  <= step_first;
            in_column <= step_column;
            in_abort  <= pair_abort;
        end
    end

    always @(posedge clk) begin
        in_low_y  <= low_y;
        in_high_y <= high_y;
        in_low_c  <= low_c;
        in_high_c <= high_c;
    end

    // The pair is held from its first step. Pairs never overlap in the
    // queue, because the last group leaves within 30 cycles of step W + 7
    // and a whole input line comes before the next pair.
    always @(posedge clk) begin
        if (reset) begin
            group_pair       <= 11'd0;
            group_pair_first <= 1'b0;
            group_pair_last  <= 1'b0;
        end else if (step_enable && step_first) begin
            group_pair       <= pair_index;
            group_pair_first <= pair_first;
            group_pair_last  <= pair_last;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            group_abort <= 1'b0;
        end else begin
            group_abort <= in_abort;
        end
    end

    // ------------------------------------------------------------------------
    // Order
    // ------------------------------------------------------------------------
    wire [10:0] unused_step;
    wire        step_odd;
    wire        line_end;
    wire [23:0] step_complete;
    wire [4:0]  pick_band;
    wire        pick_take;
    wire        unused_closing;
    wire        unused_full;

    group_sequence u_sequence (
        .clk           (clk),
        .reset         (reset),
        .blocks        (blocks),
        .clear         (in_abort),
        .step          (in_step),
        .step_first    (in_first),
        .step_number   ({unused_step, step_odd}),
        .step_line_end (line_end),
        .step_complete (step_complete),
        .step_closing  (unused_closing),
        .full          (unused_full),
        .ready         (1'b1),
        .pick_band     (pick_band),
        .pick_take     (pick_take),
        .valid         (group_valid),
        .band          (group_band),
        .index         (group_index),
        .first         (group_first),
        .last          (group_last)
    );

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------
    // Lane 0 carries Y. Lane 1 carries Cb at even steps and Cr at odd steps
    // through stages of two streams that share their arithmetic.
    wire [24 * 64 - 1:0] band_data;

    genvar lane;
    genvar level;
    genvar stream;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : lane_gen
            localparam integer STREAMS = lane + 1;

            wire [15:0] low_input  = (lane == 0) ? in_low_y : in_low_c;
            wire [15:0] high_input = (lane == 0) ? in_high_y : in_high_c;

            // Level-1 inputs. The last is at W - 1 for Y and Cr and at
            // W - 2 for Cb.
            wire [STREAMS-1:0] input_valid;
            wire [STREAMS-1:0] input_last;

            if (lane == 0) begin : luma_gen
                assign input_valid = in_column;
                assign input_last  = line_end && step_odd;
            end else begin : chroma_gen
                assign input_valid = {in_column && step_odd, in_column && !step_odd};
                assign input_last  = {2{line_end}};
            end

            // Low row, five levels
            wire [6 * STREAMS - 1:0]       chain_valid;
            wire [6 * STREAMS - 1:0]       chain_last;
            wire [6 * 16 * STREAMS - 1:0]  chain_data;
            wire [5 * 16 * STREAMS - 1:0]  low_high;

            assign chain_valid[STREAMS-1:0]     = input_valid;
            assign chain_last[STREAMS-1:0]      = input_last;
            assign chain_data[16*STREAMS-1:0]   = {STREAMS{low_input}};

            for (level = 1; level <= 5; level = level + 1) begin : level_gen
                lifting_stage #(
                    .STREAMS (STREAMS)
                ) u_level (
                    .clk         (clk),
                    .reset       (reset),
                    .scan_enable (scan_enable),
                    .step        (in_step),
                    .first       (in_first),
                    .clear       (in_abort),
                    .in_valid    (chain_valid[STREAMS * (level - 1) +: STREAMS]),
                    .in_last     (chain_last[STREAMS * (level - 1) +: STREAMS]),
                    .in_data     (chain_data[16 * STREAMS * (level - 1) +: 16 * STREAMS]),
                    .out_valid   (chain_valid[STREAMS * level +: STREAMS]),
                    .out_last    (chain_last[STREAMS * level +: STREAMS]),
                    .out_low     (chain_data[16 * STREAMS * level +: 16 * STREAMS]),
                    .out_high    (low_high[16 * STREAMS * (level - 1) +: 16 * STREAMS])
                );
            end

            // High row, one level
            wire [STREAMS-1:0]      high_valid;
            wire [STREAMS-1:0]      high_last;
            wire [16 * STREAMS-1:0] high_low;
            wire [16 * STREAMS-1:0] high_high;

            lifting_stage #(
                .STREAMS (STREAMS)
            ) u_high (
                .clk         (clk),
                .reset       (reset),
                .scan_enable (scan_enable),
                .step        (in_step),
                .first       (in_first),
                .clear       (in_abort),
                .in_valid    (input_valid),
                .in_last     (input_last),
                .in_data     ({STREAMS{high_input}}),
                .out_valid   (high_valid),
                .out_last    (high_last),
                .out_low     (high_low),
                .out_high    (high_high)
            );

            wire unused_high = (|high_valid) ^ (|high_last) ^ (|chain_last[6 * STREAMS - 1 -: STREAMS]);

            // Group stores, one for each level of each component. Level 1
            // carries bands 5 to 7, level 5 bands 0 and 1. Depths come from
            // the worst wait at one step a cycle, and the level-5 and chroma
            // level-4 bands can end in a short group.
            for (stream = 0; stream < STREAMS; stream = stream + 1) begin : stream_gen
                localparam integer COMPONENT = lane + stream;

                for (level = 1; level <= 5; level = level + 1) begin : store_gen
                    localparam integer BANDS = (level == 1) ? 3 : (level == 5) ? 2 : 1;
                    localparam integer DEPTH = (COMPONENT == 0) ? ((level == 1) ? 3 : (level <= 3) ? 2 : 1)
                                                                : ((level <= 2) || (level == 5) ? 2 : 1);
                    localparam integer PAD   = ((level == 5) || ((level == 4) && (COMPONENT != 0))) ? 1 : 0;
                    localparam integer FIRST_BAND = 8 * COMPONENT + ((level == 1) ? 5 : (level == 5) ? 0 : 6 - level);
                    localparam integer LAST_BAND  = FIRST_BAND + BANDS - 1;

                    wire [16 * BANDS - 1:0] coefficient;

                    if (level == 1) begin : first_gen
                        assign coefficient = {high_high[16 * stream +: 16], high_low[16 * stream +: 16],
                                              low_high[16 * stream +: 16]};
                    end else if (level == 5) begin : fifth_gen
                        assign coefficient = {low_high[16 * (STREAMS * 4 + stream) +: 16],
                                              chain_data[16 * (STREAMS * 5 + stream) +: 16]};
                    end else begin : middle_gen
                        assign coefficient = low_high[16 * (STREAMS * (level - 1) + stream) +: 16];
                    end

                    group_store #(
                        .BANDS (BANDS),
                        .DEPTH (DEPTH),
                        .PAD   (PAD)
                    ) u_store (
                        .clk         (clk),
                        .reset       (reset),
                        .scan_enable (scan_enable),
                        .clear       (in_abort),
                        .emit        (in_step && chain_valid[STREAMS * level + stream]),
                        .complete    (in_step && step_complete[FIRST_BAND]),
                        .coefficient (coefficient),
                        .take        (pick_take && (pick_band == LAST_BAND[4:0])),
                        .head        (band_data[64 * FIRST_BAND +: 64 * BANDS])
                    );
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Output data
    // ------------------------------------------------------------------------
    reg [63:0] picked_data;
    integer    data_band;

    always @(*) begin
        picked_data = 64'd0;
        for (data_band = 0; data_band < 24; data_band = data_band + 1) begin
            if (pick_band == data_band[4:0]) begin
                picked_data = picked_data | band_data[64 * data_band +: 64];
            end
        end
    end

    always @(posedge clk) begin
        if (pick_take) begin
            group_data <= picked_data;
        end
    end

endmodule
