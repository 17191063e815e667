// ============================================================================
// venc.v    Wavelet video encoder top level
// ============================================================================

module venc #(
    parameter CANDIDATES = 8
) (
    // Clocks, resets and test
    input  wire         clk_core,
    input  wire         clk_vin,
    input  wire         clk_reg,
    input  wire         scan_clk,
    input  wire         rst_core_n,
    input  wire         rst_vin_n,
    input  wire         rst_reg_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,

    // West: video input
    input  wire [79:0]  vin_data,
    input  wire         vin_valid,
    input  wire         vin_line_start,
    input  wire         vin_frame_start,

    // East: coded stream
    output wire [127:0] cs_data,
    output wire         cs_valid,
    output wire         cs_precinct_start,

    // North: frame store
    input  wire         axi_aresetn,
    output wire         axi_awvalid,
    input  wire         axi_awready,
    output wire [31:0]  axi_awaddr,
    output wire [7:0]   axi_awlen,
    output wire [2:0]   axi_awsize,
    output wire [1:0]   axi_awburst,
    output wire         axi_wvalid,
    input  wire         axi_wready,
    output wire [127:0] axi_wdata,
    output wire [15:0]  axi_wstrb,
    output wire         axi_wlast,
    input  wire         axi_bvalid,
    output wire         axi_bready,
    input  wire [1:0]   axi_bresp,
    output wire         axi_arvalid,
    input  wire         axi_arready,
    output wire [31:0]  axi_araddr,
    output wire [7:0]   axi_arlen,
    output wire [2:0]   axi_arsize,
    output wire [1:0]   axi_arburst,
    output wire [1:0]   axi_arid,
    input  wire         axi_rvalid,
    output wire         axi_rready,
    input  wire [127:0] axi_rdata,
    input  wire [1:0]   axi_rresp,
    input  wire         axi_rlast,
    input  wire [1:0]   axi_rid,

    // South: registers
    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata
);

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    wire core_clock;
    wire vin_clock;
    wire reg_clock;

    clock_mux u_core_clock_mux (
        .clk_func (clk_core),
        .clk_scan (scan_clk),
        .select   (test_mode),
        .clk_out  (core_clock)
    );

    clock_mux u_vin_clock_mux (
        .clk_func (clk_vin),
        .clk_scan (scan_clk),
        .select   (test_mode),
        .clk_out  (vin_clock)
    );

    clock_mux u_reg_clock_mux (
        .clk_func (clk_reg),
        .clk_scan (scan_clk),
        .select   (test_mode),
        .clk_out  (reg_clock)
    );

    wire core_reset;
    wire vin_reset;
    wire reg_reset;

    reset_sync u_core_reset (
        .clk        (core_clock),
        .reset_n_in (rst_core_n),
        .test_mode  (test_mode),
        .reset_out  (core_reset)
    );

    reset_sync u_vin_reset (
        .clk        (vin_clock),
        .reset_n_in (rst_vin_n),
        .test_mode  (test_mode),
        .reset_out  (vin_reset)
    );

    reset_sync u_reg_reset (
        .clk        (reg_clock),
        .reset_n_in (rst_reg_n),
        .test_mode  (test_mode),
        .reset_out  (reg_reset)
    );

    // Chains are stitched by the flow after global placement
    assign scan_out = 16'b0;

    // ========================================================================
    // Active configuration
    // ========================================================================

    wire        cfg_enable;
    wire        cfg_pred_en;
    wire [11:0] cfg_line_width;
    wire [11:0] cfg_frame_height;
    wire [15:0] cfg_line_cycles;
    wire [15:0] cfg_latency;
    wire [16:0] cfg_fs_base;
    wire [11:0] cfg_recon_wait;
    wire [15:0] cfg_slack_limit;
    wire [3:0]  cfg_profile_shift;
    wire [23:0] cfg_band_mode;
    wire        config_loaded;
    wire        config_geometry_changed;

    // ========================================================================
    // Video input and FIFO
    // ========================================================================

    wire        fifo_write_valid;
    wire [81:0] fifo_write_word;

    vin_capture u_vin_capture (
        .clk_vin         (vin_clock),
        .reset_vin       (vin_reset),
        .vin_data        (vin_data),
        .vin_valid       (vin_valid),
        .vin_line_start  (vin_line_start),
        .vin_frame_start (vin_frame_start),
        .write_valid     (fifo_write_valid),
        .write_word      (fifo_write_word)
    );

    wire       column_valid;
    wire [9:0] column_y;
    wire [9:0] column_c;
    wire       column_line_start;
    wire       column_frame_start;
    wire       column_error;
    wire       column_flush;
    wire       event_overflow;

    vin_fifo u_vin_fifo (
        .clk_vin            (vin_clock),
        .reset_vin          (vin_reset),
        .write_valid        (fifo_write_valid),
        .write_word         (fifo_write_word),
        .clk                (core_clock),
        .reset              (core_reset),
        .column_valid       (column_valid),
        .column_y           (column_y),
        .column_c           (column_c),
        .column_line_start  (column_line_start),
        .column_frame_start (column_frame_start),
        .column_error       (column_error),
        .column_flush       (column_flush),
        .event_overflow     (event_overflow)
    );

    // ========================================================================
    // Vertical transform
    // ========================================================================

    wire        frame_apply;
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
    wire        line_pair_start;
    wire [10:0] pair_start_index;
    wire        start_abort;
    wire [10:0] start_abort_index;
    wire        event_cut_frame;
    wire        event_latency_rejected;
    wire        frame_blocked;
    wire        cut_blocked;
    wire        abort_next;
    wire [10:0] pairs_done;
    wire [10:0] pairs_done_next;
    wire        first_start_taken;
    wire        first_start_pending;

    dwt_vert u_dwt_vert (
        .clk                    (core_clock),
        .reset                  (core_reset),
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
        .pair_blocks            (pair_blocks),
        .pair_first             (pair_first),
        .pair_last              (pair_last),
        .pair_abort             (pair_abort),
        .line_pair_start        (line_pair_start),
        .pair_start_index       (pair_start_index),
        .start_abort            (start_abort),
        .start_abort_index      (start_abort_index),
        .abort_next             (abort_next),
        .pairs_done             (pairs_done),
        .pairs_done_next        (pairs_done_next),
        .first_start_taken      (first_start_taken),
        .first_start_pending    (first_start_pending),
        .event_cut_frame        (event_cut_frame),
        .event_latency_rejected (event_latency_rejected)
    );

    // ========================================================================
    // Horizontal transform
    // ========================================================================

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

    dwt_horz u_dwt_horz (
        .clk              (core_clock),
        .reset            (core_reset),
        .scan_enable      (scan_en),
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

    // ========================================================================
    // Temporal prediction
    // ========================================================================

    wire         pred_valid;
    wire [127:0] pred_data;
    wire         pred_error;
    wire         pred_ready;
    wire         pred_free;
    wire         pred_flush;
    wire         pred_frame_streamed;
    wire         pred_frame_begin;
    wire         error_all;
    wire         error_band;
    wire [4:0]   error_band_index;
    wire         event_wb_dropped;

    wire         residual_valid;
    wire [4:0]   residual_band;
    wire [8:0]   residual_index;
    wire [63:0]  residual_data;
    wire         residual_first;
    wire         residual_last;
    wire [10:0]  residual_pair;
    wire         residual_pair_first;
    wire         residual_pair_last;
    wire         residual_abort;
    wire [23:0]  residual_mode;
    wire [239:0] residual_zero_start;
    wire [23:0]  valid_flags;
    wire         event_zero_ref;

    tpred u_tpred (
        .clk                     (core_clock),
        .reset                   (core_reset),
        .group_valid             (group_valid),
        .group_band              (group_band),
        .group_index             (group_index),
        .group_data              (group_data),
        .group_first             (group_first),
        .group_last              (group_last),
        .group_pair              (group_pair),
        .group_pair_first        (group_pair_first),
        .group_pair_last         (group_pair_last),
        .group_abort             (group_abort),
        .cfg_pred_en             (cfg_pred_en),
        .cfg_band_mode           (cfg_band_mode),
        .config_geometry_changed (config_geometry_changed),
        .event_cut_frame         (event_cut_frame),
        .event_wb_dropped        (event_wb_dropped),
        .error_all               (error_all),
        .error_band              (error_band),
        .error_band_index        (error_band_index),
        .pred_valid              (pred_valid),
        .pred_data               (pred_data),
        .pred_error              (pred_error),
        .pred_ready              (pred_ready),
        .pred_free               (pred_free),
        .pred_flush              (pred_flush),
        .pred_frame_streamed     (pred_frame_streamed),
        .pred_frame_begin        (pred_frame_begin),
        .residual_valid          (residual_valid),
        .residual_band           (residual_band),
        .residual_index          (residual_index),
        .residual_data           (residual_data),
        .residual_first          (residual_first),
        .residual_last           (residual_last),
        .residual_pair           (residual_pair),
        .residual_pair_first     (residual_pair_first),
        .residual_pair_last      (residual_pair_last),
        .residual_abort          (residual_abort),
        .residual_mode           (residual_mode),
        .residual_zero_start     (residual_zero_start),
        .valid_flags             (valid_flags),
        .event_zero_ref          (event_zero_ref)
    );

    // ========================================================================
    // Costing and precinct buffer
    // ========================================================================

    wire [191:0] band_params_even;
    wire [191:0] band_params_odd;
    wire         pair_start_slot;

    wire         count_read_request;
    wire [7:0]   count_read_address;
    wire         count_read_valid;
    wire [63:0]  count_read_data;
    wire         count_write_request;
    wire [7:0]   count_write_address;
    wire [63:0]  count_write_data;
    wire         count_write_done;

    wire         buffer_write_valid;
    wire [11:0]  buffer_write_address;
    wire [63:0]  buffer_write_data;
    wire         buffer_flush;

    wire         costs_valid;
    wire [10:0]  costs_pair;
    wire [255:0] costs;

    wire         descriptor_valid;
    wire [10:0]  descriptor_pair;
    wire         descriptor_odd;
    wire         descriptor_first;
    wire         descriptor_last;
    wire [11:0]  descriptor_base;
    wire [11:0]  descriptor_groups;
    wire [23:0]  descriptor_mode;
    wire [239:0] descriptor_zero_start;

    rate_cost #(
        .CANDIDATES (CANDIDATES)
    ) u_rate_cost (
        .clk                   (core_clock),
        .reset                 (core_reset),
        .scan_enable           (scan_en),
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
        .buffer_write_valid    (buffer_write_valid),
        .buffer_write_address  (buffer_write_address),
        .buffer_write_data     (buffer_write_data),
        .buffer_flush          (buffer_flush),
        .costs_valid           (costs_valid),
        .costs_pair            (costs_pair),
        .costs                 (costs),
        .descriptor_valid      (descriptor_valid),
        .descriptor_pair       (descriptor_pair),
        .descriptor_odd        (descriptor_odd),
        .descriptor_first      (descriptor_first),
        .descriptor_last       (descriptor_last),
        .descriptor_base       (descriptor_base),
        .descriptor_groups     (descriptor_groups),
        .descriptor_mode       (descriptor_mode),
        .descriptor_zero_start (descriptor_zero_start)
    );

    wire         buffer_read_request;
    wire [9:0]   buffer_read_address;
    wire         buffer_read_ready;
    wire         buffer_read_valid;
    wire [255:0] buffer_read_data;

    pbuf u_pbuf (
        .clk                  (core_clock),
        .reset                (core_reset),
        .scan_enable          (scan_en),
        .buffer_write_valid   (buffer_write_valid),
        .buffer_write_address (buffer_write_address),
        .buffer_write_data    (buffer_write_data),
        .buffer_flush         (buffer_flush),
        .read_request         (buffer_read_request),
        .read_address         (buffer_read_address),
        .read_ready           (buffer_read_ready),
        .read_valid           (buffer_read_valid),
        .read_data            (buffer_read_data)
    );

    // ========================================================================
    // Rate selection
    // ========================================================================

    wire         start_pulse;
    wire [10:0]  start_pair;
    wire         start_slot;
    wire [1:0]   start_taken_back;
    wire         coder_done;
    wire [10:0]  coder_done_pair;
    wire         coder_pending;
    wire [16:0]  coder_bytes;

    wire         table_request;
    wire         table_write;
    wire [6:0]   table_address;
    wire [15:0]  table_write_data;
    wire         table_done;
    wire [15:0]  table_read_data;

    wire         choice_valid;
    wire [10:0]  choice_pair;
    wire [3:0]   choice_candidate;
    wire [17:0]  slack_value;

    rate_select #(
        .CANDIDATES (CANDIDATES)
    ) u_rate_select (
        .clk               (core_clock),
        .reset             (core_reset),
        .scan_enable       (scan_en),
        .line_pair_start   (line_pair_start),
        .pair_start_index  (pair_start_index),
        .start_abort       (start_abort),
        .start_abort_index (start_abort_index),
        .pair_start_slot   (pair_start_slot),
        .costs_valid       (costs_valid),
        .costs_pair        (costs_pair),
        .costs_odd         (descriptor_odd),
        .costs             (costs),
        .start_pulse       (start_pulse),
        .start_pair        (start_pair),
        .start_slot        (start_slot),
        .start_taken_back  (start_taken_back),
        .coder_done        (coder_done),
        .coder_done_pair   (coder_done_pair),
        .coder_bytes       (coder_bytes),
        .event_cut_frame   (event_cut_frame),
        .cfg_profile_shift (cfg_profile_shift),
        .cfg_slack_limit   (cfg_slack_limit),
        .table_request     (table_request),
        .table_write       (table_write),
        .table_address     (table_address),
        .table_write_data  (table_write_data),
        .table_done        (table_done),
        .table_read_data   (table_read_data),
        .band_params_even  (band_params_even),
        .band_params_odd   (band_params_odd),
        .choice_valid      (choice_valid),
        .choice_pair       (choice_pair),
        .choice_candidate  (choice_candidate),
        .slack_value       (slack_value)
    );

    // ========================================================================
    // Coder and east port
    // ========================================================================

    wire         recon_valid;
    wire [127:0] recon_data;
    wire         recon_error;
    wire         recon_ready;
    wire         recon_free;
    wire         recon_fetch;
    wire [10:0]  recon_fetch_pair;
    wire         recon_refused;

    wire         word_valid;
    wire [127:0] word_data;
    wire         word_first;

    wire         write_burst;
    wire [31:0]  write_burst_address;
    wire         writeback_valid;
    wire [127:0] writeback_data;
    wire         writeback_keep;
    wire         writeback_ready;
    wire [1:0]   write_burst_frame;
    wire [1:0]   writeback_frame;
    wire [18:0]  writeback_position;
    wire         writeback_reset;
    wire         frame_coded;

    wire         event_fallback;
    wire         event_late_recon;
    wire         event_late_start;
    wire         statistics_pulse;
    wire [13:0]  precinct_positions;
    wire [13:0]  precinct_cycles;

    assign error_band = event_late_recon;

    coder #(
        .CANDIDATES (CANDIDATES)
    ) u_coder (
        .clk                   (core_clock),
        .reset                 (core_reset),
        .scan_enable           (scan_en),
        .descriptor_valid      (descriptor_valid),
        .descriptor_pair       (descriptor_pair),
        .descriptor_odd        (descriptor_odd),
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
        .read_request          (buffer_read_request),
        .read_address          (buffer_read_address),
        .read_ready            (buffer_read_ready),
        .read_valid            (buffer_read_valid),
        .read_data             (buffer_read_data),
        .count_read_request    (count_read_request),
        .count_read_address    (count_read_address),
        .count_read_valid      (count_read_valid),
        .count_read_data       (count_read_data),
        .count_write_request   (count_write_request),
        .count_write_address   (count_write_address),
        .count_write_data      (count_write_data),
        .count_write_done      (count_write_done),
        .cfg_recon_wait        (cfg_recon_wait),
        .cfg_line_width        (cfg_line_width),
        .cfg_line_cycles       (cfg_line_cycles),
        .cfg_latency           (cfg_latency),
        .cfg_pred_en           (cfg_pred_en),
        .cfg_fs_base           (cfg_fs_base),
        .recon_valid           (recon_valid),
        .recon_data            (recon_data),
        .recon_error           (recon_error),
        .recon_ready           (recon_ready),
        .recon_free            (recon_free),
        .recon_fetch           (recon_fetch),
        .recon_fetch_pair      (recon_fetch_pair),
        .recon_refused         (recon_refused),
        .word_valid            (word_valid),
        .word_data             (word_data),
        .word_first            (word_first),
        .coder_done            (coder_done),
        .coder_done_pair       (coder_done_pair),
        .coder_pending         (coder_pending),
        .coder_bytes           (coder_bytes),
        .write_burst           (write_burst),
        .write_burst_address   (write_burst_address),
        .write_burst_frame     (write_burst_frame),
        .writeback_valid       (writeback_valid),
        .writeback_data        (writeback_data),
        .writeback_keep        (writeback_keep),
        .writeback_ready       (writeback_ready),
        .writeback_frame       (writeback_frame),
        .writeback_position    (writeback_position),
        .writeback_reset       (writeback_reset),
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

    cs_out u_cs_out (
        .clk                 (core_clock),
        .reset               (core_reset),
        .scan_enable         (scan_en),
        .cfg_latency         (cfg_latency),
        .cfg_line_cycles     (cfg_line_cycles),
        .line_pair_start     (line_pair_start),
        .pair_start_index    (pair_start_index),
        .pair_start_slot     (pair_start_slot),
        .start_abort         (start_abort),
        .start_abort_index   (start_abort_index),
        .abort_next          (abort_next),
        .abort_next_index    (pairs_done),
        .pairs_done_next     (pairs_done_next),
        .first_start_taken   (first_start_taken),
        .first_start_pending (first_start_pending),
        .coder_pending       (coder_pending),
        .word_valid          (word_valid),
        .word_data           (word_data),
        .word_first          (word_first),
        .cs_data             (cs_data),
        .cs_valid            (cs_valid),
        .cs_precinct_start   (cs_precinct_start),
        .start_pulse         (start_pulse),
        .start_pair          (start_pair),
        .start_slot          (start_slot),
        .frame_blocked       (frame_blocked),
        .cut_blocked         (cut_blocked),
        .start_taken_back    (start_taken_back)
    );

    // ========================================================================
    // Frame-store manager
    // ========================================================================

    wire event_axi_error;

    axi_master u_axi_master (
        .clk                    (core_clock),
        .reset                  (core_reset),
        .axi_aresetn            (axi_aresetn),
        .axi_awvalid            (axi_awvalid),
        .axi_awready            (axi_awready),
        .axi_awaddr             (axi_awaddr),
        .axi_awlen              (axi_awlen),
        .axi_awsize             (axi_awsize),
        .axi_awburst            (axi_awburst),
        .axi_wvalid             (axi_wvalid),
        .axi_wready             (axi_wready),
        .axi_wdata              (axi_wdata),
        .axi_wstrb              (axi_wstrb),
        .axi_wlast              (axi_wlast),
        .axi_bvalid             (axi_bvalid),
        .axi_bready             (axi_bready),
        .axi_bresp              (axi_bresp),
        .axi_arvalid            (axi_arvalid),
        .axi_arready            (axi_arready),
        .axi_araddr             (axi_araddr),
        .axi_arlen              (axi_arlen),
        .axi_arsize             (axi_arsize),
        .axi_arburst            (axi_arburst),
        .axi_arid               (axi_arid),
        .axi_rvalid             (axi_rvalid),
        .axi_rready             (axi_rready),
        .axi_rdata              (axi_rdata),
        .axi_rresp              (axi_rresp),
        .axi_rlast              (axi_rlast),
        .axi_rid                (axi_rid),
        .cfg_enable             (cfg_enable),
        .cfg_pred_en            (cfg_pred_en),
        .cfg_fs_base            (cfg_fs_base),
        .cfg_line_width         (cfg_line_width),
        .cfg_frame_height       (cfg_frame_height),
        .frame_apply            (frame_apply),
        .event_cut_frame        (event_cut_frame),
        .pred_frame_begin       (pred_frame_begin),
        .pred_valid             (pred_valid),
        .pred_data              (pred_data),
        .pred_error             (pred_error),
        .pred_ready             (pred_ready),
        .pred_free              (pred_free),
        .pred_flush             (pred_flush),
        .pred_frame_streamed    (pred_frame_streamed),
        .recon_valid            (recon_valid),
        .recon_data             (recon_data),
        .recon_error            (recon_error),
        .recon_ready            (recon_ready),
        .recon_free             (recon_free),
        .recon_fetch            (recon_fetch),
        .recon_fetch_pair       (recon_fetch_pair),
        .recon_refused          (recon_refused),
        .write_burst            (write_burst),
        .write_burst_address    (write_burst_address),
        .write_burst_frame      (write_burst_frame),
        .writeback_valid        (writeback_valid),
        .writeback_data         (writeback_data),
        .writeback_keep         (writeback_keep),
        .writeback_ready        (writeback_ready),
        .writeback_frame        (writeback_frame),
        .writeback_position     (writeback_position),
        .writeback_reset        (writeback_reset),
        .error_all              (error_all),
        .event_axi_error        (event_axi_error)
    );

    // ========================================================================
    // Registers
    // ========================================================================

    regs u_regs (
        .clk_reg                 (reg_clock),
        .reset_reg               (reg_reset),
        .reg_req                 (reg_req),
        .reg_we                  (reg_we),
        .reg_addr                (reg_addr),
        .reg_wdata               (reg_wdata),
        .reg_ack                 (reg_ack),
        .reg_rdata               (reg_rdata),
        .clk                     (core_clock),
        .reset                   (core_reset),
        .frame_apply             (frame_apply),
        .cfg_enable              (cfg_enable),
        .cfg_pred_en             (cfg_pred_en),
        .cfg_line_width          (cfg_line_width),
        .cfg_frame_height        (cfg_frame_height),
        .cfg_line_cycles         (cfg_line_cycles),
        .cfg_latency             (cfg_latency),
        .cfg_fs_base             (cfg_fs_base),
        .cfg_recon_wait          (cfg_recon_wait),
        .cfg_slack_limit         (cfg_slack_limit),
        .cfg_profile_shift       (cfg_profile_shift),
        .cfg_band_mode           (cfg_band_mode),
        .config_loaded           (config_loaded),
        .config_geometry_changed (config_geometry_changed),
        .table_request           (table_request),
        .table_write             (table_write),
        .table_address           (table_address),
        .table_write_data        (table_write_data),
        .table_done              (table_done),
        .table_read_data         (table_read_data),
        .event_overflow          (event_overflow),
        .event_fallback          (event_fallback),
        .event_late_recon        (event_late_recon),
        .event_axi_error         (event_axi_error),
        .event_latency_rejected  (event_latency_rejected),
        .event_wb_dropped        (event_wb_dropped),
        .event_late_start        (event_late_start),
        .event_zero_ref          (event_zero_ref),
        .event_cut_frame         (event_cut_frame),
        .statistics_pulse        (statistics_pulse),
        .precinct_positions      (precinct_positions),
        .precinct_cycles         (precinct_cycles),
        .coder_done              (coder_done),
        .coder_bytes             (coder_bytes),
        .frame_encoded           (frame_coded),
        .slack_value             (slack_value),
        .valid_flags             (valid_flags)
    );

endmodule
