// ============================================================================
// rate_select.v    Rate table, budget search and slack
// ============================================================================

module rate_select #(
    parameter CANDIDATES = 12
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_enable,

    input  wire         line_pair_start,
    input  wire [10:0]  pair_start_index,
    input  wire         start_abort,
    input  wire [10:0]  start_abort_index,
    output wire         pair_start_slot,

    input  wire         costs_valid,
    input  wire [10:0]  costs_pair,
    input  wire         costs_odd,
    input  wire [255:0] costs,

    input  wire         start_pulse,
    input  wire [10:0]  start_pair,
    input  wire         start_slot,
    input  wire [1:0]   start_taken_back,
    input  wire         coder_done,
    input  wire [10:0]  coder_done_pair,
    input  wire [16:0]  coder_bytes,
    input  wire         event_cut_frame,

    input  wire [3:0]   cfg_profile_shift,
    input  wire [15:0]  cfg_slack_limit,

    input  wire         table_request,
    input  wire         table_write,
    input  wire [6:0]   table_address,
    input  wire [15:0]  table_write_data,
    output reg          table_done,
    output reg  [15:0]  table_read_data,

    output reg  [191:0] band_params_even,
    output reg  [191:0] band_params_odd,

    output reg          choice_valid,
    output reg  [10:0]  choice_pair,
    output reg  [3:0]   choice_candidate,
    output wire [17:0]  slack_value
);

    localparam integer   LAST           = CANDIDATES - 1;
    localparam [3:0]     LAST_CANDIDATE = LAST[3:0];

    // Tags of reads in flight
    localparam [2:0] TAG_NONE    = 3'd0;
    localparam [2:0] TAG_PROFILE = 3'd1;
    localparam [2:0] TAG_REREAD  = 3'd2;
    localparam [2:0] TAG_COPY    = 3'd3;
    localparam [2:0] TAG_REGS    = 3'd4;

    // Search states
    localparam [2:0] SEARCH_IDLE    = 3'd0;
    localparam [2:0] SEARCH_PROFILE = 3'd1;
    localparam [2:0] SEARCH_FETCH   = 3'd2;
    localparam [2:0] SEARCH_WAIT    = 3'd3;
    localparam [2:0] SEARCH_LOOP    = 3'd4;

    function [6:0] profile_entry;
        input [10:0] pair;
        input [3:0]  shift;
        reg   [10:0] shifted;
        begin
            shifted       = pair >> shift;
            profile_entry = (shifted > 11'd63) ? 7'd63 : {1'b0, shifted[5:0]};
        end
    endfunction

    /* verilator lint_off UNUSEDSIGNAL */
    // Every table entry fits in the low 16 bits of the word
    wire [63:0] table_word;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [15:0] table_value = table_word[15:0];

    // ------------------------------------------------------------------------
    // Rate-table fill
    // ------------------------------------------------------------------------
    // Entries are written from 15 down, one a cycle, as the running maximum.
    // Costs above the last candidate read 0, so those entries become 0.
    reg         fill_active;
    reg  [3:0]  fill_index;
    reg  [15:0] fill_max;
    reg  [10:0] fill_pair;
    reg         search_request;

    wire [15:0]  fill_cost  = costs[{fill_index, 4'b0000} +: 16];
    wire [15:0]  fill_value = (fill_cost > fill_max) ? fill_cost : fill_max;

    // ------------------------------------------------------------------------
    // Precincts in the coder
    // ------------------------------------------------------------------------
    // Every start is answered by one coder_done, in order, so the count says
    // how many started precincts are still to finish. A cut takes back the
    // starts of its aborted precincts, which no coder_done will answer.
    reg  [1:0]  outstanding;
    reg  [10:0] started_pair;

    wire [2:0] outstanding_raised = {1'b0, outstanding} + {2'd0, start_pulse};
    wire [2:0] outstanding_spent  = {2'd0, coder_done} + {1'b0, start_taken_back};

    always @(posedge clk) begin
        if (reset) begin
            outstanding <= 2'd0;
        end else if (outstanding_raised <= outstanding_spent) begin
            outstanding <= 2'd0;
        end else if (outstanding_raised - outstanding_spent > 3'd3) begin
            outstanding <= 2'd3;
        end else begin
            outstanding <= outstanding_raised[1:0] - outstanding_spent[1:0];
        end
    end

    always @(posedge clk) begin
        if (start_pulse) begin
            started_pair <= start_pair;
        end
    end

    // ------------------------------------------------------------------------
    // Table arbitration
    // ------------------------------------------------------------------------
    // The search loop and its first read come first, then profile reads,
    // register accesses, the rate-table fill and the band copy.
    reg  [2:0]  search_state;
    reg  [10:0] search_pair;
    reg  [15:0] search_profile;
    reg  [15:0] search_budget;
    reg         loop_first;
    reg         loop_step_2;
    reg         loop_step_3;
    reg         loop_step_4;
    reg         loop_final;
    reg  [2:0]  loop_above;

    reg         reread_pending;
    reg         reread_loaded;
    reg  [10:0] done_pair;
    reg  [16:0] done_bytes;
    reg  [15:0] reread_profile;
    reg         slack_sum_valid;
    reg         clear_pending;

    reg         copy_active;
    reg  [4:0]  copy_index;
    reg         copy_parity;
    reg         regs_busy;

    reg  [2:0]  tag_1;
    reg  [2:0]  tag_2;

    // The pair compare is registered off the arbitration path. A start is
    // held back for one cycle so that the compare has caught up with it.
    reg start_seen;
    reg target_started;

    always @(posedge clk) begin
        if (reset) begin
            start_seen <= 1'b0;
        end else begin
            start_seen <= start_pulse;
        end
    end

    always @(posedge clk) begin
        target_started <= started_pair == search_pair;
    end

    wire slack_idle   = !coder_done && !reread_pending && tag_1 != TAG_REREAD &&
                        tag_2 != TAG_REREAD && !reread_loaded && !slack_sum_valid;
    wire coding_clear = !start_seen && (outstanding == 2'd0 || (outstanding == 2'd1 && target_started));
    wire loop_hold    = loop_first || loop_step_2 || loop_step_3;

    wire grant_search  = search_state == SEARCH_WAIT && !search_request && slack_idle && coding_clear;
    wire grant_profile = !loop_hold && !grant_search && search_state == SEARCH_PROFILE && !search_request;
    wire grant_reread  = !loop_hold && !grant_search && !grant_profile && reread_pending;
    wire free_1        = !loop_hold && !grant_search && !grant_profile && !grant_reread;
    wire grant_regs    = free_1 && table_request && !regs_busy;
    wire grant_fill    = free_1 && !grant_regs && fill_active;
    wire grant_copy    = free_1 && !grant_regs && !grant_fill && copy_active;

    reg         table_enable;
    reg         table_write_enable;
    reg  [6:0]  table_address_held;
    reg  [15:0] table_data_held;

    always @(posedge clk) begin
        if (reset) begin
            table_enable       <= 1'b0;
            table_write_enable <= 1'b0;
            tag_1              <= TAG_NONE;
            tag_2              <= TAG_NONE;
        end else begin
            table_enable       <= loop_hold || grant_search || grant_profile || grant_reread ||
                                  grant_regs || grant_fill || grant_copy;
            table_write_enable <= grant_fill || (grant_regs && table_write);
            tag_2              <= tag_1;
            if (grant_profile) begin
                tag_1 <= TAG_PROFILE;
            end else if (grant_reread) begin
                tag_1 <= TAG_REREAD;
            end else if (grant_regs) begin
                tag_1 <= TAG_REGS;
            end else if (grant_copy) begin
                tag_1 <= TAG_COPY;
            end else begin
                tag_1 <= TAG_NONE;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Precinct configuration
    // ------------------------------------------------------------------------
    // Each t0 copies the shift, the limit and the band entries into a slot
    // (even and odd name slots 0 and 1). The slot goes to cs_out with the
    // start, and rate_cost follows it in costing order. A t0 whose precinct a
    // cut aborts copies nothing, and after a cut the next t0 takes the slot
    // other than that of the last precinct kept, so no copy lands in a slot
    // that a kept precinct still reads.
    reg  [3:0]  shift_even;
    reg  [3:0]  shift_odd;
    reg  [15:0] limit_even;
    reg  [15:0] limit_odd;
    reg         slot_reuse;
    reg  [10:0] copied_pair;

    wire take_pair    = line_pair_start && !(start_abort && pair_start_index >= start_abort_index);

    // With an odd number of aborted copies the last precinct kept holds the
    // other slot than the latest copy, which the next t0 then takes again.
    // An abort in the cycle of a frame's first t0 concerns that frame alone.
    wire abort_latest = start_abort && !(line_pair_start && pair_start_index == 11'd0) &&
                        copied_pair >= start_abort_index && copied_pair[0] == start_abort_index[0];

    assign pair_start_slot = slot_reuse ? copy_parity : !copy_parity;

    always @(posedge clk) begin
        if (reset) begin
            shift_even <= 4'd0;
            shift_odd  <= 4'd0;
            limit_even <= 16'd0;
            limit_odd  <= 16'd0;
        end else if (take_pair & pair_start_slot) begin
            shift_odd <= cfg_profile_shift;
            limit_odd <= cfg_slack_limit;
        end else if (take_pair) begin
            shift_even <= cfg_profile_shift;
            limit_even <= cfg_slack_limit;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            slot_reuse  <= 1'b0;
            copied_pair <= 11'd0;
        end else if (take_pair) begin
            slot_reuse  <= 1'b0;
            copied_pair <= pair_start_index;
        end else if (abort_latest) begin
            slot_reuse  <= 1'b1;
        end
    end

    // A precinct coded without a choice takes the shift and the limit kept
    // from its start, because its slot can have been taken again by then.
    // The start before is kept too, for a precinct whose coding outlasts the
    // next start or whose next start a cut took back.
    reg  [3:0]  started_shift;
    reg  [15:0] started_limit;
    reg  [3:0]  previous_shift;
    reg  [15:0] previous_limit;

    always @(posedge clk) begin
        if (start_pulse) begin
            started_shift  <= start_slot ? shift_odd : shift_even;
            started_limit  <= start_slot ? limit_odd : limit_even;
            previous_shift <= started_shift;
            previous_limit <= started_limit;
        end
    end

    reg         fill_odd;
    reg         search_odd;
    reg         done_started;

    wire [3:0]  search_shift = search_odd ? shift_odd : shift_even;
    wire [15:0] search_limit = search_odd ? limit_odd : limit_even;
    wire [3:0]  done_shift   = done_started ? started_shift : previous_shift;
    wire [15:0] done_limit   = done_started ? started_limit : previous_limit;

    // ------------------------------------------------------------------------
    // Search loop
    // ------------------------------------------------------------------------
    // Timing exception: in the three loop cycles the compare of the word
    // just read goes straight into one address bit of the macro. Entry
    // low+step-1 has ones below the step, so the address register holds
    // every other bit of the next address, and a 2:1 per bit is all that
    // follows the compare. The compare is written as a tree of nibbles,
    // because synthesis maps a plain 16-bit compare with slack as a ripple.
    wire [3:0] nibble_above;
    wire [3:1] nibble_equal;

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : nibble
            assign nibble_above[n] = table_value[4*n +: 4] > search_budget[4*n +: 4];
        end
        for (n = 1; n < 4; n = n + 1) begin : upper
            assign nibble_equal[n] = table_value[4*n +: 4] == search_budget[4*n +: 4];
        end
    endgenerate

    wire above = nibble_above[3] ||
                 (nibble_equal[3] && nibble_above[2]) ||
                 (nibble_equal[3] && nibble_equal[2] && nibble_above[1]) ||
                 (nibble_equal[3] && nibble_equal[2] && nibble_equal[1] && nibble_above[0]);

    reg  [2:0] take_above;

    wire [6:0] macro_address = {table_address_held[6:4],
                                (take_above & {3{above}}) | (~take_above & table_address_held[3:1]),
                                table_address_held[0]};

    wire [3:0] search_low = {loop_above, above};

    always @(posedge clk) begin
        if (loop_first) begin
            table_address_held <= {table_address_held[6:4], 4'b0011};
        end else if (loop_step_2) begin
            table_address_held <= {table_address_held[6:4], above, 3'b001};
        end else if (loop_step_3) begin
            table_address_held <= {table_address_held[6:3], above, 2'b00};
        end else if (grant_search) begin
            table_address_held <= {2'b11, search_odd, 4'd7};
        end else if (grant_profile) begin
            table_address_held <= profile_entry(search_pair, search_shift);
        end else if (grant_reread) begin
            table_address_held <= profile_entry(done_pair, done_shift);
        end else if (grant_regs) begin
            table_address_held <= table_address;
        end else if (grant_fill) begin
            table_address_held <= {2'b11, fill_odd, fill_index};
        end else begin
            table_address_held <= {2'b10, copy_index};
        end
    end

    always @(posedge clk) begin
        if (grant_fill) begin
            table_data_held <= fill_value;
        end else begin
            table_data_held <= table_write_data;
        end
    end

    // ------------------------------------------------------------------------
    // Budget
    // ------------------------------------------------------------------------
    reg  signed [17:0] slack;
    wire               clear_now   = clear_pending && search_pair == 11'd0;
    wire signed [18:0] slack_start = clear_now ? 19'sd0 : {slack[17], slack};
    wire signed [18:0] budget_sum  = slack_start + $signed({3'b000, search_profile});
    wire [15:0]        budget      = budget_sum[18] ? 16'd0 :
                                     (budget_sum[17:16] != 2'b00) ? 16'hFFFF : budget_sum[15:0];

    // ------------------------------------------------------------------------
    // Search sequence
    // ------------------------------------------------------------------------
    // A new rate table replaces a search that has not yet started its loop.
    always @(posedge clk) begin
        if (reset) begin
            search_state   <= SEARCH_IDLE;
            search_request <= 1'b0;
            loop_first     <= 1'b0;
            loop_step_2    <= 1'b0;
            loop_step_3    <= 1'b0;
            loop_step_4    <= 1'b0;
            loop_final     <= 1'b0;
            take_above     <= 3'b000;
            choice_valid   <= 1'b0;
        end else begin
            loop_first  <= grant_search;
            loop_step_2 <= loop_first;
            loop_step_3 <= loop_step_2;
            loop_step_4 <= loop_step_3;
            loop_final  <= loop_step_4;
            take_above  <= {loop_first, loop_step_2, loop_step_3};

            if (fill_active && grant_fill && fill_index == 4'd0) begin
                search_request <= 1'b1;
            end else if (search_request && search_state != SEARCH_FETCH && search_state != SEARCH_LOOP) begin
                search_request <= 1'b0;
            end

            case (search_state)
                SEARCH_FETCH: begin
                    if (tag_2 == TAG_PROFILE) begin
                        search_state <= SEARCH_WAIT;
                    end
                end
                SEARCH_LOOP: begin
                    if (loop_final) begin
                        search_state <= SEARCH_IDLE;
                        choice_valid <= 1'b1;
                    end
                end
                default: begin
                    if (search_request) begin
                        search_state <= SEARCH_PROFILE;
                    end else if (grant_profile) begin
                        search_state <= SEARCH_FETCH;
                    end else if (grant_search) begin
                        search_state <= SEARCH_LOOP;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (search_request && search_state != SEARCH_FETCH && search_state != SEARCH_LOOP) begin
            search_pair <= fill_pair;
            search_odd  <= fill_odd;
        end
        if (tag_2 == TAG_PROFILE) begin
            search_profile <= table_value;
        end
        if (grant_search) begin
            search_budget <= budget;
        end
        if (loop_step_2) begin
            loop_above[2] <= above;
        end
        if (loop_step_3) begin
            loop_above[1] <= above;
        end
        if (loop_step_4) begin
            loop_above[0] <= above;
        end
    end

    // ------------------------------------------------------------------------
    // Choice
    // ------------------------------------------------------------------------
    reg  [15:0] choice_profile;
    wire [3:0]  search_candidate;

    generate
        if (CANDIDATES < 16) begin : limited
            assign search_candidate = (search_low > LAST_CANDIDATE) ? LAST_CANDIDATE : search_low;
        end else begin : full
            assign search_candidate = search_low;
        end
    endgenerate

    reg  [15:0] choice_limit;

    always @(posedge clk) begin
        if (loop_final) begin
            choice_pair      <= search_pair;
            choice_candidate <= search_candidate;
            choice_profile   <= search_profile;
            choice_limit     <= search_limit;
        end
    end

    // ------------------------------------------------------------------------
    // Fill sequence
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (reset) begin
            fill_active <= 1'b0;
        end else if (costs_valid) begin
            fill_active <= 1'b1;
        end else if (grant_fill && fill_index == 4'd0) begin
            fill_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (costs_valid) begin
            fill_index <= 4'd15;
            fill_max   <= 16'd0;
            fill_pair  <= costs_pair;
            fill_odd   <= costs_odd;
        end else if (grant_fill) begin
            fill_index <= fill_index - 4'd1;
            fill_max   <= fill_value;
        end
    end

    // ------------------------------------------------------------------------
    // Slack
    // ------------------------------------------------------------------------
    // The profile entry of a coded precinct is the one kept from its search.
    // A precinct that had no search has its entry read again. The kept entry
    // serves one coder_done only, because pair indices repeat in every frame.
    reg                choice_unspent;
    wire               kept          = choice_unspent && choice_pair == coder_done_pair;
    wire               sum_now       = coder_done && kept;
    wire [15:0]        spent_profile = reread_loaded ? reread_profile : choice_profile;
    wire [16:0]        spent_bytes   = reread_loaded ? done_bytes : coder_bytes;
    reg  [15:0]        spent_limit;
    wire signed [18:0] limit         = $signed({3'b000, spent_limit});
    reg  signed [18:0] slack_sum;

    always @(posedge clk) begin
        if (reset) begin
            slack           <= 18'sd0;
            slack_sum_valid <= 1'b0;
            reread_pending  <= 1'b0;
            reread_loaded   <= 1'b0;
            clear_pending   <= 1'b0;
            choice_unspent  <= 1'b0;
        end else begin
            slack_sum_valid <= sum_now || reread_loaded;
            reread_loaded   <= tag_2 == TAG_REREAD;

            if (loop_final) begin
                choice_unspent <= 1'b1;
            end else if (sum_now) begin
                choice_unspent <= 1'b0;
            end

            if (coder_done && !kept) begin
                reread_pending <= 1'b1;
            end else if (grant_reread) begin
                reread_pending <= 1'b0;
            end

            if (event_cut_frame) begin
                clear_pending <= 1'b1;
            end else if (grant_search && clear_now) begin
                clear_pending <= 1'b0;
            end

            if (grant_search && clear_now) begin
                slack <= 18'sd0;
            end else if (slack_sum_valid) begin
                if (slack_sum > limit) begin
                    slack <= limit[17:0];
                end else if (slack_sum < -limit) begin
                    slack <= -limit[17:0];
                end else begin
                    slack <= slack_sum[17:0];
                end
            end
        end
    end

    always @(posedge clk) begin
        if (coder_done) begin
            done_pair    <= coder_done_pair;
            done_started <= coder_done_pair == started_pair;
            done_bytes   <= coder_bytes;
        end
        if (tag_2 == TAG_REREAD) begin
            reread_profile <= table_value;
        end
        slack_sum   <= {slack[17], slack} + $signed({3'b000, spent_profile}) - $signed({2'b00, spent_bytes});
        spent_limit <= reread_loaded ? done_limit : choice_limit;
    end

    assign slack_value = slack;

    // ------------------------------------------------------------------------
    // Band copy
    // ------------------------------------------------------------------------
    // Entries are read from band 0 up and shifted in from the top, so band b
    // sits in bits 8b+7:8b once all 24 have arrived.
    always @(posedge clk) begin
        if (reset) begin
            copy_active <= 1'b0;
        end else if (take_pair) begin
            copy_active <= 1'b1;
        end else if (grant_copy && copy_index == 5'd23) begin
            copy_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            copy_parity <= 1'b0;
        end else if (take_pair) begin
            copy_parity <= pair_start_slot;
        end
    end

    always @(posedge clk) begin
        if (take_pair) begin
            copy_index <= 5'd0;
        end else if (grant_copy) begin
            copy_index <= copy_index + 5'd1;
        end
    end

    wire even_clock;
    wire odd_clock;

    clock_gate u_even_gate (
        .clk_in      (clk),
        .enable      (tag_2 == TAG_COPY && !copy_parity),
        .test_enable (scan_enable),
        .clk_out     (even_clock)
    );

    clock_gate u_odd_gate (
        .clk_in      (clk),
        .enable      (tag_2 == TAG_COPY && copy_parity),
        .test_enable (scan_enable),
        .clk_out     (odd_clock)
    );

    always @(posedge even_clock) begin
        band_params_even <= {table_word[7:0], band_params_even[191:8]};
    end

    always @(posedge odd_clock) begin
        band_params_odd <= {table_word[7:0], band_params_odd[191:8]};
    end

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (reset) begin
            regs_busy  <= 1'b0;
            table_done <= 1'b0;
        end else begin
            regs_busy  <= grant_regs || (regs_busy && !table_done);
            table_done <= tag_2 == TAG_REGS;
        end
    end

    always @(posedge clk) begin
        if (tag_2 == TAG_REGS) begin
            table_read_data <= table_value;
        end
    end

    // ------------------------------------------------------------------------
    // Table macro
    // ------------------------------------------------------------------------
    sram_128x64 u_table (
        .clk        (clk),
        .enable     (table_enable),
        .write      (table_write_enable),
        .address    (macro_address),
        .write_data ({48'd0, table_data_held}),
        .read_data  (table_word)
    );

endmodule
