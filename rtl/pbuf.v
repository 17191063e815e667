// ============================================================================
// pbuf.v    Precinct buffer of four banks
// ============================================================================

module pbuf (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_enable,

    input  wire         buffer_write_valid,
    input  wire [11:0]  buffer_write_address,
    input  wire [63:0]  buffer_write_data,
    input  wire         buffer_flush,

    input  wire         read_request,
    input  wire [9:0]   read_address,
    output wire         read_ready,
    output reg          read_valid,
    output reg  [255:0] read_data
);

    // ------------------------------------------------------------------------
    // Slot plan
    // ------------------------------------------------------------------------
    // Bank b is written in the cycle of phase b and read in the cycle of
    // phase b+2, so every bank has one write and one read slot in four cycles.
    reg  [1:0] phase;
    wire [1:0] next_phase = phase + 2'd1;
    wire [1:0] read_bank  = next_phase + 2'd2;

    always @(posedge clk) begin
        if (reset) begin
            phase <= 2'd0;
        end else begin
            phase <= next_phase;
        end
    end

    // ------------------------------------------------------------------------
    // Word assembly
    // ------------------------------------------------------------------------
    // Even and odd words are assembled in registers of their own, which
    // drive banks 0 and 2 and banks 1 and 3. A flush can complete a word one
    // cycle after the one before it, and each word still has four cycles in
    // which to meet its bank's slot. The registers keep their contents after a
    // flush, so the next precinct writes the shared word whole again.
    wire [1:0] slot     = buffer_write_address[1:0];
    wire [1:0] bank_of  = buffer_write_address[3:2];
    wire [7:0] row_of   = buffer_write_address[11:4];
    wire       complete = buffer_write_valid && (slot == 2'd3 || buffer_flush);

    wire [511:0] slots;
    wire [255:0] word_even = slots[255:0];
    wire [255:0] word_odd  = slots[511:256];

    genvar q;
    generate
        for (q = 0; q < 8; q = q + 1) begin : assembly
            localparam [2:0] INDEX = q;
            localparam [1:0] SLOT  = INDEX[1:0];
            localparam       ODD   = INDEX[2];

            wire       slot_clock;
            reg [63:0] value;

            clock_gate u_slot_gate (
                .clk_in      (clk),
                .enable      (buffer_write_valid && slot == SLOT && bank_of[0] == ODD),
                .test_enable (scan_enable),
                .clk_out     (slot_clock)
            );

            always @(posedge slot_clock) begin
                value <= buffer_write_data;
            end

            assign slots[64*q +: 64] = value;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Write scheduling
    // ------------------------------------------------------------------------
    // A completed word goes to its bank in the bank's next slot, at most three
    // cycles later, before the next word of its parity can complete.
    reg  [1:0] write_pending;
    reg  [1:0] pending_high;
    reg  [7:0] pending_row [0:1];
    reg  [3:0] write_here;
    reg  [7:0] write_row [0:3];

    always @* begin : write_select
        integer r;

        for (r = 0; r < 4; r = r + 1) begin
            if (complete && bank_of == r[1:0]) begin
                write_here[r] = next_phase == r[1:0];
                write_row[r]  = row_of;
            end else begin
                write_here[r] = write_pending[r % 2] && {pending_high[r % 2], r[0]} == r[1:0] &&
                                next_phase == r[1:0];
                write_row[r]  = pending_row[r % 2];
            end
        end
    end

    always @(posedge clk) begin : pending_update
        integer r;

        for (r = 0; r < 2; r = r + 1) begin
            if (reset) begin
                write_pending[r] <= 1'b0;
            end else if (complete && bank_of[0] == r[0]) begin
                write_pending[r] <= bank_of != next_phase;
            end else if (write_here[r] || write_here[r + 2]) begin
                write_pending[r] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin : pending_store
        integer r;

        for (r = 0; r < 2; r = r + 1) begin
            if (complete && bank_of[0] == r[0]) begin
                pending_high[r] <= bank_of[1];
                pending_row[r]  <= row_of;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------
    assign read_ready = read_request && read_address[1:0] == read_bank;

    reg  [3:0]   bank_enable;
    reg  [3:0]   bank_write;
    reg  [31:0]  bank_address;
    wire [255:0] bank_data [0:3];

    always @(posedge clk) begin : bank_control
        integer b;

        for (b = 0; b < 4; b = b + 1) begin
            if (reset) begin
                bank_enable[b] <= 1'b0;
                bank_write[b]  <= 1'b0;
            end else begin
                bank_enable[b] <= write_here[b] || (read_ready && read_bank == b[1:0]);
                bank_write[b]  <= write_here[b];
            end
        end
    end

    always @(posedge clk) begin : bank_addressing
        integer b;

        for (b = 0; b < 4; b = b + 1) begin
            if (write_here[b]) begin
                bank_address[8*b +: 8] <= write_row[b];
            end else begin
                bank_address[8*b +: 8] <= read_address[9:2];
            end
        end
    end

    sram_256x256 u_bank0 (
        .clk        (clk),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank_address[7:0]),
        .write_data (word_even),
        .read_data  (bank_data[0])
    );

    sram_256x256 u_bank1 (
        .clk        (clk),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_address[15:8]),
        .write_data (word_odd),
        .read_data  (bank_data[1])
    );

    sram_256x256 u_bank2 (
        .clk        (clk),
        .enable     (bank_enable[2]),
        .write      (bank_write[2]),
        .address    (bank_address[23:16]),
        .write_data (word_even),
        .read_data  (bank_data[2])
    );

    sram_256x256 u_bank3 (
        .clk        (clk),
        .enable     (bank_enable[3]),
        .write      (bank_write[3]),
        .address    (bank_address[31:24]),
        .write_data (word_odd),
        .read_data  (bank_data[3])
    );

    // ------------------------------------------------------------------------
    // Read return
    // ------------------------------------------------------------------------
    // Each bank pair selects into a register beside it, and the last select
    // joins the pairs into the port register.
    reg        returning_1;
    reg        returning_2;
    reg        returning_3;
    reg  [1:0] bank_1;
    reg  [1:0] bank_2;
    reg        high_3;

    always @(posedge clk) begin
        if (reset) begin
            returning_1 <= 1'b0;
            returning_2 <= 1'b0;
            returning_3 <= 1'b0;
            read_valid  <= 1'b0;
        end else begin
            returning_1 <= read_ready;
            returning_2 <= returning_1;
            returning_3 <= returning_2;
            read_valid  <= returning_3;
        end
    end

    always @(posedge clk) begin
        bank_1 <= read_address[1:0];
        bank_2 <= bank_1;
        high_3 <= bank_2[1];
    end

    reg  [255:0] pair_low;
    reg  [255:0] pair_high;
    wire         pair_low_clock;
    wire         pair_high_clock;
    wire         port_clock;

    clock_gate u_pair_low_gate (
        .clk_in      (clk),
        .enable      (returning_2 && !bank_2[1]),
        .test_enable (scan_enable),
        .clk_out     (pair_low_clock)
    );

    clock_gate u_pair_high_gate (
        .clk_in      (clk),
        .enable      (returning_2 && bank_2[1]),
        .test_enable (scan_enable),
        .clk_out     (pair_high_clock)
    );

    clock_gate u_port_gate (
        .clk_in      (clk),
        .enable      (returning_3),
        .test_enable (scan_enable),
        .clk_out     (port_clock)
    );

    always @(posedge pair_low_clock) begin
        pair_low <= bank_2[0] ? bank_data[1] : bank_data[0];
    end

    always @(posedge pair_high_clock) begin
        pair_high <= bank_2[0] ? bank_data[3] : bank_data[2];
    end

    always @(posedge port_clock) begin
        read_data <= high_3 ? pair_high : pair_low;
    end

endmodule
