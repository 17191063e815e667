// ============================================================================
// coder_writeback.v    Reconstruction stream in, written-back beats out
// ============================================================================

module coder_writeback (
    input  wire         clk,
    input  wire         reset,

    input  wire         recon_valid,
    input  wire [127:0] recon_data,
    output wire         recon_ready,
    output reg          recon_free,

    input  wire [11:0]  recon_wait,
    input  wire [15:0]  recon_budget,
    input  wire         stream_refused,
    input  wire         predict,
    input  wire         reference,
    input  wire         other_ready,
    input  wire         take,
    input  wire         take_half,
    input  wire         take_frees,
    input  wire [4:0]   take_band,
    output wire         reference_available,
    output wire         reference_zero,
    output wire [63:0]  reference_data,

    input  wire         launched,
    input  wire         work_first,
    input  wire [16:0]  work_fs_base,
    input  wire [10:0]  work_pair,
    input  wire [11:0]  work_groups,

    input  wire         rebuilt_valid,
    input  wire         rebuilt_last,
    input  wire         rebuilt_odd,
    input  wire [63:0]  rebuilt_data,

    input  wire         stream_lost,
    input  wire         writeback_reset,

    output reg          write_burst,
    output reg  [31:0]  write_burst_address,
    output reg  [1:0]   write_burst_frame,
    output reg          writeback_valid,
    output reg  [127:0] writeback_data,
    output reg          writeback_keep,
    input  wire         writeback_ready,
    output reg  [1:0]   writeback_frame,
    output reg  [18:0]  writeback_position,

    output reg          memory_enable,
    output reg          memory_write,
    output reg  [7:0]   memory_address,
    output wire [127:0] memory_write_data,
    input  wire [127:0] memory_read_data,

    output wire         producer_idle,
    output reg          event_late_recon,
    output reg  [4:0]   error_band_index,
    output reg          event_wb_dropped
);

    // ------------------------------------------------------------------------
    // Slots and macro inputs
    // ------------------------------------------------------------------------
    // The buffer sees at most one access a cycle, in a fixed cycle of four:
    //   slot 0  reconstruction beat in      (recon area, addresses 0-127)
    //   slot 1  reconstruction beat out
    //   slot 2  written-back beat in        (write-back area, 128-255)
    //   slot 3  written-back beat out
    // Each access is planned in the cycle before its slot.
    reg  [1:0]   slot;
    reg          memory_source;
    reg  [127:0] inbound_data;
    reg  [127:0] hold_data;

    assign memory_write_data = memory_source ? hold_data : inbound_data;

    wire plan_inbound  = (slot == 2'd3);
    wire plan_outbound = (slot == 2'd0);
    wire plan_store    = (slot == 2'd1);
    wire plan_send     = (slot == 2'd2);

    // ------------------------------------------------------------------------
    // Reconstruction area
    // ------------------------------------------------------------------------
    reg         inbound_full;
    reg         inbound_store;
    reg         inbound_drop;
    reg  [6:0]  recon_write_pointer;
    reg  [6:0]  recon_read_pointer;
    reg  [7:0]  recon_count;
    // Beats owed to dropping, up to a whole precinct's once the budget is spent
    reg  [11:0] skip_count;
    reg         recon_pending;

    reg  [127:0] entry_data [0:1];
    reg  [1:0]   entry_valid;
    reg  [1:0]   entry_zero;
    reg          fill_pointer;
    reg          use_pointer;
    reg  [11:0]  wait_count;
    reg  [15:0]  precinct_wait;

    // A precinct whose stream was refused takes no beat. Each of its groups
    // gives its band up at once, and no beat is owed for it.
    wire streamed      = reference && !stream_refused && !stream_lost;
    wire refused_take  = take && reference && stream_refused;

    wire accept        = recon_valid && !inbound_full;
    wire inbound_busy  = inbound_full || accept;
    wire frees         = take && streamed && take_frees;
    wire buffer_room   = !(entry_valid[0] && entry_valid[1]) || frees;
    wire recon_present = (recon_count != 8'd0) || inbound_store;
    wire outbound      = plan_outbound && recon_present && buffer_room;
    wire landing       = recon_pending && (slot == 2'd2);

    // A beat is given up only when none is on its way, so that the late beat
    // is the next one to arrive and can be dropped by count.
    wire quiet   = (recon_count == 8'd0) && !inbound_full && !recon_valid && !recon_pending;
    // The wait limit is compared a cycle early, which keeps it out of the take
    reg  expired;
    wire waiting      = streamed && other_ready && !entry_valid[use_pointer] && (wait_count != 12'hFFF);
    wire wait_reached = (wait_count + 12'd1 >= recon_wait);
    wire wait_held    = (wait_count >= recon_wait);
    // The waits of a precinct together stay within recon_budget, the margin
    // of its schedule (specification 5.3). Once that is spent, a group whose
    // beat is not yet stored gives its band up at once, as past RECON_WAIT,
    // so the coder keeps ahead of the costing of the next precinct and of its
    // start. A beat still at the port or in the inbound register is dropped
    // by count like a later one. Only a beat that is stored, or is planned
    // into the buffer this cycle, is waited for, which takes a slot cycle.
    reg  spent;
    wire budget_reached = ({1'b0, precinct_wait} + 17'd1 >= {1'b0, recon_budget});
    wire budget_held    = (precinct_wait >= recon_budget);
    wire unstored       = (recon_count == 8'd0) && !inbound_store && !recon_pending
                       && !(plan_inbound && inbound_busy && (skip_count == 12'd0));
    wire give_up        = streamed && !entry_valid[use_pointer] && other_ready
                       && ((expired && quiet) || (spent && unstored));

    // A given-up beat serves two groups, and each one's band loses its
    // reference, the second one's too.
    wire zero_take = take && streamed && (give_up || entry_zero[use_pointer]);

    wire [1:0] fill_entry = {fill_pointer, !fill_pointer} & {2{landing || give_up}};
    wire [1:0] free_entry = {use_pointer, !use_pointer} & {2{frees}};

    assign recon_ready         = !inbound_full;
    assign reference_available = !streamed || entry_valid[use_pointer] || give_up;
    assign reference_zero      = !streamed || give_up || entry_zero[use_pointer];
    assign reference_data      = entry_data[use_pointer][64*take_half +: 64];

    always @(posedge clk) begin
        if (reset || writeback_reset) begin
            inbound_full        <= 1'b0;
            inbound_store       <= 1'b0;
            inbound_drop        <= 1'b0;
            recon_write_pointer <= 7'd0;
            recon_read_pointer  <= 7'd0;
            recon_count         <= 8'd0;
            skip_count          <= 12'd0;
            recon_pending       <= 1'b0;
            recon_free          <= 1'b0;
            entry_valid         <= 2'b00;
            entry_zero          <= 2'b00;
            fill_pointer        <= 1'b0;
            use_pointer         <= 1'b0;
            wait_count          <= 12'd0;
            expired             <= 1'b0;
            precinct_wait       <= 16'd0;
            spent               <= 1'b0;
            event_late_recon    <= 1'b0;
        end else begin
            if (accept)
                inbound_full <= 1'b1;
            else if (slot == 2'd0)
                inbound_full <= 1'b0;
            inbound_store <= plan_inbound && inbound_busy && (skip_count == 12'd0);
            inbound_drop  <= plan_inbound && inbound_busy && (skip_count != 12'd0);
            if (inbound_store)
                recon_write_pointer <= recon_write_pointer + 7'd1;
            if (outbound)
                recon_read_pointer <= recon_read_pointer + 7'd1;
            recon_count <= recon_count + {7'd0, inbound_store} - {7'd0, outbound};
            skip_count  <= skip_count + {11'd0, give_up} - {11'd0, inbound_drop};
            if (outbound)
                recon_pending <= 1'b1;
            else if (landing)
                recon_pending <= 1'b0;
            recon_free <= inbound_drop || (recon_pending && (slot == 2'd1));
            entry_valid <= (entry_valid | fill_entry) & ~free_entry;
            entry_zero  <= (entry_zero & ~fill_entry) | (fill_entry & {2{give_up}});
            if (landing || give_up)
                fill_pointer <= !fill_pointer;
            if (frees)
                use_pointer <= !use_pointer;
            if (take)
                wait_count <= 12'd0;
            else if (waiting)
                wait_count <= wait_count + 12'd1;
            if (take)
                expired <= (recon_wait == 12'd0);
            else if (waiting)
                expired <= wait_reached;
            else
                expired <= wait_held;
            if (launched)
                precinct_wait <= 16'd0;
            else if (waiting && (precinct_wait != 16'hFFFF))
                precinct_wait <= precinct_wait + 16'd1;
            if (launched)
                spent <= (recon_budget == 16'd0);
            else if (waiting)
                spent <= budget_reached;
            else
                spent <= budget_held;
            event_late_recon <= zero_take || refused_take;
        end
    end

    always @(posedge clk) begin
        if (accept)
            inbound_data <= recon_data;
        if (landing)
            entry_data[fill_pointer] <= memory_read_data;
        if (zero_take || refused_take)
            error_band_index <= take_band;
    end

    // ------------------------------------------------------------------------
    // Write-back producer
    // ------------------------------------------------------------------------
    reg  [63:0] low_half;
    reg         hold_full;
    reg         hold_store;
    reg         hold_discard;
    reg  [6:0]  wb_write_pointer;
    reg  [6:0]  wb_read_pointer;
    reg  [7:0]  wb_count;
    reg         producing;
    reg         abandon;
    reg         has_record;
    reg         record_index;
    reg  [10:0] produced;
    reg  [10:0] beats_total;

    reg         record_valid         [0:1];
    reg  [1:0]  record_frame         [0:1];
    reg  [16:0] record_region        [0:1];
    reg  [10:0] record_beats         [0:1];
    reg         record_abandoned     [0:1];
    reg  [6:0]  record_abandon_burst [0:1];
    reg  [3:0]  record_abandon_kept  [0:1];
    reg         record_head;
    reg         record_tail;

    // A lone last group may follow the group before it by two cycles, so it
    // waits in the low half until the hold register is free again.
    reg  tail_pending;
    wire odd_beat    = rebuilt_valid && predict && rebuilt_odd;
    wire tail_beat   = tail_pending && !hold_full && !odd_beat;
    wire beat_ready  = odd_beat || tail_beat;
    wire hold_busy   = hold_full || beat_ready;
    wire area_full   = wb_count[7];
    wire store_plan  = plan_store && hold_busy && !abandon && has_record && !area_full && !writeback_reset;
    wire discard     = hold_discard && !abandon;
    wire record_push = launched && predict && !(record_valid[0] && record_valid[1]) && !writeback_reset;
    wire [10:0] beats_of_precinct = work_groups[11:1] + {10'd0, work_groups[0]};
    wire [1:0]  launch_frame      = work_first ? writeback_frame + 2'd1 : writeback_frame;

    assign producer_idle = !producing;

    always @(posedge clk) begin
        if (rebuilt_valid && !rebuilt_odd)
            low_half <= rebuilt_data;
        if (beat_ready)
            hold_data <= odd_beat ? {rebuilt_data, low_half} : {64'd0, low_half};
    end

    always @(posedge clk) begin
        if (reset) begin
            hold_full        <= 1'b0;
            tail_pending     <= 1'b0;
            hold_store       <= 1'b0;
            hold_discard     <= 1'b0;
            wb_write_pointer <= 7'd0;
            producing        <= 1'b0;
            abandon          <= 1'b0;
            has_record       <= 1'b0;
            record_index     <= 1'b0;
            produced         <= 11'd0;
            beats_total      <= 11'd0;
            event_wb_dropped <= 1'b0;
        end else begin
            if (beat_ready)
                hold_full <= 1'b1;
            else if (slot == 2'd2)
                hold_full <= 1'b0;
            if (rebuilt_valid && predict && rebuilt_last && !rebuilt_odd)
                tail_pending <= 1'b1;
            else if (tail_beat)
                tail_pending <= 1'b0;
            hold_store   <= store_plan;
            hold_discard <= plan_store && hold_busy && !store_plan;
            if (hold_store)
                wb_write_pointer <= wb_write_pointer + 7'd1;
            // The rest of the precinct is given up without a status bit
            if (writeback_reset) begin
                abandon    <= 1'b1;
                has_record <= 1'b0;
            end
            if (launched) begin
                producing    <= predict;
                abandon      <= writeback_reset;
                has_record   <= record_push;
                record_index <= record_tail;
                produced     <= 11'd0;
                beats_total  <= beats_of_precinct;
            end else if (hold_store || hold_discard) begin
                produced <= produced + 11'd1;
                if (produced + 11'd1 == beats_total)
                    producing <= 1'b0;
                if (hold_discard)
                    abandon <= 1'b1;
            end
            event_wb_dropped <= discard;
        end
    end

    // ------------------------------------------------------------------------
    // Burst records
    // ------------------------------------------------------------------------
    reg        sending;
    reg  [6:0] burst;
    reg  [4:0] issued;
    reg  [4:0] real_beats;
    reg        wb_pending;

    wire        head_valid     = record_valid[record_head];
    wire [10:0] head_beats     = record_beats[record_head];
    wire        head_current   = has_record && producing && (record_index == record_head);
    wire [11:0] burst_end      = {1'b0, burst, 4'd0} + 12'd16;
    wire        burst_complete = !head_current || ({1'b0, produced} >= burst_end) || (produced >= head_beats);
    wire        head_skip      = record_abandoned[record_head] && (burst == record_abandon_burst[record_head]);
    wire        skip           = head_valid && !sending && head_skip;
    wire        open_burst     = head_valid && !sending && !head_skip && burst_complete;
    wire [4:0]  skipped        = skip ? {1'b0, record_abandon_kept[record_head]} : 5'd0;
    wire [11:0] remaining      = {1'b0, head_beats} - {1'b0, burst, 4'd0};
    wire        last_burst     = (burst_end >= {1'b0, head_beats});
    wire        out_free       = !writeback_valid || writeback_ready;
    wire        read_plan      = plan_send && sending && (issued < real_beats) && !wb_pending && out_free;
    wire        pad            = sending && (issued >= real_beats) && (issued != 5'd16) && !wb_pending && out_free;
    wire        burst_done     = sending && (issued == 5'd16);
    wire        record_done    = skip || (burst_done && last_burst);
    wire        wb_landing     = wb_pending && (slot == 2'd0);

    always @(posedge clk) begin
        if (reset || writeback_reset) begin
            record_valid[0]  <= 1'b0;
            record_valid[1]  <= 1'b0;
            record_head      <= 1'b0;
            record_tail      <= 1'b0;
            sending          <= 1'b0;
            burst            <= 7'd0;
            issued           <= 5'd0;
            wb_pending       <= 1'b0;
            wb_read_pointer  <= reset ? 7'd0 : wb_write_pointer + {6'd0, hold_store};
            wb_count         <= 8'd0;
            write_burst      <= 1'b0;
            writeback_valid  <= 1'b0;
        end else begin
            if (record_push) begin
                record_valid[record_tail] <= 1'b1;
                record_tail               <= !record_tail;
            end
            if (record_done) begin
                record_valid[record_head] <= 1'b0;
                record_head               <= !record_head;
            end
            if (open_burst) begin
                sending <= 1'b1;
                issued  <= 5'd0;
            end else if (burst_done) begin
                sending <= 1'b0;
            end else if (read_plan || pad) begin
                issued <= issued + 5'd1;
            end
            if (record_done)
                burst <= 7'd0;
            else if (burst_done)
                burst <= burst + 7'd1;
            if (read_plan)
                wb_pending <= 1'b1;
            else if (wb_landing)
                wb_pending <= 1'b0;
            wb_read_pointer <= wb_read_pointer + {6'd0, read_plan} + {2'd0, skipped};
            wb_count        <= wb_count + {7'd0, hold_store} - {7'd0, read_plan} - {3'd0, skipped};
            write_burst     <= open_burst;
            if (wb_landing || pad)
                writeback_valid <= 1'b1;
            else if (writeback_ready)
                writeback_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (record_push) begin
            record_frame[record_tail]     <= launch_frame;
            record_region[record_tail]    <= work_fs_base + {6'd0, work_pair};
            record_beats[record_tail]     <= beats_of_precinct;
            record_abandoned[record_tail] <= 1'b0;
        end
        if (discard && has_record) begin
            record_abandoned[record_index]     <= 1'b1;
            record_abandon_burst[record_index] <= produced[10:4];
            record_abandon_kept[record_index]  <= produced[3:0];
        end
        if (open_burst) begin
            write_burst_address <= {record_region[record_head], burst, 8'd0};
            write_burst_frame   <= record_frame[record_head];
            real_beats          <= (remaining > 12'd16) ? 5'd16 : remaining[4:0];
        end
        if (wb_landing) begin
            writeback_data <= memory_read_data;
            writeback_keep <= 1'b1;
        end else if (pad) begin
            writeback_data <= 128'd0;
            writeback_keep <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Write-back position
    // ------------------------------------------------------------------------
    // Frames are numbered modulo 4 at the launch of their first precinct.
    // The position is the oldest precinct whose bursts are not all announced:
    // the head record, or else the region after the last launch. After a
    // reset no region is owed.
    reg  [16:0] launch_next;

    always @(posedge clk) begin
        if (reset) begin
            writeback_frame    <= 2'd0;
            launch_next        <= 17'h1FFFF;
            writeback_position <= {2'd0, 17'h1FFFF};
        end else begin
            if (launched) begin
                writeback_frame <= launch_frame;
                launch_next     <= work_fs_base + {6'd0, work_pair} + 17'd1;
            end
            writeback_position <= head_valid ? {record_frame[record_head], record_region[record_head]}
                                             : {writeback_frame, launch_next};
        end
    end

    // ------------------------------------------------------------------------
    // Slot plans
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (reset) begin
            slot          <= 2'd0;
            memory_enable <= 1'b0;
            memory_write  <= 1'b0;
            memory_source <= 1'b0;
        end else begin
            slot          <= slot + 2'd1;
            memory_enable <= (plan_inbound && inbound_busy && (skip_count == 12'd0)) || outbound
                          || store_plan || read_plan;
            memory_write  <= plan_inbound || plan_store;
            memory_source <= plan_store;
        end
    end

    always @(posedge clk) begin
        if (plan_inbound)
            memory_address <= {1'b0, recon_write_pointer};
        else if (plan_outbound)
            memory_address <= {1'b0, recon_read_pointer};
        else if (plan_store)
            memory_address <= {1'b1, wb_write_pointer};
        else
            memory_address <= {1'b1, wb_read_pointer};
    end

endmodule
