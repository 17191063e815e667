// ============================================================================
// group_sequence.v    Canonical group order of one precinct
// ============================================================================

module group_sequence #(
    parameter DEPTH = 6
) (
    input             clk,
    input             reset,
    input      [5:0]  blocks,
    input             clear,
    input             step,
    input             step_first,
    output     [11:0] step_number,
    output            step_line_end,
    output     [23:0] step_complete,
    output            step_closing,
    output            full,
    input             ready,
    output reg [4:0]  pick_band,
    output            pick_take,
    output reg        valid,
    output reg [4:0]  band,
    output reg [8:0]  index,
    output reg        first,
    output reg        last
);

    localparam POINTER_BITS = (DEPTH > 4) ? 3 : 2;

    // ------------------------------------------------------------------------
    // Line width
    // ------------------------------------------------------------------------
    // The width is registered here, so that configuration paths end at
    // these flops and not at the step logic.
    reg [5:0] line_blocks;
    reg [5:0] line_blocks_less;

    always @(posedge clk) begin
        line_blocks      <= blocks;
        line_blocks_less <= blocks - 6'd1;
    end

    // ------------------------------------------------------------------------
    // Step counter
    // ------------------------------------------------------------------------
    reg [11:0] step_count;

    assign step_number = step_first ? 12'd0 : step_count;

    always @(posedge clk) begin
        if (reset || clear) begin
            step_count <= 12'd0;
        end else if (step) begin
            step_count <= step_number + 12'd1;
        end
    end

    wire [23:0] unused_band_end;

    // Steps W - 2 and W - 1, the last inputs of level 1
    assign step_line_end = (step_number[11:6] == line_blocks_less) && (step_number[5:1] == 5'h1f);

    band_schedule u_step_schedule (
        .step         (step_number),
        .blocks       (line_blocks),
        .blocks_less  (line_blocks_less),
        .complete     (step_complete),
        .band_end     (unused_band_end),
        .precinct_end (step_closing)
    );

    // ------------------------------------------------------------------------
    // Queue of steps with completions
    // ------------------------------------------------------------------------
    reg [11:0]             queue_step [0:DEPTH-1];
    reg [POINTER_BITS-1:0] write_pointer;
    reg [POINTER_BITS-1:0] read_pointer;
    reg [POINTER_BITS:0]   count;

    wire push = step && (|step_complete);
    wire pop;

    assign full = (count == DEPTH);

    always @(posedge clk) begin
        if (push) begin
            queue_step[write_pointer] <= step_number;
        end
    end

    always @(posedge clk) begin
        if (reset || clear) begin
            write_pointer <= {POINTER_BITS{1'b0}};
            read_pointer  <= {POINTER_BITS{1'b0}};
            count         <= {(POINTER_BITS + 1){1'b0}};
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == DEPTH - 1) ? {POINTER_BITS{1'b0}} : write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == DEPTH - 1) ? {POINTER_BITS{1'b0}} : read_pointer + 1'b1;
            end
            if (push && !pop) begin
                count <= count + 1'b1;
            end else if (pop && !push) begin
                count <= count - 1'b1;
            end
        end
    end

    // Head of the queue. The loop keeps the read inside the DEPTH entries,
    // so pointer codes past the end read zero in every tool.
    reg [11:0] head_step;
    integer    entry;

    always @(*) begin
        head_step = 12'd0;
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin
            if (read_pointer == entry[POINTER_BITS-1:0]) begin
                head_step = queue_step[entry];
            end
        end
    end

    wire [23:0] head_complete;
    wire [23:0] head_band_end;
    wire        head_closing;

    band_schedule u_head_schedule (
        .step         (head_step),
        .blocks       (line_blocks),
        .blocks_less  (line_blocks_less),
        .complete     (head_complete),
        .band_end     (head_band_end),
        .precinct_end (head_closing)
    );

    // ------------------------------------------------------------------------
    // Current step
    // ------------------------------------------------------------------------
    reg        current_valid;
    reg [23:0] current_mask;
    reg [23:0] current_band_end;
    reg [8:0]  current_step;
    reg        current_closing;
    reg        first_pending;
    reg        pick_valid;

    // Lowest remaining band
    reg [23:0] lower;
    integer    bit_index;

    always @(*) begin
        lower[0] = 1'b0;
        for (bit_index = 1; bit_index < 24; bit_index = bit_index + 1) begin
            lower[bit_index] = lower[bit_index - 1] | current_mask[bit_index - 1];
        end
    end

    wire [23:0] lowest    = current_mask & ~lower;
    wire [23:0] remaining = current_mask & lower;
    wire        finishing = !(|remaining);

    reg [4:0] lowest_band;

    always @(*) begin
        lowest_band = 5'd0;
        for (bit_index = 0; bit_index < 24; bit_index = bit_index + 1) begin
            if (lowest[bit_index]) begin
                lowest_band = lowest_band | bit_index[4:0];
            end
        end
    end

    wire pick_free = !pick_valid || pick_take;
    wire do_pick   = current_valid && pick_free;
    wire load      = (count != 0) && (!current_valid || (do_pick && finishing));

    assign pop = load;

    always @(posedge clk) begin
        if (reset || clear) begin
            current_valid <= 1'b0;
            current_mask  <= 24'd0;
        end else if (load) begin
            current_valid <= 1'b1;
            current_mask  <= head_complete;
        end else if (do_pick) begin
            current_valid <= !finishing;
            current_mask  <= remaining;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            current_band_end <= head_band_end;
            current_step     <= head_step[11:3];
            current_closing  <= head_closing;
        end
    end

    always @(posedge clk) begin
        if (reset || clear) begin
            first_pending <= 1'b1;
        end else if (step && step_first) begin
            first_pending <= 1'b1;
        end else if (do_pick) begin
            first_pending <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Pick
    // ------------------------------------------------------------------------
    reg [8:0]  pick_step;
    reg        pick_band_end;
    reg        pick_first;
    reg        pick_last;

    assign pick_take = pick_valid && (ready || !valid);

    always @(posedge clk) begin
        if (reset || clear) begin
            pick_valid <= 1'b0;
        end else if (do_pick) begin
            pick_valid <= 1'b1;
        end else if (pick_take) begin
            pick_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset || clear) begin
            pick_band     <= 5'd0;
            pick_band_end <= 1'b0;
            pick_first    <= 1'b0;
            pick_last     <= 1'b0;
        end else if (do_pick) begin
            pick_band     <= lowest_band;
            pick_band_end <= |(lowest & current_band_end);
            pick_first    <= first_pending;
            pick_last     <= current_closing && finishing;
        end
    end

    always @(posedge clk) begin
        if (do_pick) begin
            pick_step <= current_step;
        end
    end

    // ------------------------------------------------------------------------
    // Group index
    // ------------------------------------------------------------------------
    // A regular completion of a source with shift S falls on step
    // 2^S (g + 1) + residue, and the last group of a band has the index
    // (W - 1) >> S. Every S is at least 3, so steps are kept from bit 3 on
    // and pick_shift holds S - 3.
    wire [1:0] pick_component = pick_band[4:3];
    wire [2:0] pick_position  = pick_band[2:0];
    reg  [2:0] pick_shift;

    always @(*) begin
        case (pick_position)
            3'd0, 3'd1: pick_shift = 3'd4;
            3'd2:       pick_shift = 3'd3;
            3'd3:       pick_shift = 3'd2;
            3'd4:       pick_shift = 3'd1;
            default:    pick_shift = 3'd0;
        endcase
        if (pick_component != 2'd0) begin
            pick_shift = pick_shift + 3'd1;
        end
    end

    wire [8:0] line_end   = {line_blocks_less, 3'd7};
    wire [8:0] index_base = pick_band_end ? line_end : pick_step;
    wire [8:0] shifted    = index_base >> pick_shift;
    wire [8:0] pick_index = shifted - {8'd0, !pick_band_end};

    // ------------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (reset || clear) begin
            valid <= 1'b0;
        end else if (pick_take) begin
            valid <= 1'b1;
        end else if (ready) begin
            valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset || clear) begin
            band  <= 5'd0;
            index <= 9'd0;
            first <= 1'b0;
            last  <= 1'b0;
        end else if (pick_take) begin
            band  <= pick_band;
            index <= pick_index;
            first <= pick_first;
            last  <= pick_last;
        end
    end

endmodule
