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

    // ------------------------------------------------------------------------
    // Count words, coder pipeline and count memory port
    // ------------------------------------------------------------------------
    wire        count_read_request;
    wire [7:0]  count_read_address;
    wire        count_read_valid;
    wire [63:0] count_read_data;
    wire        count_write_request;
    wire [7:0]  count_write_address;
    wire [63:0] count_write_data;
    wire        count_write_done;
    wire        previous_available;
    wire [3:0]  previous_count;
    wire        count_valid;
    wire        count_last;
    wire [3:0]  count_value;
    wire        lookup_ready;
    wire [11:0] head_groups;
    reg         taking;
    reg  [11:0] remaining;
    reg         work_first;
    wire        take_last = (remaining == 12'd1);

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

    coder_datapath u_datapath (
        .clk                 (clk),
        .reset               (reset),
        .launch              (launch),
        .order_available     (order_available),
        .order_band          (order_band),
        .order_index         (order_index),
        .lookup_ready        (lookup_ready),
        .take                (take),
        .take_last           (take_last),
        .take_odd            (take_odd),
        .take_data           (take_data),
        .take_previous       (previous_count),
        .take_reference      (take_reference),
        .take_reference_zero (take_reference_zero),
        .candidate           (candidate),
        .work_mode           (work_mode),
        .work_zero_start     (work_zero_start),
        .work_params         (work_params),
        .count_valid         (count_valid),
        .count_last          (count_last),
        .count_value         (count_value),
        .rebuilt_valid       (),
        .rebuilt_last        (),
        .rebuilt_odd         (),
        .rebuilt_data        (),
        .bits_valid          (),
        .bits_last           (),
        .prefix_field        (),
        .prefix_length       (),
        .data_field          (),
        .data_length         ()
    );

    // scan_en is 0 outside the scan modes (Ravenna-VENC interface, section 2.1)
    rate_cost #(
        .CANDIDATES (8)
    ) u_rate_cost (
        .clk                   (clk),
        .reset                 (reset),
        .scan_enable           (1'b0),
        .residual_valid        (residual_valid),
        .residual_band         (residual_band),
        .residual_index        (residual_index),
        .residual_data         (residual_data),
        .residual_first        (residual_first),
        .residual_last         (residual_last),
        .residual_pair         (residual_pair),
        .residual_pair_first   (residual_pair_first),
        .residual_pair_last    (residual_pair_last),
        .residual_abort        (residual_abort),
        .residual_mode         (residual_mode),
        .residual_zero_start   (residual_zero_start),
        .band_params_even      (band_params_even),
        .band_params_odd       (band_params_odd),
        .count_read_request    (count_read_request),
        .count_read_address    (count_read_address),
        .count_read_valid      (count_read_valid),
        .count_read_data       (count_read_data),
        .count_write_request   (count_write_request),
        .count_write_address   (count_write_address),
        .count_write_data      (count_write_data),
        .count_write_done      (count_write_done),
        .buffer_write_valid    (),
        .buffer_write_address  (),
        .buffer_write_data     (),
        .buffer_flush          (),
        .costs_valid           (),
        .costs_pair            (),
        .costs                 (),
        .descriptor_valid      (),
        .descriptor_pair       (),
        .descriptor_first      (),
        .descriptor_last       (),
        .descriptor_base       (),
        .descriptor_groups     (),
        .descriptor_mode       (),
        .descriptor_zero_start ()
    );

    // ------------------------------------------------------------------------
    // Coder side
    // ------------------------------------------------------------------------
    // G = 61 k + 4 ceil(k / 2) + 4 ceil(k / 4) groups for W = 64 k
    wire [12:0] blocks = {7'd0, head_blocks};
    wire [12:0] groups = 13'd61 * blocks + {(blocks + 13'd1) >> 1, 2'b00}
                       + {(blocks + 13'd3) >> 2, 2'b00};

    assign head_groups = groups[11:0];

    // The costing read of a count word, probed inside rate_cost
    wire costing_read;

    reg        started = 1'b0;
    reg        previous_reset;
    reg        previous_valid;
    reg        previous_launch;
    reg        previous_first;
    reg [5:0]  previous_blocks;
    reg        launched_any;
    reg [11:0] launched_groups;
    reg [3:0]  since_costing;
    reg [6:0]  since_end;

    always @(posedge clk) begin
        started         <= 1'b1;
        previous_reset  <= reset;
        previous_valid  <= head_valid;
        previous_launch <= launch;
        previous_first  <= head_first;
        previous_blocks <= head_blocks;
    end

    always @(posedge clk) begin
        if (reset) begin
            taking        <= 1'b0;
            launched_any  <= 1'b0;
            since_costing <= 4'd15;
            since_end     <= 7'd127;
        end else begin
            if (launch)
                taking <= 1'b1;
            else if (take && take_last)
                taking <= 1'b0;
            if (launch)
                launched_any <= 1'b1;
            since_costing <= costing_read ? 4'd0 : (since_costing == 4'd15) ? 4'd15 : since_costing + 4'd1;
            since_end     <= (take && take_last) ? 7'd0 : (since_end == 7'd127) ? 7'd127 : since_end + 7'd1;
        end
        if (launch) begin
            remaining       <= head_groups;
            work_first      <= head_first;
            launched_groups <= head_groups;
        end else if (take) begin
            remaining <= remaining - 12'd1;
        end
    end

    always @* begin
        // A core reset clears every register first (Ravenna-VENC specification, section 10.2)
        if (!started)
            assume(reset);

        // W is a multiple of 64 from 64 to 3,840 (Ravenna-VENC specification, section 2.2)
        assume(head_blocks >= 6'd1 && head_blocks <= 6'd60);

        if (!reset) begin
            // After a reset the first precinct coded opens a frame (Ravenna-VENC specification, section 10.2)
            if (head_valid && !head_first)
                assume(launched_any);

            // The precincts of a frame share its width (Ravenna-VENC specification, section 9.1)
            if (head_valid && !head_first)
                assume(head_groups == launched_groups);

            // A precinct starts on time, 64 cycles or more after the one before (Ravenna-VENC specification, sections 7.2 and 7.3)
            if (launch)
                assume(head_valid && !taking && since_end >= 7'd63);

            // A group is taken with its previous count, after its band lookup (Ravenna-VENC specification, section 6.2)
            if (take)
                assume(taking && previous_available && lookup_ready);

            // Costing reads the count memory at most once in 16 cycles (Ravenna-VENC specification, section 12.2)
            if (costing_read)
                assume(since_costing == 4'd15);
        end

        // A descriptor stays at the head until its precinct starts (Ravenna-VENC specification, section 7.1)
        if (started && !reset && !previous_reset && previous_valid && !previous_launch)
            assume(head_valid && head_first == previous_first && head_blocks == previous_blocks);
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

    // ------------------------------------------------------------------------
    // Internal signals
    // ------------------------------------------------------------------------
    // The formal front end reads no hierarchical names, so the script
    // connects these wires to the nets of the same name inside the units.
    wire       fetching;
    wire       fetching_ahead;
    wire       first_holds;
    wire       second_holds;
    wire       gathered;
    wire       room;
    wire       issue;
    wire       load;
    wire       pop;
    wire       complete;
    wire       start_write;
    wire       writing;
    wire       ahead;
    wire       count_phase;
    wire       s1_valid;
    wire       s1_last;
    wire       read_busy;
    wire       write_busy;
    wire       coder_read_1;
    wire       coder_read_2;
    wire       coder_write_1;
    wire [7:0] words_left;
    wire [7:0] next_address;
    wire [7:0] gather_address;
    wire [7:0] words;
    wire [7:0] first_address;
    wire [7:0] second_address;
    wire [4:0] read_gap;
    wire [4:0] write_gap;
    wire [3:0] slot;
    wire [3:0] gather_slot;
    wire [1:0] reserved;
    wire [1:0] filled;
    wire [1:0] queued;
    wire [1:0] state;

    // ------------------------------------------------------------------------
    // Bookkeeping
    // ------------------------------------------------------------------------
    localparam [1:0] WAIT = 2'd2;

    wire [7:0] head_words = head_first ? 8'd0 : words;
    reg  [7:0] fetch_words;
    reg  [7:0] pops;
    reg  [5:0] since_issue;
    reg  [5:0] since_start;
    reg  [5:0] since_complete;

    always @(posedge clk) begin
        if (load)
            fetch_words <= head_words;
        if (launch)
            pops <= 8'd0;
        else if (pop)
            pops <= pops + 8'd1;
        if (reset) begin
            since_issue    <= 6'd63;
            since_start    <= 6'd63;
            since_complete <= 6'd63;
        end else begin
            since_issue    <= issue ? 6'd0 : (since_issue == 6'd63) ? 6'd63 : since_issue + 6'd1;
            since_start    <= start_write ? 6'd0 : (since_start == 6'd63) ? 6'd63 : since_start + 6'd1;
            since_complete <= complete ? 6'd0 : (since_complete == 6'd63) ? 6'd63 : since_complete + 6'd1;
        end
    end

    wire [11:0] taken      = taking ? launched_groups - remaining : launched_groups;
    wire [11:0] received   = taken - s1_valid - count_valid;
    wire [7:0]  code_words = launched_groups[11:4] + {7'd0, launched_groups[3:0] != 4'd0};
    wire [7:0]  read_words = work_first ? 8'd0 : code_words;
    wire [7:0]  issued     = fetch_words - words_left;
    wire [7:0]  unpopped   = launched_any ? read_words - pops : 8'd0;
    wire [5:0]  needed     = 6'd16 - gather_slot - count_valid;
    wire [5:0]  earliest   = s1_valid ? 6'd1 : 6'd2;

    // ------------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------
    always @* begin
        if (started && !reset) begin
            // Coder pipeline, one take in two cycles
            assert(!(s1_valid && count_valid));
            if (s1_valid)
                assert(!lookup_ready && (taking || since_end == 7'd0) && s1_last == (!taking && since_end == 7'd0));
            if (count_valid)
                assert((taking || since_end <= 7'd1) && count_last == (!taking && since_end == 7'd1));
            if (taking)
                assert(remaining >= 12'd1 && remaining <= launched_groups);
            if (launched_any)
                assert(launched_groups >= 12'd69 && launched_groups <= 12'd3840);
            else
                assert(!taking && !s1_valid && !count_valid);
            if (taking)
                assert(slot == taken[3:0] && pops == (work_first ? 8'd0 : {4'd0, taken[11:4]}));
            if (launched_any && !taking)
                assert(pops == read_words);

            // Count memory port
            assert(read_busy == (coder_read_1 || coder_read_2 || count_read_valid));
            assert({1'b0, coder_read_1} + coder_read_2 + count_read_valid <= 2'd1);
            if (read_busy)
                assert(count_read_request);
            assert(write_busy == (coder_write_1 || count_write_done));
            assert(!(coder_write_1 && count_write_done));
            if (write_busy)
                assert(writing);
            if (writing)
                assert(queued != 2'd0 && since_start <= 6'd5);
            if (writing && !write_busy) begin
                assert(since_start <= 6'd3);
                if (since_start >= 6'd2)
                    assert({2'd0, since_costing} < since_start);
                if (since_start == 6'd3)
                    assert(count_phase);
            end
            if (coder_write_1)
                assert(since_start >= 6'd1 && since_start <= 6'd4);
            if (count_write_done)
                assert(since_start >= 6'd2 && since_start <= 6'd5);
            assert(write_gap == ((since_start >= 6'd31) ? 5'd0 : 5'd31 - since_start[4:0]));
            assert(read_gap == ((since_issue >= 6'd31) ? 5'd0 : 5'd31 - since_issue[4:0]));

            // Read side
            assert(reserved != 2'd3 && filled != 2'd3 && state != 2'd3 && queued != 2'd3);
            assert(reserved == {1'b0, count_read_request} + filled);
            if (fetching || state == WAIT)
                assert(words_left <= fetch_words && fetch_words <= 8'd240 && next_address == issued);
            if (fetching && ahead) begin
                assert(head_valid && head_words == fetch_words);
                assert({6'd0, reserved} == unpopped + issued);
            end else if (fetching) begin
                assert(taking && fetch_words == read_words && pops <= issued);
                assert({6'd0, reserved} == issued - pops);
            end else if (state == WAIT) begin
                assert(head_valid && head_words == fetch_words && words_left == 8'd0);
                assert({6'd0, reserved} == unpopped + issued);
            end else begin
                assert({6'd0, reserved} == unpopped);
            end

            // Write queue after the last count of the coded precinct
            if (gathered) begin
                assert(!taking && gather_slot == 4'd0 && gather_address == 8'd0);
                if (launched_any)
                    assert(!s1_valid && !count_valid && since_end >= 7'd2);
                if (queued == 2'd2)
                    assert(writing && first_address == code_words - 8'd2 && second_address == code_words - 8'd1
                           && {1'b0, since_start} + 7'd1 >= since_end);
                if (queued == 2'd1)
                    assert(first_address == code_words - 8'd1 || (writing && first_address == code_words - 8'd2));
                if (queued != 2'd0 && !writing)
                    assert({1'b0, since_end} + write_gap <= 8'd33);
                if (writing)
                    assert(since_end <= 7'd34 + since_start);
                if (queued != 2'd0)
                    assert(launched_any && since_end <= 7'd39);
            end

            // Write queue while the coded precinct runs
            else begin
                assert(launched_any && {gather_address, gather_slot} == received);
                assert(taking || since_end <= 7'd1);
                assert(since_complete >= {1'b0, gather_slot, 1'b0});
                assert(queued != 2'd2);
                if (queued == 2'd1) begin
                    assert(first_address == gather_address - 8'd1 && since_complete <= 6'd7);
                    if (!writing)
                        assert(since_complete == 6'd0 && write_gap == 5'd0);
                    else
                        assert(since_complete == since_start + 6'd1);
                end else begin
                    assert(!writing);
                    if (needed != 6'd0)
                        assert({1'b0, write_gap} <= earliest + {needed - 6'd1, 1'b0} + 6'd1);
                end
            end
        end
    end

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
