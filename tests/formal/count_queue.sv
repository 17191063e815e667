// ============================================================================
// count_queue.sv    Count write queue and reads for any start spacing
// ============================================================================

`default_nettype none

module count_queue (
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
    // LAUNCH_BAD models the launch without the count-write term
`ifdef LAUNCH_BAD
    wire        counts_written = 1'b1;
`else
    wire        counts_written;
`endif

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
`ifndef LAUNCH_BAD
       ,.counts_written      (counts_written)
`endif
    );

    // ------------------------------------------------------------------------
    // Start of a precinct
    // ------------------------------------------------------------------------
    always @* begin
        if (!reset) begin
            // A precinct starts once the coder is free and every count word of the one before is written (Ravenna-VENC specification, section 7.1)
            if (launch)
                assume(head_valid && !taking && counts_written);
        end
    end

    // The runs on a schedule take W = 64. The first precinct opens a frame,
    // and each later one starts once the coder allows it and at least
    // SPACING cycles after the cycle that follows the last group of the one
    // before, then takes its groups as soon as it can. With SPACING at 8 the
    // released RTL overflows its queue in the fourth precinct, and the
    // changed RTL starts each precinct 28 or 29 cycles after that cycle,
    // which the cover close_start reaches.
`ifdef SCHEDULE
`ifndef SPACING
`define SPACING 8
`endif
    always @* begin
        if (started)
            assume(!reset);
        if (!reset) begin
            assume(head_blocks == 6'd1 && head_valid && head_first == !launched_any);
            assume(launch == (!taking && counts_written && (!launched_any || since_end >= 7'd`SPACING)));
            assume(take == (taking && previous_available && lookup_ready));
            assume(order_available && !residual_valid);
            close_start: cover(launch && launched_any && since_end < 7'd63);
        end
    end
`endif

`include "count_invariants.svh"

    // ------------------------------------------------------------------------
    // Words to write
    // ------------------------------------------------------------------------
    // Every completed word in the order of completion, kept apart from the
    // queue of coder_counts. A third word saturates the count.
    wire       retire = writing && count_write_done;
    reg  [1:0] expected_count;
    reg  [7:0] expected_first;
    reg  [7:0] expected_second;

    always @(posedge clk) begin
        if (reset) begin
            expected_count <= 2'd0;
        end else if (complete && !retire) begin
            expected_count <= (expected_count == 2'd3) ? 2'd3 : expected_count + 2'd1;
        end else if (retire && !complete && expected_count != 2'd0) begin
            expected_count <= expected_count - 2'd1;
        end

        if (retire) begin
            expected_first <= (expected_count == 2'd1) ? gather_address : expected_second;
            if (expected_count == 2'd2)
                expected_second <= gather_address;
        end else if (complete) begin
            if (expected_count == 2'd0)
                expected_first <= gather_address;
            if (expected_count == 2'd1)
                expected_second <= gather_address;
        end
    end

    always @* begin
        if (started && !reset) begin
            assert(expected_count == queued);
            if (queued != 2'd0)
                assert(expected_first == first_address);
            if (queued == 2'd2)
                assert(expected_second == second_address);
        end
    end

    // ------------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------------
    // Every term of the read issue except the second-entry test. Whenever
    // they all hold, the second write entry must not hold the word.
    wire read_otherwise = fetching && (words_left != 8'd0) && !count_read_request && (read_gap == 5'd0) && room
                       && !first_holds && (!fetching_ahead || gathered || (next_address < gather_address));

    always @* begin
        if (!reset) begin
            count_hold: assert(!(read_otherwise && second_holds));
            queue_depth: assert(!(complete && !retire && expected_count == 2'd2));
            if (retire)
                write_order: assert(expected_count != 2'd0 && count_write_address == expected_first);
        end
    end

endmodule
