// ============================================================================
// count_hold.sv    No count read of a word in the second write entry
// ============================================================================

`default_nettype none

module count_hold (
    input  wire         clk,
    input  wire         reset,
    input  wire         head_valid,
    input  wire         head_first,
    input  wire [5:0]   head_blocks,
    input  wire         launch,
    input  wire         take,
    input  wire         take_odd,
    input  wire         order_available,
    input  wire [4:0]   order_band,
    input  wire [8:0]   order_index,
    input  wire [63:0]  take_data,
    input  wire [63:0]  take_reference,
    input  wire         take_reference_zero,
    input  wire [3:0]   candidate,
    input  wire [23:0]  work_mode,
    input  wire [239:0] work_zero_start,
    input  wire [191:0] work_params,
    input  wire         residual_valid,
    input  wire [4:0]   residual_band,
    input  wire [8:0]   residual_index,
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
    input  wire [191:0] band_params_odd
);

`include "count_units.svh"

    // ------------------------------------------------------------------------
    // Count words
    // ------------------------------------------------------------------------
    coder_counts u_counts (
        .clk                 (clk),
        .reset               (reset),
        .head_valid          (head_valid),
        .head_first          (head_first),
        .head_groups         (head_groups),
        .launch              (launch),
        .work_first          (work_first),
        .count_read_request  (count_read_request),
        .count_read_address  (count_read_address),
        .count_read_valid    (count_read_valid),
        .count_read_data     (count_read_data),
        .count_write_request (count_write_request),
        .count_write_address (count_write_address),
        .count_write_data    (count_write_data),
        .count_write_done    (count_write_done),
        .take                (take),
        .take_last           (take_last),
        .previous_available  (previous_available),
        .previous_count      (previous_count),
        .count_valid         (count_valid),
        .count_last          (count_last),
        .count_value         (count_value)
    );

    // ------------------------------------------------------------------------
    // Start of a precinct
    // ------------------------------------------------------------------------
    always @* begin
        if (!reset) begin
            // A precinct starts on time, 64 cycles or more after the one before (Ravenna-VENC specification, sections 7.2 and 7.3)
            if (launch)
                assume(head_valid && !taking && since_end >= 7'd63);
        end
    end

    // The bad run follows one legal schedule, so that its solver reaches the
    // third precinct in seconds. W is 64, the first two precincts open
    // frames and the third reads the counts of the second. Each precinct
    // starts 64 cycles after the one before and takes its groups as soon as
    // it can.
`ifdef SCHEDULE
    reg [1:0] launches;

    always @(posedge clk) begin
        if (reset)
            launches <= 2'd0;
        else if (launch && launches != 2'd3)
            launches <= launches + 2'd1;
    end

    always @* begin
        if (!reset) begin
            assume(head_blocks == 6'd1 && head_valid && head_first == (launches < 2'd2));
            assume(launch == (!taking && since_end >= 7'd63));
            assume(take == (taking && previous_available && lookup_ready));
            assume(order_available && !residual_valid);
        end
    end
`endif

`include "count_invariants.svh"

    // ------------------------------------------------------------------------
    // Property
    // ------------------------------------------------------------------------
    // Every term of the read issue except the second-entry test. Whenever
    // they all hold, the second write entry must not hold the word.
    wire read_otherwise = fetching && (words_left != 8'd0) && !count_read_request && (read_gap == 5'd0) && room
                       && !first_holds && (!fetching_ahead || gathered || (next_address < gather_address));

    always @* begin
        if (!reset)
            count_hold: assert(!(read_otherwise && second_holds));
    end

endmodule
