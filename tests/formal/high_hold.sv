// ============================================================================
// high_hold.sv    Chroma high row taken only after column steps
// ============================================================================

`default_nettype none

module high_hold (
    input  wire        clk,
    input  wire        reset,
    input  wire        column_valid,
    input  wire [9:0]  column_y,
    input  wire [9:0]  column_c,
    input  wire        column_line_start,
    input  wire        column_frame_start,
    input  wire        column_error,
    input  wire        column_flush,
    input  wire        cfg_enable,
    input  wire [11:0] cfg_line_width,
    input  wire [11:0] cfg_frame_height,
    input  wire [15:0] cfg_line_cycles,
    input  wire [15:0] cfg_latency,
    input  wire        config_loaded,
    input  wire        frame_blocked,
    input  wire        cut_blocked
);

    // ------------------------------------------------------------------------
    // Vertical and horizontal levels
    // ------------------------------------------------------------------------
    wire        step_enable;
    wire        step_column;
    wire        step_first;
    wire        step_last;
    wire [15:0] low_y;
    wire [15:0] high_y;
    wire [15:0] low_c;
    wire [15:0] high_c;
    wire [10:0] pair_index;
    wire [5:0]  pair_blocks;
    wire        pair_first;
    wire        pair_last;
    wire        pair_abort;

    dwt_vert u_dwt_vert (
        .clk                    (clk),
        .reset                  (reset),
        .column_valid           (column_valid),
        .column_y               (column_y),
        .column_c               (column_c),
        .column_line_start      (column_line_start),
        .column_frame_start     (column_frame_start),
        .column_error           (column_error),
        .column_flush           (column_flush),
        .cfg_enable             (cfg_enable),
        .cfg_line_width         (cfg_line_width),
        .cfg_frame_height       (cfg_frame_height),
        .cfg_line_cycles        (cfg_line_cycles),
        .cfg_latency            (cfg_latency),
        .config_loaded          (config_loaded),
        .frame_blocked          (frame_blocked),
        .cut_blocked            (cut_blocked),
        .frame_apply            (),
        .step_enable            (step_enable),
        .step_column            (step_column),
        .step_first             (step_first),
        .step_last              (step_last),
        .low_y                  (low_y),
        .high_y                 (high_y),
        .low_c                  (low_c),
        .high_c                 (high_c),
        .pair_index             (pair_index),
        .pair_blocks            (pair_blocks),
        .pair_first             (pair_first),
        .pair_last              (pair_last),
        .pair_abort             (pair_abort),
        .line_pair_start        (),
        .pair_start_index       (),
        .start_abort            (),
        .start_abort_index      (),
        .abort_next             (),
        .pairs_done             (),
        .pairs_done_next        (),
        .first_start_taken      (),
        .first_start_pending    (),
        .event_cut_frame        (),
        .event_latency_rejected ()
    );

    // scan_en is 0 outside the scan modes (Ravenna-VENC interface, section 2.1)
    dwt_horz u_dwt_horz (
        .clk              (clk),
        .reset            (reset),
        .scan_enable      (1'b0),
        .pair_blocks      (pair_blocks),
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
        .group_valid      (),
        .group_band       (),
        .group_index      (),
        .group_data       (),
        .group_first      (),
        .group_last       (),
        .group_pair       (),
        .group_pair_first (),
        .group_pair_last  (),
        .group_abort      ()
    );

    // A core reset clears every register first (Ravenna-VENC specification, section 10.2)
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @*
        if (!started)
            assume(reset);

    // ------------------------------------------------------------------------
    // Internal signals
    // ------------------------------------------------------------------------
    // The formal front end reads no hierarchical names, so the script
    // connects these wires to the nets of the same name inside the units.
    wire        step_now;
    wire        flush_step;
    wire [49:0] selected;
    wire [23:0] stage8_first_half;
    wire        in_column;
    wire [15:0] in_high_c;
    wire        even_load_cb;
    wire        odd_load_cb;
    wire        even_load_cr;
    wire        odd_load_cr;

    // ------------------------------------------------------------------------
    // Step value
    // ------------------------------------------------------------------------
    // The chroma h of a dwt_vert step comes from the line memory in a flush
    // step and from the lifting in a normal step.
    wire [15:0] step_high = flush_step ? {{4{selected[36]}}, selected[36:25]}
                                       : {{4{stage8_first_half[23]}}, stage8_first_half[23:12]};

    reg  [15:0] step_high_1;
    reg  [15:0] step_high_2;
    reg         step_now_1;
    reg         step_now_2;
    reg  [1:0]  age = 2'd0;

    always @(posedge clk) begin
        step_high_1 <= step_high;
        step_high_2 <= step_high_1;
        step_now_1  <= step_now;
        step_now_2  <= step_now_1;
        if (age != 2'd3)
            age <= age + 2'd1;
    end

    // ------------------------------------------------------------------------
    // Property
    // ------------------------------------------------------------------------
    // in_high_c reaches state only through the loads of the chroma high-row
    // stage. Each load comes two cycles after a column step of dwt_vert and
    // takes the value of that step.
    wire high_load = even_load_cb || odd_load_cb || even_load_cr || odd_load_cr;

    always @* begin
        if (age >= 2'd2 && high_load)
            high_hold: assert(in_column && step_now_2 && in_high_c == step_high_2);
    end

endmodule
