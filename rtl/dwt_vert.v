// ===========================================================================
// dwt_vert.v    Vertical 5/3 lifting level with frame tracking
// ===========================================================================

module dwt_vert (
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
    input  wire        cut_blocked,

    output reg         frame_apply,
    output reg         step_enable,
    output reg         step_column,
    output reg         step_first,
    output reg         step_last,
    output reg  [15:0] low_y,
    output reg  [15:0] high_y,
    output reg  [15:0] low_c,
    output reg  [15:0] high_c,
    output reg  [10:0] pair_index,
    output reg  [5:0]  pair_blocks,
    output reg         pair_first,
    output reg         pair_last,
    output reg         pair_abort,
    output reg         line_pair_start,
    output reg  [10:0] pair_start_index,
    output reg         start_abort,
    output reg  [10:0] start_abort_index,
    output wire        abort_next,
    output reg  [10:0] pairs_done,
    output wire [10:0] pairs_done_next,
    output wire        first_start_taken,
    output wire        first_start_pending,
    output reg         event_cut_frame,
    output reg         event_latency_rejected
);

    // Line kinds
    localparam [1:0] KIND_FIRST = 2'd0;    // line 0: stores x and 4x+2
    localparam [1:0] KIND_ODD   = 2'd1;    // odd line: stores 2x[2n+1]-x[2n]
    localparam [1:0] KIND_EVEN  = 2'd2;    // even line: emits the pair above
    localparam [1:0] KIND_LAST  = 2'd3;    // last line: stores the mirrored pair

    // Column fields carried from stage 5 to stage 8
    localparam PIPE_SAMPLES    = 0;        // 20 bits: chroma, luma
    localparam PIPE_WORD       = 20;       // 10 bits
    localparam PIPE_SLOT       = 30;       // 3 bits
    localparam PIPE_KIND       = 33;       // 2 bits
    localparam PIPE_FIRST_PAIR = 35;
    localparam PIPE_WORD_END   = 36;
    localparam PIPE_FIRST      = 37;
    localparam PIPE_LAST       = 38;
    localparam PIPE_BITS       = 39;

    // =======================================================================
    // Input delay and configuration
    // =======================================================================

    // regs makes the pending configuration active at the edge that ends the
    // frame_apply cycle. The column waits four stages, by which time the
    // LATENCY check below has seen the new values too.
    reg [4:1]  stage_valid;
    reg [4:1]  stage_flush;
    reg [22:0] stage_column [1:4];

    always @(posedge clk) begin
        if (reset) begin
            frame_apply <= 1'b0;
            stage_valid <= 4'd0;
            stage_flush <= 4'd0;
        end else begin
            frame_apply <= column_valid & column_frame_start;
            stage_valid <= {stage_valid[3:1], column_valid};
            stage_flush <= {stage_flush[3:1], column_flush};
        end
        stage_column[1] <= {column_error, column_frame_start, column_line_start, column_c, column_y};
        stage_column[2] <= stage_column[1];
        stage_column[3] <= stage_column[2];
        stage_column[4] <= stage_column[3];
    end

    // Legal LATENCY: 3 LC + 64 <= LATENCY and LATENCY + W + 64 <= 4 LC
    reg [17:0] latency_floor;
    reg [17:0] latency_reach;
    reg        latency_legal;

    always @(posedge clk) begin
        latency_floor <= {2'd0, cfg_line_cycles} + {1'b0, cfg_line_cycles, 1'b0} + 18'd64;
        latency_reach <= {2'd0, cfg_latency} + {6'd0, cfg_line_width} + 18'd64;
        if (reset) begin
            latency_legal <= 1'b0;
        end else begin
            latency_legal <= (latency_floor <= {2'd0, cfg_latency})
                           & (latency_reach <= {cfg_line_cycles, 2'd0});
        end
    end

    // =======================================================================
    // Frame and line tracking (stage 4)
    // =======================================================================

    wire [9:0] track_y           = stage_column[4][9:0];
    wire [9:0] track_c           = stage_column[4][19:10];
    wire       track_valid       = stage_valid[4];
    wire       track_line_start  = track_valid & stage_column[4][20];
    wire       track_frame_start = track_valid & stage_column[4][21];
    wire       track_error       = track_valid & stage_column[4][22];

    reg        in_frame;
    reg        line_complete;
    reg [11:0] line_index;
    reg [1:0]  line_kind;
    reg        line_first_pair;
    reg [10:0] line_pair;
    reg [11:0] column_count;
    reg [2:0]  column_slot;
    reg [9:0]  column_word;
    reg [11:0] frame_last_column;
    reg [11:0] frame_last_line;

    reg        flush_active;
    reg        width_same;
    reg [15:0] flush_wait;

    // flush_wait counts down one line period from each line start. A line
    // start while eight or more cycles of it are left comes too early.
    wire line_early = (flush_wait[15:3] != 13'd0);

    // Cut: a frame or line start before the frame or line is complete, a
    // line start too early, a column that follows lost words, or a FIFO
    // reset
    wire fifo_reset_cut;
    wire cut_frame = in_frame & (track_frame_start | track_error | fifo_reset_cut
                               | (track_line_start & (~line_complete | line_early)));

    // A frame that starts during the flush pass of the previous one must
    // have its width, because the flush shares the read-data register with
    // line 1. A flush that waits starts a cycle before such a frame start
    // arrives here, so flush_active covers that case too. While the flush
    // runs, frame_last_column is the flushing frame's, since any frame
    // encoded meanwhile has the same width, and pair_blocks takes the width
    // of each pair from it. The compare is registered: cfg_* is new two
    // cycles before the frame start reaches this stage.
    always @(posedge clk) begin
        if (reset) begin
            width_same <= 1'b0;
        end else begin
            width_same <= cfg_line_width - 12'd1 == frame_last_column;
        end
    end

    // A frame start that cuts the frame in progress is judged on the start
    // queue as that cut leaves it
    wire start_blocked = in_frame ? cut_blocked : frame_blocked;

    wire width_allowed = ~flush_active | width_same;
    wire frame_allowed = cfg_enable & config_loaded & latency_legal & ~start_blocked & width_allowed;
    wire start_frame       = track_frame_start & frame_allowed;
    wire reject_frame      = track_frame_start & cfg_enable & config_loaded
                           & (~latency_legal | (start_blocked & width_allowed));

    wire start_line    = in_frame & line_complete & track_line_start & ~line_early
                       & ~track_frame_start & ~track_error;
    wire continue_line = in_frame & ~line_complete & track_valid
                       & ~track_line_start & ~track_frame_start & ~track_error;
    wire line_begin    = start_frame | start_line;
    wire take_column   = line_begin | continue_line;

    // Position of the column taken
    wire [11:0] line_next   = line_index + 12'd1;
    wire [2:0]  slot_now    = line_begin ? 3'd0 : column_slot;
    wire [9:0]  word_now    = line_begin ? 10'd0 : column_word;
    wire        last_column = continue_line & (column_count == frame_last_column);
    wire        word_end    = (slot_now == 3'd4) | last_column;

    reg  [1:0]  kind_next;
    always @(*) begin
        if (line_next == frame_last_line) begin
            kind_next = KIND_LAST;
        end else if (line_next[0]) begin
            kind_next = KIND_ODD;
        end else begin
            kind_next = KIND_EVEN;
        end
    end

    wire [1:0] kind_now       = start_frame ? KIND_FIRST : (start_line ? kind_next : line_kind);
    wire       first_pair_now = start_line ? (line_next == 12'd2) : line_first_pair;
    wire       last_line_end   = last_column & (line_kind == KIND_LAST);

    // t0 of pair n: the first column of line 2n
    wire       pair_start_now   = start_frame | (start_line & ~line_next[0]);
    wire [10:0] pair_start_now_index = start_frame ? 11'd0 : line_next[11:1];

    always @(posedge clk) begin
        if (reset) begin
            in_frame        <= 1'b0;
            line_complete   <= 1'b0;
            line_index      <= 12'd0;
            line_kind       <= KIND_FIRST;
            line_first_pair <= 1'b0;
            column_count    <= 12'd0;
            column_slot     <= 3'd0;
            column_word     <= 10'd0;
        end else begin
            if (cut_frame) begin
                in_frame <= 1'b0;
            end
            if (start_frame) begin
                in_frame        <= 1'b1;
                line_complete   <= 1'b0;
                line_index      <= 12'd0;
                line_kind       <= KIND_FIRST;
                line_first_pair <= 1'b0;
            end else if (start_line) begin
                line_complete   <= 1'b0;
                line_index      <= line_next;
                line_kind       <= kind_next;
                line_first_pair <= line_next == 12'd2;
            end
            if (take_column) begin
                column_count <= (line_begin ? 12'd0 : column_count) + 12'd1;
                column_slot  <= (slot_now == 3'd4) ? 3'd0 : slot_now + 3'd1;
                column_word  <= word_now + {9'd0, slot_now == 3'd4};
            end
            if (last_column) begin
                line_complete <= 1'b1;
                if (line_kind == KIND_LAST) begin
                    in_frame <= 1'b0;
                end
            end
        end
    end

    // Frame geometry, held from the frame start
    always @(posedge clk) begin
        if (start_frame) begin
            frame_last_column <= cfg_line_width - 12'd1;
            frame_last_line   <= cfg_frame_height - 12'd1;
        end
        if (start_line) begin
            line_pair <= line_next[11:1] - 11'd1;
        end
    end

    // =======================================================================
    // Flush pass of the last pair
    // =======================================================================

    // The flush pass starts one line period after line H-1 started, where
    // line H would have started, so that the costing of the last precinct
    // keeps the distance to the coder that LATENCY was checked for. A frame
    // start that comes first starts it at once, because line 0 of the new
    // frame writes the words that the flush still has to read. The frame
    // start is taken from stage 3, a cycle ahead, which keeps the end of the
    // flush clear of the first read of line 1 even without line blanking.
    // The flush reads the stored rows at one column a cycle, and each write
    // of line 0 trails the flush read of the same word by at least eight
    // cycles.
    reg        flush_pending;
    reg [11:0] flush_column;
    reg [2:0]  flush_slot;
    reg [9:0]  flush_word;
    reg [10:0] flush_pair;

    wire next_frame_start = stage_valid[3] & stage_column[3][21];
    wire flush_due        = (flush_wait[15:1] == 15'd0);
    wire flush_ready      = flush_pending | last_line_end;
    // The frame start is seen here a cycle ahead of stage 4, while flush_wait
    // is one higher, so the compare is one higher too.
    wire frame_early      = (flush_wait[15:4] != 12'd0) | (flush_wait[3] & (flush_wait[2:0] != 3'd0));
    wire flush_start      = flush_ready & (flush_due | (next_frame_start & ~frame_early));

    // A frame start too early after line H-1 cuts the frame before: its
    // last pair is dropped with the flush pass, and the new frame starts.
    wire flush_cut        = flush_ready & next_frame_start & frame_early;
    wire flush_read       = flush_active & (flush_slot == 3'd0);
    wire flush_first      = flush_column == 12'd0;
    wire flush_last       = flush_column == frame_last_column;

    always @(posedge clk) begin
        if (reset) begin
            flush_wait    <= 16'd0;
            flush_pending <= 1'b0;
        end else begin
            if (line_begin) begin
                flush_wait <= cfg_line_cycles;
            end else if (~flush_due) begin
                flush_wait <= flush_wait - 16'd1;
            end
            flush_pending <= flush_ready & ~flush_start & ~flush_cut;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            flush_active <= 1'b0;
            flush_column <= 12'd0;
            flush_slot   <= 3'd0;
            flush_word   <= 10'd0;
        end else if (flush_start) begin
            flush_active <= 1'b1;
            flush_column <= 12'd0;
            flush_slot   <= 3'd0;
            flush_word   <= 10'd0;
        end else if (flush_active) begin
            flush_column <= flush_column + 12'd1;
            flush_slot   <= (flush_slot == 3'd4) ? 3'd0 : flush_slot + 3'd1;
            flush_word   <= flush_word + {9'd0, flush_slot == 3'd4};
            if (flush_last) begin
                flush_active <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (last_line_end) begin
            flush_pair <= frame_last_line[11:1];
        end
    end

    // Flush columns, stages 5 to 7: {last, first, slot}
    reg [7:5] flush_valid;
    reg [4:0] flush_stage [5:7];

    always @(posedge clk) begin
        if (reset) begin
            flush_valid <= 3'd0;
        end else begin
            flush_valid <= {flush_valid[6:5], flush_active};
        end
        flush_stage[5] <= {flush_last, flush_first, flush_slot};
        flush_stage[6] <= flush_stage[5];
        flush_stage[7] <= flush_stage[6];
    end

    // =======================================================================
    // Line memories
    // =======================================================================

    // Word w of a line holds columns 5w to 5w+4 in slots 0 to 4. Slot j has
    // luma in bits 50j+24:50j and chroma in bits 50j+49:50j+25, each as a
    // 12-bit field A (bits 11:0) and a 13-bit field B (bits 24:12). Words 0
    // to 255 are in u_line0, 256 to 511 in u_line1 and the rest in u_line2.
    //
    //   after line 0       A = x[0]            B = 4x[0] + 2
    //   after line 2n+1    A = 2x[2n+1]-x[2n]  B = 4x[2n] + h[n-1] + 2
    //   after line 2n      A = x[2n]           B = 4x[2n] + h[n-1] + 2
    //   after line H-1     A = h[H/2-1]        B = l[H/2-1]
    //
    // A word is read when its first column is taken and written once its
    // last column is computed. Reads win, and a write that meets one waits
    // in pending_write. At most one write waits: when a one-column word at
    // the end of a line follows a deferred write, the deferred one issues
    // while the new one takes its place.
    reg  [2:0]   memory_enable;
    reg          memory_write;
    reg  [7:0]   memory_address;
    reg  [249:0] assembly;
    reg  [2:0]   read_return;
    reg  [249:0] read_word;
    reg          pending_write;
    reg  [9:0]   pending_word;

    // Bits 255:250 are never written with data
    /* verilator lint_off UNUSEDSIGNAL */
    wire [255:0] line0_data;
    wire [255:0] line1_data;
    wire [255:0] line2_data;
    /* verilator lint_on UNUSEDSIGNAL */

    sram_256x256 u_line0 (
        .clk        (clk),
        .enable     (memory_enable[0]),
        .write      (memory_write),
        .address    (memory_address),
        .write_data ({6'd0, assembly}),
        .read_data  (line0_data)
    );

    sram_256x256 u_line1 (
        .clk        (clk),
        .enable     (memory_enable[1]),
        .write      (memory_write),
        .address    (memory_address),
        .write_data ({6'd0, assembly}),
        .read_data  (line1_data)
    );

    sram_256x256 u_line2 (
        .clk        (clk),
        .enable     (memory_enable[2]),
        .write      (memory_write),
        .address    (memory_address),
        .write_data ({6'd0, assembly}),
        .read_data  (line2_data)
    );

    // Requests
    reg  [PIPE_BITS-1:0] pipe [5:8];
    reg  [8:5]           pipe_valid;

    wire       normal_read   = start_line
                             | (continue_line & (column_slot == 3'd0) & (line_kind != KIND_FIRST));
    wire       read_request  = normal_read | flush_read;
    wire [9:0] read_target   = flush_read ? flush_word : word_now;
    wire [9:0] stage8_word   = pipe[8][PIPE_WORD +: 10];
    wire       write_request = pipe_valid[8] & pipe[8][PIPE_WORD_END];
    wire       write_waiting = pending_write | write_request;
    wire [9:0] write_target  = pending_write ? pending_word : stage8_word;
    wire [9:0] access_target = read_request ? read_target : write_target;
    wire [2:0] access_macro  = {access_target[9:8] == 2'd2,
                                access_target[9:8] == 2'd1,
                                access_target[9:8] == 2'd0};

    always @(posedge clk) begin
        if (reset) begin
            memory_enable <= 3'd0;
            memory_write  <= 1'b0;
            pending_write <= 1'b0;
            read_return   <= 3'd0;
        end else begin
            memory_enable <= (read_request | write_waiting) ? access_macro : 3'd0;
            memory_write  <= ~read_request;
            pending_write <= read_request ? write_waiting : (pending_write & write_request);
            read_return   <= memory_enable & {3{~memory_write}};
        end
        memory_address <= access_target[7:0];
        if (write_request) begin
            pending_word <= stage8_word;
        end
    end

    // Read data, registered straight from the macro that was read
    always @(posedge clk) begin
        if (|read_return) begin
            read_word <= (line0_data[249:0] & {250{read_return[0]}})
                       | (line1_data[249:0] & {250{read_return[1]}})
                       | (line2_data[249:0] & {250{read_return[2]}});
        end
    end

    // =======================================================================
    // Lifting pipeline (stages 5 to 8)
    // =======================================================================

    reg [8:5] pipe_emit;

    always @(posedge clk) begin
        if (reset) begin
            pipe_valid <= 4'd0;
            pipe_emit  <= 4'd0;
        end else begin
            pipe_valid <= {pipe_valid[7:5], take_column};
            // A cut drops the columns in flight from the output, but they
            // still finish their memory writes.
            if (cut_frame) begin
                pipe_emit <= {3'd0, take_column & (kind_now == KIND_EVEN)};
            end else begin
                pipe_emit <= {pipe_emit[7:5], take_column & (kind_now == KIND_EVEN)};
            end
        end
        pipe[5] <= {last_column, line_begin, word_end, first_pair_now, kind_now,
                    slot_now, word_now, track_c, track_y};
        pipe[6] <= pipe[5];
        pipe[7] <= pipe[6];
        pipe[8] <= pipe[7];
    end

    // Slot select, shared with the flush, which only runs while the lines
    // in flight are line 0 and need no read data. It is decoded a stage
    // early to keep it off the adders of stage 7.
    reg  [4:0]  select_slot;
    wire [2:0]  select_slot_next = flush_valid[6] ? flush_stage[6][2:0] : pipe[6][PIPE_SLOT +: 3];

    always @(posedge clk) begin
        select_slot <= {select_slot_next == 3'd4, select_slot_next == 3'd3, select_slot_next == 3'd2,
                        select_slot_next == 3'd1, select_slot_next == 3'd0};
    end

    wire [49:0] selected = (read_word[49:0]    & {50{select_slot[0]}})
                         | (read_word[99:50]   & {50{select_slot[1]}})
                         | (read_word[149:100] & {50{select_slot[2]}})
                         | (read_word[199:150] & {50{select_slot[3]}})
                         | (read_word[249:200] & {50{select_slot[4]}});

    // Stage 7: h for even and last lines, 2x[2n+1]-x[2n] for odd lines, and
    // 0 on line 0 so that stage 8 forms 4x+2 with the same adder
    function [11:0] lift_first;
        input [1:0]  kind;
        input [11:0] stored_a;
        input [9:0]  sample;
        // The halving drops bit 0
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [12:0] even_difference;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            even_difference = {stored_a[11], stored_a} - {{3{sample[9]}}, sample} + 13'd1;
            case (kind)
                KIND_EVEN: lift_first = even_difference[12:1];
                KIND_LAST: lift_first = {{2{sample[9]}}, sample} - stored_a;
                KIND_ODD:  lift_first = {sample[9], sample, 1'b0} - stored_a;
                default:   lift_first = 12'd0;
            endcase
        end
    endfunction

    wire [1:0]  stage7_kind = pipe[7][PIPE_KIND +: 2];
    reg  [23:0] stage8_first_half;
    reg  [25:0] stage8_stored_b;

    always @(posedge clk) begin
        stage8_first_half <= {lift_first(stage7_kind, selected[36:25], pipe[7][PIPE_SAMPLES+10 +: 10]),
                              lift_first(stage7_kind, selected[11:0], pipe[7][PIPE_SAMPLES +: 10])};
        stage8_stored_b   <= {selected[49:37], selected[24:12]};
    end

    // Stage 8: l, and the fields written back. Result {l, A, B}.
    function [37:0] lift_second;
        input [1:0]  kind;
        input        first_pair;
        input [11:0] first_half;
        input [12:0] stored_b;
        input [9:0]  sample;
        reg   [12:0] high;
        // The quartering drops bits 1:0
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [12:0] low_sum;
        /* verilator lint_on UNUSEDSIGNAL */
        reg   [12:0] low;
        reg   [12:0] sample_sum;
        reg   [11:0] new_a;
        reg   [12:0] new_b;
        begin
            high       = {first_half[11], first_half};
            // Pair 0 mirrors h[-1] = h[0]
            low_sum    = stored_b + (first_pair ? {high[11:0], 1'b0} : high);
            low        = {{2{low_sum[12]}}, low_sum[12:2]};
            sample_sum = {sample[9], sample, 2'b10} + high;
            new_a      = ((kind == KIND_ODD) | (kind == KIND_LAST)) ? first_half
                                                                    : {{2{sample[9]}}, sample};
            case (kind)
                KIND_ODD:  new_b = stored_b;
                KIND_LAST: new_b = low;
                default:   new_b = sample_sum;
            endcase
            lift_second = {low, new_a, new_b};
        end
    endfunction

    wire [1:0]  stage8_kind       = pipe[8][PIPE_KIND +: 2];
    wire        stage8_first_pair = pipe[8][PIPE_FIRST_PAIR];
    wire [2:0]  stage8_slot       = pipe[8][PIPE_SLOT +: 3];
    wire [37:0] result_y = lift_second(stage8_kind, stage8_first_pair, stage8_first_half[11:0],
                                       stage8_stored_b[12:0], pipe[8][PIPE_SAMPLES +: 10]);
    wire [37:0] result_c = lift_second(stage8_kind, stage8_first_pair, stage8_first_half[23:12],
                                       stage8_stored_b[25:13], pipe[8][PIPE_SAMPLES+10 +: 10]);
    wire [49:0] slot_result = {result_c[12:0], result_c[24:13], result_y[12:0], result_y[24:13]};

    // =======================================================================
    // Write assembly
    // =======================================================================

    // A deferred write still needs the old slot 0 when the next word's first
    // column arrives at stage 8. That column parks in side_slot until the
    // write has been made.
    reg        side_valid;
    reg [49:0] side_slot;

    wire divert = pipe_valid[8] & (stage8_slot == 3'd0) & pending_write;
    wire merge  = side_valid & (|memory_enable) & memory_write;

    always @(posedge clk) begin
        if (reset) begin
            side_valid <= 1'b0;
        end else begin
            side_valid <= divert | (side_valid & ~merge);
        end
        if (divert) begin
            side_slot <= slot_result;
        end
    end

    always @(posedge clk) begin
        if (pipe_valid[8] & (stage8_slot == 3'd0) & ~divert) begin
            assembly[49:0] <= slot_result;
        end else if (merge) begin
            assembly[49:0] <= side_slot;
        end
    end

    genvar slot;
    generate
        for (slot = 1; slot < 5; slot = slot + 1) begin : g_assembly
            always @(posedge clk) begin
                if (pipe_valid[8] & (stage8_slot == slot)) begin
                    assembly[50*slot +: 50] <= slot_result;
                end
            end
        end
    endgenerate

    // =======================================================================
    // Step output
    // =======================================================================

    reg [3:0]  drain_count;
    reg        output_flush;
    reg        normal_open;

    // A FIFO reset between lines waits until the pair of the complete line
    // has left, because every word of that line left the FIFO before it.
    reg  fifo_reset_wait;
    wire fifo_reset_now  = stage_flush[4] | fifo_reset_wait;
    wire pair_in_flight  = normal_open | (|pipe_emit);

    assign fifo_reset_cut = fifo_reset_now & ~(line_complete & pair_in_flight);

    always @(posedge clk) begin
        if (reset) begin
            fifo_reset_wait <= 1'b0;
        end else begin
            fifo_reset_wait <= fifo_reset_now & in_frame & ~cut_frame;
        end
    end

    wire normal_step = pipe_valid[8] & pipe_emit[8] & ~cut_frame;
    wire flush_step  = flush_valid[7];
    wire step_now    = normal_step | flush_step;
    wire first_now   = flush_step ? flush_stage[7][3] : pipe[8][PIPE_FIRST];
    wire last_now    = flush_step ? flush_stage[7][4] : pipe[8][PIPE_LAST];
    wire drain_now   = (drain_count != 4'd0) & ~(cut_frame & ~output_flush);

    // pairs_done_next leaves out the clear at a frame start, which the start
    // check does not need
    wire pair_finished = ~step_now & drain_now & (drain_count == 4'd1) & ~output_flush;

    assign pairs_done_next = pairs_done + {10'd0, pair_finished};

    always @(posedge clk) begin
        if (reset) begin
            step_enable  <= 1'b0;
            step_column  <= 1'b0;
            step_first   <= 1'b0;
            step_last    <= 1'b0;
            drain_count  <= 4'd0;
            output_flush <= 1'b0;
            normal_open  <= 1'b0;
            pairs_done   <= 11'd0;
        end else begin
            if (step_now) begin
                step_enable <= 1'b1;
                step_column <= 1'b1;
                step_first  <= first_now;
                step_last   <= 1'b0;
                if (last_now) begin
                    drain_count <= 4'd8;
                end
                if (first_now) begin
                    output_flush <= flush_step;
                    normal_open  <= normal_step;
                end
            end else if (drain_now) begin
                step_enable <= 1'b1;
                step_column <= 1'b0;
                step_first  <= 1'b0;
                step_last   <= drain_count == 4'd1;
                drain_count <= drain_count - 4'd1;
                if ((drain_count == 4'd1) & ~output_flush) begin
                    normal_open <= 1'b0;
                end
                pairs_done <= pairs_done_next;
            end else begin
                step_enable <= 1'b0;
                step_column <= 1'b0;
                step_first  <= 1'b0;
                step_last   <= 1'b0;
                drain_count <= 4'd0;
            end
            if (cut_frame & ~output_flush) begin
                normal_open <= 1'b0;
            end
            if (start_frame) begin
                pairs_done <= 11'd0;
            end
        end
    end

    // Rows and pair, held between steps
    always @(posedge clk) begin
        if (flush_step) begin
            low_y  <= {{3{selected[24]}}, selected[24:12]};
            high_y <= {{4{selected[11]}}, selected[11:0]};
            low_c  <= {{3{selected[49]}}, selected[49:37]};
            high_c <= {{4{selected[36]}}, selected[36:25]};
        end else if (normal_step) begin
            low_y  <= {{3{result_y[37]}}, result_y[37:25]};
            high_y <= {{4{stage8_first_half[11]}}, stage8_first_half[11:0]};
            low_c  <= {{3{result_c[37]}}, result_c[37:25]};
            high_c <= {{4{stage8_first_half[23]}}, stage8_first_half[23:12]};
        end
        if (step_now & first_now) begin
            pair_index <= flush_step ? flush_pair : line_pair;
            pair_first <= ~flush_step & stage8_first_pair;
            pair_last  <= flush_step;
        end
    end

    // Width of the pair in 64-column blocks, known from reset on
    always @(posedge clk) begin
        if (reset) begin
            pair_blocks <= 6'd1;
        end else if (step_now & first_now) begin
            pair_blocks <= frame_last_column[11:6] + 6'd1;
        end
    end

    // =======================================================================
    // Pair starts, cuts and events
    // =======================================================================

    // line_pair_start trails its column by one more register than
    // start_abort, so that an abort always reaches cs_out before the start
    // of the frame that caused it.
    reg        pair_start_pending;
    reg [10:0] pair_start_pending_index;

    assign abort_next          = cut_frame | flush_cut;
    assign first_start_taken   = start_frame;
    assign first_start_pending = pair_start_pending & (pair_start_pending_index == 11'd0);

    always @(posedge clk) begin
        if (reset) begin
            pair_start_pending     <= 1'b0;
            line_pair_start        <= 1'b0;
            pair_abort             <= 1'b0;
            start_abort            <= 1'b0;
            event_cut_frame        <= 1'b0;
            event_latency_rejected <= 1'b0;
        end else begin
            pair_start_pending     <= pair_start_now;
            line_pair_start        <= pair_start_pending;
            pair_abort             <= cut_frame & normal_open;
            start_abort            <= abort_next;
            event_cut_frame        <= abort_next;
            event_latency_rejected <= reject_frame;
        end
        pair_start_pending_index <= pair_start_now_index;
        pair_start_index         <= pair_start_pending_index;
        if (abort_next) begin
            start_abort_index <= pairs_done;
        end
    end

endmodule
