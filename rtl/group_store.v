// ============================================================================
// group_store.v    Group assembly and wait entries of one source
// ============================================================================

module group_store #(
    parameter BANDS = 1,
    parameter DEPTH = 1,
    parameter PAD   = 0
) (
    input                     clk,
    input                     reset,
    input                     scan_enable,
    input                     clear,
    input                     emit,
    input                     complete,
    input  [16 * BANDS - 1:0] coefficient,
    input                     take,
    output [64 * BANDS - 1:0] head
);

    localparam WIDTH = 16 * BANDS;

    // ------------------------------------------------------------------------
    // Position in the group
    // ------------------------------------------------------------------------
    reg [1:0] position;

    always @(posedge clk) begin
        if (reset || clear) begin
            position <= 2'd0;
        end else if (complete) begin
            position <= 2'd0;
        end else if (emit) begin
            position <= position + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Entry pointers
    // ------------------------------------------------------------------------
    wire [DEPTH-1:0] write_select;
    wire [DEPTH-1:0] read_select;

    generate
        if (DEPTH == 1) begin : single_gen
            // One entry is written and read in place
            wire unused_take = take;

            assign write_select = 1'b1;
            assign read_select  = 1'b1;
        end else begin : ring_gen
            localparam integer POINTER_BITS = (DEPTH > 2) ? 2 : 1;
            localparam integer LAST_ENTRY   = DEPTH - 1;

            reg [POINTER_BITS-1:0] write_pointer;
            reg [POINTER_BITS-1:0] read_pointer;

            always @(posedge clk) begin
                if (reset || clear) begin
                    write_pointer <= {POINTER_BITS{1'b0}};
                end else if (complete) begin
                    write_pointer <= (write_pointer == LAST_ENTRY[POINTER_BITS-1:0]) ? {POINTER_BITS{1'b0}} : write_pointer + 1'b1;
                end
            end

            always @(posedge clk) begin
                if (reset || clear) begin
                    read_pointer <= {POINTER_BITS{1'b0}};
                end else if (take) begin
                    read_pointer <= (read_pointer == LAST_ENTRY[POINTER_BITS-1:0]) ? {POINTER_BITS{1'b0}} : read_pointer + 1'b1;
                end
            end

            genvar entry;
            for (entry = 0; entry < DEPTH; entry = entry + 1) begin : select_gen
                localparam integer CODE = entry;

                assign write_select[entry] = (write_pointer == CODE[POINTER_BITS-1:0]);
                assign read_select[entry]  = (read_pointer == CODE[POINTER_BITS-1:0]);
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Slots
    // ------------------------------------------------------------------------
    // Slot q of entry e holds coefficient q of every band of the source. In
    // a padded source the first coefficient of a group also clears the other
    // three slots, so a short last group reads as zeros past its end.
    wire [WIDTH * 4 * DEPTH - 1:0] slots;

    genvar slot_entry;
    genvar slot;
    generate
        for (slot_entry = 0; slot_entry < DEPTH; slot_entry = slot_entry + 1) begin : entry_gen
            for (slot = 0; slot < 4; slot = slot + 1) begin : slot_gen
                wire             here     = emit && write_select[slot_entry];
                wire             clearing = (PAD != 0) && (slot != 0) && (position == 2'd0);
                wire             clock_slot;
                reg  [WIDTH-1:0] value;

                clock_gate u_gate (
                    .clk_in      (clk),
                    .enable      (here && ((position == slot) || clearing)),
                    .test_enable (scan_enable),
                    .clk_out     (clock_slot)
                );

                always @(posedge clock_slot) begin
                    value <= clearing ? {WIDTH{1'b0}} : coefficient;
                end

                assign slots[(4 * slot_entry + slot) * WIDTH +: WIDTH] = value;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Head entry
    // ------------------------------------------------------------------------
    reg [WIDTH * 4 - 1:0] head_entry;
    integer               read_entry;

    always @(*) begin
        head_entry = {(WIDTH * 4){1'b0}};
        for (read_entry = 0; read_entry < DEPTH; read_entry = read_entry + 1) begin
            if (read_select[read_entry]) begin
                head_entry = head_entry | slots[read_entry * WIDTH * 4 +: WIDTH * 4];
            end
        end
    end

    // Regroup slot-major storage into band-major groups
    genvar head_band;
    genvar head_slot;
    generate
        for (head_band = 0; head_band < BANDS; head_band = head_band + 1) begin : head_band_gen
            for (head_slot = 0; head_slot < 4; head_slot = head_slot + 1) begin : head_slot_gen
                assign head[64 * head_band + 16 * head_slot +: 16] = head_entry[WIDTH * head_slot + 16 * head_band +: 16];
            end
        end
    endgenerate

endmodule
