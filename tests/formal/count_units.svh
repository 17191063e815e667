// ============================================================================
// count_units.svh    Coder units, counters and shared environment
// ============================================================================

// Read inside count_hold and count_queue right after the port list. Each
// module adds its own coder_counts instance and launch assumption, which
// differ between the released and the changed coder.

    // ------------------------------------------------------------------------
    // Coder pipeline and count memory port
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

    // ------------------------------------------------------------------------
    // Environment
    // ------------------------------------------------------------------------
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
