// ===========================================================================
// dwt_vert_tb.sv    Unit testbench for dwt_vert against direct lifting
// ===========================================================================

`timescale 1ns / 1ps

module dwt_vert_tb;

    localparam int MAX_WIDTH  = 3840;
    localparam int MAX_HEIGHT = 12;
    localparam int MAX_PAIRS  = MAX_HEIGHT / 2;
    localparam int RING       = 4;
    localparam int MAX_FRAMES = 256;

    // -----------------------------------------------------------------------
    // Clock, reset and configuration
    // -----------------------------------------------------------------------

    logic clk   = 1'b0;
    logic reset = 1'b1;

    always #0.4444 clk = ~clk;

    logic        pending_enable  = 1'b1;
    logic [11:0] pending_width   = 12'd64;
    logic [11:0] pending_height  = 12'd8;
    logic [15:0] pending_cycles  = 16'd1000;
    logic [15:0] pending_latency = 16'd3300;

    logic        cfg_enable;
    logic [11:0] cfg_line_width;
    logic [11:0] cfg_frame_height;
    logic [15:0] cfg_line_cycles;
    logic [15:0] cfg_latency;
    logic        config_loaded;

    // -----------------------------------------------------------------------
    // Device under test
    // -----------------------------------------------------------------------

    logic        column_valid       = 1'b0;
    logic [9:0]  column_y           = 10'd0;
    logic [9:0]  column_c           = 10'd0;
    logic        column_line_start  = 1'b0;
    logic        column_frame_start = 1'b0;
    logic        column_error       = 1'b0;

    logic        frame_apply;
    logic        step_enable;
    logic        step_column;
    logic        step_first;
    logic        step_last;
    logic [15:0] low_y;
    logic [15:0] high_y;
    logic [15:0] low_c;
    logic [15:0] high_c;
    logic [10:0] pair_index;
    logic        pair_first;
    logic        pair_last;
    logic        pair_abort;
    logic        line_pair_start;
    logic [10:0] pair_start_index;
    logic        start_abort;
    logic [10:0] start_abort_index;
    logic        event_cut_frame;
    logic        event_latency_rejected;

    dwt_vert dut (
        .clk                    (clk),
        .reset                  (reset),
        .column_valid           (column_valid),
        .column_y               (column_y),
        .column_c               (column_c),
        .column_line_start      (column_line_start),
        .column_frame_start     (column_frame_start),
        .column_error           (column_error),
        .cfg_enable             (cfg_enable),
        .cfg_line_width         (cfg_line_width),
        .cfg_frame_height       (cfg_frame_height),
        .cfg_line_cycles        (cfg_line_cycles),
        .cfg_latency            (cfg_latency),
        .config_loaded          (config_loaded),
        .frame_blocked          (1'b0),
        .cut_blocked            (1'b0),
        .frame_apply            (frame_apply),
        .step_enable            (step_enable),
        .step_column            (step_column),
        .step_first             (step_first),
        .step_last              (step_last),
        .low_y                  (low_y),
        .high_y                 (high_y),
        .low_c                  (low_c),
        .high_c                 (high_c),
        .pair_index             (pair_index),
        .pair_first             (pair_first),
        .pair_last              (pair_last),
        .pair_abort             (pair_abort),
        .line_pair_start        (line_pair_start),
        .pair_start_index       (pair_start_index),
        .start_abort            (start_abort),
        .start_abort_index      (start_abort_index),
        .event_cut_frame        (event_cut_frame),
        .event_latency_rejected (event_latency_rejected)
    );

    // Active configuration changes at the frame_apply edge, as in regs
    always @(posedge clk) begin
        if (reset) begin
            cfg_enable       <= 1'b0;
            cfg_line_width   <= 12'd3840;
            cfg_frame_height <= 12'd2160;
            cfg_line_cycles  <= 16'd8333;
            cfg_latency      <= 16'd26000;
            config_loaded    <= 1'b0;
        end else begin
            config_loaded <= 1'b1;
            if (frame_apply) begin
                cfg_enable       <= pending_enable;
                cfg_line_width   <= pending_width;
                cfg_frame_height <= pending_height;
                cfg_line_cycles  <= pending_cycles;
                cfg_latency      <= pending_latency;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Random numbers, identical in every simulator
    // -----------------------------------------------------------------------

    int unsigned random_state = 32'h1234_5678;

    function automatic int unsigned random_next();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random_next() % (high - low + 1));
    endfunction

    // -----------------------------------------------------------------------
    // Frame records and the reference
    // -----------------------------------------------------------------------

    int frame_count = 0;
    int frame_width      [MAX_FRAMES];
    int frame_height     [MAX_FRAMES];
    bit frame_encoded    [MAX_FRAMES];
    int frame_pairs      [MAX_FRAMES];     // pairs that must complete
    int frame_abort_pair [MAX_FRAMES];     // pair that must abort, or -1
    int frame_next_pair  [MAX_FRAMES];
    bit frame_abort_seen [MAX_FRAMES];
    int frame_step_cycle [MAX_FRAMES][MAX_PAIRS];  // drive cycle that starts each pair

    logic signed [9:0] sample_y [MAX_HEIGHT][MAX_WIDTH + 4];
    logic signed [9:0] sample_c [MAX_HEIGHT][MAX_WIDTH + 4];

    logic signed [15:0] expect_low_y  [RING][MAX_PAIRS][MAX_WIDTH];
    logic signed [15:0] expect_high_y [RING][MAX_PAIRS][MAX_WIDTH];
    logic signed [15:0] expect_low_c  [RING][MAX_PAIRS][MAX_WIDTH];
    logic signed [15:0] expect_high_c [RING][MAX_PAIRS][MAX_WIDTH];

    int t0_queue    [$];
    int abort_queue [$];
    int cuts_expected     = 0;
    int rejects_expected  = 0;
    int aborts_expected   = 0;
    int cuts_seen         = 0;
    int rejects_seen      = 0;
    int aborts_seen       = 0;
    int steps_seen        = 0;
    int errors            = 0;

    // Direct 5/3 lifting of one column with symmetric extension
    task automatic lift_column(input int height, input int x [MAX_HEIGHT],
                               output int low [MAX_PAIRS], output int high [MAX_PAIRS]);
        int below;
        for (int i = 0; i < height / 2; i++) begin
            below   = (2 * i + 2 < height) ? x[2 * i + 2] : x[height - 2];
            high[i] = x[2 * i + 1] - ((x[2 * i] + below) >>> 1);
        end
        for (int i = 0; i < height / 2; i++) begin
            low[i] = x[2 * i] + ((high[(i == 0) ? 0 : i - 1] + high[i] + 2) >>> 2);
        end
    endtask

    task automatic build_expected(input int frame, input int width, input int height);
        int x_y [MAX_HEIGHT];
        int x_c [MAX_HEIGHT];
        int l_y [MAX_PAIRS];
        int h_y [MAX_PAIRS];
        int l_c [MAX_PAIRS];
        int h_c [MAX_PAIRS];
        for (int c = 0; c < width; c++) begin
            for (int k = 0; k < height; k++) begin
                x_y[k] = int'(sample_y[k][c]);
                x_c[k] = int'(sample_c[k][c]);
            end
            lift_column(height, x_y, l_y, h_y);
            lift_column(height, x_c, l_c, h_c);
            for (int n = 0; n < height / 2; n++) begin
                expect_low_y[frame % RING][n][c]  = 16'(l_y[n]);
                expect_high_y[frame % RING][n][c] = 16'(h_y[n]);
                expect_low_c[frame % RING][n][c]  = 16'(l_c[n]);
                expect_high_c[frame % RING][n][c] = 16'(h_c[n]);
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // Stimulus
    // -----------------------------------------------------------------------

    // Cycle of each driven column, for the flush window
    int drive_cycle = 0;

    task automatic idle(input int cycles);
        repeat (cycles) begin
            @(negedge clk);
            drive_cycle++;
            column_valid       = 1'b0;
            column_line_start  = 1'b0;
            column_frame_start = 1'b0;
            column_error       = 1'b0;
        end
    endtask

    // One word: four columns in consecutive cycles, as the FIFO sends them
    task automatic send_word(input int line, input int word, input bit line_start,
                             input bit frame_start, input bit error);
        for (int k = 0; k < 4; k++) begin
            @(negedge clk);
            drive_cycle++;
            column_valid       = 1'b1;
            column_y           = sample_y[line][4 * word + k];
            column_c           = sample_c[line][4 * word + k];
            column_line_start  = line_start & (k == 0);
            column_frame_start = frame_start & (k == 0);
            column_error       = error & (k == 0);
        end
    endtask

    task automatic send_line(input int line, input int words, input int gap_max,
                             input bit frame_start, input int error_word);
        for (int w = 0; w < words; w++) begin
            if (w != 0 && gap_max != 0) begin
                idle(random_range(0, gap_max));
            end
            send_word(line, w, w == 0, frame_start & (w == 0), w == error_word);
        end
    endtask

    // Cut kinds
    localparam int CUT_NONE  = 0;
    localparam int CUT_LINE  = 1;          // early line start at cut_line
    localparam int CUT_ERROR = 2;          // lost words inside cut_line
    localparam int CUT_FRAME = 3;          // early frame start: caller sends it

    int previous_width   = 0;
    int flush_width      = 0;
    int flush_begin      = -100000;
    int flush_frame      = 0;
    int last_line_cycle  = 0;

    // Sends one frame. It is skipped if it starts before the flush pass of
    // the last complete frame has ended and has another width. The flush
    // runs for W cycles from LINE_CYCLES after the first column of line H-1,
    // or from the cycle before the next frame start if that comes first.
    task automatic send_frame(input int width, input int height, input bit enable,
                              input bit legal, input int cut,
                              input int cut_line, input int cut_words, input int gap_max,
                              input int line_blank_max, input bit extremes, input bit extra);
        int frame;
        int lines;
        bit encoded;
        frame = frame_count;
        frame_count++;

        for (int k = 0; k < height; k++) begin
            for (int c = 0; c < width + 4; c++) begin
                if (extremes) begin
                    sample_y[k][c] = random_next() % 2 ? 10'sd511 : -10'sd512;
                    sample_c[k][c] = random_next() % 2 ? 10'sd511 : -10'sd512;
                end else begin
                    sample_y[k][c] = 10'(random_next());
                    sample_c[k][c] = 10'(random_next());
                end
            end
        end
        build_expected(frame, width, height);

        if (drive_cycle < flush_begin) begin
            flush_begin = drive_cycle;
            frame_step_cycle[flush_frame][frame_height[flush_frame] / 2 - 1] = flush_begin;
        end
        encoded = enable & legal
                & ~((drive_cycle + 1 <= flush_begin + flush_width) && (width != flush_width));
        frame_width[frame]      = width;
        frame_height[frame]     = height;
        frame_encoded[frame]    = encoded;
        frame_next_pair[frame]  = 0;
        frame_abort_seen[frame] = 1'b0;
        frame_abort_pair[frame] = -1;
        frame_pairs[frame]      = height / 2;
        lines                   = height;
        if (cut != CUT_NONE) begin
            frame_pairs[frame] = 0;
            for (int n = 0; 2 * n + 2 < cut_line; n++) begin
                frame_pairs[frame] = n + 1;
            end
            if (cut_line % 2 == 0 && cut_line >= 2) begin
                frame_abort_pair[frame] = cut_line / 2 - 1;
            end
            lines = cut_line + 1;
        end
        if (!encoded) begin
            frame_pairs[frame]      = 0;
            frame_abort_pair[frame] = -1;
        end

        if (encoded) begin
            for (int k = 0; k < lines; k += 2) begin
                t0_queue.push_back(k / 2);
            end
            if (cut != CUT_NONE) begin
                cuts_expected++;
                abort_queue.push_back(frame_pairs[frame]);
                if (frame_abort_pair[frame] >= 0) begin
                    aborts_expected++;
                end
            end
        end
        if (enable & ~legal) begin
            rejects_expected++;
        end

        pending_enable  = enable;
        pending_width   = 12'(width);
        pending_height  = 12'(height);
        pending_cycles  = 16'(width + 600);
        pending_latency = legal ? 16'(3 * (width + 600) + 64) : 16'(3 * (width + 600) + 63);

        for (int k = 0; k < height; k++) begin
            if (k != 0 && line_blank_max != 0) begin
                idle(random_range(0, line_blank_max));
            end
            last_line_cycle = drive_cycle + 1;
            if (k >= 2 && k % 2 == 0) begin
                frame_step_cycle[frame][k / 2 - 1] = last_line_cycle;
            end
            if (cut != CUT_NONE && k == cut_line) begin
                if (cut == CUT_ERROR) begin
                    send_line(k, width / 4, gap_max, k == 0, cut_words);
                end else begin
                    send_line(k, cut_words, gap_max, k == 0, -1);
                    if (cut == CUT_FRAME) begin
                        previous_width = width;
                        return;
                    end
                end
            end else begin
                send_line(k, width / 4, gap_max, k == 0, -1);
                // A word beyond the line is dropped
                if (extra && k == 1) begin
                    send_word(k, width / 4, 1'b0, 1'b0, 1'b0);
                end
            end
        end
        if (encoded && cut == CUT_NONE) begin
            flush_width = width;
            flush_begin = last_line_cycle + int'(pending_cycles);
            flush_frame = frame;
            frame_step_cycle[frame][height / 2 - 1] = flush_begin;
        end
        // A line beyond the frame is dropped. After a cut in the last line
        // it is the early line start.
        if (extra || (cut == CUT_LINE && cut_line == height - 1)) begin
            send_line(0, width / 4, gap_max, 1'b0, -1);
        end
        previous_width = width;
    endtask

    // -----------------------------------------------------------------------
    // Checker
    // -----------------------------------------------------------------------

    int  check_frame   = 0;
    int  current_frame = 0;
    bit  pair_open     = 1'b0;
    int  pair_number   = 0;
    int  column_seen   = 0;
    int  drains_seen   = 0;
    int  check_cycle   = 0;
    int  step_delay    = -1;

    function automatic bit frame_waiting(int frame);
        return frame_encoded[frame]
            && (frame_next_pair[frame] < frame_pairs[frame]
                || (frame_abort_pair[frame] >= 0 && !frame_abort_seen[frame]));
    endfunction

    task automatic fail(input string message);
        errors++;
        if (errors < 20) begin
            $display("ERROR at %0t: %s", $time, message);
        end
    endtask

    always @(negedge clk) begin
        check_cycle++;
        if (!reset) begin
            // Only one write may wait for the line memories
            if (dut.pending_write & dut.read_request & dut.write_request) begin
                fail("two writes waiting");
            end

            if (line_pair_start) begin
                if (t0_queue.size() == 0) begin
                    fail("unexpected line_pair_start");
                end else begin
                    if (int'(pair_start_index) != t0_queue[0]) begin
                        fail($sformatf("pair_start_index %0d, expected %0d",
                                       pair_start_index, t0_queue[0]));
                    end
                    void'(t0_queue.pop_front());
                end
            end

            if (start_abort) begin
                if (!event_cut_frame) begin
                    fail("start_abort without event_cut_frame");
                end
                if (abort_queue.size() == 0) begin
                    fail("unexpected start_abort");
                end else begin
                    if (int'(start_abort_index) != abort_queue[0]) begin
                        fail($sformatf("start_abort_index %0d, expected %0d",
                                       start_abort_index, abort_queue[0]));
                    end
                    void'(abort_queue.pop_front());
                end
            end
            if (event_cut_frame) begin
                cuts_seen++;
            end
            if (event_latency_rejected) begin
                rejects_seen++;
            end

            if (pair_abort) begin
                aborts_seen++;
                if (!pair_open) begin
                    fail("pair_abort with no pair open");
                end else if (frame_abort_pair[current_frame] != pair_number) begin
                    fail($sformatf("pair %0d of frame %0d aborted", pair_number, current_frame));
                end else begin
                    frame_abort_seen[current_frame] = 1'b1;
                end
                pair_open = 1'b0;
            end

            // Drain steps and flush columns come one a cycle
            if (pair_open && !step_enable) begin
                if (column_seen == frame_width[current_frame]) begin
                    fail("gap in the drain steps");
                end else if (pair_number == frame_height[current_frame] / 2 - 1) begin
                    fail("gap in the flush pass");
                end
            end

            if (step_enable) begin
                steps_seen++;
                if (step_first) begin
                    if (pair_open) begin
                        fail("step_first while a pair is open");
                    end
                    while (check_frame < frame_count && !frame_waiting(check_frame)) begin
                        check_frame++;
                    end
                    if (check_frame >= frame_count) begin
                        fail("pair from no expected frame");
                    end
                    current_frame = check_frame;
                    pair_number   = frame_next_pair[current_frame];
                    pair_open     = 1'b1;
                    column_seen   = 0;
                    drains_seen   = 0;
                    if (int'(pair_index) != pair_number) begin
                        fail($sformatf("pair_index %0d, expected %0d of frame %0d",
                                       pair_index, pair_number, current_frame));
                    end
                    if (pair_first != (pair_number == 0)) begin
                        fail("pair_first wrong");
                    end
                    if (pair_last != (pair_number == frame_height[current_frame] / 2 - 1)) begin
                        fail("pair_last wrong");
                    end
                    // Every pair, the flush pass included, leaves a fixed
                    // delay after the line start or flush start that it
                    // follows.
                    if (step_delay < 0) begin
                        step_delay = check_cycle - frame_step_cycle[current_frame][pair_number];
                    end else if (check_cycle - frame_step_cycle[current_frame][pair_number] != step_delay) begin
                        fail($sformatf("frame %0d pair %0d starts %0d cycles after its line or flush start, not %0d",
                                       current_frame, pair_number,
                                       check_cycle - frame_step_cycle[current_frame][pair_number], step_delay));
                    end
                end else if (!pair_open) begin
                    fail("step outside a pair");
                end

                if (pair_open && step_column) begin
                    if (column_seen >= frame_width[current_frame]) begin
                        fail("too many columns");
                    end else if ($signed(low_y)  != expect_low_y[current_frame % RING][pair_number][column_seen]
                              || $signed(high_y) != expect_high_y[current_frame % RING][pair_number][column_seen]
                              || $signed(low_c)  != expect_low_c[current_frame % RING][pair_number][column_seen]
                              || $signed(high_c) != expect_high_c[current_frame % RING][pair_number][column_seen]) begin
                        fail($sformatf("frame %0d pair %0d column %0d: got %0d %0d %0d %0d, expected %0d %0d %0d %0d",
                                       current_frame, pair_number, column_seen,
                                       $signed(low_y), $signed(high_y), $signed(low_c), $signed(high_c),
                                       expect_low_y[current_frame % RING][pair_number][column_seen],
                                       expect_high_y[current_frame % RING][pair_number][column_seen],
                                       expect_low_c[current_frame % RING][pair_number][column_seen],
                                       expect_high_c[current_frame % RING][pair_number][column_seen]));
                    end
                    if (step_last) begin
                        fail("step_last on a column");
                    end
                    column_seen++;
                end else if (pair_open) begin
                    if (column_seen != frame_width[current_frame]) begin
                        fail($sformatf("drain step after %0d columns", column_seen));
                    end
                    drains_seen++;
                    if (step_last != (drains_seen == 8)) begin
                        fail("step_last not on the eighth drain step");
                    end
                    if (step_last) begin
                        frame_next_pair[current_frame]++;
                        pair_open = 1'b0;
                    end
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Test sequence
    // -----------------------------------------------------------------------

    task automatic random_frames(input int count);
        int width;
        int height;
        int cut;
        int cut_line;
        bit back_to_back;
        for (int i = 0; i < count; i++) begin
            width        = 64 * random_range(1, 5);
            height       = 2 * random_range(4, MAX_HEIGHT / 2);
            back_to_back = random_range(0, 2) == 0;
            cut          = (random_range(0, 3) == 0) ? random_range(1, 2) : CUT_NONE;
            cut_line     = random_range(0, height - 1);
            if (!back_to_back) begin
                idle(random_range(0, 2 * previous_width + 40));
            end
            if (back_to_back && random_range(0, 1) == 0) begin
                width = previous_width;
            end
            send_frame(width, height, 1'b1, 1'b1, cut, cut_line,
                       random_range(3, width / 4 - 1), random_range(0, 3),
                       random_range(0, 6), random_range(0, 5) == 0, random_range(0, 3) == 0);
        end
    endtask

    int seed = 1;

    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
            random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
        end
        repeat (8) @(negedge clk);
        reset = 1'b0;
        idle(20);

        // Partial last words of four, three, two and one columns and none
        send_frame(64, 8, 1, 1, CUT_NONE, 0, 0, 2, 4, 0, 1);
        idle(100);
        send_frame(128, 8, 1, 1, CUT_NONE, 0, 0, 1, 2, 0, 0);
        // Back to back at full rate: the flush overlaps line 0
        send_frame(128, 12, 1, 1, CUT_NONE, 0, 0, 0, 0, 1, 0);
        send_frame(128, 8, 1, 1, CUT_NONE, 0, 0, 0, 0, 0, 0);
        // A narrower frame during the flush is skipped
        send_frame(64, 8, 1, 1, CUT_NONE, 0, 0, 0, 0, 0, 0);
        idle(200);
        send_frame(192, 8, 1, 1, CUT_NONE, 0, 0, 3, 5, 0, 0);
        idle(300);
        send_frame(256, 10, 1, 1, CUT_NONE, 0, 0, 0, 1, 0, 0);
        idle(300);
        send_frame(320, 8, 1, 1, CUT_NONE, 0, 0, 2, 3, 1, 0);
        idle(400);

        // Cuts: early line start on an even line, on the last line, lost
        // words, and an early frame start that begins the next frame
        send_frame(256, 8, 1, 1, CUT_LINE, 4, 5, 1, 2, 0, 0);
        idle(300);
        send_frame(256, 8, 1, 1, CUT_LINE, 7, 9, 1, 2, 0, 0);
        idle(300);
        send_frame(192, 10, 1, 1, CUT_ERROR, 6, 7, 0, 2, 0, 0);
        idle(300);
        send_frame(256, 8, 1, 1, CUT_FRAME, 3, 6, 1, 2, 0, 0);
        send_frame(256, 8, 1, 1, CUT_NONE, 0, 0, 1, 2, 0, 0);
        idle(300);

        // Skipped frames: LATENCY one below its floor, and ENABLE 0
        send_frame(256, 8, 1, 0, CUT_NONE, 0, 0, 1, 1, 0, 0);
        idle(300);
        send_frame(256, 8, 0, 1, CUT_NONE, 0, 0, 1, 1, 0, 0);
        idle(300);

        // Full width: every word of all three macros, back to back, then a
        // frame cut in line 0 while the flush is still running
        send_frame(3840, 8, 1, 1, CUT_NONE, 0, 0, 0, 0, 0, 0);
        send_frame(3840, 8, 1, 1, CUT_NONE, 0, 0, 0, 0, 1, 0);
        send_frame(3840, 8, 1, 1, CUT_LINE, 0, 20, 0, 0, 0, 0);
        send_frame(3840, 8, 1, 1, CUT_NONE, 0, 0, 0, 0, 0, 0);
        idle(4000);

        random_frames(24);
        idle(4000);

        if (check_frame < frame_count) begin
            while (check_frame < frame_count && !frame_waiting(check_frame)) begin
                check_frame++;
            end
        end
        for (int f = 0; f < frame_count; f++) begin
            if (frame_waiting(f)) begin
                fail($sformatf("frame %0d: %0d of %0d pairs seen", f,
                               frame_next_pair[f], frame_pairs[f]));
            end
        end
        if (t0_queue.size() != 0) begin
            fail($sformatf("%0d line_pair_start pulses missing", t0_queue.size()));
        end
        if (abort_queue.size() != 0) begin
            fail($sformatf("%0d start_abort pulses missing", abort_queue.size()));
        end
        if (cuts_seen != cuts_expected || aborts_seen != aborts_expected
            || rejects_seen != rejects_expected) begin
            fail($sformatf("events: cut %0d/%0d, pair_abort %0d/%0d, rejected %0d/%0d",
                           cuts_seen, cuts_expected, aborts_seen, aborts_expected,
                           rejects_seen, rejects_expected));
        end

        $display("dwt_vert_tb: %0d frames, %0d steps, %0d cuts, %0d errors",
                 frame_count, steps_seen, cuts_seen, errors);
        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed");
            $error("dwt_vert_tb failed");
        end
        $finish;
    end

    initial begin
        #5ms;
        $display("0 passed, 1 failed");
        $error("dwt_vert_tb: watchdog");
        $finish;
    end

endmodule
