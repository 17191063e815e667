// ============================================================================
// lifting_stage.v    One 5/3 lifting level, advancing on steps
// ============================================================================

module lifting_stage #(
    parameter STREAMS = 1
) (
    input                      clk,
    input                      reset,
    input                      scan_enable,
    input                      step,
    input                      first,
    input                      clear,
    input  [STREAMS-1:0]       in_valid,
    input  [STREAMS-1:0]       in_last,
    input  [16 * STREAMS-1:0]  in_data,
    output [STREAMS-1:0]       out_valid,
    output [STREAMS-1:0]       out_last,
    output [16 * STREAMS-1:0]  out_low,
    output [16 * STREAMS-1:0]  out_high
);

    localparam [1:0] EXPECT_FIRST = 2'd0;
    localparam [1:0] EXPECT_ODD   = 2'd1;
    localparam [1:0] EXPECT_EVEN  = 2'd2;

    // ------------------------------------------------------------------------
    // Stream of this step
    // ------------------------------------------------------------------------
    // Cb and Cr share the arithmetic. The Cr samples of every level arrive
    // one step after the Cb samples of the same index, and a level never
    // computes on two consecutive steps, so the streams never compute in the
    // same step.
    wire [2 * STREAMS-1:0]  phase;
    wire [STREAMS-1:0]      started;
    wire [16 * STREAMS-1:0] x_even;
    wire [16 * STREAMS-1:0] x_odd;

    wire        select = (STREAMS > 1) && in_valid[STREAMS-1];
    wire [1:0]  phase_selected   = select ? phase[2 * STREAMS - 1 -: 2] : phase[1:0];
    wire        started_selected = select ? started[STREAMS-1] : started[0];
    wire [15:0] even_selected    = select ? x_even[16 * STREAMS - 1 -: 16] : x_even[15:0];
    wire [15:0] odd_selected     = select ? x_odd[16 * STREAMS - 1 -: 16] : x_odd[15:0];
    wire [15:0] high_selected    = select ? out_high[16 * STREAMS - 1 -: 16] : out_high[15:0];
    wire [15:0] data_selected    = select ? in_data[16 * STREAMS - 1 -: 16] : in_data[15:0];

    // ------------------------------------------------------------------------
    // Lifting
    // ------------------------------------------------------------------------
    // The last output mirrors x[N] = x[N-2], so x[N-1] arrives as the odd
    // sample and the stored even sample stands in for the next one. The
    // first step of a pair never computes, so the datapath selects from the
    // registered phase.
    wire odd_input = (phase_selected == EXPECT_ODD);

    wire [15:0] sample0 = even_selected;
    wire [15:0] sample1 = odd_input ? data_selected : odd_selected;
    wire [15:0] sample2 = odd_input ? even_selected : data_selected;

    wire signed [19:0] x0 = {{4{sample0[15]}}, sample0};
    wire signed [19:0] x1 = {{4{sample1[15]}}, sample1};
    wire signed [19:0] x2 = {{4{sample2[15]}}, sample2};
    wire signed [19:0] dp = {{4{high_selected[15]}}, high_selected};
    wire signed [19:0] b  = {19'd0, sample0[0] ^ sample2[0]};

    // With b = (x0 + x2) mod 2, 2 d = 2 x1 - x0 - x2 + b is exact, so s is
    // one sum of scaled operands and not a chain of adders through d:
    //
    //   i > 0:  8 s = 8 x0 + 2 x1 + 2 d[i-1] - x0 - x2 + b + 4
    //   i = 0:  8 s = 8 x0 + 2 x1 + 2 x1 - 2 x0 - 2 x2 + 2 b + 4
    //
    // where i = 0 takes d[-1] = d[0]. Bit 0 of d_sum is always 0, and the
    // top bits of both sums only carry the sign.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [19:0] d_sum = (x1 <<< 1) - x0 - x2 + b;

    wire signed [19:0] s_previous = started_selected ? (dp <<< 1) : (x1 <<< 1);
    wire signed [19:0] s_even     = started_selected ? x0 : (x0 <<< 1);
    wire signed [19:0] s_odd      = started_selected ? x2 : (x2 <<< 1);
    wire signed [19:0] s_parity   = started_selected ? b : (b <<< 1);
    wire signed [19:0] s_sum      = (x0 <<< 3) + (x1 <<< 1) + s_previous - s_even - s_odd + s_parity + 20'sd4;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [15:0] low_next  = s_sum[18:3];
    wire [15:0] high_next = d_sum[16:1];

    // ------------------------------------------------------------------------
    // Streams
    // ------------------------------------------------------------------------
    genvar stream;
    generate
        for (stream = 0; stream < STREAMS; stream = stream + 1) begin : stream_gen
            reg [1:0]  state;
            reg        state_started;
            reg [15:0] even_sample;
            reg [15:0] odd_sample;
            reg [15:0] low;
            reg [15:0] high;
            reg        valid;
            reg        last;

            wire       input_last  = in_last[stream];
            wire [1:0] phase_now   = first ? EXPECT_FIRST : state;
            wire       started_now = state_started && !first;
            wire       take        = step && in_valid[stream];
            wire       odd_now     = (phase_now == EXPECT_ODD);
            wire       compute     = take && ((phase_now == EXPECT_EVEN) || (odd_now && input_last));

            // The even sample and both outputs share one gate. They also load
            // on x[0] and on the last input, where the stored values are not
            // used.
            wire clock_even;
            wire clock_odd;

            clock_gate u_gate_even (
                .clk_in      (clk),
                .enable      (take && !(odd_now && !input_last)),
                .test_enable (scan_enable),
                .clk_out     (clock_even)
            );

            clock_gate u_gate_odd (
                .clk_in      (clk),
                .enable      (take && odd_now && !input_last),
                .test_enable (scan_enable),
                .clk_out     (clock_odd)
            );

            always @(posedge clock_even) begin
                even_sample <= data_selected;
                low         <= low_next;
                high        <= high_next;
            end

            always @(posedge clock_odd) begin
                odd_sample <= data_selected;
            end

            // Control
            always @(posedge clk) begin
                if (reset) begin
                    state         <= EXPECT_FIRST;
                    state_started <= 1'b0;
                end else if (step) begin
                    state_started <= started_now || compute;
                    if (!take) begin
                        state <= phase_now;
                    end else if (phase_now == EXPECT_ODD) begin
                        state <= input_last ? EXPECT_FIRST : EXPECT_EVEN;
                    end else begin
                        state <= EXPECT_ODD;
                    end
                end
            end

            always @(posedge clk) begin
                if (reset || clear) begin
                    valid <= 1'b0;
                    last  <= 1'b0;
                end else if (step) begin
                    valid <= compute;
                    last  <= compute && input_last;
                end
            end

            assign phase[2 * stream +: 2]    = state;
            assign started[stream]           = state_started;
            assign x_even[16 * stream +: 16] = even_sample;
            assign x_odd[16 * stream +: 16]  = odd_sample;
            assign out_low[16 * stream +: 16]  = low;
            assign out_high[16 * stream +: 16] = high;
            assign out_valid[stream] = valid;
            assign out_last[stream]  = last;
        end
    endgenerate

endmodule
