// ============================================================================
// store_wrap.sv    Luma group positions wrap by themselves at completion
// ============================================================================

`default_nettype none

module store_wrap (
    input  wire        clk,
    input  wire        reset,
    input  wire        step_enable,
    input  wire        step_column,
    input  wire        step_first,
    input  wire        step_last,
    input  wire [5:0]  pair_blocks,
    input  wire        pair_abort,
    input  wire [15:0] low_y,
    input  wire [15:0] high_y,
    input  wire [15:0] low_c,
    input  wire [15:0] high_c,
    input  wire [10:0] pair_index,
    input  wire        pair_first,
    input  wire        pair_last
);

    // ------------------------------------------------------------------------
    // Horizontal levels
    // ------------------------------------------------------------------------
    // scan_en is 0 outside the scan modes (Ravenna-VENC interface, section 2.1)
    dwt_horz u_dwt_horz (
        .clk              (clk),
        .reset            (reset),
        .scan_enable      (1'b0),
        .pair_blocks      (pair_blocks),
        .step_enable      (step_enable),
        .step_column      (step_column),
        .step_first       (step_first),
        .step_last        (step_last),
        .low_y            (low_y),
        .high_y           (high_y),
        .low_c            (low_c),
        .high_c           (high_c),
        .pair_index       (pair_index),
        .pair_first       (pair_first),
        .pair_last        (pair_last),
        .pair_abort       (pair_abort),
        .group_valid      (),
        .group_band       (),
        .group_index      (),
        .group_data       (),
        .group_first      (),
        .group_last       (),
        .group_pair       (),
        .group_pair_first (),
        .group_pair_last  (),
        .group_abort      ()
    );

    // ------------------------------------------------------------------------
    // Steps from the vertical level
    // ------------------------------------------------------------------------
    reg         started = 1'b0;
    reg         previous_reset;
    reg  [5:0]  previous_blocks;
    reg         open;
    reg  [12:0] sent;
    reg  [1:0]  quiet;
    wire [12:0] width = {1'b0, pair_blocks, 6'd0};

    always @(posedge clk) begin
        started         <= 1'b1;
        previous_reset  <= reset;
        previous_blocks <= pair_blocks;
    end

    always @(posedge clk) begin
        if (reset) begin
            open  <= 1'b0;
            sent  <= 13'd0;
            quiet <= 2'd0;
        end else if (pair_abort) begin
            open  <= 1'b0;
            quiet <= 2'd2;
        end else begin
            if (quiet != 2'd0)
                quiet <= quiet - 2'd1;
            if (step_enable && step_first) begin
                open <= 1'b1;
                sent <= 13'd1;
            end else if (step_enable) begin
                sent <= sent + 13'd1;
                if (sent + 13'd1 == width + 13'd8)
                    open <= 1'b0;
            end
        end
    end

    always @* begin
        // A core reset clears every register first (Ravenna-VENC specification, section 10.2)
        if (!started)
            assume(reset);

        // W is a multiple of 64 from 64 to 3,840 (Ravenna-VENC specification, section 2.2)
        assume(pair_blocks >= 6'd1 && pair_blocks <= 6'd60);

        // The width travels with the pair and changes at its first step (Ravenna-VENC specification, section 9.1)
        if (started && !reset && !previous_reset && !(step_enable && step_first))
            assume(pair_blocks == previous_blocks);

        // A column step carries a column and the first one opens the pair (Ravenna-VENC specification, section 11)
        if (step_first)
            assume(step_enable && step_column);
        if (step_column)
            assume(step_enable);

        if (!reset) begin
            // Columns are steps 0 to W-1, eight drain steps follow (Ravenna-VENC specification, section 3.4)
            if (step_enable && step_first)
                assume(!open && quiet == 2'd0);
            if (step_enable && !step_first)
                assume(open && step_column == (sent < width));

            // A cut aborts the pair whose rows are leaving (Ravenna-VENC specification, section 2.2)
            if (pair_abort)
                assume(open && !step_enable);

            // The next pair comes two lines after the next frame start (Ravenna-VENC specification, section 3.2)
            if (quiet != 2'd0)
                assume(!step_enable && !pair_abort);
        end
    end

    // ------------------------------------------------------------------------
    // Internal signals
    // ------------------------------------------------------------------------
    // The formal front end reads no hierarchical names, so the script
    // connects these wires to the nets inside dwt_horz. Level L is the Y
    // lifting stage of level L, and stores 2 and 4 hold bands 4 and 2.
    wire        in_step;
    wire        in_first;
    wire        in_abort;
    wire [11:0] step_count;
    wire [5:0]  line_blocks;
    wire [5:0]  line_blocks_less;
    wire [1:0]  level1_state;
    wire [1:0]  level2_state;
    wire [1:0]  level3_state;
    wire [1:0]  level4_state;
    wire        level1_valid;
    wire        level2_valid;
    wire        level3_valid;
    wire        level4_valid;
    wire        level1_last;
    wire        level2_last;
    wire        level3_last;
    wire        level4_last;
    wire [1:0]  store2_position;
    wire        store2_emit;
    wire        store2_complete;
    wire        store2_clear;
    wire [1:0]  store4_position;
    wire        store4_emit;
    wire        store4_complete;
    wire        store4_clear;

    // ------------------------------------------------------------------------
    // Expected state after step s of the pair
    // ------------------------------------------------------------------------
    // Level L of Y takes its inputs at steps 0, 3, 8 and 17 on, every
    // 2^(L-1) steps, with the last one at W - 2 + L. Band 4 is emitted at
    // steps 8 + 4i up to W and at W + 1, band 2 at 34 + 16i up to W + 2
    // and at W + 3.
    localparam [1:0] FIRST = 2'd0;
    localparam [1:0] ODD   = 2'd1;
    localparam [1:0] EVEN  = 2'd2;

    wire [12:0] line           = {1'b0, line_blocks, 6'd0};
    wire        first_step_now = in_step && in_first;
    wire        in_pair        = (open && !first_step_now) || quiet == 2'd2;
    wire [12:0] s              = {1'b0, step_count} - 13'd1;

    function [1:0] after_inputs;
        input [12:0] count;
        after_inputs = count[0] ? ODD : EVEN;
    endfunction

    reg [1:0]  expect1_state;
    reg [1:0]  expect2_state;
    reg [1:0]  expect3_state;
    reg [1:0]  expect4_state;
    reg        expect1_valid;
    reg        expect2_valid;
    reg        expect3_valid;
    reg        expect4_valid;
    reg [12:0] band4_emitted;
    reg [12:0] band2_emitted;

    always @* begin
        expect1_state = (s <= line - 13'd2) ? after_inputs(s + 13'd1) : FIRST;
        expect1_valid = (!s[0] && s >= 13'd2 && s <= line - 13'd2) || s == line - 13'd1;
        expect2_state = (s < 13'd3 || s >= line) ? FIRST : after_inputs((s - 13'd1) >> 1);
        expect2_valid = (s[1:0] == 2'd3 && s >= 13'd7 && s <= line - 13'd1) || s == line;
        expect3_state = (s < 13'd8 || s >= line + 13'd1) ? FIRST : after_inputs((s >> 2) - 13'd1);
        expect3_valid = (s[2:0] == 3'd0 && s >= 13'd16 && s <= line) || s == line + 13'd1;
        expect4_state = (s < 13'd17 || s >= line + 13'd2) ? FIRST : after_inputs((s - 13'd9) >> 3);
        expect4_valid = (s[3:0] == 4'd1 && s >= 13'd33 && s <= line + 13'd1) || s == line + 13'd2;
        band4_emitted = (s < 13'd8) ? 13'd0 : (s <= line) ? (s >> 2) - 13'd1 : (line >> 2);
        band2_emitted = (s < 13'd34) ? 13'd0 : (s <= line + 13'd2) ? ((s - 13'd34) >> 4) + 13'd1
                      : (line >> 4);
    end

    // ------------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------
    always @* begin
        if (started && !reset) begin
            if (!previous_reset) begin
                assert(line_blocks == previous_blocks);
                assert(line_blocks_less == line_blocks - 6'd1);
            end
            assert(in_abort == (quiet == 2'd2));
            if (open)
                assert(sent >= 13'd1 && sent < width + 13'd8);
            if (first_step_now)
                assert(open && sent == 13'd1);
            if (in_step && !in_first)
                assert(open ? sent >= 13'd2 : sent == line + 13'd8);
            if (in_pair) begin
                assert(line_blocks == pair_blocks);
                assert(step_count + in_step == sent);
                assert(sent >= 13'd1 && sent <= line + 13'd8);
                assert(level1_state == expect1_state);
                assert(level2_state == expect2_state);
                assert(level3_state == expect3_state);
                assert(level4_state == expect4_state);
                assert(level1_valid == expect1_valid);
                assert(level2_valid == expect2_valid);
                assert(level3_valid == expect3_valid);
                assert(level4_valid == expect4_valid);
                assert(level1_last == (s == line - 13'd1));
                assert(level2_last == (s == line));
                assert(level3_last == (s == line + 13'd1));
                assert(level4_last == (s == line + 13'd2));
                assert(store2_position == band4_emitted[1:0]);
                assert(store4_position == band2_emitted[1:0]);
            end else begin
                assert(!level1_valid && !level2_valid && !level3_valid && !level4_valid);
                assert(!level1_last && !level2_last && !level3_last && !level4_last);
                assert(store2_position == 2'd0 && store4_position == 2'd0);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Property
    // ------------------------------------------------------------------------
    // Without the clear on complete the position would step on an emit and
    // hold otherwise, so at every complete it must already wrap to 0.
    always @* begin
        if (!reset && !store4_clear && store4_complete)
            store_wrap: assert(store4_emit ? store4_position == 2'd3 : store4_position == 2'd0);
        if (!reset && !store2_clear && store2_complete)
            band4_wrap: assert(store2_emit ? store2_position == 2'd3 : store2_position == 2'd0);
    end

endmodule
