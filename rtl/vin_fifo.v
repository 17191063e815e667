// ===========================================================================
// vin_fifo.v    Two-clock video FIFO and column read-out
// ===========================================================================

module vin_fifo (
    input  wire        clk_vin,
    input  wire        reset_vin,
    input  wire        write_valid,
    input  wire [81:0] write_word,

    input  wire        clk,
    input  wire        reset,
    output reg         column_valid,
    output reg  [9:0]  column_y,
    output reg  [9:0]  column_c,
    output reg         column_line_start,
    output reg         column_frame_start,
    output reg         column_error,
    output reg         column_flush,
    output reg         event_overflow
);

    // Stored word: write_word, then the lost and overflow marks
    localparam LOST     = 82;
    localparam OVERFLOW = 83;

    // -----------------------------------------------------------------------
    // Reset exchange
    // -----------------------------------------------------------------------

    // Either reset flushes both sides. A side leaves the flush only when it
    // is out of reset itself and sees the other side out of reset.
    wire core_reset_seen;
    wire vin_reset_seen;

    sync_2ff #(.WIDTH(1)) u_core_reset_sync (
        .clk (clk_vin),
        .d   (reset),
        .q   (core_reset_seen)
    );

    sync_2ff #(.WIDTH(1)) u_vin_reset_sync (
        .clk (clk),
        .d   (reset_vin),
        .q   (vin_reset_seen)
    );

    wire write_flush = reset_vin | core_reset_seen;
    wire read_flush  = reset | vin_reset_seen;

    // -----------------------------------------------------------------------
    // Write side (clk_vin)
    // -----------------------------------------------------------------------

    reg  [6:0] write_pointer;
    reg  [6:0] write_gray;
    reg        write_full;
    reg        words_lost;
    reg        words_overflowed;
    reg  [6:0] read_gray;
    wire [6:0] read_gray_seen;

    sync_2ff #(.WIDTH(7)) u_read_pointer_sync (
        .clk (clk_vin),
        .d   (read_gray),
        .q   (read_gray_seen)
    );

    wire       write_accept = write_valid & ~write_flush & ~write_full;
    wire       write_drop   = write_valid & ~write_flush & write_full;
    wire [6:0] write_pointer_after = write_pointer + {6'd0, write_accept};
    wire [6:0] write_gray_after    = write_pointer_after ^ {1'b0, write_pointer_after[6:1]};

    // The full flag is registered from the read pointer seen a cycle
    // earlier. It can only be late in clearing, so no unread word is lost.
    always @(posedge clk_vin) begin
        if (write_flush) begin
            write_pointer <= 7'd0;
            write_gray    <= 7'd0;
            write_full    <= 1'b0;
        end else begin
            write_pointer <= write_pointer_after;
            write_gray    <= write_gray_after;
            write_full    <= write_gray_after == {~read_gray_seen[6:5], read_gray_seen[4:0]};
        end
    end

    // Lost and overflow marks ride on the next word that is written
    always @(posedge clk_vin) begin
        if (write_flush) begin
            words_lost       <= 1'b1;
            words_overflowed <= 1'b0;
        end else if (write_drop) begin
            words_lost       <= 1'b1;
            words_overflowed <= 1'b1;
        end else if (write_accept) begin
            words_lost       <= 1'b0;
            words_overflowed <= 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Storage
    // -----------------------------------------------------------------------

    wire [83:0] stored_word = {words_overflowed, words_lost, write_word};
    reg  [6:0]  read_pointer;
    reg         read_enable;
    wire [63:0] read_low;

    // Bits 63:20 of the upper half carry nothing
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] read_high;
    /* verilator lint_on UNUSEDSIGNAL */

    regfile_64x64 u_word_lo (
        .write_clk     (clk_vin),
        .write_enable  (write_accept),
        .write_address (write_pointer[5:0]),
        .write_data    (stored_word[63:0]),
        .read_clk      (clk),
        .read_enable   (read_enable),
        .read_address  (read_pointer[5:0]),
        .read_data     (read_low)
    );

    regfile_64x64 u_word_hi (
        .write_clk     (clk_vin),
        .write_enable  (write_accept),
        .write_address (write_pointer[5:0]),
        .write_data    ({44'd0, stored_word[83:64]}),
        .read_clk      (clk),
        .read_enable   (read_enable),
        .read_address  (read_pointer[5:0]),
        .read_data     (read_high)
    );

    // -----------------------------------------------------------------------
    // Read side (clk_core)
    // -----------------------------------------------------------------------

    reg         read_returned;
    reg  [83:0] word;
    reg         word_valid;
    reg  [1:0]  column_index;
    wire [6:0]  write_gray_seen;

    sync_2ff #(.WIDTH(7)) u_write_pointer_sync (
        .clk (clk),
        .d   (write_gray),
        .q   (write_gray_seen)
    );

    // A read takes three cycles to reach the word register. It starts once
    // at most three columns of the current word are left, so a new word
    // follows the last column of the old one without a gap.
    wire       word_present = read_gray != write_gray_seen;
    wire       word_room    = ~word_valid | (column_index != 2'd0);
    wire       read_start   = word_present & word_room & ~read_enable & ~read_returned;
    wire [6:0] read_pointer_next = read_pointer + 7'd1;

    always @(posedge clk) begin
        if (read_flush) begin
            read_pointer  <= 7'd0;
            read_gray     <= 7'd0;
            read_enable   <= 1'b0;
            read_returned <= 1'b0;
        end else begin
            read_enable   <= read_start;
            read_returned <= read_enable;
            if (read_enable) begin
                read_pointer <= read_pointer_next;
                read_gray    <= read_pointer_next ^ {1'b0, read_pointer_next[6:1]};
            end
        end
    end

    // Word register, loaded straight from the macros
    always @(posedge clk) begin
        if (read_returned) begin
            word <= {read_high[19:0], read_low};
        end
    end

    always @(posedge clk) begin
        if (read_flush) begin
            word_valid   <= 1'b0;
            column_index <= 2'd0;
        end else begin
            word_valid <= read_returned | (word_valid & (column_index != 2'd3));
            if (word_valid) begin
                column_index <= column_index + 2'd1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Column output
    // -----------------------------------------------------------------------

    // Column k of a word holds Y in bits 20k+19:20k+10 and its chroma
    // sample in bits 20k+9:20k. Inverting the top bit subtracts 512.
    reg  [19:0] column_samples;
    wire        word_start = word_valid & (column_index == 2'd0);

    // Mark of a clk_vin reset, after the last column read before it
    reg  vin_flush_held;

    always @(posedge clk) begin
        vin_flush_held <= vin_reset_seen;
    end

    always @(*) begin
        case (column_index)
            2'd0:    column_samples = word[19:0];
            2'd1:    column_samples = word[39:20];
            2'd2:    column_samples = word[59:40];
            default: column_samples = word[79:60];
        endcase
    end

    always @(posedge clk) begin
        if (read_flush) begin
            column_valid       <= 1'b0;
            column_line_start  <= 1'b0;
            column_frame_start <= 1'b0;
            column_error       <= 1'b0;
            column_flush       <= vin_reset_seen & ~vin_flush_held & ~reset;
            event_overflow     <= 1'b0;
        end else begin
            column_valid       <= word_valid;
            column_line_start  <= word_start & word[80];
            column_frame_start <= word_start & word[81];
            column_error       <= word_start & word[LOST];
            column_flush       <= 1'b0;
            event_overflow     <= word_start & word[OVERFLOW];
        end
        column_y <= {~column_samples[19], column_samples[18:10]};
        column_c <= {~column_samples[9], column_samples[8:0]};
    end

endmodule
