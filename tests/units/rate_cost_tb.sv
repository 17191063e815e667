// ============================================================================
// rate_cost_tb.sv    Unit testbench for rate_cost
// ============================================================================

`timescale 1ns/1ps

module rate_cost_tb;

    parameter CANDIDATES = 12;
    parameter PRECINCTS  = 60;

    localparam MOST_GROUPS = 200;

    // ------------------------------------------------------------------------
    // Clock, reset and DUT
    // ------------------------------------------------------------------------
    reg clk = 1'b0;
    reg reset = 1'b1;

    always #0.5 clk = !clk;

    reg          residual_valid = 1'b0;
    reg  [4:0]   residual_band = 5'd0;
    reg  [8:0]   residual_index = 9'd0;
    reg  [63:0]  residual_data = 64'd0;
    reg          residual_first = 1'b0;
    reg          residual_last = 1'b0;
    reg  [10:0]  residual_pair = 11'd0;
    reg          residual_pair_first = 1'b0;
    reg          residual_pair_last = 1'b0;
    reg          residual_abort = 1'b0;
    reg  [23:0]  residual_mode = 24'd0;
    reg  [239:0] residual_zero_start = 240'd0;
    reg  [191:0] band_params_even = 192'd0;
    reg  [191:0] band_params_odd = 192'd0;
    reg          count_read_request = 1'b0;
    reg  [7:0]   count_read_address = 8'd0;
    reg          count_write_request = 1'b0;
    reg  [7:0]   count_write_address = 8'd0;
    reg  [63:0]  count_write_data = 64'd0;

    wire         count_read_valid;
    wire [63:0]  count_read_data;
    wire         count_write_done;
    wire         buffer_write_valid;
    wire [11:0]  buffer_write_address;
    wire [63:0]  buffer_write_data;
    wire         buffer_flush;
    wire         costs_valid;
    wire [10:0]  costs_pair;
    wire [255:0] costs;
    wire         descriptor_valid;
    wire [10:0]  descriptor_pair;
    wire         descriptor_first;
    wire         descriptor_last;
    wire [11:0]  descriptor_base;
    wire [11:0]  descriptor_groups;
    wire [23:0]  descriptor_mode;
    wire [239:0] descriptor_zero_start;

    rate_cost #(.CANDIDATES(CANDIDATES)) dut (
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
        .buffer_write_valid    (buffer_write_valid),
        .buffer_write_address  (buffer_write_address),
        .buffer_write_data     (buffer_write_data),
        .buffer_flush          (buffer_flush),
        .costs_valid           (costs_valid),
        .costs_pair            (costs_pair),
        .costs                 (costs),
        .descriptor_valid      (descriptor_valid),
        .descriptor_pair       (descriptor_pair),
        .descriptor_first      (descriptor_first),
        .descriptor_last       (descriptor_last),
        .descriptor_base       (descriptor_base),
        .descriptor_groups     (descriptor_groups),
        .descriptor_mode       (descriptor_mode),
        .descriptor_zero_start (descriptor_zero_start)
    );

    // ------------------------------------------------------------------------
    // Direct computation
    // ------------------------------------------------------------------------
    function automatic int cut_of(int k, int gain, int priority_level);
        int t;
        t = (k > gain ? k - gain : 0) + (k > priority_level ? 1 : 0);
        return t > 15 ? 15 : t;
    endfunction

    function automatic int bits_of(int gcli, int gprev, int t);
        int kept;
        int guess;
        int delta;
        int z;
        kept  = gcli > t ? gcli - t : 0;
        guess = gprev > t ? gprev - t : 0;
        delta = kept - guess;
        z     = delta >= 0 ? 2 * delta : -2 * delta - 1;
        return z + 1 + (kept > 0 ? 4 * (kept + 1) : 0);
    endfunction

    function automatic int cost_of(int sum);
        int bytes;
        bytes = 16 * ((280 + sum + 127) / 128);
        return bytes > 65535 ? 65535 : bytes;
    endfunction

    // ------------------------------------------------------------------------
    // Expected traffic
    // ------------------------------------------------------------------------
    int        errors = 0;
    int        checks = 0;
    int        seed = 1;
    int        slowest = 0;

    bit [3:0]  counts [0:4095];
    int        coder_now = -1;
    int        coder_words = 0;
    int        coder_finished = -1;
    int        coded = 0;
    int        coder_queue_groups [$];
    int        coder_queue_words [$];

    bit [76:0] expected_writes [$];
    int        expected_costs [$];
    int        expected_cost_pair [$];
    bit [63:0] expected_descriptor [$];
    bit [23:0] expected_mode [$];
    bit [239:0] expected_zero [$];
    int        precincts_done = 0;

    task automatic fail(input string what);
        errors = errors + 1;
        $display("ERROR %0t: %s", $time, what);
    endtask

    // ------------------------------------------------------------------------
    // Output checks
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!reset && buffer_write_valid) begin
            checks = checks + 1;
            if (expected_writes.size() == 0) begin
                fail("buffer write with none expected");
            end else begin
                bit [76:0] want;
                want = expected_writes.pop_front();
                if ({buffer_flush, buffer_write_address, buffer_write_data} != want) begin
                    fail($sformatf("buffer write %h/%h flush %b, expected %h", buffer_write_address,
                                   buffer_write_data, buffer_flush, want));
                end
            end
        end else if (!reset && buffer_flush) begin
            fail("flush without a write");
        end

        if (!reset && costs_valid) begin
            checks = checks + 1;
            if (expected_cost_pair.size() == 0) begin
                fail("costs with none expected");
            end else begin
                int pair;
                pair = expected_cost_pair.pop_front();
                if (costs_pair != pair[10:0]) begin
                    fail($sformatf("costs_pair %0d, expected %0d", costs_pair, pair));
                end
                for (int k = 0; k < 16; k = k + 1) begin
                    int want;
                    want = expected_costs.pop_front();
                    if (costs[16*k +: 16] != want[15:0]) begin
                        fail($sformatf("pair %0d cost[%0d] %0d, expected %0d", pair, k,
                                       costs[16*k +: 16], want));
                    end
                end
                precincts_done = precincts_done + 1;
            end
        end

        if (!reset && descriptor_valid) begin
            checks = checks + 1;
            if (expected_descriptor.size() == 0) begin
                fail("descriptor with none expected");
            end else begin
                bit [63:0] want;
                bit [23:0] mode;
                bit [239:0] zero;
                want = expected_descriptor.pop_front();
                mode = expected_mode.pop_front();
                zero = expected_zero.pop_front();
                if ({descriptor_pair, descriptor_first, descriptor_last, descriptor_base,
                     descriptor_groups} != want[36:0]) begin
                    fail($sformatf("descriptor %h, expected %h", {descriptor_pair, descriptor_first,
                                   descriptor_last, descriptor_base, descriptor_groups}, want[36:0]));
                end
                if (descriptor_mode != mode || descriptor_zero_start != zero) begin
                    fail("descriptor mode or zero starts differ");
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Coder side of the count port
    // ------------------------------------------------------------------------
    task automatic count_read(input int word, output bit [63:0] data);
        int waited;
        count_read_request = 1'b1;
        count_read_address = word[7:0];
        waited = 0;
        @(negedge clk);
        while (!count_read_valid) begin
            waited = waited + 1;
            @(negedge clk);
        end
        data = count_read_data;
        count_read_request = 1'b0;
        if (waited + 1 > 8) begin
            fail($sformatf("count read served after %0d cycles", waited + 1));
        end
        if (waited + 1 > slowest) begin
            slowest = waited + 1;
        end
    endtask

    task automatic count_write(input int word, input bit [63:0] data);
        int waited;
        count_write_request = 1'b1;
        count_write_address = word[7:0];
        count_write_data    = data;
        waited = 0;
        @(negedge clk);
        while (!count_write_done) begin
            waited = waited + 1;
            @(negedge clk);
        end
        count_write_request = 1'b0;
        if (waited + 1 > 8) begin
            fail($sformatf("count write served after %0d cycles", waited + 1));
        end
        if (waited + 1 > slowest) begin
            slowest = waited + 1;
        end
    endtask

    function automatic bit [63:0] count_word(int word);
        bit [63:0] value;
        for (int slot = 0; slot < 16; slot = slot + 1) begin
            value[4*slot +: 4] = counts[16*word + slot];
        end
        return value;
    endfunction

    bit [3:0] pending_counts [0:MOST_GROUPS-1];
    bit [3:0] coder_counts [$];

    // The coder reads the words of the previous precinct and overwrites them
    // with the counts of the one it codes.
    initial begin
        bit [63:0] data;
        bit [63:0] fresh;
        @(negedge reset);
        forever begin
            int groups;
            int words;
            bit [3:0] mine [0:MOST_GROUPS-1];
            wait (coder_queue_groups.size() != 0);
            groups = coder_queue_groups.pop_front();
            words  = coder_queue_words.pop_front();
            coder_now   = coder_finished + 1;
            coder_words = 0;
            for (int g = 0; g < groups; g = g + 1) begin
                mine[g] = coder_counts.pop_front();
            end
            for (int w = 0; w < words; w = w + 1) begin
                count_read(w, data);
                checks = checks + 1;
                if (data != count_word(w)) begin
                    fail($sformatf("count word %0d read %h, expected %h", w, data, count_word(w)));
                end
                fresh = count_word(w);
                for (int slot = 0; slot < 16; slot = slot + 1) begin
                    if (16 * w + slot < groups) begin
                        fresh[4*slot +: 4] = mine[16*w + slot];
                    end
                end
                repeat ($urandom_range(0, 24)) @(negedge clk);
                count_write(w, fresh);
                for (int slot = 0; slot < 16; slot = slot + 1) begin
                    counts[16*w + slot] = fresh[4*slot +: 4];
                end
                coder_words = w + 1;
                repeat ($urandom_range(0, 24)) @(negedge clk);
            end
            coder_finished = coder_now;
        end
    end

    // ------------------------------------------------------------------------
    // Residual stream
    // ------------------------------------------------------------------------
    function automatic bit [15:0] coefficient(int gcli);
        bit [15:0] value;
        int        magnitude;
        if (gcli == 0) begin
            return 16'd0;
        end
        magnitude = (1 << (gcli - 1)) | ($urandom & ((1 << (gcli - 1)) - 1));
        value = {1'b0, magnitude[14:0]};
        if ($urandom_range(0, 1) == 1) begin
            value[15] = 1'b1;
        end
        return value;
    endfunction

    task automatic idle_cycle();
        residual_valid = 1'b0;
        residual_abort = 1'b0;
        @(negedge clk);
    endtask

    int        pointer = 0;
    int        pair_index = 0;
    bit        start_frame = 1'b1;

    task automatic send_precinct(input int groups, input int abort_at);
        int         sums [0:15];
        int         base;
        bit [191:0] params;
        bit [23:0]  mode;
        bit [239:0] zero;
        bit         frame_first;

        // Band parameters of this parity, mostly small values
        for (int b = 0; b < 24; b = b + 1) begin
            params[8*b +: 4]     = $urandom_range(0, 3) == 0 ? 4'($urandom_range(0, 15)) : 4'($urandom_range(0, 4));
            params[8*b + 4 +: 4] = $urandom_range(0, 3) == 0 ? 4'($urandom_range(0, 15)) : 4'($urandom_range(0, 6));
        end
        if (pair_index % 2 == 1) begin
            band_params_odd = params;
        end else begin
            band_params_even = params;
        end
        mode = 24'($urandom);
        for (int b = 0; b < 24; b = b + 1) begin
            zero[10*b +: 10] = 10'($urandom);
        end
        residual_mode = mode;
        frame_first = start_frame;

        for (int k = 0; k < 16; k = k + 1) begin
            sums[k] = 0;
        end
        base = pointer;

        for (int g = 0; g < groups; g = g + 1) begin
            int         gcli_max;
            int         band;
            int         gprev;
            bit [63:0]  data;
            int         gcli;

            if (abort_at == g) begin
                residual_valid = 1'b0;
                residual_abort = 1'b1;
                @(negedge clk);
                residual_abort = 1'b0;
                pointer = base;
                start_frame = 1'b1;
                // Stray groups after an abort are ignored
                residual_valid = 1'b1;
                residual_first = 1'b0;
                @(negedge clk);
                residual_valid = 1'b0;
                repeat (12) @(negedge clk);
                return;
            end

            // Wait for the coder to write the counts that this word predicts from
            if (!frame_first && g % 16 == 0) begin
                while (coder_finished < coded - 1 && !(coder_now == coded - 1 && coder_words > g / 16)) begin
                    idle_cycle();
                end
            end
            while ($urandom_range(0, 5) == 0) begin
                idle_cycle();
            end

            band = $urandom_range(0, 23);
            gcli_max = $urandom_range(0, 15);
            data = 64'd0;
            gcli = 0;
            for (int q = 0; q < 4; q = q + 1) begin
                int this_gcli;
                this_gcli = (q == 0 || $urandom_range(0, 1) == 1) ? gcli_max : $urandom_range(0, gcli_max);
                data[16*q +: 16] = coefficient(this_gcli);
                if (this_gcli > gcli) begin
                    gcli = this_gcli;
                end
            end
            // A zero-magnitude negative sign never occurs
            gprev = frame_first ? 0 : int'(counts[g]);
            pending_counts[g] = gcli[3:0];
            for (int k = 0; k < CANDIDATES; k = k + 1) begin
                sums[k] = sums[k] + bits_of(gcli, gprev,
                                            cut_of(k, int'(params[8*band +: 4]), int'(params[8*band + 4 +: 4])));
            end

            residual_valid      = 1'b1;
            residual_abort      = 1'b0;
            residual_band       = band[4:0];
            residual_index      = 9'($urandom);
            residual_data       = data;
            residual_first      = g == 0;
            residual_last       = g == groups - 1;
            residual_pair       = pair_index[10:0];
            residual_pair_first = frame_first;
            residual_pair_last  = $urandom_range(0, 1) == 1;
            if (g == groups - 1) begin
                residual_zero_start = zero;
            end
            expected_writes.push_back({g == groups - 1, 12'(pointer), data});
            pointer = (pointer + 1) % 4096;
            @(negedge clk);
            if (g == groups - 1) begin
                expected_descriptor.push_back({27'd0, 11'(pair_index), frame_first, residual_pair_last,
                                               12'(base), 12'(groups)});
            end
        end
        residual_valid = 1'b0;

        expected_mode.push_back(mode);
        expected_zero.push_back(zero);
        expected_cost_pair.push_back(pair_index);
        for (int k = 0; k < 16; k = k + 1) begin
            expected_costs.push_back(k < CANDIDATES ? cost_of(sums[k]) : 0);
        end
        for (int g = 0; g < groups; g = g + 1) begin
            coder_counts.push_back(pending_counts[g]);
        end
        coder_queue_groups.push_back(groups);
        coder_queue_words.push_back((groups + 15) / 16);
        coded = coded + 1;
        start_frame = 1'b0;
        pair_index = pair_index + 1;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        int dummy;
        int sent;
        if ($value$plusargs("seed=%d", seed)) begin
        end
        dummy = $urandom(seed);

        repeat (4) @(negedge clk);
        reset = 1'b0;
        @(negedge clk);

        // Known counts everywhere
        for (int w = 0; w < 256; w = w + 1) begin
            bit [63:0] value;
            value = {$urandom, $urandom};
            for (int slot = 0; slot < 16; slot = slot + 1) begin
                counts[16*w + slot] = value[4*slot +: 4];
            end
            count_write(w, value);
        end

        sent = 0;
        for (int p = 0; p < PRECINCTS; p = p + 1) begin
            int groups;
            int abort_at;
            groups = (p % 7 == 3) ? MOST_GROUPS : $urandom_range(1, MOST_GROUPS);
            abort_at = ($urandom_range(0, 7) == 0 && groups > 1) ? $urandom_range(1, groups - 1) : -1;
            if (abort_at < 0 && $urandom_range(0, 5) == 0) begin
                start_frame = 1'b1;
                pair_index = 0;
            end
            send_precinct(groups, abort_at);
            if (abort_at < 0) begin
                sent = sent + 1;
            end
            repeat (12) @(negedge clk);
        end

        wait (coder_queue_groups.size() == 0);
        repeat (400) @(negedge clk);
        if (precincts_done != sent || expected_writes.size() != 0 || expected_descriptor.size() != 0) begin
            fail($sformatf("%0d of %0d precincts costed, %0d writes left", precincts_done, sent,
                           expected_writes.size()));
        end
        if (errors == 0) begin
            $display("rate_cost_tb: PASS, %0d checks, %0d precincts, K %0d, count port served in %0d cycles at most",
                     checks, sent, CANDIDATES, slowest);
        end else begin
            $display("rate_cost_tb: FAIL, %0d errors", errors);
            $fatal(1, "rate_cost_tb failed");
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("rate_cost_tb: FAIL, watchdog");
        $fatal(1, "watchdog");
    end

endmodule
