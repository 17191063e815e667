// ============================================================================
// coder_tb.sv    Self-checking unit testbench of the coder
// ============================================================================

`timescale 1ns/1ps

module coder_tb;

    localparam WORDS_MAX   = 16384;
    localparam BEATS_MAX   = 8192;
    localparam GROUPS_MAX  = 16384;
    localparam RECORDS_MAX = 16;
    localparam CREDIT      = 128;
    localparam TIMEOUT     = 400000;

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------
    reg [31:0]  config_word  [0:15];
    reg [671:0] record       [0:RECORDS_MAX-1];
    reg [127:0] word_expect  [0:WORDS_MAX-1];
    reg [127:0] recon_beat   [0:BEATS_MAX-1];
    reg [127:0] rebuilt      [0:BEATS_MAX-1];
    reg [127:0] rebuilt_late [0:BEATS_MAX-1];
    reg [63:0]  count_expect [0:255];
    reg [63:0]  group_value  [0:GROUPS_MAX-1];

    string folder;
    integer precincts, period, recon_wait, fs_base, stray_start, groups, count_words;
    integer stalls;
    integer seed;

    function automatic [10:0]  r_pair       (input integer p); r_pair       = record[p][10:0];    endfunction
    function automatic         r_first      (input integer p); r_first      = record[p][11];      endfunction
    function automatic         r_last       (input integer p); r_last       = record[p][12];      endfunction
    function automatic [11:0]  r_base       (input integer p); r_base       = record[p][24:13];   endfunction
    function automatic [11:0]  r_groups     (input integer p); r_groups     = record[p][36:25];   endfunction
    function automatic [23:0]  r_mode       (input integer p); r_mode       = record[p][60:37];   endfunction
    function automatic [239:0] r_zero_start (input integer p); r_zero_start = record[p][300:61];  endfunction
    function automatic [191:0] r_params     (input integer p); r_params     = record[p][492:301]; endfunction
    function automatic [3:0]   r_candidate  (input integer p); r_candidate  = record[p][496:493]; endfunction
    function automatic         r_choice_ok  (input integer p); r_choice_ok  = record[p][497];     endfunction
    function automatic         r_predict    (input integer p); r_predict    = record[p][498];     endfunction
    function automatic         r_late_start (input integer p); r_late_start = record[p][499];     endfunction
    function automatic [11:0]  r_late_beat  (input integer p); r_late_beat  = record[p][511:500]; endfunction
    function automatic         r_late_flag  (input integer p); r_late_flag  = record[p][512];     endfunction
    function automatic [31:0]  r_word_first (input integer p); r_word_first = record[p][544:513]; endfunction
    function automatic [31:0]  r_word_count (input integer p); r_word_count = record[p][576:545]; endfunction
    function automatic [31:0]  r_beat_first (input integer p); r_beat_first = record[p][608:577]; endfunction
    function automatic [15:0]  r_hold       (input integer p); r_hold       = record[p][624:609]; endfunction
    function automatic [31:0]  r_group_first(input integer p); r_group_first = record[p][656:625]; endfunction

    function automatic integer beats_of (input integer p);
        beats_of = (r_groups(p) + 1) / 2;
    endfunction

    // ------------------------------------------------------------------------
    // Clock, reset and checks
    // ------------------------------------------------------------------------
    reg clk = 1'b0;
    reg reset = 1'b1;
    integer cycle = 0;
    integer failures = 0;
    real period_ns = 0.8888;

    always #(period_ns / 2.0) clk = !clk;

    always @(posedge clk)
        cycle <= cycle + 1;

    integer word_precinct = -1;
    integer word_count = 0;
    integer done_count = 0;
    integer total_positions = 0;
    integer total_cycles = 0;
    integer fallbacks = 0;
    integer late_starts = 0;
    integer late_recons = 0;
    integer dropped = 0;
    integer frames_coded = 0;
    integer expected;

    task automatic fail (input string text);
        failures = failures + 1;
        if (failures <= 20)
            $display("FAIL at cycle %0d: %s", cycle, text);
    endtask

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------
    reg          descriptor_valid = 1'b0;
    reg  [10:0]  descriptor_pair;
    reg          descriptor_first;
    reg          descriptor_last;
    reg  [11:0]  descriptor_base;
    reg  [11:0]  descriptor_groups;
    reg  [23:0]  descriptor_mode;
    reg  [239:0] descriptor_zero_start;
    reg          choice_valid = 1'b0;
    reg  [10:0]  choice_pair = 11'd0;
    reg  [3:0]   choice_candidate = 4'd0;
    reg  [191:0] band_params_even = 192'd0;
    reg  [191:0] band_params_odd = 192'd0;
    reg          start_pulse = 1'b0;
    reg  [10:0]  start_pair = 11'd0;
    reg          pred_en = 1'b0;

    wire         read_request;
    wire [9:0]   read_address;
    reg          read_ready = 1'b0;
    reg          read_valid = 1'b0;
    reg  [255:0] read_data;

    wire         count_read_request;
    wire [7:0]   count_read_address;
    reg          count_read_valid = 1'b0;
    reg  [63:0]  count_read_data;
    wire         count_write_request;
    wire [7:0]   count_write_address;
    wire [63:0]  count_write_data;
    reg          count_write_done = 1'b0;

    reg          recon_valid = 1'b0;
    reg  [127:0] recon_data;
    wire         recon_ready;
    wire         recon_free;
    wire         recon_fetch;
    wire [10:0]  recon_fetch_pair;

    wire         word_valid;
    wire [127:0] word_data;
    wire         word_first;
    wire         coder_done;
    wire [10:0]  coder_done_pair;
    wire [16:0]  coder_bytes;

    wire         write_burst;
    wire [31:0]  write_burst_address;
    wire         writeback_valid;
    wire [127:0] writeback_data;
    wire         writeback_keep;
    reg          writeback_ready = 1'b0;
    wire         frame_coded;

    wire         event_fallback;
    wire         event_late_recon;
    wire [4:0]   error_band_index;
    wire         event_wb_dropped;
    wire         event_late_start;
    wire         statistics_pulse;
    wire [13:0]  precinct_positions;
    wire [13:0]  precinct_cycles;

    coder dut (
        .clk                   (clk),
        .reset                 (reset),
        .scan_enable           (1'b0),
        .descriptor_valid      (descriptor_valid),
        .descriptor_pair       (descriptor_pair),
        .descriptor_first      (descriptor_first),
        .descriptor_last       (descriptor_last),
        .descriptor_base       (descriptor_base),
        .descriptor_groups     (descriptor_groups),
        .descriptor_mode       (descriptor_mode),
        .descriptor_zero_start (descriptor_zero_start),
        .choice_valid          (choice_valid),
        .choice_pair           (choice_pair),
        .choice_candidate      (choice_candidate),
        .band_params_even      (band_params_even),
        .band_params_odd       (band_params_odd),
        .start_pulse           (start_pulse),
        .start_pair            (start_pair),
        .read_request          (read_request),
        .read_address          (read_address),
        .read_ready            (read_ready),
        .read_valid            (read_valid),
        .read_data             (read_data),
        .count_read_request    (count_read_request),
        .count_read_address    (count_read_address),
        .count_read_valid      (count_read_valid),
        .count_read_data       (count_read_data),
        .count_write_request   (count_write_request),
        .count_write_address   (count_write_address),
        .count_write_data      (count_write_data),
        .count_write_done      (count_write_done),
        .cfg_recon_wait        (recon_wait[11:0]),
        // The schedule margin saturates, so RECON_WAIT alone ends a wait here
        .cfg_line_width        (12'd64),
        .cfg_line_cycles       (16'hFFFF),
        .cfg_latency           (16'd0),
        .cfg_pred_en           (pred_en),
        .cfg_fs_base           (fs_base[16:0]),
        .recon_valid           (recon_valid),
        .recon_data            (recon_data),
        .recon_error           (1'b0),
        .recon_ready           (recon_ready),
        .recon_free            (recon_free),
        .recon_fetch           (recon_fetch),
        .recon_fetch_pair      (recon_fetch_pair),
        .word_valid            (word_valid),
        .word_data             (word_data),
        .word_first            (word_first),
        .coder_done            (coder_done),
        .coder_done_pair       (coder_done_pair),
        .coder_bytes           (coder_bytes),
        .write_burst           (write_burst),
        .write_burst_address   (write_burst_address),
        .writeback_valid       (writeback_valid),
        .writeback_data        (writeback_data),
        .writeback_keep        (writeback_keep),
        .writeback_ready       (writeback_ready),
        .frame_coded           (frame_coded),
        .event_fallback        (event_fallback),
        .event_late_recon      (event_late_recon),
        .error_band_index      (error_band_index),
        .event_wb_dropped      (event_wb_dropped),
        .event_late_start      (event_late_start),
        .statistics_pulse      (statistics_pulse),
        .precinct_positions    (precinct_positions),
        .precinct_cycles       (precinct_cycles)
    );

    // ------------------------------------------------------------------------
    // Stimulus: descriptors, choices and starts
    // ------------------------------------------------------------------------
    integer start_time [0:RECORDS_MAX-1];
    integer p;

    // Stimulus changes on the falling edge, clear of the sampling edge and
    // inside the low phase in which the clock gates take their enables.
    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            $display("BENCH FAIL: no +vectors=FOLDER from coder_vectors.py");
            $finish;
        end
        if (!$value$plusargs("stalls=%d", stalls))
            stalls = 0;
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        $readmemh({folder, "/config.hex"}, config_word);
        $readmemh({folder, "/records.hex"}, record);
        $readmemh({folder, "/words.hex"}, word_expect);
        $readmemh({folder, "/recon.hex"}, recon_beat);
        $readmemh({folder, "/rebuilt.hex"}, rebuilt);
        $readmemh({folder, "/rebuilt_late.hex"}, rebuilt_late);
        $readmemh({folder, "/counts.hex"}, count_expect);
        $readmemh({folder, "/groups.hex"}, group_value);
        precincts   = config_word[0];
        period      = config_word[2];
        recon_wait  = config_word[3];
        fs_base     = config_word[4];
        stray_start = config_word[5];
        groups      = config_word[7];
        count_words = config_word[10];

        for (p = 0; p < precincts; p = p + 1)
            start_time[p] = period + p * period - (r_late_start(p) ? period / 2 : 0);

        repeat (8) @(negedge clk);
        reset <= 1'b0;

        for (p = 0; p < precincts; p = p + 1) begin
            // Descriptor, with the band table in the precinct's parity slot
            wait (cycle >= start_time[p] - period / 2);
            @(negedge clk);
            descriptor_valid      <= 1'b1;
            pred_en               <= r_predict(p);
            descriptor_pair       <= r_pair(p);
            descriptor_first      <= r_first(p);
            descriptor_last       <= r_last(p);
            descriptor_base       <= r_base(p);
            descriptor_groups     <= r_groups(p);
            descriptor_mode       <= r_mode(p);
            descriptor_zero_start <= r_zero_start(p);
            if (r_pair(p) % 2 == 1)
                band_params_odd <= r_params(p);
            else
                band_params_even <= r_params(p);
            @(negedge clk);
            descriptor_valid <= 1'b0;

            // The slot is reused two precincts on: the coder must have kept it
            repeat (3) @(negedge clk);
            if (r_pair(p) % 2 == 1)
                band_params_odd <= {6{$urandom}};
            else
                band_params_even <= {6{$urandom}};

            // Choice, or a stale one that forces the fallback
            wait (cycle >= start_time[p] - 20);
            @(negedge clk);
            choice_valid     <= 1'b1;
            choice_pair      <= r_choice_ok(p) ? r_pair(p) : r_pair(p) + 11'd1;
            choice_candidate <= r_choice_ok(p) ? r_candidate(p) : 4'd3;

            wait (cycle >= start_time[p]);
            @(negedge clk);
            start_pulse <= 1'b1;
            start_pair  <= r_pair(p);
            @(negedge clk);
            start_pulse <= 1'b0;

            // A start whose precinct was dropped must be ignored
            if (stray_start && p == 1) begin
                repeat (period / 3) @(negedge clk);
                start_pulse <= 1'b1;
                start_pair  <= 11'h7FF;
                @(negedge clk);
                start_pulse <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Precinct buffer
    // ------------------------------------------------------------------------
    // Words are built at each request from the precinct being read, so that
    // precincts may share words and the circular buffer as they do in pbuf.
    // Positions of other precincts read as noise.
    reg [255:0] pending_word [0:15];
    integer     pending_time [0:15];
    integer     pending_head = 0;
    integer     pending_tail = 0;
    integer     last_return  = 0;
    integer     read_precinct = 0;
    integer     read_word = 0;
    integer     latency;
    integer     slot_group;
    integer     relative;
    reg [255:0] built;

    function automatic integer words_of (input integer p);
        words_of = (r_base(p) % 4 + r_groups(p) + 3) / 4;
    endfunction

    always @(posedge clk) begin
        read_valid <= 1'b0;
        if (read_request && read_ready && !reset) begin
            while (read_precinct < precincts && read_word == words_of(read_precinct)) begin
                read_precinct = read_precinct + 1;
                read_word = 0;
            end
            if (read_precinct >= precincts)
                fail("precinct buffer read past the last precinct");
            else if (read_address != ((r_base(read_precinct) / 4 + read_word) % 1024))
                fail($sformatf("precinct buffer read of word %0d, expected %0d", read_address,
                               (r_base(read_precinct) / 4 + read_word) % 1024));
            for (slot_group = 0; slot_group < 4; slot_group = slot_group + 1) begin
                relative = (4 * read_address + slot_group - r_base(read_precinct) + 4096) % 4096;
                built[64*slot_group +: 64] = (relative < r_groups(read_precinct))
                                           ? group_value[r_group_first(read_precinct) + relative]
                                           : {$urandom, $urandom};
            end
            read_word = read_word + 1;
            latency = stalls ? 1 + $urandom % 4 : 1;
            if (cycle + latency <= last_return)
                latency = last_return - cycle + 1;
            if (latency > 4)
                latency = 4;
            pending_word[pending_tail % 16] <= built;
            pending_time[pending_tail % 16] <= cycle + latency - 1;
            last_return                     <= cycle + latency;
            pending_tail                    <= pending_tail + 1;
        end
        if (pending_head != pending_tail && pending_time[pending_head % 16] <= cycle) begin
            read_valid   <= 1'b1;
            read_data    <= pending_word[pending_head % 16];
            pending_head <= pending_head + 1;
        end
        read_ready <= stalls ? ($urandom % 4 != 0) : 1'b1;
    end

    // ------------------------------------------------------------------------
    // Bitplane-count port
    // ------------------------------------------------------------------------
    reg [63:0] count_memory [0:255];
    integer    read_wait = -1;
    integer    write_wait = -1;
    integer    last_read_request = -1000;
    integer    last_write_request = -1000;
    reg        read_request_seen = 1'b0;
    reg        write_request_seen = 1'b0;
    integer    w;

    initial
        for (w = 0; w < 256; w = w + 1)
            count_memory[w] = 64'd0;

    always @(posedge clk) begin
        count_read_valid <= 1'b0;
        count_write_done <= 1'b0;

        // Reads
        if (reset || !count_read_request) begin
            read_request_seen <= 1'b0;
        end else if (!read_request_seen) begin
            if (cycle - last_read_request < 32)
                fail($sformatf("count reads %0d cycles apart", cycle - last_read_request));
            last_read_request <= cycle;
            read_request_seen <= 1'b1;
            read_wait         <= stalls ? $urandom % 8 : 1;
        end else if (read_wait > 0) begin
            read_wait <= read_wait - 1;
        end else if (read_wait == 0) begin
            count_read_valid  <= 1'b1;
            count_read_data   <= count_memory[count_read_address];
            read_wait         <= -1;
        end

        // Writes
        if (reset || !count_write_request) begin
            write_request_seen <= 1'b0;
        end else if (!write_request_seen) begin
            if (cycle - last_write_request < 32)
                fail($sformatf("count writes %0d cycles apart", cycle - last_write_request));
            last_write_request <= cycle;
            write_request_seen <= 1'b1;
            write_wait         <= stalls ? $urandom % 8 : 1;
        end else if (write_wait > 0) begin
            write_wait <= write_wait - 1;
        end else if (write_wait == 0) begin
            count_write_done                  <= 1'b1;
            count_memory[count_write_address] <= count_write_data;
            write_wait                        <= -1;
        end
    end

    // ------------------------------------------------------------------------
    // Reconstruction stream
    // ------------------------------------------------------------------------
    // Only precincts with an inter band are fetched. Each fetch adds its
    // range of the beat list, and the beats are sent range by range.
    integer credit = CREDIT;
    integer range_first [0:RECORDS_MAX-1];
    integer range_beats [0:RECORDS_MAX-1];
    integer ranges = 0;
    integer range_at = 0;
    integer range_offset = 0;
    integer beat_next;
    integer fetch_index = 0;
    integer late_index = -1;
    reg     late_released = 1'b0;
    integer q;

    function automatic referenced (input integer p);
        referenced = r_predict(p) && (r_mode(p) != 24'd0);
    endfunction

    always @(posedge clk) begin
        if (reset) begin
            recon_valid <= 1'b0;
        end else begin
            if (recon_fetch) begin
                while (fetch_index < precincts && !referenced(fetch_index))
                    fetch_index = fetch_index + 1;
                if (fetch_index >= precincts || recon_fetch_pair != r_pair(fetch_index))
                    fail("reconstruction fetch out of order");
                else begin
                    range_first[ranges] = r_beat_first(fetch_index);
                    range_beats[ranges] = beats_of(fetch_index);
                    ranges = ranges + 1;
                    if (r_late_flag(fetch_index))
                        late_index = r_beat_first(fetch_index) + r_late_beat(fetch_index);
                end
                fetch_index = fetch_index + 1;
            end
            if (recon_free)
                credit = credit + 1;
            if (credit > CREDIT)
                fail("reconstruction credit above the area");
            if (event_late_recon)
                late_released <= 1'b1;
            if (recon_valid && recon_ready) begin
                credit = credit - 1;
                range_offset = range_offset + 1;
                if (range_offset == range_beats[range_at]) begin
                    range_at = range_at + 1;
                    range_offset = 0;
                end
            end
            beat_next = (range_at < ranges) ? range_first[range_at] + range_offset : -1;
            if (range_at < ranges && credit > 0
                && !(beat_next == late_index && !late_released)
                && !(stalls && $urandom % 8 == 0)) begin
                recon_valid <= 1'b1;
                recon_data  <= recon_beat[beat_next];
            end else begin
                recon_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Write-back
    // ------------------------------------------------------------------------
    reg [31:0] burst_address [0:15];
    integer    burst_head = 0;
    integer    burst_tail = 0;
    integer    burst_beat = 0;
    integer    wb_precinct = 0;
    integer    kept_beats = 0;
    integer    hold_until = 0;
    integer    hold_index = 0;
    integer    region;
    integer    beat_index;
    integer    found;

    always @(posedge clk) begin
        if (write_burst && !reset) begin
            burst_address[burst_tail % 16] <= write_burst_address;
            burst_tail                     <= burst_tail + 1;
            if (write_burst_address[7:0] != 8'd0)
                fail("write burst not aligned");
        end
        if (writeback_valid && writeback_ready && !reset) begin
            if (burst_head == burst_tail)
                fail("write-back beat without a burst");
            region     = burst_address[burst_head % 16][31:15] - fs_base;
            beat_index = burst_address[burst_head % 16][14:8] * 16 + burst_beat;
            found = -1;
            for (q = wb_precinct; q < precincts && found < 0; q = q + 1)
                if (r_predict(q) && r_pair(q) == region)
                    found = q;
            if (found < 0)
                fail($sformatf("write-back to region %0d out of order", region));
            else begin
                wb_precinct = found;
                if (writeback_keep) begin
                    kept_beats = kept_beats + 1;
                    if (beat_index >= beats_of(found))
                        fail("write-back beat past the precinct kept");
                    else if (r_late_flag(found) && beat_index == r_late_beat(found)) begin
                        if (writeback_data !== rebuilt_late[r_beat_first(found) + beat_index])
                            fail($sformatf("late write-back beat %0d of precinct %0d", beat_index, found));
                    end else if (writeback_data !== rebuilt[r_beat_first(found) + beat_index])
                        fail($sformatf("write-back beat %0d of precinct %0d: %h, expected %h", beat_index, found,
                                       writeback_data, rebuilt[r_beat_first(found) + beat_index]));
                end else if (beat_index < beats_of(found) && dropped == 0)
                    fail("write-back beat inside the precinct without keep");
            end
            if (burst_beat == 15) begin
                burst_beat = 0;
                burst_head <= burst_head + 1;
            end else
                burst_beat = burst_beat + 1;
        end
        if (statistics_pulse && !reset) begin
            if (hold_index < precincts && r_hold(hold_index) != 0)
                hold_until <= cycle + r_hold(hold_index);
            hold_index <= hold_index + 1;
        end
        writeback_ready <= (cycle >= hold_until) && !(stalls && $urandom % 3 == 0);
    end

    // ------------------------------------------------------------------------
    // Coded words, done and statistics
    // ------------------------------------------------------------------------

    always @(posedge clk) if (!reset) begin
        if (word_valid) begin
            if (word_first) begin
                if (word_precinct >= 0 && word_count != r_word_count(word_precinct))
                    fail("words of a precinct missing");
                word_precinct = word_precinct + 1;
                word_count = 0;
            end
            if (word_precinct < 0 || word_precinct >= precincts)
                fail("word outside a precinct");
            else if (word_data !== word_expect[r_word_first(word_precinct) + word_count])
                fail($sformatf("word %0d of precinct %0d: %h, expected %h", word_count, word_precinct,
                               word_data, word_expect[r_word_first(word_precinct) + word_count]));
            word_count = word_count + 1;
        end
        if (coder_done) begin
            if (done_count != word_precinct)
                fail("done without its words");
            if (coder_done_pair != r_pair(done_count))
                fail("done pair");
            if (coder_bytes != 16 * r_word_count(done_count) || word_count != r_word_count(done_count))
                fail($sformatf("bytes %0d, expected %0d", coder_bytes, 16 * r_word_count(done_count)));
            if (precinct_positions != 4 * r_groups(done_count))
                fail("precinct positions");
            if (!stalls && !r_late_flag(done_count) && precinct_cycles != 2 * r_groups(done_count) - 1)
                fail($sformatf("precinct %0d took %0d cycles", done_count, precinct_cycles));
            $display("precinct %0d: %0d bytes, %0d positions in %0d cycles", done_count, coder_bytes,
                     precinct_positions, precinct_cycles);
            total_positions = total_positions + precinct_positions;
            total_cycles = total_cycles + precinct_cycles;
            done_count = done_count + 1;
        end
        if (statistics_pulse != coder_done)
            fail("statistics pulse apart from done");
        if (event_fallback)
            fallbacks = fallbacks + 1;
        if (event_late_start)
            late_starts = late_starts + 1;
        if (event_late_recon)
            late_recons = late_recons + 1;
        if (event_wb_dropped)
            dropped = dropped + 1;
        if (frame_coded)
            frames_coded = frames_coded + 1;
    end

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------
    integer finish_cycle;
    integer e;
    reg [63:0] mask;
    real throughput;

    initial begin
        wait (!reset);
        wait (done_count == precincts || cycle > TIMEOUT);
        finish_cycle = cycle + 4000;
        wait (cycle >= finish_cycle);
        if (done_count != precincts)
            fail($sformatf("only %0d of %0d precincts done", done_count, precincts));

        expected = 0;
        for (e = 0; e < precincts; e = e + 1)
            expected = expected + !r_choice_ok(e);
        if (fallbacks != expected)
            fail($sformatf("%0d fallbacks, expected %0d", fallbacks, expected));
        expected = 0;
        for (e = 0; e < precincts; e = e + 1)
            expected = expected + r_late_start(e);
        if (late_starts != expected)
            fail($sformatf("%0d late starts, expected %0d", late_starts, expected));
        expected = 0;
        for (e = 0; e < precincts; e = e + 1)
            expected = expected + r_late_flag(e);
        if (late_recons != expected)
            fail($sformatf("%0d late reconstruction beats, expected %0d", late_recons, expected));

        // Every written-back beat arrived, unless the area overflowed
        expected = 0;
        for (e = 0; e < precincts; e = e + 1)
            expected = expected + (r_predict(e) ? beats_of(e) : 0);
        if (r_hold(0) == 0 && dropped == 0 && kept_beats != expected)
            fail($sformatf("%0d written-back beats, expected %0d", kept_beats, expected));
        expected = 0;
        for (e = 0; e < precincts; e = e + 1)
            expected = expected + r_hold(e);
        if (expected != 0 && dropped == 0)
            fail("no write-back beat was dropped");
        expected = 0;
        for (e = 0; e < precincts; e = e + 1)
            expected = expected + r_last(e);
        if (frames_coded != expected)
            fail($sformatf("%0d frames coded, expected %0d", frames_coded, expected));

        // Counts of the last precinct stay in the port's memory
        // Positions past the last group of a partial word are never read
        for (w = 0; w < count_words; w = w + 1) begin
            mask = (groups - 16 * w >= 16) ? {64{1'b1}} : ({64{1'b1}} >> (64 - 4 * (groups - 16 * w)));
            if ((count_memory[w] & mask) !== (count_expect[w] & mask))
                fail($sformatf("count word %0d: %h, expected %h", w, count_memory[w], count_expect[w]));
        end

        throughput = total_cycles > 0 ? 1.0 * total_positions / total_cycles : 0.0;
        $display("coefficients %0d, cycles %0d, %0.4f coefficients a cycle", total_positions,
                 total_cycles, throughput);
        if (!stalls && late_recons == 0 && throughput < 2.0)
            fail("throughput below two coefficients a cycle");
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d failures)", failures);
        $finish;
    end

endmodule
