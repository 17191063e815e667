// ===========================================================================
// vin_fifo_tb.sv    Unit testbench for the west capture and FIFO
// ===========================================================================

`timescale 1ns / 10fs

module vin_fifo_tb;

    // -----------------------------------------------------------------------
    // Clocks and resets
    // -----------------------------------------------------------------------

    real  vin_half = 1.7776;               // 281.25 MHz, four core cycles
    logic clk      = 1'b0;
    logic clk_vin  = 1'b0;

    always #0.4444 clk = ~clk;

    // The seed sets the phase of clk_vin against clk
    real vin_phase = 0.0;

    initial begin
        int phase_seed;
        if ($value$plusargs("seed=%d", phase_seed)) begin
            vin_phase = real'(phase_seed % 97) * 0.0367;
        end
        #(vin_phase);
        forever begin
            #(vin_half);
            clk_vin = ~clk_vin;
        end
    end

    logic rst_core_n = 1'b0;
    logic rst_vin_n  = 1'b0;
    logic reset;
    logic reset_vin;

    reset_sync u_core_reset (
        .clk        (clk),
        .reset_n_in (rst_core_n),
        .test_mode  (1'b0),
        .reset_out  (reset)
    );

    reset_sync u_vin_reset (
        .clk        (clk_vin),
        .reset_n_in (rst_vin_n),
        .test_mode  (1'b0),
        .reset_out  (reset_vin)
    );

    // -----------------------------------------------------------------------
    // Devices under test
    // -----------------------------------------------------------------------

    logic [79:0] vin_data        = 80'd0;
    logic        vin_valid       = 1'b0;
    logic        vin_line_start  = 1'b0;
    logic        vin_frame_start = 1'b0;
    logic        write_valid;
    logic [81:0] write_word;

    logic        column_valid;
    logic [9:0]  column_y;
    logic [9:0]  column_c;
    logic        column_line_start;
    logic        column_frame_start;
    logic        column_error;
    logic        event_overflow;

    vin_capture u_capture (
        .clk_vin         (clk_vin),
        .reset_vin       (reset_vin),
        .vin_data        (vin_data),
        .vin_valid       (vin_valid),
        .vin_line_start  (vin_line_start),
        .vin_frame_start (vin_frame_start),
        .write_valid     (write_valid),
        .write_word      (write_word)
    );

    vin_fifo dut (
        .clk_vin            (clk_vin),
        .reset_vin          (reset_vin),
        .write_valid        (write_valid),
        .write_word         (write_word),
        .clk                (clk),
        .reset              (reset),
        .column_valid       (column_valid),
        .column_y           (column_y),
        .column_c           (column_c),
        .column_line_start  (column_line_start),
        .column_frame_start (column_frame_start),
        .column_error       (column_error),
        .event_overflow     (event_overflow)
    );

    // -----------------------------------------------------------------------
    // Words
    // -----------------------------------------------------------------------

    // Column k of word s carries luma {s[7:0], k} and chroma {s[15:8], k},
    // so each column names its word. The flags follow from s.
    int sequence_number = 1;
    int last_sent       = 0;
    int blocked_low     = 1 << 30;         // words that must never arrive
    int blocked_high    = 0;

    function automatic [79:0] word_data(int s);
        logic [9:0] y [4];
        logic [9:0] c [4];
        for (int k = 0; k < 4; k++) begin
            y[k] = {s[7:0], 2'(k)};
            c[k] = {s[15:8], 2'(k)};
        end
        return {y[3], c[3], y[2], c[2], y[1], c[1], y[0], c[0]};
    endfunction

    function automatic bit word_line_start(int s);
        return s[2:0] == 3'd0;
    endfunction

    function automatic bit word_frame_start(int s);
        return s[4:0] == 5'd0;
    endfunction

    // One valid word on the next clk_vin cycle
    task automatic send_word();
        @(negedge clk_vin);
        vin_valid       = 1'b1;
        vin_data        = word_data(sequence_number);
        vin_line_start  = word_line_start(sequence_number);
        vin_frame_start = word_frame_start(sequence_number);
        last_sent       = sequence_number;
        sequence_number++;
    endtask

    task automatic vin_idle(input int cycles);
        repeat (cycles) begin
            @(negedge clk_vin);
            vin_valid = 1'b0;
        end
    endtask

    task automatic send_burst(input int words, input int gap_max);
        for (int i = 0; i < words; i++) begin
            send_word();
            if (gap_max != 0) begin
                vin_idle($urandom_range(0, gap_max));
            end
        end
        vin_idle(1);
    endtask

    // -----------------------------------------------------------------------
    // Checker
    // -----------------------------------------------------------------------

    int  errors          = 0;
    int  words_received  = 0;
    int  gaps_seen       = 0;
    int  overflows_seen  = 0;
    int  last_received   = 0;
    int  column_expected = 0;
    bit  error_expected  = 1'b1;           // first word after a reset
    bit  overflow_test   = 1'b0;
    int  core_valid_run  = 0;
    int  longest_run     = 0;
    int  reset_cycles    = 0;
    bit  reset_seen      = 1'b0;

    task automatic fail(input string message);
        errors++;
        if (errors < 20) begin
            $display("ERROR at %0t: %s", $time, message);
        end
    endtask

    always @(negedge clk) begin
        logic [9:0] sample_y;
        logic [9:0] sample_c;
        int         s;
        int         k;
        // Nothing counts before the first reset has reached the outputs. The
        // column registers clear one cycle into a reset.
        if (!reset_seen) begin
            reset_seen = reset;
        end else if (reset) begin
            if (column_valid && reset_cycles != 0) begin
                fail("column during core reset");
            end
            reset_cycles++;
            column_expected = 0;
            error_expected  = 1'b1;
        end else begin
            reset_cycles   = 0;
            core_valid_run = column_valid ? core_valid_run + 1 : 0;
            longest_run    = (core_valid_run > longest_run) ? core_valid_run : longest_run;
            if (event_overflow && !(column_valid && column_error)) begin
                fail("event_overflow without a marked column");
            end
            if (!column_valid && column_expected != 0) begin
                fail("gap inside a word");
                column_expected = 0;
            end
            if (column_valid) begin
                sample_y = {~column_y[9], column_y[8:0]};
                sample_c = {~column_c[9], column_c[8:0]};
                k        = int'(sample_y[1:0]);
                s        = int'({sample_c[9:2], sample_y[9:2]});
                if (sample_c[1:0] != sample_y[1:0]) begin
                    fail("luma and chroma of different columns");
                end
                if (k != column_expected) begin
                    fail($sformatf("column %0d, expected %0d", k, column_expected));
                end
                if (k == 0) begin
                    words_received++;
                    if (s >= blocked_low && s <= blocked_high) begin
                        fail($sformatf("word %0d was sent during a reset", s));
                    end
                    if (s <= last_received) begin
                        fail($sformatf("word %0d after word %0d", s, last_received));
                    end
                    if (s != last_received + 1) begin
                        gaps_seen++;
                        if (!column_error) begin
                            fail($sformatf("words %0d to %0d lost unmarked", last_received + 1, s - 1));
                        end
                        if (overflow_test && !event_overflow) begin
                            fail("overflow not flagged");
                        end
                    end else if (column_error != error_expected) begin
                        fail($sformatf("column_error %0d on word %0d", column_error, s));
                    end
                    if (event_overflow) begin
                        overflows_seen++;
                        if (!overflow_test) begin
                            fail("overflow flagged without one");
                        end
                    end
                    if (column_line_start != word_line_start(s)
                        || column_frame_start != word_frame_start(s)) begin
                        fail($sformatf("flags of word %0d", s));
                    end
                    error_expected = 1'b0;
                    last_received  = s;
                end else if (column_line_start || column_frame_start || column_error
                             || event_overflow) begin
                    fail("flag on a column other than the first");
                end
                if (s != last_received) begin
                    fail("columns of two words mixed");
                end
                column_expected = (k + 1) % 4;
            end
        end
    end

    // Reset of the write side, seen by the checker as words that may be lost
    task automatic pulse_vin_reset(input int cycles);
        @(negedge clk_vin);
        rst_vin_n      = 1'b0;
        // Words sent once the synchroniser has asserted are never accepted
        blocked_low    = sequence_number + 4;
        error_expected = 1'b1;
        send_burst(cycles, 1);
        blocked_high = last_sent;
        rst_vin_n    = 1'b1;
    endtask

    task automatic wait_drained();
        repeat (400) @(negedge clk);
        if (last_received != last_sent) begin
            fail($sformatf("last word %0d received, %0d sent", last_received, last_sent));
        end
    endtask

    // -----------------------------------------------------------------------
    // Test sequence
    // -----------------------------------------------------------------------

    int seed = 1;

    initial begin
        int words_before;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        repeat (10) @(negedge clk);
        rst_core_n = 1'b1;
        rst_vin_n  = 1'b1;
        repeat (40) @(negedge clk);

        // Full rate: 281.25 MHz without a break, one column every cycle
        send_burst(4000, 0);
        wait_drained();
        if (longest_run < 4 * 3990) begin
            fail($sformatf("longest run of columns %0d at the full rate", longest_run));
        end
        if (gaps_seen != 0) begin
            fail("words lost at the full rate");
        end

        // 148.5 MHz with gaps
        vin_half = 3.367;
        send_burst(1500, 2);
        wait_drained();

        // A write-side reset in a burst, then a core reset between bursts
        // and one in a burst
        pulse_vin_reset(20);
        send_burst(300, 1);
        wait_drained();
        words_before = last_sent;
        @(negedge clk);
        rst_core_n = 1'b0;
        error_expected = 1'b1;
        repeat (1100) @(negedge clk);
        rst_core_n = 1'b1;
        repeat (50) @(negedge clk);
        send_burst(300, 1);
        wait_drained();
        fork
            send_burst(600, 0);
            begin
                repeat (700) @(negedge clk);
                rst_core_n = 1'b0;
                repeat (1100) @(negedge clk);
                rst_core_n = 1'b1;
            end
        join
        vin_idle(4);
        send_burst(300, 1);
        wait_drained();
        if (words_received < words_before) begin
            fail("too few words after the resets");
        end

        // Overflow: 320 MHz into a 281.25 MHz read side
        overflow_test = 1'b1;
        vin_half = 1.5625;
        send_burst(3000, 0);
        wait_drained();
        if (overflows_seen == 0) begin
            fail("no overflow at 320 MHz");
        end

        $display("vin_fifo_tb: %0d words sent, %0d received, %0d gaps, %0d overflows, %0d errors",
                 last_sent, words_received, gaps_seen, overflows_seen, errors);
        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed");
            $error("vin_fifo_tb failed");
        end
        $finish;
    end

    initial begin
        #2ms;
        $display("0 passed, 1 failed");
        $error("vin_fifo_tb: watchdog");
        $finish;
    end

endmodule
