// ============================================================================
// rate_cost.v    Group bitplane counts and candidate costs
// ============================================================================

module rate_cost #(
    parameter CANDIDATES = 12
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_enable,

    input  wire         residual_valid,
    input  wire [4:0]   residual_band,
    /* verilator lint_off UNUSEDSIGNAL */
    // Costing counts groups in canonical order and needs no band-relative
    // index.
    input  wire [8:0]   residual_index,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [63:0]  residual_data,
    input  wire         residual_first,
    input  wire         residual_last,
    input  wire [10:0]  residual_pair,
    input  wire         residual_pair_first,
    input  wire         residual_pair_last,
    input  wire         residual_abort,
    input  wire [23:0]  residual_mode,
    input  wire [239:0] residual_zero_start,

    input  wire [191:0] band_params_even,
    input  wire [191:0] band_params_odd,

    input  wire         count_read_request,
    input  wire [7:0]   count_read_address,
    output reg          count_read_valid,
    output reg  [63:0]  count_read_data,
    input  wire         count_write_request,
    input  wire [7:0]   count_write_address,
    input  wire [63:0]  count_write_data,
    output reg          count_write_done,

    output reg          buffer_write_valid,
    output reg  [11:0]  buffer_write_address,
    output reg  [63:0]  buffer_write_data,
    output reg          buffer_flush,

    output reg          costs_valid,
    output wire [10:0]  costs_pair,
    output wire [255:0] costs,

    output reg          descriptor_valid,
    output reg  [10:0]  descriptor_pair,
    output reg          descriptor_odd,
    output reg          descriptor_first,
    output reg          descriptor_last,
    output reg  [11:0]  descriptor_base,
    output reg  [11:0]  descriptor_groups,
    output reg  [23:0]  descriptor_mode,
    output reg  [239:0] descriptor_zero_start
);

    // Header bits plus 127, so that the sum rounds up to whole words
    localparam [18:0] SUM_START = 19'd407;

    // ------------------------------------------------------------------------
    // Precinct tracking and buffer pointer
    // ------------------------------------------------------------------------
    reg         open;
    reg  [11:0] group_count;
    reg  [11:0] write_pointer;
    reg  [11:0] base_pointer;

    wire        abort_now = residual_abort && open;
    wire        accept    = residual_valid && (residual_first || open) && !abort_now;
    wire        finish    = accept && residual_last;
    wire [11:0] group     = residual_first ? 12'd0 : group_count;
    wire [11:0] base_now  = residual_first ? write_pointer : base_pointer;

    // Slot of the precinct in costing. The precincts that complete costing
    // are exactly those whose t0 survived, in t0 order, and rate_select gives
    // them alternate slots from odd on. An aborted costing keeps the slot.
    reg         costing_odd;

    always @(posedge clk) begin
        if (reset) begin
            costing_odd <= 1'b1;
        end else if (finish) begin
            costing_odd <= !costing_odd;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            open          <= 1'b0;
            group_count   <= 12'd0;
            write_pointer <= 12'd0;
            base_pointer  <= 12'd0;
        end else if (abort_now) begin
            open          <= 1'b0;
            write_pointer <= base_pointer;
        end else if (accept) begin
            open          <= !residual_last;
            group_count   <= group + 12'd1;
            write_pointer <= write_pointer + 12'd1;
            base_pointer  <= base_now;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: buffer write
    // ------------------------------------------------------------------------
    reg        first_1;
    reg        last_1;
    reg        zero_1;
    reg        parity_1;
    reg  [4:0] band_1;
    reg  [3:0] slot_1;

    always @(posedge clk) begin
        if (reset) begin
            buffer_write_valid <= 1'b0;
            buffer_flush       <= 1'b0;
        end else begin
            buffer_write_valid <= accept;
            buffer_flush       <= finish;
        end
    end

    always @(posedge clk) begin
        buffer_write_address <= write_pointer;
        buffer_write_data    <= residual_data;
        first_1              <= residual_first;
        last_1               <= residual_last;
        zero_1               <= residual_pair_first;
        parity_1             <= costing_odd;
        band_1               <= residual_band;
        slot_1               <= group[3:0];
    end

    // ------------------------------------------------------------------------
    // Stage 2: group bitplane count and band parameters
    // ------------------------------------------------------------------------
    // The bit length of the largest magnitude is that of the four ORed together
    wire [14:0]  magnitudes = buffer_write_data[14:0]  | buffer_write_data[30:16] |
                              buffer_write_data[46:32] | buffer_write_data[62:48];
    wire [191:0] params     = parity_1 ? band_params_odd : band_params_even;

    reg [3:0] gcli_now;
    reg [7:0] band_entry;
    integer   position;
    integer   band;

    always @* begin
        gcli_now = 4'd0;
        for (position = 0; position < 15; position = position + 1) begin
            if (magnitudes[position]) begin
                gcli_now = position[3:0] + 4'd1;
            end
        end
    end

    always @* begin
        band_entry = 8'd0;
        for (band = 0; band < 24; band = band + 1) begin
            if (band_1 == band[4:0]) begin
                band_entry = params[8*band +: 8];
            end
        end
    end

    reg        valid_2;
    reg        first_2;
    reg        last_2;
    reg        zero_2;
    reg  [3:0] slot_2;
    reg  [3:0] gcli_2;
    reg  [3:0] gain_2;
    reg  [3:0] priority_2;

    always @(posedge clk) begin
        if (reset) begin
            valid_2 <= 1'b0;
        end else begin
            valid_2 <= buffer_write_valid;
        end
    end

    always @(posedge clk) begin
        first_2    <= first_1;
        last_2     <= last_1;
        zero_2     <= zero_1;
        slot_2     <= slot_1;
        gcli_2     <= gcli_now;
        gain_2     <= band_entry[3:0];
        priority_2 <= band_entry[7:4];
    end

    // ------------------------------------------------------------------------
    // Stage 3: wait for the count word
    // ------------------------------------------------------------------------
    // The word of a group's predictions is read when its first group arrives,
    // and lands here three cycles later, so this stage only delays the group.
    reg        valid_3;
    reg        first_3;
    reg        last_3;
    reg        zero_3;
    reg  [3:0] slot_3;
    reg  [3:0] gcli_3;
    reg  [3:0] gain_3;
    reg  [3:0] priority_3;

    always @(posedge clk) begin
        if (reset) begin
            valid_3 <= 1'b0;
        end else begin
            valid_3 <= valid_2;
        end
    end

    always @(posedge clk) begin
        first_3    <= first_2;
        last_3     <= last_2;
        zero_3     <= zero_2;
        slot_3     <= slot_2;
        gcli_3     <= gcli_2;
        gain_3     <= gain_2;
        priority_3 <= priority_2;
    end

    // ------------------------------------------------------------------------
    // Bitplane-count memory
    // ------------------------------------------------------------------------
    // Costing takes the port in any cycle in which a group opens a count
    // word, which is at most one cycle in sixteen. The coder reads in even
    // cycles and writes in odd ones, when costing leaves them free.
    reg        count_phase;
    reg        count_enable;
    reg        count_write;
    reg  [7:0] count_address;
    reg        read_busy;
    reg        write_busy;
    reg        costing_read_1;
    reg        costing_read_2;
    reg        coder_read_1;
    reg        coder_read_2;
    reg        coder_write_1;
    wire [63:0] count_memory_data;

    wire costing_read = accept && (group[3:0] == 4'd0) && !residual_pair_first;
    wire coder_read   = !costing_read && !count_phase && count_read_request && !read_busy;
    wire coder_write  = !costing_read && count_phase && count_write_request && !write_busy;

    always @(posedge clk) begin
        if (reset) begin
            count_phase      <= 1'b0;
            count_enable     <= 1'b0;
            count_write      <= 1'b0;
            read_busy        <= 1'b0;
            write_busy       <= 1'b0;
            costing_read_1   <= 1'b0;
            costing_read_2   <= 1'b0;
            coder_read_1     <= 1'b0;
            coder_read_2     <= 1'b0;
            coder_write_1    <= 1'b0;
            count_read_valid <= 1'b0;
            count_write_done <= 1'b0;
        end else begin
            count_phase      <= !count_phase;
            count_enable     <= costing_read || coder_read || coder_write;
            count_write      <= coder_write;
            read_busy        <= coder_read || (read_busy && !count_read_valid);
            write_busy       <= coder_write || (write_busy && !count_write_done);
            costing_read_1   <= costing_read;
            costing_read_2   <= costing_read_1;
            coder_read_1     <= coder_read;
            coder_read_2     <= coder_read_1;
            coder_write_1    <= coder_write;
            count_read_valid <= coder_read_2;
            count_write_done <= coder_write_1;
        end
    end

    always @(posedge clk) begin
        if (costing_read) begin
            count_address <= group[11:4];
        end else if (coder_read) begin
            count_address <= count_read_address;
        end else begin
            count_address <= count_write_address;
        end
    end

    // The coder holds its write address and data until count_write_done, so
    // the data goes to the macro without a register of its own.
    sram_256x64 u_counts (
        .clk        (clk),
        .enable     (count_enable),
        .write      (count_write),
        .address    (count_address),
        .write_data (count_write_data),
        .read_data  (count_memory_data)
    );

    wire count_word_clock;
    wire coder_data_clock;
    reg  [63:0] count_word;

    clock_gate u_count_word_gate (
        .clk_in      (clk),
        .enable      (costing_read_2),
        .test_enable (scan_enable),
        .clk_out     (count_word_clock)
    );

    clock_gate u_coder_data_gate (
        .clk_in      (clk),
        .enable      (coder_read_2),
        .test_enable (scan_enable),
        .clk_out     (coder_data_clock)
    );

    always @(posedge count_word_clock) begin
        count_word <= count_memory_data;
    end

    always @(posedge coder_data_clock) begin
        count_read_data <= count_memory_data;
    end

    // ------------------------------------------------------------------------
    // Stage 4: prediction and truncations
    // ------------------------------------------------------------------------
    wire [3:0] gprev_now = zero_3 ? 4'd0 : count_word[{slot_3, 2'b00} +: 4];

    reg                       valid_4;
    reg                       first_4;
    reg                       last_4;
    reg  [3:0]                gcli_4;
    reg  [3:0]                gprev_4;
    wire [4*CANDIDATES-1:0]   cut_now;
    reg  [4*CANDIDATES-1:0]   cut_4;

    always @(posedge clk) begin
        if (reset) begin
            valid_4 <= 1'b0;
        end else begin
            valid_4 <= valid_3;
        end
    end

    always @(posedge clk) begin
        first_4 <= first_3;
        last_4  <= last_3;
        gcli_4  <= gcli_3;
        gprev_4 <= gprev_now;
        cut_4   <= cut_now;
    end

    // ------------------------------------------------------------------------
    // Stages 5 and 6: group bits and precinct sums
    // ------------------------------------------------------------------------
    reg                       valid_5;
    reg                       first_5;
    reg                       last_5;
    wire [7*CANDIDATES-1:0]   bits_now;
    reg  [7*CANDIDATES-1:0]   bits_5;

    always @(posedge clk) begin
        if (reset) begin
            valid_5     <= 1'b0;
            costs_valid <= 1'b0;
        end else begin
            valid_5     <= valid_4;
            costs_valid <= valid_5 && last_5;
        end
    end

    always @(posedge clk) begin
        first_5 <= first_4;
        last_5  <= last_4;
        bits_5  <= bits_now;
    end

    // Sums stay below 2^19 for up to 4,096 groups of at most 95 bits, so the
    // cost never reaches 65,535 and needs no saturation.
    genvar k;
    generate
        for (k = 0; k < 16; k = k + 1) begin : lane
            if (k < CANDIDATES) begin : costed
                localparam [3:0] CANDIDATE = k;

                // Truncation of the group's band
                wire [4:0] over     = {1'b0, CANDIDATE} - {1'b0, gain_3};
                wire [3:0] above    = over[4] ? 4'd0 : over[3:0];
                /* verilator lint_off UNSIGNED */
                // Constant for candidate 0, which is never above a priority
                wire       past     = CANDIDATE > priority_3;
                /* verilator lint_on UNSIGNED */
                wire [4:0] cut_sum  = {1'b0, above} + {4'd0, past};
                assign cut_now[4*k +: 4] = cut_sum[4] ? 4'd15 : cut_sum[3:0];

                // Kept and predicted bitplanes
                wire [3:0] cut       = cut_4[4*k +: 4];
                wire [4:0] kept_sum  = {1'b0, gcli_4} - {1'b0, cut};
                wire [4:0] guess_sum = {1'b0, gprev_4} - {1'b0, cut};
                wire [3:0] kept      = kept_sum[4] ? 4'd0 : kept_sum[3:0];
                wire [3:0] guess     = guess_sum[4] ? 4'd0 : guess_sum[3:0];

                // Difference code, 2d or -2d-1, and the group's bits
                wire [4:0] delta  = {1'b0, kept} - {1'b0, guess};
                wire [4:0] zigzag = {delta[3:0], 1'b0} ^ {5{delta[4]}};
                wire       coded  = kept != 4'd0;
                assign bits_now[7*k +: 7] = {2'b00, zigzag} + {1'b0, kept, 2'b00} +
                                            (coded ? 7'd5 : 7'd1);

                // Precinct sum
                reg  [18:0] sum;
                wire [18:0] start = first_5 ? SUM_START : sum;

                always @(posedge clk) begin
                    if (valid_5) begin
                        sum <= start + {12'd0, bits_5[7*k +: 7]};
                    end
                end

                assign costs[16*k +: 16] = {sum[18:7], 4'b0000};
            end else begin : unused
                assign costs[16*k +: 16] = 16'd0;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Descriptor
    // ------------------------------------------------------------------------
    wire descriptor_clock;

    clock_gate u_descriptor_gate (
        .clk_in      (clk),
        .enable      (finish),
        .test_enable (scan_enable),
        .clk_out     (descriptor_clock)
    );

    always @(posedge clk) begin
        if (reset) begin
            descriptor_valid <= 1'b0;
        end else begin
            descriptor_valid <= finish;
        end
    end

    always @(posedge descriptor_clock) begin
        descriptor_pair       <= residual_pair;
        descriptor_odd        <= costing_odd;
        descriptor_first      <= residual_pair_first;
        descriptor_last       <= residual_pair_last;
        descriptor_base       <= base_now;
        descriptor_groups     <= group + 12'd1;
        descriptor_mode       <= residual_mode;
        descriptor_zero_start <= residual_zero_start;
    end

    assign costs_pair = descriptor_pair;

endmodule
