// ============================================================================
// dwt_horz_tb.v    Unit testbench of dwt_horz and group_order
// ============================================================================

`timescale 1ns/1ps

module dwt_horz_tb;

    localparam PAIR_MAX   = 1024;
    localparam COLUMN_MAX = 1 << 18;
    localparam GROUP_MAX  = 1 << 18;

    // ------------------------------------------------------------------------
    // Clock, reset and options
    // ------------------------------------------------------------------------
    reg clk = 1'b0;
    reg reset = 1'b1;

    always #0.4444 clk = !clk;

    reg [8*512-1:0] prefix;
    reg [8*600-1:0] file_name;
    integer         seed;
    integer         gap_percent;
    integer         ready_percent;
    integer         ready_every;
    integer         ready_phase = 0;
    integer         abort_pair;
    integer         restart;
    integer         pair_count;

    reg [95:0] pair_table   [0:PAIR_MAX-1];
    reg [63:0] column_table [0:COLUMN_MAX-1];
    reg [95:0] group_table  [0:GROUP_MAX-1];

    // ------------------------------------------------------------------------
    // Devices
    // ------------------------------------------------------------------------
    reg  [11:0] line_width     = 12'd64;
    reg         step_enable    = 1'b0;
    reg         step_column    = 1'b0;
    reg         step_first     = 1'b0;
    reg         step_last      = 1'b0;
    reg  [15:0] low_y          = 16'd0;
    reg  [15:0] high_y         = 16'd0;
    reg  [15:0] low_c          = 16'd0;
    reg  [15:0] high_c         = 16'd0;
    reg  [10:0] pair_index     = 11'd0;
    reg         pair_first     = 1'b0;
    reg         pair_last      = 1'b0;
    reg         pair_abort     = 1'b0;

    wire        group_valid;
    wire [4:0]  group_band;
    wire [8:0]  group_index;
    wire [63:0] group_data;
    wire        group_first;
    wire        group_last;
    wire [10:0] group_pair;
    wire        group_pair_first;
    wire        group_pair_last;
    wire        group_abort;

    dwt_horz dut (
        .clk              (clk),
        .reset            (reset),
        .scan_enable      (1'b0),
        .pair_blocks      (line_width[11:6]),
        .step_enable      (step_enable),
        .step_column      (step_column),
        .step_first       (step_first),
        .step_last        (step_last),
        .low_y            (low_y),
        .high_y           (high_y),
        .low_c            (low_c),
        .high_c           (high_c),
        .pair_index       (pair_index),
        .pair_first       (pair_first),
        .pair_last        (pair_last),
        .pair_abort       (pair_abort),
        .group_valid      (group_valid),
        .group_band       (group_band),
        .group_index      (group_index),
        .group_data       (group_data),
        .group_first      (group_first),
        .group_last       (group_last),
        .group_pair       (group_pair),
        .group_pair_first (group_pair_first),
        .group_pair_last  (group_pair_last),
        .group_abort      (group_abort)
    );

    reg        order_start = 1'b0;
    reg        order_ready = 1'b0;
    wire       order_valid;
    wire [4:0] order_band;
    wire [8:0] order_index;
    wire       order_last;

    group_order u_order (
        .clk    (clk),
        .reset  (reset),
        .width  (line_width),
        .start  (order_start),
        .ready  (order_ready),
        .valid  (order_valid),
        .band   (order_band),
        .index  (order_index),
        .last   (order_last)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    integer errors         = 0;
    integer checked        = 0;
    integer order_checked  = 0;
    integer aborts_seen    = 0;
    integer order_bubbles  = 0;
    integer drain_cycles   = 0;
    integer drain_most     = 0;
    integer current_pair   = 0;
    integer pair_groups    = 0;
    integer pair_base      = 0;
    integer horz_position  = 0;
    integer order_position = 0;
    reg     horz_done      = 1'b0;
    reg     order_done     = 1'b0;
    reg     order_started  = 1'b0;
    reg     aborted        = 1'b0;

    task report;
        input [8*24-1:0] what;
        input integer    position;
        input [95:0]     expected;
        input [95:0]     seen;
        begin
            errors = errors + 1;
            if (errors <= 10) begin
                $display("ERROR %0s pair %0d group %0d: expected %h, seen %h",
                         what, current_pair, position, expected, seen);
            end
        end
    endtask

    reg [95:0] expected_group;
    reg [95:0] seen_group;
    reg [95:0] order_expected;
    reg [95:0] order_seen;

    // Cycles from the last drain step at the inputs to the last group
    always @(posedge clk) begin
        if (step_enable && step_last) begin
            drain_cycles <= 1;
        end else begin
            drain_cycles <= drain_cycles + 1;
        end
    end

    always @(posedge clk) begin
        if (!reset) begin
            if (group_abort) begin
                aborts_seen <= aborts_seen + 1;
                if (!aborted || group_valid) begin
                    report("abort", horz_position, 96'd0, 96'd1);
                end
                horz_done <= 1'b1;
            end

            if (group_valid) begin
                expected_group = group_table[pair_base + horz_position];
                seen_group = {3'd0, group_band, 7'd0, group_index, 6'd0, group_last, group_first, group_data};
                if (horz_done || horz_position >= pair_groups) begin
                    report("extra group", horz_position, 96'd0, seen_group);
                end else if (seen_group != expected_group) begin
                    report("group", horz_position, expected_group, seen_group);
                end
                if (group_pair != current_pair[10:0] || group_pair_first != (current_pair == 0)
                    || group_pair_last != (current_pair == pair_count - 1)) begin
                    report("pair", horz_position, 96'd0, {85'd0, group_pair});
                end
                checked <= checked + 1;
                horz_position <= horz_position + 1;
                if (group_last) begin
                    horz_done <= 1'b1;
                    if (drain_cycles > drain_most) begin
                        drain_most <= drain_cycles;
                    end
                end
            end

            if (order_started && order_ready && !order_valid && !order_done) begin
                order_bubbles <= order_bubbles + 1;
            end

            if (order_valid && order_ready) begin
                order_started = 1'b1;
                order_expected = group_table[pair_base + order_position];
                order_expected = {order_expected[95:64], 64'd0};
                order_expected[64] = 1'b0;
                order_seen = {3'd0, order_band, 7'd0, order_index, 6'd0, order_last, 1'b0, 64'd0};
                if (order_done || order_position >= pair_groups) begin
                    report("extra order", order_position, 96'd0, order_seen);
                end else if (order_seen != order_expected) begin
                    report("order", order_position, order_expected, order_seen);
                end
                order_checked <= order_checked + 1;
                order_position <= order_position + 1;
                if (order_last) begin
                    order_done <= 1'b1;
                end
            end

            // A start, also in mid-sequence, begins the precinct again
            if (order_start) begin
                order_position <= 0;
                order_done     <= 1'b0;
                order_started  = 1'b0;
            end
        end
    end

    // Random ready, or ready once every N cycles as the coder takes groups
    always @(posedge clk) begin
        ready_phase <= (ready_phase + 1 >= ready_every) ? 0 : ready_phase + 1;
        if (ready_every > 0) begin
            order_ready <= (ready_phase == 0);
        end else begin
            order_ready <= ($urandom % 100) < ready_percent;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    integer pair;
    integer step;
    integer width;
    integer column_base;
    integer abort_step;
    integer total_groups;
    reg     abort_now;

    task idle_cycles;
        input integer count;
        integer n;
        begin
            for (n = 0; n < count; n = n + 1) begin
                @(posedge clk);
                step_enable <= 1'b0;
                step_column <= 1'b0;
                step_first  <= 1'b0;
                step_last   <= 1'b0;
                pair_abort  <= 1'b0;
                order_start <= 1'b0;
                {low_y, high_y, low_c, high_c} <= {$urandom, $urandom};
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", prefix)) begin
            $display("BENCH FAIL: no +vectors");
            $finish;
        end
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
        if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 50;
        if (!$value$plusargs("ready_every=%d", ready_every)) ready_every = 0;
        if (!$value$plusargs("abort=%d", abort_pair)) abort_pair = -1;
        if (!$value$plusargs("restart=%d", restart)) restart = 0;
        seed = $urandom(seed);

        // Rows past the end of the file must read as zero
        for (pair = 0; pair < PAIR_MAX; pair = pair + 1) begin
            pair_table[pair] = 96'd0;
        end
        $sformat(file_name, "%0s.pairs.hex", prefix);
        $readmemh(file_name, pair_table);
        $sformat(file_name, "%0s.columns.hex", prefix);
        $readmemh(file_name, column_table);
        $sformat(file_name, "%0s.groups.hex", prefix);
        $readmemh(file_name, group_table);

        pair_count = 0;
        while (pair_count < PAIR_MAX && pair_table[pair_count][95:80] != 16'd0) begin
            pair_count = pair_count + 1;
        end

        total_groups = 0;
        repeat (8) @(posedge clk);
        reset <= 1'b0;
        idle_cycles(4);

        for (pair = 0; pair < pair_count; pair = pair + 1) begin
            width       = {16'd0, pair_table[pair][95:80]};
            column_base = pair_table[pair][63:32];
            abort_step  = (pair == abort_pair) ? ($urandom % (width + 8)) : -1;

            @(posedge clk);
            line_width     <= width[11:0];
            current_pair   <= pair;
            pair_groups    <= {16'd0, pair_table[pair][79:64]};
            pair_base      <= pair_table[pair][31:0];
            horz_position  <= 0;
            horz_done      <= 1'b0;
            aborted        <= 1'b0;
            idle_cycles(2);

            // group_order runs alongside, as the coder of an earlier precinct would
            @(posedge clk);
            order_start <= 1'b1;

            for (step = 0; step < width + 8; step = step + 1) begin
                while (($urandom % 100) < gap_percent) begin
                    idle_cycles(1);
                end
                abort_now = (step == abort_step);
                @(posedge clk);
                order_start <= (restart != 0) && (step == width / 2);
                step_enable <= abort_now ? $urandom % 2 == 1 : 1'b1;
                step_column <= (step < width);
                step_first  <= (step == 0);
                step_last   <= (step == width + 7);
                pair_abort  <= abort_now;
                pair_index  <= pair[10:0];
                pair_first  <= (pair == 0);
                pair_last   <= (pair == pair_count - 1);
                if (step < width) begin
                    {low_y, high_y, low_c, high_c} <= column_table[column_base + step];
                end else begin
                    {low_y, high_y, low_c, high_c} <= {$urandom, $urandom};
                end
                if (abort_now) begin
                    aborted <= 1'b1;
                    step = width + 8;
                end
            end
            idle_cycles(1);

            while (!(horz_done && order_done)) begin
                idle_cycles(1);
            end
            idle_cycles($urandom % 8);
            if (!aborted) begin
                total_groups = total_groups + {16'd0, pair_table[pair][79:64]};
            end
        end

        idle_cycles(16);
        $display("dwt_horz: %0d pairs, %0d groups checked, %0d aborts, last group at most %0d cycles after the last step",
                 pair_count, checked, aborts_seen, drain_most);
        $display("group_order: %0d entries checked, %0d cycles ready without an entry", order_checked, order_bubbles);
        if (checked < total_groups || (abort_pair >= 0 && abort_pair < pair_count && aborts_seen != 1)) begin
            errors = errors + 1;
            $display("ERROR: %0d groups expected", total_groups);
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------
    initial begin
        #20000000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
