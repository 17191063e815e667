// ============================================================================
// count_invariants.svh    Probe wires and invariants of the count proofs
// ============================================================================

// Read inside count_hold and count_queue, after count_units.svh and the
// coder_counts instance of each module.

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
