// ============================================================================
// reader_end.sv    No free read slot at a precinct end
// ============================================================================

`default_nettype none

module reader_end (
    input  wire        clk,
    input  wire        reset,
    input  wire        head_valid,
    input  wire [11:0] head_base,
    input  wire [5:0]  head_blocks,
    input  wire        launch,
    input  wire        take,
    input  wire        buffer_write_valid,
    input  wire [11:0] buffer_write_address,
    input  wire [63:0] buffer_write_data,
    input  wire        buffer_flush
);

    // ------------------------------------------------------------------------
    // Reader and precinct buffer
    // ------------------------------------------------------------------------
    wire         read_request;
    wire [9:0]   read_address;
    wire         read_ready;
    wire         read_valid;
    wire [255:0] read_data;
    wire         group_available;
    wire [11:0]  head_groups;
    reg          taking;
    reg  [11:0]  remaining;
    wire         take_last = (remaining == 12'd1);

    coder_reader u_reader (
        .clk             (clk),
        .reset           (reset),
        .head_valid      (head_valid),
        .head_base       (head_base),
        .head_groups     (head_groups),
        .launch          (launch),
        .read_request    (read_request),
        .read_address    (read_address),
        .read_ready      (read_ready),
        .read_valid      (read_valid),
        .read_data       (read_data),
        .take            (take),
        .take_last       (take_last),
        .group_available (group_available),
        .group_data      ()
    );

    pbuf u_pbuf (
        .clk                  (clk),
        .reset                (reset),
        .scan_enable          (1'b0),
        .buffer_write_valid   (buffer_write_valid),
        .buffer_write_address (buffer_write_address),
        .buffer_write_data    (buffer_write_data),
        .buffer_flush         (buffer_flush),
        .read_request         (read_request),
        .read_address         (read_address),
        .read_ready           (read_ready),
        .read_valid           (read_valid),
        .read_data            (read_data)
    );

    // ------------------------------------------------------------------------
    // Coder side
    // ------------------------------------------------------------------------
    // G = 61 k + 4 ceil(k / 2) + 4 ceil(k / 4) groups for W = 64 k
    wire [12:0] blocks = {7'd0, head_blocks};
    wire [12:0] groups = 13'd61 * blocks + {(blocks + 13'd1) >> 1, 2'b00}
                       + {(blocks + 13'd3) >> 2, 2'b00};

    assign head_groups = groups[11:0];

    reg        started = 1'b0;
    reg        previous_reset;
    reg        previous_valid;
    reg        previous_launch;
    reg [11:0] previous_base;
    reg [5:0]  previous_blocks;

    always @(posedge clk) begin
        started         <= 1'b1;
        previous_reset  <= reset;
        previous_valid  <= head_valid;
        previous_launch <= launch;
        previous_base   <= head_base;
        previous_blocks <= head_blocks;
    end

    always @(posedge clk) begin
        if (reset)
            taking <= 1'b0;
        else if (launch)
            taking <= 1'b1;
        else if (take && take_last)
            taking <= 1'b0;
        if (launch)
            remaining <= head_groups;
        else if (take)
            remaining <= remaining - 12'd1;
    end

    always @* begin
        // A core reset clears every register first (Ravenna-VENC specification, section 10.2)
        if (!started)
            assume(reset);

        // W is a multiple of 64 from 64 to 3,840 (Ravenna-VENC specification, section 2.2)
        assume(head_blocks >= 6'd1 && head_blocks <= 6'd60);

        // A precinct starts once the one before is coded (Ravenna-VENC specification, section 7.1)
        if (launch)
            assume(head_valid && !taking && !reset);

        // Groups are taken one at a time, in order, from the buffer words (Ravenna-VENC specification, section 11)
        if (take)
            assume(taking && group_available && !reset);

        // A descriptor stays at the head until its precinct starts (Ravenna-VENC specification, section 7.1)
        if (started && !reset && !previous_reset && previous_valid && !previous_launch)
            assume(head_valid && head_base == previous_base && head_blocks == previous_blocks);
    end

    // ------------------------------------------------------------------------
    // Internal signals
    // ------------------------------------------------------------------------
    // The formal front end reads no hierarchical names, so the script
    // connects these wires to the nets of the same name inside the units.
    wire        finish;
    wire        request_free;
    wire        room;
    wire        pop;
    wire        issue;
    wire        load;
    wire        fetching;
    wire [10:0] words_left;
    wire [10:0] words;
    wire [1:0]  reserved;
    wire [1:0]  filled;
    wire [1:0]  sub;
    wire [1:0]  state;
    wire        ahead;
    wire [1:0]  phase;
    wire        returning_1;
    wire        returning_2;
    wire        returning_3;

    // ------------------------------------------------------------------------
    // Bookkeeping
    // ------------------------------------------------------------------------
    reg  [1:0]  launch_offset;
    reg  [11:0] launch_groups;
    reg  [10:0] launch_words;
    reg  [10:0] pops;
    reg  [10:0] fetch_words;
    reg  [2:0]  since_issue;
    reg  [2:0]  since_pop;
    reg         previous_load;

    always @(posedge clk) begin
        if (launch) begin
            launch_offset <= head_base[1:0];
            launch_groups <= head_groups;
            launch_words  <= load ? words : fetch_words;
            pops          <= 11'd0;
        end else if (pop) begin
            pops <= pops + 11'd1;
        end
        if (load)
            fetch_words <= words;
        since_issue   <= issue ? 3'd0 : (since_issue == 3'd7) ? 3'd7 : since_issue + 3'd1;
        since_pop     <= pop ? 3'd0 : (since_pop == 3'd7) ? 3'd7 : since_pop + 3'd1;
        previous_load <= load;
    end

    wire [11:0] taken       = launch_groups - remaining;
    wire [12:0] position    = {11'd0, launch_offset} + {1'b0, taken};
    wire [10:0] issued      = fetch_words - words_left;
    wire [10:0] launch_left = launch_words - pops;
    wire [1:0]  read_bank   = phase + 2'd3;
    wire [1:0]  bank_wait   = read_address[1:0] - read_bank;
    wire [2:0]  in_flight   = {2'd0, read_request} + returning_1 + returning_2 + returning_3
                            + read_valid + filled;

    // ------------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------
    always @* begin
        if (started && !reset) begin
            assert(state != 2'd2 && state != 2'd3);
            assert(reserved != 2'd3 && filled != 2'd3);
            assert({1'b0, reserved} == in_flight);
            if (group_available)
                assert(filled != 2'd0);

            // A request waits at most three cycles for its bank
            if (read_request)
                assert({1'b0, bank_wait} + since_issue <= 3'd3);

            // Take position in the launched precinct
            if (taking) begin
                assert(remaining >= 12'd1 && remaining <= launch_groups);
                assert(launch_groups >= 12'd69);
                assert(sub == position[1:0]);
                assert(pops == position[12:2]);
                assert({2'd0, launch_words} == ({11'd0, launch_offset} + {1'b0, launch_groups} + 13'd3) >> 2);
                if (pops != 11'd0 && sub != 2'd0)
                    assert({1'b0, since_pop} >= {sub, 1'b0} - 3'd1);
            end

            // Words reserved in each phase of the fetch
            if (fetching) begin
                assert(fetch_words >= 11'd18);
                assert(words_left <= fetch_words);
                if (ahead) begin
                    assert(head_valid && words == fetch_words);
                    assert({9'd0, reserved} == (taking ? launch_left : 11'd0) + issued);
                end else begin
                    assert(taking && launch_words == fetch_words);
                    assert({9'd0, reserved} == issued - pops);
                    if (words_left != 11'd0 && pops != 11'd0)
                        assert(reserved == 2'd2 || (reserved == 2'd1 && read_request && since_pop <= 3'd3));
                end
                if (words_left != 11'd0 && !previous_load)
                    assert(read_request || reserved == 2'd2);
            end else begin
                assert({9'd0, reserved} == (taking ? launch_left : 11'd0));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Property
    // ------------------------------------------------------------------------
    // In the cycle after the last request of a precinct, the request port is
    // busy or no word slot is free, so the reader cannot read past the end.
    always @* begin
        if (!reset)
            reader_end: assert(!(finish && request_free && room));
    end

endmodule
