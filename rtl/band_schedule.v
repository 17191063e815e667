// ============================================================================
// band_schedule.v    Groups that complete at one emission step
// ============================================================================

module band_schedule (
    input  [11:0] step,
    input  [5:0]  blocks,
    input  [5:0]  blocks_less,
    output [23:0] complete,
    output [23:0] band_end,
    output        precinct_end
);

    // ------------------------------------------------------------------------
    // Source constants
    // ------------------------------------------------------------------------
    // A source is one level of one component. Its outputs are emitted every
    // 2^SHIFT / 4 steps from its first step, and a group completes every
    // fourth output, at steps congruent to the residue modulo 2^SHIFT.

    function integer source_shift;
        input integer component;
        input integer level;
        begin
            source_shift = (component == 0) ? level + 2 : level + 3;
        end
    endfunction

    function integer source_residue;
        input integer component;
        input integer level;
        integer offset;
        integer period;
        integer index;
        begin
            offset = (component == 2) ? 1 : 0;
            period = (component == 0) ? 1 : 2;

            // Output i of a level follows its input 2i + 2 by one step
            for (index = 1; index <= level; index = index + 1) begin
                offset = offset + 2 * period + 1;
                period = 2 * period;
            end
            source_residue = (offset + 3 * period) % (4 * period);
        end
    endfunction

    // Last output of the source, as a step offset from W
    function integer source_tail;
        input integer component;
        input integer level;
        begin
            source_tail = (component == 1) ? level - 2 : level - 1;
        end
    endfunction

    // ------------------------------------------------------------------------
    // End of the line
    // ------------------------------------------------------------------------
    // The step counter never passes W + 7, so the steps at and after W are
    // the ones whose upper bits equal W / 64.
    wire past_line = (step[11:6] == blocks);
    wire line_last = (step[11:6] == blocks_less) && (step[5:0] == 6'd63);

    assign precinct_end = past_line && (step[5:0] == 6'd4);

    // ------------------------------------------------------------------------
    // Completions of each source
    // ------------------------------------------------------------------------
    genvar component;
    genvar level;
    generate
        for (component = 0; component < 3; component = component + 1) begin : component_gen
            for (level = 1; level <= 5; level = level + 1) begin : level_gen
                localparam integer SHIFT   = source_shift(component, level);
                localparam integer RESIDUE = source_residue(component, level);
                localparam integer TAIL    = source_tail(component, level);

                wire [SHIFT-1:0] residue = RESIDUE[SHIFT-1:0];
                wire             started = |step[11:SHIFT];
                wire             aligned = (step[SHIFT-1:0] == residue);
                wire             at_tail;
                wire             before_tail;

                if (TAIL < 0) begin : early_gen
                    assign at_tail     = line_last;
                    assign before_tail = !past_line && !line_last;
                end else if (TAIL == 0) begin : line_gen
                    assign at_tail     = past_line && (step[5:0] == 6'd0);
                    assign before_tail = !past_line;
                end else begin : late_gen
                    wire [5:0] offset = TAIL[5:0];
                    assign at_tail     = past_line && (step[5:0] == offset);
                    assign before_tail = !past_line || (step[5:0] < offset);
                end

                wire done = (aligned && started && before_tail) || at_tail;

                if (level == 1) begin : first_gen
                    assign complete[8 * component + 7 : 8 * component + 5] = {3{done}};
                    assign band_end[8 * component + 7 : 8 * component + 5] = {3{at_tail}};
                end else if (level == 5) begin : fifth_gen
                    assign complete[8 * component + 1 : 8 * component] = {2{done}};
                    assign band_end[8 * component + 1 : 8 * component] = {2{at_tail}};
                end else begin : middle_gen
                    assign complete[8 * component + 6 - level] = done;
                    assign band_end[8 * component + 6 - level] = at_tail;
                end
            end
        end
    endgenerate

endmodule
