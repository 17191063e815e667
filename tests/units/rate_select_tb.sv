// ============================================================================
// rate_select_tb.sv    Unit testbench for rate_select
// ============================================================================

`timescale 1ns/1ps

module rate_select_tb;

    parameter CANDIDATES = 12;
    parameter PRECINCTS  = 300;

    // ------------------------------------------------------------------------
    // Clock, reset and DUT
    // ------------------------------------------------------------------------
    reg clk = 1'b0;
    reg reset = 1'b1;

    always #0.5 clk = !clk;

    reg          line_pair_start = 1'b0;
    reg  [10:0]  pair_start_index = 11'd0;
    reg          costs_valid = 1'b0;
    reg  [10:0]  costs_pair = 11'd0;
    reg  [255:0] costs = 256'd0;
    reg          start_pulse = 1'b0;
    reg  [10:0]  start_pair = 11'd0;
    reg          coder_done = 1'b0;
    reg  [10:0]  coder_done_pair = 11'd0;
    reg  [16:0]  coder_bytes = 17'd0;
    reg          event_cut_frame = 1'b0;
    reg  [3:0]   cfg_profile_shift = 4'd2;
    reg  [15:0]  cfg_slack_limit = 16'd4096;
    reg          table_request = 1'b0;
    reg          table_write = 1'b0;
    reg  [6:0]   table_address = 7'd0;
    reg  [15:0]  table_write_data = 16'd0;

    wire         table_done;
    wire [15:0]  table_read_data;
    wire [191:0] band_params_even;
    wire [191:0] band_params_odd;
    wire         choice_valid;
    wire [10:0]  choice_pair;
    wire [3:0]   choice_candidate;
    wire [17:0]  slack_value;

    rate_select #(.CANDIDATES(CANDIDATES)) dut (
        .clk               (clk),
        .reset             (reset),
        .scan_enable       (1'b0),
        .line_pair_start   (line_pair_start),
        .pair_start_index  (pair_start_index),
        .costs_valid       (costs_valid),
        .costs_pair        (costs_pair),
        .costs             (costs),
        .start_pulse       (start_pulse),
        .start_pair        (start_pair),
        .coder_done        (coder_done),
        .coder_done_pair   (coder_done_pair),
        .coder_bytes       (coder_bytes),
        .event_cut_frame   (event_cut_frame),
        .cfg_profile_shift (cfg_profile_shift),
        .cfg_slack_limit   (cfg_slack_limit),
        .table_request     (table_request),
        .table_write       (table_write),
        .table_address     (table_address),
        .table_write_data  (table_write_data),
        .table_done        (table_done),
        .table_read_data   (table_read_data),
        .band_params_even  (band_params_even),
        .band_params_odd   (band_params_odd),
        .choice_valid      (choice_valid),
        .choice_pair       (choice_pair),
        .choice_candidate  (choice_candidate),
        .slack_value       (slack_value)
    );

    // ------------------------------------------------------------------------
    // Model
    // ------------------------------------------------------------------------
    int errors = 0;
    int checks = 0;
    int seed = 1;

    int profile [0:63];
    int band [0:23];
    int slack = 0;
    bit clear_pending = 1'b0;

    int no_fit = 0;
    int exact_fit = 0;
    int waited_searches = 0;
    int rereads = 0;
    int slowest_loop = 0;
    int slowest_access = 0;

    task automatic fail(input string what);
        errors = errors + 1;
        $display("ERROR %0t: %s", $time, what);
    endtask

    function automatic int clamp(int value, int low, int high);
        return value < low ? low : (value > high ? high : value);
    endfunction

    // The shift and the limit copied at the last start of each parity
    int slot_shift [2] = '{0, 0};
    int slot_limit [2] = '{0, 0};

    function automatic int entry_at(int pair, int shift);
        int shifted;
        shifted = pair >> shift;
        return shifted > 63 ? 63 : shifted;
    endfunction

    function automatic int entry_of(int pair);
        return entry_at(pair, cfg_profile_shift);
    endfunction

    function automatic int signed_slack();
        return slack_value[17] ? int'(slack_value) - 262144 : int'(slack_value);
    endfunction

    // ------------------------------------------------------------------------
    // Table port
    // ------------------------------------------------------------------------
    // Accesses from the sequence and the background reader share one port
    bit port_taken = 1'b0;

    task automatic table_access(input bit write, input int address, input int data, output int read);
        int waited;
        while (port_taken) begin
            @(negedge clk);
        end
        port_taken       = 1'b1;
        table_request    = 1'b1;
        table_write      = write;
        table_address    = address[6:0];
        table_write_data = data[15:0];
        waited = 1;
        @(negedge clk);
        while (!table_done) begin
            waited = waited + 1;
            @(negedge clk);
        end
        read = table_read_data;
        table_request = 1'b0;
        @(negedge clk);
        port_taken = 1'b0;
        if (waited > 32) begin
            fail($sformatf("table access took %0d cycles", waited));
        end
        if (waited > slowest_access) begin
            slowest_access = waited;
        end
    endtask

    bit background = 1'b0;

    initial begin
        int address;
        int read;
        forever begin
            @(negedge clk);
            if (background && !port_taken && $urandom_range(0, 3) == 0) begin
                address = $urandom_range(0, 87);
                table_access(1'b0, address, 0, read);
                checks = checks + 1;
                if (address < 64 && read != profile[address]) begin
                    fail($sformatf("profile %0d read %0d, expected %0d", address, read, profile[address]));
                end
                if (address >= 64 && read[7:0] != band[address - 64]) begin
                    fail($sformatf("band %0d read %0d, expected %0d", address - 64, read, band[address - 64]));
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pulses
    // ------------------------------------------------------------------------
    task automatic pair_start(input int pair);
        slot_shift[pair % 2] = cfg_profile_shift;
        slot_limit[pair % 2] = cfg_slack_limit;
        line_pair_start  = 1'b1;
        pair_start_index = pair[10:0];
        @(negedge clk);
        line_pair_start  = 1'b0;
    endtask

    task automatic coder_start(input int pair);
        start_pulse = 1'b1;
        start_pair  = pair[10:0];
        @(negedge clk);
        start_pulse = 1'b0;
    endtask

    // A searched precinct uses the profile entry and the limit of its
    // search, and any other reads its entry again with the copy of its
    // parity.
    int kept_profile = 0;
    int kept_limit = 0;

    function automatic int spent_profile(input int pair, input bit searched);
        return searched ? kept_profile : profile[entry_at(pair, slot_shift[pair % 2])];
    endfunction

    function automatic int spent_limit(input int pair, input bit searched);
        return searched ? kept_limit : slot_limit[pair % 2];
    endfunction

    task automatic coded(input int pair, input int bytes, input bit searched);
        int spent;
        int limit;
        spent = spent_profile(pair, searched);
        limit = spent_limit(pair, searched);
        coder_done      = 1'b1;
        coder_done_pair = pair[10:0];
        coder_bytes     = bytes[16:0];
        @(negedge clk);
        coder_done = 1'b0;
        slack = clamp(slack + spent - bytes, -limit, limit);
    endtask

    task automatic check_band_copy(input int pair);
        bit [191:0] want;
        for (int b = 0; b < 24; b = b + 1) begin
            want[8*b +: 8] = band[b][7:0];
        end
        checks = checks + 1;
        if ((pair % 2 == 1 ? band_params_odd : band_params_even) != want) begin
            fail($sformatf("band copy of pair %0d differs", pair));
        end
    endtask

    // ------------------------------------------------------------------------
    // Costs and expected choice
    // ------------------------------------------------------------------------
    int budget_now;
    int cost [0:15];

    task automatic make_costs(input int budget);
        int kind;
        kind = $urandom_range(0, 5);
        for (int k = 0; k < 16; k = k + 1) begin
            if (k >= CANDIDATES) begin
                cost[k] = 0;
            end else if (kind == 0) begin
                cost[k] = clamp(budget + $urandom_range(1, 3000), 0, 65535);
            end else begin
                cost[k] = $urandom_range(0, 40000 >> (k / 3));
            end
        end
        if (kind == 1 && budget < 65535) begin
            cost[$urandom_range(0, CANDIDATES - 1)] = budget;
        end
        if (kind == 2) begin
            cost[CANDIDATES - 1] = 65535;
        end
    endtask

    function automatic int linear_choice(int budget);
        int running;
        int table_entry [0:15];
        running = 0;
        for (int k = CANDIDATES - 1; k >= 0; k = k - 1) begin
            running = cost[k] > running ? cost[k] : running;
            table_entry[k] = running;
        end
        for (int k = 0; k < CANDIDATES; k = k + 1) begin
            if (table_entry[k] <= budget) begin
                return k;
            end
        end
        return CANDIDATES - 1;
    endfunction

    // rate_cost holds the costs until its next precinct, and the table is
    // filled from them over the 16 cycles after costs_valid.
    task automatic send_costs(input int pair);
        costs_valid = 1'b1;
        costs_pair  = pair[10:0];
        for (int k = 0; k < 16; k = k + 1) begin
            costs[16*k +: 16] = cost[k][15:0];
        end
        @(negedge clk);
        costs_valid = 1'b0;
    endtask

    // Slack and budget at the search of a precinct
    function automatic int budget_of(int pair);
        int start;
        start = (clear_pending && pair == 0) ? 0 : slack;
        return clamp(start + profile[entry_of(pair)], 0, 65535);
    endfunction

    task automatic expect_choice(input int pair, input int budget, input int limit, input string what);
        int waited;
        int want;
        want = linear_choice(budget);
        waited = 0;
        while (!(choice_valid && choice_pair == pair[10:0]) && waited < limit) begin
            @(negedge clk);
            waited = waited + 1;
        end
        checks = checks + 1;
        if (!(choice_valid && choice_pair == pair[10:0])) begin
            fail($sformatf("%s: no choice for pair %0d after %0d cycles", what, pair, limit));
        end else if (choice_candidate != want[3:0]) begin
            fail($sformatf("%s: pair %0d budget %0d chose %0d, expected %0d", what, pair, budget,
                           choice_candidate, want));
        end
        if (cost[CANDIDATES - 1] > budget) begin
            no_fit = no_fit + 1;
        end
        for (int k = 0; k < CANDIDATES; k = k + 1) begin
            if (cost[k] == budget) begin
                exact_fit = exact_fit + 1;
            end
        end
        if (pair == 0 && clear_pending) begin
            slack = 0;
            clear_pending = 1'b0;
        end
        kept_profile = profile[entry_of(pair)];
        kept_limit = slot_limit[pair % 2];
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        int dummy;
        int read;
        int pair;
        int previous;
        int searched;
        int last_searched;
        if ($value$plusargs("seed=%d", seed)) begin
        end
        dummy = $urandom(seed);

        repeat (4) @(negedge clk);
        reset = 1'b0;
        @(negedge clk);
        if (choice_valid || slack_value != 18'd0) begin
            fail("choice or slack set after reset");
        end

        // Table contents through the register port
        for (int i = 0; i < 64; i = i + 1) begin
            profile[i] = $urandom_range(0, 3) == 0 ? $urandom_range(0, 65535) : $urandom_range(2000, 30000);
            table_access(1'b1, i, profile[i], read);
        end
        for (int b = 0; b < 24; b = b + 1) begin
            band[b] = $urandom_range(0, 255);
            table_access(1'b1, 64 + b, band[b], read);
        end
        for (int i = 0; i < 88; i = i + 7) begin
            table_access(1'b0, i, 0, read);
            checks = checks + 1;
            if (read[15:0] != (i < 64 ? profile[i] : band[i - 64])) begin
                fail($sformatf("table entry %0d read back %0d", i, read));
            end
        end

        background = 1'b1;
        pair = 0;
        previous = -1;
        last_searched = -1;
        for (int p = 0; p < PRECINCTS; p = p + 1) begin
            int  bytes;
            int  mode;
            int  budget;
            int  done_at;

            // New configuration and table contents between frames
            if (pair == 0 && $urandom_range(0, 1) == 0) begin
                cfg_profile_shift = $urandom_range(0, 6);
                cfg_slack_limit = $urandom_range(0, 2) == 0 ? 16'hFFFF : 16'($urandom_range(0, 8000));
                background = 1'b0;
                for (int n = 0; n < 4; n = n + 1) begin
                    int entry;
                    int value;
                    entry = $urandom_range(0, 87);
                    value = entry < 64 ? $urandom_range(0, 65535) : $urandom_range(0, 255);
                    // The shadow changes once no background read is in flight
                    table_access(1'b1, entry, value, read);
                    if (entry < 64) begin
                        profile[entry] = value;
                    end else begin
                        band[entry - 64] = value;
                    end
                end
                background = 1'b1;
            end

            pair_start(pair);
            repeat (60) @(negedge clk);
            check_band_copy(pair);

            // Bytes of the precinct in the coder, sometimes enough to reach
            // either slack limit
            bytes = $urandom_range(0, 3) == 0 ? $urandom_range(0, 131071) : $urandom_range(0, 40000);
            mode = previous < 0 ? 0 : $urandom_range(0, 3);

            if (mode == 3) begin
                // No costs: the coder falls back and the slack update reads
                // the profile entry again
                coder_start(pair);
                repeat ($urandom_range(1, 40)) @(negedge clk);
                if (previous >= 0) begin
                    coded(previous, bytes, searched == previous);
                    rereads = rereads + (searched == previous ? 0 : 1);
                end
                previous = pair;
                searched = -1;
                repeat (10) @(negedge clk);
            end else if (mode == 2) begin
                // The costs wait for the coder of the precinct before
                budget = clamp(clamp(slack + spent_profile(previous, searched == previous) - bytes,
                                     -spent_limit(previous, searched == previous),
                                     spent_limit(previous, searched == previous))
                               + profile[entry_of(pair)], 0, 65535);
                if (clear_pending && pair == 0) begin
                    budget = profile[entry_of(pair)];
                end
                make_costs(budget);
                send_costs(pair);
                repeat ($urandom_range(30, 60)) @(negedge clk);
                checks = checks + 1;
                if (choice_valid && choice_pair == pair[10:0]) begin
                    fail($sformatf("pair %0d searched before the coder of pair %0d finished", pair, previous));
                end
                coded(previous, bytes, searched == previous);
                if (searched != previous) begin
                    rereads = rereads + 1;
                end
                done_at = 0;
                while (!(choice_valid && choice_pair == pair[10:0]) && done_at < 40) begin
                    @(negedge clk);
                    done_at = done_at + 1;
                end
                // The budget loop counts from the coder_done cycle
                if (done_at + 1 > 8 && searched == previous) begin
                    fail($sformatf("choice of pair %0d came %0d cycles after coder_done", pair, done_at + 1));
                end
                if (searched == previous && done_at + 1 > slowest_loop) begin
                    slowest_loop = done_at + 1;
                end
                expect_choice(pair, budget_of(pair), 40, "after coder_done");
                last_searched = pair;
                waited_searches = waited_searches + 1;
                coder_start(pair);
                previous = pair;
                searched = pair;
            end else begin
                // The coder of the precinct before is already done
                if (previous >= 0) begin
                    coded(previous, bytes, searched == previous);
                    if (searched != previous) begin
                        rereads = rereads + 1;
                    end
                    repeat (12) @(negedge clk);
                    checks = checks + 1;
                    if (signed_slack() != slack) begin
                        fail($sformatf("slack %0d, expected %0d", signed_slack(), slack));
                    end
                end
                make_costs(budget_of(pair));
                send_costs(pair);
                expect_choice(pair, budget_of(pair), 80, "costs");
                last_searched = pair;
                coder_start(pair);
                previous = pair;
                searched = pair;
            end

            // Next pair, a new frame or a cut
            // The next pair index differs from that of the last choice and of
            // the precinct in the coder, as it does with a legal latency
            if (last_searched != 0 && pair != 0 && $urandom_range(0, 15) == 0) begin
                event_cut_frame = 1'b1;
                @(negedge clk);
                event_cut_frame = 1'b0;
                clear_pending = 1'b1;
                pair = 0;
            end else if (last_searched != 0 && pair != 0 && $urandom_range(0, 20) == 0) begin
                pair = 0;
            end else begin
                pair = pair + 1 + ($urandom_range(0, 9) == 0 ? 100 : 0);
                pair = pair > 2047 ? 0 : pair;
                pair = (pair == last_searched || pair == previous) ? pair + 1 : pair;
            end
            repeat ($urandom_range(0, 30)) @(negedge clk);
        end

        background = 1'b0;
        coded(previous, 0, searched == previous);
        repeat (20) @(negedge clk);

        // The last chosen pair index comes again in a later frame without a
        // search, so its profile entry must be read again. The bytes bring
        // the slack to 0, away from both limits.
        begin
            int entry;
            int value;
            cfg_slack_limit = 16'hFFFF;
            entry = entry_at(last_searched, slot_shift[last_searched % 2]);
            value = $urandom_range(slack < 0 ? -slack : 0, 65535);
            value = (value == kept_profile) ? (value == 65535 ? value - 1 : value + 1) : value;
            value = (slack + value < 0) ? value + 1 : value;
            table_access(1'b1, entry, value, read);
            profile[entry] = value;
            coder_start(last_searched);
            repeat (5) @(negedge clk);
            coded(last_searched, slack + value, 1'b0);
            rereads = rereads + 1;
            repeat (20) @(negedge clk);
        end
        if (signed_slack() != slack) begin
            fail($sformatf("final slack %0d, expected %0d", signed_slack(), slack));
        end
        if (no_fit == 0 || exact_fit == 0 || rereads == 0 || waited_searches == 0) begin
            fail($sformatf("cases not reached: %0d without fit, %0d exact, %0d re-reads, %0d waiting",
                           no_fit, exact_fit, rereads, waited_searches));
        end
        if (errors == 0) begin
            $display("rate_select_tb: PASS, %0d checks, K %0d, %0d without fit, %0d exact fits, %0d re-reads",
                     checks, CANDIDATES, no_fit, exact_fit, rereads);
            $display("rate_select_tb: budget loop %0d cycles at most, table port %0d cycles at most",
                     slowest_loop, slowest_access);
        end else begin
            $display("rate_select_tb: FAIL, %0d errors", errors);
            $fatal(1, "rate_select_tb failed");
        end
        $finish;
    end

    initial begin
        #5000000;
        $display("rate_select_tb: FAIL, watchdog");
        $fatal(1, "watchdog");
    end

endmodule
