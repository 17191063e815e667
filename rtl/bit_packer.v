// ============================================================================
// bit_packer.v    Precinct bit string into 128-bit words
// ============================================================================

module bit_packer (
    input  wire         clk,
    input  wire         reset,

    input  wire         header_pulse,
    input  wire [279:0] header,

    input  wire         bits_valid,
    input  wire         bits_last,
    input  wire [63:0]  prefix_field,
    input  wire [5:0]   prefix_length,
    input  wire [63:0]  data_field,
    input  wire [6:0]   data_length,

    output reg          word_valid,
    output reg  [127:0] word_data,
    output reg          word_first,
    output reg          done,
    output wire [16:0]  bytes
);

    // ------------------------------------------------------------------------
    // Item select
    // ------------------------------------------------------------------------
    // A group enters as two items, its z code and then its coefficient bits,
    // in consecutive cycles. Groups are at least two cycles apart, so the
    // second item never meets the next group.
    reg        held_valid;
    reg        held_last;
    reg [63:0] held_field;
    reg [6:0]  held_length;

    wire        item_data   = held_valid || bits_valid;
    wire        item_last   = held_valid && held_last;
    wire [63:0] item_field  = held_valid ? held_field : prefix_field;
    wire [6:0]  item_length = held_valid ? held_length : {1'b0, prefix_length};

    always @(posedge clk) begin
        if (reset)
            held_valid <= 1'b0;
        else
            held_valid <= bits_valid && !held_valid;
    end

    always @(posedge clk) begin
        if (bits_valid) begin
            held_last   <= bits_last;
            held_field  <= data_field;
            held_length <= data_length;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: fill and fine shift
    // ------------------------------------------------------------------------
    // An item moves right by the fill of the open word. The shift is split
    // over the two stages, 0 to 15 bits here and whole 16-bit steps in stage
    // 2, so that neither carries the full seven-level shifter and its select
    // fan-out. The header bypasses the shifter: it always starts a word.
    reg  [6:0]  fill;

    wire [7:0]  sum       = {1'b0, fill} + {1'b0, item_length};
    wire        emit      = sum[7];
    wire        remainder = (sum[6:0] != 7'd0);

    reg         stage_valid;
    reg         stage_header;
    reg         stage_last;
    reg         stage_emit;
    reg         stage_remainder;
    reg  [2:0]  stage_coarse;
    reg  [78:0] stage_field;

    always @(posedge clk) begin
        if (reset) begin
            stage_valid <= 1'b0;
            fill        <= 7'd0;
        end else begin
            stage_valid <= header_pulse || item_data;
            if (header_pulse)
                fill <= 7'd24;
            else if (item_data)
                fill <= sum[6:0];
        end
    end

    always @(posedge clk) begin
        if (header_pulse || item_data) begin
            stage_header    <= header_pulse;
            stage_last      <= item_last;
            stage_emit      <= emit;
            stage_remainder <= remainder;
            stage_coarse    <= fill[6:4];
            stage_field     <= {item_field, 15'd0} >> fill[3:0];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: coarse shift, merge and emit
    // ------------------------------------------------------------------------
    reg  [127:0] partial;
    reg          header_second;
    reg          flush;
    reg          word_final;

    wire [190:0] placed   = {stage_field, 112'd0} >> {stage_coarse, 4'd0};
    wire [255:0] combined = {partial, 128'd0} | {placed, 65'd0};

    wire data_stage = stage_valid && !stage_header;
    wire quiet_end  = data_stage && stage_last && !stage_emit && !stage_remainder;

    // Words are counted as they leave, and the count holds until the next
    // precinct's first word, well after the done pulse.
    reg [11:0] words;

    assign bytes = {1'b0, words, 4'd0};

    always @(posedge clk) begin
        if (reset)
            words <= 12'd0;
        else if (word_valid)
            words <= word_first ? 12'd1 : words + 12'd1;
    end

    always @(posedge clk) begin
        if (reset) begin
            word_valid    <= 1'b0;
            word_first    <= 1'b0;
            word_final    <= 1'b0;
            header_second <= 1'b0;
            flush         <= 1'b0;
            done          <= 1'b0;
        end else begin
            word_valid    <= (stage_valid && stage_header) || header_second || flush
                          || (data_stage && (stage_emit || (stage_last && stage_remainder)));
            word_first    <= stage_valid && stage_header;
            word_final    <= flush || (data_stage && stage_last && !(stage_emit && stage_remainder));
            header_second <= stage_valid && stage_header;
            flush         <= data_stage && stage_last && stage_emit && stage_remainder;
            done          <= (word_valid && word_final) || quiet_end;
        end
    end

    always @(posedge clk) begin
        if (stage_valid && stage_header) begin
            word_data <= header[279:152];
            partial   <= {header[23:0], 104'd0};
        end else if (header_second) begin
            word_data <= header[151:24];
            if (data_stage)
                partial <= combined[255:128];
        end else if (flush) begin
            word_data <= partial;
        end else if (data_stage) begin
            word_data <= combined[255:128];
            partial   <= stage_emit ? combined[127:0] : combined[255:128];
        end
    end

endmodule
