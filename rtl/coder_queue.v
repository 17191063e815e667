// ============================================================================
// coder_queue.v    Pending precinct descriptors and working copy
// ============================================================================

module coder_queue (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_enable,

    input  wire         descriptor_valid,
    input  wire [10:0]  descriptor_pair,
    input  wire         descriptor_odd,
    input  wire         descriptor_first,
    input  wire         descriptor_last,
    input  wire [11:0]  descriptor_base,
    input  wire [11:0]  descriptor_groups,
    input  wire [23:0]  descriptor_mode,
    input  wire [239:0] descriptor_zero_start,
    input  wire [191:0] band_params_even,
    input  wire [191:0] band_params_odd,
    input  wire         cfg_pred_en,
    input  wire [16:0]  cfg_fs_base,
    input  wire [11:0]  cfg_recon_wait,
    input  wire [11:0]  cfg_line_width,
    input  wire [15:0]  cfg_line_cycles,
    input  wire [15:0]  cfg_latency,

    input  wire         stream_refused,

    input  wire         start_pulse,
    input  wire [10:0]  start_pair,
    input  wire         launch,

    output wire         descriptor_taken,
    output wire         descriptor_predict,
    output wire         head_valid,
    output wire         queue_occupied,
    output wire         head_started,
    output wire         head_overdue,
    output wire [10:0]  head_pair,
    output wire         head_first,
    output wire [11:0]  head_base,
    output wire [11:0]  head_groups,

    output reg  [10:0]  work_pair,
    output reg          work_first,
    output reg          work_last,
    output reg  [11:0]  work_groups,
    output reg          work_predict,
    output reg          work_reference,
    output reg  [16:0]  work_fs_base,
    output reg  [11:0]  work_recon_wait,
    output reg  [15:0]  work_recon_budget,
    output reg          work_refused,
    output reg  [23:0]  work_mode,
    output reg  [239:0] work_zero_start,
    output reg  [191:0] work_params
);

    // ------------------------------------------------------------------------
    // Entry layout
    // ------------------------------------------------------------------------
    localparam PARAMS     = 0;
    localparam ZERO_START = 192;
    localparam MODE       = 432;
    localparam FS_BASE    = 456;
    localparam PREDICT    = 473;
    localparam REFERENCE  = 474;
    localparam GROUPS     = 475;
    localparam BASE       = 487;
    localparam LAST       = 499;
    localparam FIRST      = 500;
    localparam PAIR       = 501;
    localparam RECON_WAIT   = 512;
    localparam RECON_BUDGET = 524;
    localparam WIDTH        = 540;

    // ------------------------------------------------------------------------
    // Frame configuration
    // ------------------------------------------------------------------------
    // Precinct 0 takes the active values and later precincts of the frame
    // keep them. The descriptor of the last precinct comes after the next
    // frame start has applied new values.
    reg         frame_pred_en;
    reg  [16:0] frame_fs_base;
    reg  [11:0] frame_recon_wait;
    reg  [15:0] frame_recon_budget;

    // The coder's wait for reconstruction beats in one precinct is bounded by
    // the margin that the legal LATENCY range leaves, 4 LC - W - 64 - LATENCY
    // (specification 5.3 and 7.2), saturated at 65,535. A frame whose LATENCY
    // lies outside the range is not encoded, so the floor at 0 is only a guard.
    wire [17:0] schedule_end   = {cfg_line_cycles, 2'b00};
    wire [17:0] schedule_reach = {2'd0, cfg_latency} + {6'd0, cfg_line_width} + 18'd64;
    wire [17:0] schedule_gap   = schedule_end - schedule_reach;
    wire [15:0] active_budget  = (schedule_reach > schedule_end) ? 16'd0
                               : (schedule_gap[17:16] != 2'd0)   ? 16'hFFFF
                               : schedule_gap[15:0];

    wire        predict      = descriptor_first ? cfg_pred_en : frame_pred_en;
    wire [16:0] fs_base      = descriptor_first ? cfg_fs_base : frame_fs_base;
    wire [11:0] recon_wait   = descriptor_first ? cfg_recon_wait : frame_recon_wait;
    wire [15:0] recon_budget = descriptor_first ? active_budget : frame_recon_budget;

    always @(posedge clk) begin
        if (descriptor_valid && descriptor_first) begin
            frame_pred_en      <= cfg_pred_en;
            frame_fs_base      <= cfg_fs_base;
            frame_recon_wait   <= cfg_recon_wait;
            frame_recon_budget <= active_budget;
        end
    end

    assign descriptor_predict = predict;

    wire             reference = predict && (descriptor_mode != 24'd0);
    wire [WIDTH-1:0] incoming  = {recon_budget, recon_wait, descriptor_pair, descriptor_first, descriptor_last, descriptor_base,
                                  descriptor_groups, reference, predict, fs_base, descriptor_mode,
                                  descriptor_zero_start,
                                  descriptor_odd ? band_params_odd : band_params_even};

    // ------------------------------------------------------------------------
    // Queue control
    // ------------------------------------------------------------------------
    reg [1:0] entry_valid;
    reg [1:0] entry_started;
    reg [1:0] entry_overdue;
    reg       head;
    reg       tail;

    wire [WIDTH-1:0] entry [0:1];

    wire       push = descriptor_valid && !(entry_valid[0] && entry_valid[1]);
    wire [1:0] load_entry;
    wire [1:0] pop_entry;
    wire [1:0] start_match;
    wire       start_incoming = start_pulse && (start_pair == descriptor_pair);

    assign descriptor_taken = push;
    assign queue_occupied   = entry_valid != 2'b00;
    assign load_entry[0] = push && !tail;
    assign load_entry[1] = push && tail;
    assign pop_entry[0]  = launch && !head;
    assign pop_entry[1]  = launch && head;

    assign start_match[0] = start_pulse && entry_valid[0] && (entry[0][PAIR +: 11] == start_pair);
    assign start_match[1] = start_pulse && entry_valid[1] && (entry[1][PAIR +: 11] == start_pair);

    // The refusal of a reconstruction stream comes three cycles after the
    // push of its descriptor, and belongs to the entry pushed last. If that
    // entry has been launched already, the working precinct takes it.
    reg  [1:0] entry_refused;
    reg        pushed_last;
    wire       refused_head = stream_refused && (pushed_last == head);

    always @(posedge clk) begin
        if (reset) begin
            entry_refused <= 2'b00;
            pushed_last   <= 1'b0;
            work_refused  <= 1'b0;
        end else begin
            if (push) begin
                entry_refused[tail] <= 1'b0;
                pushed_last         <= tail;
            end else if (stream_refused) begin
                entry_refused[pushed_last] <= 1'b1;
            end
            if (launch)
                work_refused <= entry_refused[head] || refused_head;
            else if (stream_refused && !entry_valid[pushed_last])
                work_refused <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            entry_valid   <= 2'b00;
            entry_started <= 2'b00;
            entry_overdue <= 2'b00;
            head          <= 1'b0;
            tail          <= 1'b0;
        end else begin
            if (push)
                tail <= !tail;
            if (launch)
                head <= !head;
            entry_valid   <= (entry_valid & ~pop_entry) | load_entry;
            entry_started <= load_entry & {2{start_incoming}}
                           | ~load_entry & ~pop_entry & (entry_started | start_match);
            entry_overdue <= ~load_entry & ~pop_entry & (entry_overdue | entry_started);
        end
    end

    // ------------------------------------------------------------------------
    // Entry banks
    // ------------------------------------------------------------------------
    // Each entry loads only when a descriptor arrives, so its bank is gated.
    // The band parameters are copied here because rate_select reuses the
    // slot two copies later, which can fall inside this coding.
    genvar e;
    generate
        for (e = 0; e < 2; e = e + 1) begin : bank
            wire             entry_clock;
            reg  [WIDTH-1:0] content;

            clock_gate u_gate (
                .clk_in      (clk),
                .enable      (load_entry[e]),
                .test_enable (scan_enable),
                .clk_out     (entry_clock)
            );

            always @(posedge entry_clock) begin
                content <= incoming;
            end

            assign entry[e] = content;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Head
    // ------------------------------------------------------------------------
    wire [WIDTH-1:0] head_entry = entry[head];

    assign head_valid   = entry_valid[head];
    assign head_started = entry_started[head];
    assign head_overdue = entry_overdue[head];
    assign head_pair    = head_entry[PAIR +: 11];
    assign head_first   = head_entry[FIRST];
    assign head_base    = head_entry[BASE +: 12];
    assign head_groups  = head_entry[GROUPS +: 12];

    // ------------------------------------------------------------------------
    // Working copy
    // ------------------------------------------------------------------------
    wire work_clock;

    clock_gate u_work_gate (
        .clk_in      (clk),
        .enable      (launch),
        .test_enable (scan_enable),
        .clk_out     (work_clock)
    );

    always @(posedge work_clock) begin
        work_pair       <= head_entry[PAIR +: 11];
        work_first      <= head_entry[FIRST];
        work_last       <= head_entry[LAST];
        work_groups     <= head_entry[GROUPS +: 12];
        work_predict    <= head_entry[PREDICT];
        work_reference  <= head_entry[REFERENCE];
        work_fs_base    <= head_entry[FS_BASE +: 17];
        work_recon_wait <= head_entry[RECON_WAIT +: 12];
        work_recon_budget <= head_entry[RECON_BUDGET +: 16];
        work_mode       <= head_entry[MODE +: 24];
        work_zero_start <= head_entry[ZERO_START +: 240];
        work_params     <= head_entry[PARAMS +: 192];
    end

endmodule
