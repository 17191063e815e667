// ============================================================================
// coder.v    Precinct coder, two coefficients a cycle
// ============================================================================

module coder #(
    parameter CANDIDATES = 12
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_enable,

    // Descriptors from rate_cost
    input  wire         descriptor_valid,
    input  wire [10:0]  descriptor_pair,
    input  wire         descriptor_odd,
    input  wire         descriptor_first,
    input  wire         descriptor_last,
    input  wire [11:0]  descriptor_base,
    input  wire [11:0]  descriptor_groups,
    input  wire [23:0]  descriptor_mode,
    input  wire [239:0] descriptor_zero_start,

    // Choice and band parameters from rate_select
    input  wire         choice_valid,
    input  wire [10:0]  choice_pair,
    input  wire [3:0]   choice_candidate,
    input  wire [191:0] band_params_even,
    input  wire [191:0] band_params_odd,

    // Start from cs_out
    input  wire         start_pulse,
    input  wire [10:0]  start_pair,

    // Precinct buffer read port
    output wire         read_request,
    output wire [9:0]   read_address,
    input  wire         read_ready,
    input  wire         read_valid,
    input  wire [255:0] read_data,

    // Bitplane-count port of rate_cost
    output wire         count_read_request,
    output wire [7:0]   count_read_address,
    input  wire         count_read_valid,
    input  wire [63:0]  count_read_data,
    output wire         count_write_request,
    output wire [7:0]   count_write_address,
    output wire [63:0]  count_write_data,
    input  wire         count_write_done,

    // Configuration
    input  wire [11:0]  cfg_recon_wait,
    input  wire [11:0]  cfg_line_width,
    input  wire [15:0]  cfg_line_cycles,
    input  wire [15:0]  cfg_latency,
    input  wire         cfg_pred_en,
    input  wire [16:0]  cfg_fs_base,

    // Reconstruction stream from axi_master
    input  wire         recon_valid,
    input  wire [127:0] recon_data,
    /* verilator lint_off UNUSEDSIGNAL */
    // A response error is reported by axi_master, and the data is used as is
    input  wire         recon_error,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         recon_ready,
    output wire         recon_free,
    output reg          recon_fetch,
    output reg  [10:0]  recon_fetch_pair,
    input  wire         recon_refused,

    // Coded words to cs_out
    output wire         word_valid,
    output wire [127:0] word_data,
    output wire         word_first,
    output wire         coder_done,
    output wire [10:0]  coder_done_pair,
    output wire         coder_pending,
    output wire [16:0]  coder_bytes,

    // Write-back to axi_master
    output wire         write_burst,
    output wire [31:0]  write_burst_address,
    output wire [1:0]   write_burst_frame,
    output wire         writeback_valid,
    output wire [127:0] writeback_data,
    output wire         writeback_keep,
    input  wire         writeback_ready,
    output wire [1:0]   writeback_frame,
    output wire [18:0]  writeback_position,
    input  wire         writeback_reset,
    output wire         frame_coded,

    // Events and statistics
    output reg          event_fallback,
    output wire         event_late_recon,
    output wire [4:0]   error_band_index,
    output wire         event_wb_dropped,
    output reg          event_late_start,
    output wire         statistics_pulse,
    output reg  [13:0]  precinct_positions,
    output reg  [13:0]  precinct_cycles
);

    localparam [3:0] COARSEST = CANDIDATES - 1;

    // ------------------------------------------------------------------------
    // Precinct queue
    // ------------------------------------------------------------------------
    wire         launch;
    wire         descriptor_taken;
    wire         descriptor_predict;
    wire         head_valid;
    wire         queue_occupied;
    wire         head_started;
    wire         head_overdue;
    wire [10:0]  head_pair;
    wire         head_first;
    wire [11:0]  head_base;
    wire [11:0]  head_groups;
    wire [10:0]  work_pair;
    wire         work_first;
    wire         work_last;
    wire [11:0]  work_groups;
    wire         work_predict;
    wire         work_reference;
    wire [16:0]  work_fs_base;
    wire [11:0]  work_recon_wait;
    wire [15:0]  work_recon_budget;
    wire         work_refused;
    wire [23:0]  work_mode;
    wire [239:0] work_zero_start;
    wire [191:0] work_params;

    coder_queue u_queue (
        .clk                   (clk),
        .reset                 (reset),
        .scan_enable           (scan_enable),
        .descriptor_valid      (descriptor_valid),
        .descriptor_pair       (descriptor_pair),
        .descriptor_odd        (descriptor_odd),
        .descriptor_first      (descriptor_first),
        .descriptor_last       (descriptor_last),
        .descriptor_base       (descriptor_base),
        .descriptor_groups     (descriptor_groups),
        .descriptor_mode       (descriptor_mode),
        .descriptor_zero_start (descriptor_zero_start),
        .band_params_even      (band_params_even),
        .band_params_odd       (band_params_odd),
        .cfg_pred_en           (cfg_pred_en),
        .cfg_fs_base           (cfg_fs_base),
        .cfg_recon_wait        (cfg_recon_wait),
        .cfg_line_width        (cfg_line_width),
        .cfg_line_cycles       (cfg_line_cycles),
        .cfg_latency           (cfg_latency),
        .stream_refused        (recon_refused),
        .start_pulse           (start_pulse),
        .start_pair            (start_pair),
        .launch                (launch),
        .descriptor_taken      (descriptor_taken),
        .descriptor_predict    (descriptor_predict),
        .head_valid            (head_valid),
        .queue_occupied        (queue_occupied),
        .head_started          (head_started),
        .head_overdue          (head_overdue),
        .head_pair             (head_pair),
        .head_first            (head_first),
        .head_base             (head_base),
        .head_groups           (head_groups),
        .work_pair             (work_pair),
        .work_first            (work_first),
        .work_last             (work_last),
        .work_groups           (work_groups),
        .work_predict          (work_predict),
        .work_reference        (work_reference),
        .work_fs_base          (work_fs_base),
        .work_recon_wait       (work_recon_wait),
        .work_recon_budget     (work_recon_budget),
        .work_refused          (work_refused),
        .work_mode             (work_mode),
        .work_zero_start       (work_zero_start),
        .work_params           (work_params)
    );

    // axi_master streams the region of each precinct with an inter band, in
    // descriptor order. An all-intra precinct needs no reference, and leaving
    // its stream out keeps the read channel free for the prediction stream.
    always @(posedge clk) begin
        if (reset)
            recon_fetch <= 1'b0;
        else
            recon_fetch <= descriptor_taken && descriptor_predict && (descriptor_mode != 24'd0);
    end

    always @(posedge clk) begin
        if (descriptor_taken)
            recon_fetch_pair <= descriptor_pair;
    end

    // Streams lost to a bridge reset
    // A fetch made up to the last cycle of a bridge reset is forgotten by
    // axi_master, so the working precinct and every queued one take no beat.
    reg  [1:0] queued;
    reg  [1:0] lost_count;
    reg        stream_lost;

    always @(posedge clk) begin
        if (reset) begin
            queued      <= 2'd0;
            lost_count  <= 2'd0;
            stream_lost <= 1'b0;
        end else begin
            queued <= queued + {1'b0, descriptor_taken} - {1'b0, launch};
            if (writeback_reset) begin
                lost_count  <= queued - {1'b0, launch};
                stream_lost <= 1'b1;
            end else if (launch) begin
                lost_count  <= lost_count - {1'b0, lost_count != 2'd0};
                stream_lost <= (lost_count != 2'd0);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Launch
    // ------------------------------------------------------------------------
    reg         busy;
    reg         launched;
    reg         taking;
    reg         paced;
    reg         take_odd;
    reg  [11:0] remaining;
    reg  [3:0]  candidate;

    wire packer_done;
    wire choice_match = choice_valid && (choice_pair == head_pair);

    // The coder is busy from a launch until the precinct's last word is out
    // and its last written-back beat has been placed.
    wire producer_idle;
    wire counts_written;

    assign launch = !busy && producer_idle && counts_written && head_valid && head_started;

    assign coder_pending = busy || queue_occupied;

    always @(posedge clk) begin
        if (reset) begin
            busy             <= 1'b0;
            launched         <= 1'b0;
            event_fallback   <= 1'b0;
            event_late_start <= 1'b0;
        end else begin
            if (launch)
                busy <= 1'b1;
            else if (packer_done)
                busy <= 1'b0;
            launched         <= launch;
            event_fallback   <= launch && !choice_match;
            event_late_start <= launch && head_overdue;
        end
    end

    always @(posedge clk) begin
        if (launch)
            candidate <= choice_match ? choice_candidate : COARSEST;
    end

    // ------------------------------------------------------------------------
    // Canonical order
    // ------------------------------------------------------------------------
    reg         order_start;
    reg  [11:0] order_width;
    wire        order_ready;
    wire        order_valid;
    wire [4:0]  order_band;
    wire [8:0]  order_index;
    wire        order_last;
    wire        order_load;
    wire        order_fetching;
    wire        order_accept = order_valid && order_ready;

    coder_sequencer u_order_sequencer (
        .clk            (clk),
        .reset          (reset),
        .head_valid     (head_valid),
        .launch         (launch),
        .finish         (order_accept && order_last),
        .load           (order_load),
        .fetching       (order_fetching),
        /* verilator lint_off PINCONNECTEMPTY */
        .fetching_ahead ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // The descriptor carries no line width. A precinct of W pixels (W a
    // multiple of 64) has from W to W + 5 groups, so W is G rounded down to
    // a multiple of 64.
    always @(posedge clk) begin
        if (reset)
            order_start <= 1'b0;
        else
            order_start <= order_load;
    end

    always @(posedge clk) begin
        if (order_load)
            order_width <= {head_groups[11:6], 6'd0};
    end

    group_order u_group_order (
        .clk    (clk),
        .reset  (reset),
        .width  (order_width),
        .start  (order_start),
        .ready  (order_ready),
        .valid  (order_valid),
        .band   (order_band),
        .index  (order_index),
        .last   (order_last)
    );

    reg  [4:0] order_entry_band  [0:1];
    reg  [8:0] order_entry_index [0:1];
    reg  [1:0] order_count;
    reg        order_write;
    reg        order_read;
    wire       take;

    // Ready is registered towards group_order: it is 1 when the queue will
    // hold at most one entry, so that an accepted entry always fits.
    reg        order_room;
    wire [1:0] order_count_next = order_count + {1'b0, order_accept} - {1'b0, take};

    assign order_ready = order_fetching && order_room;

    always @(posedge clk) begin
        if (reset) begin
            order_count <= 2'd0;
            order_room  <= 1'b0;
            order_write <= 1'b0;
            order_read  <= 1'b0;
        end else begin
            order_count <= order_count_next;
            order_room  <= (order_count_next != 2'd2);
            if (order_accept)
                order_write <= !order_write;
            if (take)
                order_read <= !order_read;
        end
    end

    always @(posedge clk) begin
        if (order_accept) begin
            order_entry_band[order_write]  <= order_band;
            order_entry_index[order_write] <= order_index;
        end
    end

    // ------------------------------------------------------------------------
    // Take
    // ------------------------------------------------------------------------
    // One group is taken every second cycle at most. A group waits for its
    // order entry, its precinct-buffer word, its previous count and, when the
    // precinct is predicted, its reconstruction beat.
    wire        group_available;
    wire [63:0] group_data;
    wire        previous_available;
    wire [3:0]  previous_count;
    wire        reference_available;
    wire        reference_zero;
    wire [63:0] reference_data;
    wire        lookup_ready;
    wire        take_last = (remaining == 12'd1);
    wire        other_ready = taking && !paced && lookup_ready && group_available && previous_available;
    wire [4:0]  take_band = order_entry_band[order_read];

    assign take = other_ready && reference_available;

    always @(posedge clk) begin
        if (reset) begin
            taking   <= 1'b0;
            paced    <= 1'b0;
            take_odd <= 1'b0;
        end else begin
            if (launch)
                taking <= 1'b1;
            else if (take && take_last)
                taking <= 1'b0;
            paced <= take;
            if (launch)
                take_odd <= 1'b0;
            else if (take)
                take_odd <= !take_odd;
        end
    end

    always @(posedge clk) begin
        if (launch)
            remaining <= head_groups;
        else if (take)
            remaining <= remaining - 12'd1;
    end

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
        .group_data      (group_data)
    );

    wire       count_valid;
    wire       count_last;
    wire [3:0] count_value;

    coder_counts u_counts (
        .clk                 (clk),
        .reset               (reset),
        .head_valid          (head_valid),
        .head_first          (head_first),
        .head_groups         (head_groups),
        .launch              (launch),
        .work_first          (work_first),
        .count_read_request  (count_read_request),
        .count_read_address  (count_read_address),
        .count_read_valid    (count_read_valid),
        .count_read_data     (count_read_data),
        .count_write_request (count_write_request),
        .count_write_address (count_write_address),
        .count_write_data    (count_write_data),
        .count_write_done    (count_write_done),
        .take                (take),
        .take_last           (take_last),
        .previous_available  (previous_available),
        .previous_count      (previous_count),
        .count_valid         (count_valid),
        .count_last          (count_last),
        .count_value         (count_value),
        .counts_written      (counts_written)
    );

    // ------------------------------------------------------------------------
    // Statistics
    // ------------------------------------------------------------------------
    reg        counting;
    reg [13:0] elapsed;

    always @(posedge clk) begin
        if (reset) begin
            counting <= 1'b0;
            elapsed  <= 14'd0;
        end else begin
            if (launch)
                counting <= 1'b0;
            else if (take)
                counting <= !take_last;
            if (launch)
                elapsed <= 14'd0;
            else if ((take || counting) && (elapsed != 14'h3FFF))
                elapsed <= elapsed + 14'd1;
        end
    end

    always @(posedge clk) begin
        if (take && take_last) begin
            precinct_positions <= {work_groups, 2'b00};
            precinct_cycles    <= (elapsed == 14'h3FFF) ? elapsed : elapsed + 14'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Group pipeline
    // ------------------------------------------------------------------------
    wire        rebuilt_valid;
    wire        rebuilt_last;
    wire        rebuilt_odd;
    wire [63:0] rebuilt_data;
    wire        bits_valid;
    wire        bits_last;
    wire [63:0] prefix_field;
    wire [5:0]  prefix_length;
    wire [63:0] data_field;
    wire [6:0]  data_length;

    coder_datapath u_datapath (
        .clk                 (clk),
        .reset               (reset),
        .launch              (launch),
        .order_available     (order_count != 2'd0),
        .order_band          (take_band),
        .order_index         (order_entry_index[order_read]),
        .lookup_ready        (lookup_ready),
        .take                (take),
        .take_last           (take_last),
        .take_odd            (take_odd),
        .take_data           (group_data),
        .take_previous       (previous_count),
        .take_reference      (reference_data),
        .take_reference_zero (reference_zero),
        .candidate           (candidate),
        .work_mode           (work_mode),
        .work_zero_start     (work_zero_start),
        .work_params         (work_params),
        .count_valid         (count_valid),
        .count_last          (count_last),
        .count_value         (count_value),
        .rebuilt_valid       (rebuilt_valid),
        .rebuilt_last        (rebuilt_last),
        .rebuilt_odd         (rebuilt_odd),
        .rebuilt_data        (rebuilt_data),
        .bits_valid          (bits_valid),
        .bits_last           (bits_last),
        .prefix_field        (prefix_field),
        .prefix_length       (prefix_length),
        .data_field          (data_field),
        .data_length         (data_length)
    );

    // ------------------------------------------------------------------------
    // Header and packer
    // ------------------------------------------------------------------------
    // Band 0 leads both the mode bits and the zero-reference starts
    wire [279:0] header;
    wire [23:0]  header_modes;
    wire [239:0] header_starts;

    genvar b;
    generate
        for (b = 0; b < 24; b = b + 1) begin : header_band
            assign header_modes[23-b]            = work_mode[b];
            assign header_starts[230-10*b +: 10] = work_zero_start[10*b +: 10];
        end
    endgenerate

    assign header = {1'b0, work_pair, candidate, header_modes, header_starts};

    bit_packer u_packer (
        .clk           (clk),
        .reset         (reset),
        .header_pulse  (launched),
        .header        (header),
        .bits_valid    (bits_valid),
        .bits_last     (bits_last),
        .prefix_field  (prefix_field),
        .prefix_length (prefix_length),
        .data_field    (data_field),
        .data_length   (data_length),
        .word_valid    (word_valid),
        .word_data     (word_data),
        .word_first    (word_first),
        .done          (packer_done),
        .bytes         (coder_bytes)
    );

    assign coder_done       = packer_done;
    assign coder_done_pair  = work_pair;
    assign frame_coded      = packer_done & work_last;
    assign statistics_pulse = packer_done;

    // ------------------------------------------------------------------------
    // Reconstruction and write-back
    // ------------------------------------------------------------------------
    wire         memory_enable;
    wire         memory_write;
    wire [7:0]   memory_address;
    wire [127:0] memory_write_data;
    wire [127:0] memory_read_data;

    coder_writeback u_stream (
        .clk                 (clk),
        .reset               (reset),
        .recon_valid         (recon_valid),
        .recon_data          (recon_data),
        .recon_ready         (recon_ready),
        .recon_free          (recon_free),
        .recon_wait          (work_recon_wait),
        .recon_budget        (work_recon_budget),
        .stream_refused      (work_refused),
        .predict             (work_predict),
        .reference           (work_reference),
        .other_ready         (other_ready),
        .take                (take),
        .take_half           (take_odd),
        .take_frees          (take_odd || take_last),
        .take_band           (take_band),
        .reference_available (reference_available),
        .reference_zero      (reference_zero),
        .reference_data      (reference_data),
        .launched            (launched),
        .work_first          (work_first),
        .work_fs_base        (work_fs_base),
        .work_pair           (work_pair),
        .work_groups         (work_groups),
        .rebuilt_valid       (rebuilt_valid),
        .rebuilt_last        (rebuilt_last),
        .rebuilt_odd         (rebuilt_odd),
        .rebuilt_data        (rebuilt_data),
        .stream_lost         (stream_lost),
        .writeback_reset     (writeback_reset),
        .write_burst         (write_burst),
        .write_burst_address (write_burst_address),
        .write_burst_frame   (write_burst_frame),
        .writeback_valid     (writeback_valid),
        .writeback_data      (writeback_data),
        .writeback_keep      (writeback_keep),
        .writeback_ready     (writeback_ready),
        .writeback_frame     (writeback_frame),
        .writeback_position  (writeback_position),
        .memory_enable       (memory_enable),
        .memory_write        (memory_write),
        .memory_address      (memory_address),
        .memory_write_data   (memory_write_data),
        .memory_read_data    (memory_read_data),
        .producer_idle       (producer_idle),
        .event_late_recon    (event_late_recon),
        .error_band_index    (error_band_index),
        .event_wb_dropped    (event_wb_dropped)
    );

    sram_256x128 u_writeback (
        .clk        (clk),
        .enable     (memory_enable),
        .write      (memory_write),
        .address    (memory_address),
        .write_data (memory_write_data),
        .read_data  (memory_read_data)
    );

endmodule
