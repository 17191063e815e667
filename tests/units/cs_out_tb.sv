// ============================================================================
// cs_out_tb.sv    Unit testbench for cs_out
// ============================================================================

`timescale 1ns/1ps

module cs_out_tb;

    parameter STARTS = 400;

    // ------------------------------------------------------------------------
    // Clock, reset and DUT
    // ------------------------------------------------------------------------
    reg clk = 1'b0;
    reg reset = 1'b1;

    always #0.5 clk = !clk;

    reg  [15:0]  cfg_latency = 16'd100;
    reg          line_pair_start = 1'b0;
    reg  [10:0]  pair_start_index = 11'd0;
    reg          start_abort = 1'b0;
    reg  [10:0]  start_abort_index = 11'd0;
    reg          word_valid = 1'b0;
    reg  [127:0] word_data = 128'd0;
    reg          word_first = 1'b0;

    wire [127:0] cs_data;
    wire         cs_valid;
    wire         cs_precinct_start;
    wire         start_pulse;
    wire [10:0]  start_pair;

    cs_out dut (
        .clk               (clk),
        .reset             (reset),
        .scan_enable       (1'b0),
        .cfg_latency       (cfg_latency),
        .line_pair_start   (line_pair_start),
        .pair_start_index  (pair_start_index),
        .start_abort       (start_abort),
        .start_abort_index (start_abort_index),
        .word_valid        (word_valid),
        .word_data         (word_data),
        .word_first        (word_first),
        .cs_data           (cs_data),
        .cs_valid          (cs_valid),
        .cs_precinct_start (cs_precinct_start),
        .start_pulse       (start_pulse),
        .start_pair        (start_pair)
    );

    int errors = 0;
    int checks = 0;
    int seed = 1;
    int cycle = 0;
    int fired = 0;
    int dropped = 0;
    int both_queued = 0;
    int words = 0;

    task automatic fail(input string what);
        errors = errors + 1;
        $display("ERROR %0t: %s", $time, what);
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Start checks
    // ------------------------------------------------------------------------
    int due_cycle [$];
    int due_pair [$];

    // Frame of each queued start: a t0 of pair 0 opens a frame, and an abort
    // drops only starts of the frame in progress. The unit keeps only the
    // frame's parity, which suffices because a start never waits across two
    // frame starts with frames of eight lines or more; this stimulus has
    // shorter frames, so the model compares parities too.
    int due_frame [$];
    int frame_id = 0;

    always @(posedge clk) begin
        if (!reset) begin
            if (start_pulse) begin
                checks = checks + 1;
                if (due_cycle.size() == 0) begin
                    fail($sformatf("start of pair %0d with none due", start_pair));
                end else begin
                    int when;
                    int pair;
                    when = due_cycle.pop_front();
                    pair = due_pair.pop_front();
                    void'(due_frame.pop_front());
                    if (when != cycle || pair[10:0] != start_pair) begin
                        fail($sformatf("start of pair %0d in cycle %0d, expected pair %0d in cycle %0d",
                                       start_pair, cycle, pair, when));
                    end
                    fired = fired + 1;
                end
            end else if (due_cycle.size() != 0 && due_cycle[0] <= cycle) begin
                fail($sformatf("start of pair %0d missing in cycle %0d", due_pair[0], due_cycle[0]));
                void'(due_cycle.pop_front());
                void'(due_pair.pop_front());
                void'(due_frame.pop_front());
            end
        end
    end

    // ------------------------------------------------------------------------
    // East port checks
    // ------------------------------------------------------------------------
    bit [129:0] sent [$];
    int         sent_cycle [$];

    always @(posedge clk) begin
        if (!reset) begin
            if (sent.size() != 0 && sent_cycle[0] == cycle - 1) begin
                bit [129:0] want;
                want = sent.pop_front();
                void'(sent_cycle.pop_front());
                checks = checks + 1;
                if (cs_valid != want[129] || cs_precinct_start != (want[129] && want[128]) ||
                    (want[129] && cs_data != want[127:0])) begin
                    fail("east port differs from the coder word of the cycle before");
                end
            end
        end
    end

    initial begin
        @(negedge reset);
        forever begin
            word_valid = $urandom_range(0, 2) != 0;
            word_first = $urandom_range(0, 7) == 0;
            word_data  = {$urandom, $urandom, $urandom, $urandom};
            words = words + (word_valid ? 1 : 0);
            sent.push_back({word_valid, word_first, word_data});
            sent_cycle.push_back(cycle);
            @(negedge clk);
        end
    end

    // ------------------------------------------------------------------------
    // Start sequence
    // ------------------------------------------------------------------------
    task automatic abort_from(input int index);
        int kept_cycle [$];
        int kept_pair [$];
        int kept_frame [$];
        start_abort       = 1'b1;
        start_abort_index = index[10:0];
        @(negedge clk);
        start_abort = 1'b0;
        // Entries due after the abort cycle are dropped
        for (int i = 0; i < due_cycle.size(); i = i + 1) begin
            if (due_pair[i] < index || due_cycle[i] < cycle || (due_frame[i] % 2) != (frame_id % 2)) begin
                kept_cycle.push_back(due_cycle[i]);
                kept_pair.push_back(due_pair[i]);
                kept_frame.push_back(due_frame[i]);
            end else begin
                dropped = dropped + 1;
            end
        end
        due_cycle = kept_cycle;
        due_pair  = kept_pair;
        due_frame = kept_frame;
    endtask

    initial begin
        int dummy;
        int pair;
        int latency;
        if ($value$plusargs("seed=%d", seed)) begin
        end
        dummy = $urandom(seed);

        repeat (4) @(negedge clk);
        reset = 1'b0;
        @(negedge clk);

        pair = 0;
        latency = 100;
        for (int n = 0; n < STARTS; n = n + 1) begin
            int gap;

            // A new latency only with the queue empty, as at a frame start
            if (due_cycle.size() == 0 && $urandom_range(0, 9) == 0) begin
                latency = $urandom_range(0, 3) == 0 ? $urandom_range(2, 8) : $urandom_range(9, 400);
                cfg_latency = latency[15:0];
            end

            // At most two starts are queued, so the next t0 waits for the
            // older of two queued entries to fire
            while (due_cycle.size() >= 2) begin
                @(negedge clk);
            end
            if (due_cycle.size() == 1) begin
                both_queued = both_queued + 1;
            end

            line_pair_start  = 1'b1;
            pair_start_index = pair[10:0];
            begin
                int arrival_frame;
                arrival_frame = (pair == 0) ? frame_id + 1 : frame_id;
            // An abort in the same cycle also drops the new entry
            if ($urandom_range(0, 29) == 0) begin
                start_abort       = 1'b1;
                start_abort_index = 11'($urandom_range(0, pair + 1));
                for (int i = due_cycle.size() - 1; i >= 0; i = i - 1) begin
                    if (due_pair[i] >= start_abort_index && due_cycle[i] > cycle && (due_frame[i] % 2) == (frame_id % 2)) begin
                        due_cycle.delete(i);
                        due_pair.delete(i);
                        due_frame.delete(i);
                        dropped = dropped + 1;
                    end
                end
                if (pair >= start_abort_index) begin
                    dropped = dropped + 1;
                end else begin
                    due_cycle.push_back(cycle + latency);
                    due_pair.push_back(pair);
                    due_frame.push_back(arrival_frame);
                end
            end else begin
                due_cycle.push_back(cycle + latency);
                due_pair.push_back(pair);
                due_frame.push_back(arrival_frame);
            end
            frame_id = arrival_frame;
            end
            @(negedge clk);
            line_pair_start = 1'b0;
            start_abort     = 1'b0;

            gap = $urandom_range(1, latency + latency / 2);
            for (int c = 0; c < gap; c = c + 1) begin
                @(negedge clk);
                if ($urandom_range(0, 199) == 0 && due_cycle.size() != 0) begin
                    abort_from($urandom_range(0, pair + 1));
                    pair = -1;
                end
            end
            pair = (pair + 1) % 2048;
        end

        repeat (1000) @(negedge clk);
        if (due_cycle.size() != 0) begin
            fail("starts still due at the end");
        end
        if (dropped == 0 || both_queued == 0) begin
            fail("no abort or no second entry was exercised");
        end
        if (errors == 0) begin
            $display("cs_out_tb: PASS, %0d checks, %0d starts, %0d dropped, %0d with two queued, %0d words",
                     checks, fired, dropped, both_queued, words);
        end else begin
            $display("cs_out_tb: FAIL, %0d errors", errors);
            $fatal(1, "cs_out_tb failed");
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("cs_out_tb: FAIL, watchdog");
        $fatal(1, "watchdog");
    end

endmodule
