// ============================================================================
// coder_reader.v    Precinct buffer words ahead of the coder
// ============================================================================

module coder_reader (
    input  wire         clk,
    input  wire         reset,

    input  wire         head_valid,
    input  wire [11:0]  head_base,
    input  wire [11:0]  head_groups,
    input  wire         launch,

    output reg          read_request,
    output reg  [9:0]   read_address,
    input  wire         read_ready,
    input  wire         read_valid,
    input  wire [255:0] read_data,

    input  wire         take,
    input  wire         take_last,
    output wire         group_available,
    output wire [63:0]  group_data
);

    // ------------------------------------------------------------------------
    // Request side
    // ------------------------------------------------------------------------
    reg  [9:0]  next_address;
    reg  [10:0] words_left;
    reg  [1:0]  reserved;

    wire load;
    wire fetching;
    wire pop;
    wire request_free = !read_request || read_ready;
    // A word is issued in the cycle that pops the one before it. The read can
    // wait three cycles for its bank slot and takes four more, and the word
    // still held covers exactly eight cycles of takes.
    wire room = (reserved != 2'd2) || pop;
    wire issue = fetching && (words_left != 11'd0) && request_free && room;
    wire finish = fetching && (words_left == 11'd0);

    // Words touched by the precinct: its groups plus the offset of its
    // first group, rounded up. The two low bits of the sum are not needed.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [12:0] span  = {11'd0, head_base[1:0]} + {1'b0, head_groups} + 13'd3;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [10:0] words = span[12:2];

    coder_sequencer u_sequencer (
        .clk            (clk),
        .reset          (reset),
        .head_valid     (head_valid),
        .launch         (launch),
        .finish         (finish),
        .load           (load),
        .fetching       (fetching),
        /* verilator lint_off PINCONNECTEMPTY */
        .fetching_ahead ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    always @(posedge clk) begin
        if (reset) begin
            read_request <= 1'b0;
            words_left   <= 11'd0;
            reserved     <= 2'd0;
        end else begin
            if (issue)
                read_request <= 1'b1;
            else if (read_ready)
                read_request <= 1'b0;
            if (load)
                words_left <= words;
            else if (issue)
                words_left <= words_left - 11'd1;
            reserved <= reserved + {1'b0, issue} - {1'b0, pop};
        end
    end

    always @(posedge clk) begin
        if (load)
            next_address <= head_base[11:2];
        else if (issue)
            next_address <= next_address + 10'd1;
        if (issue)
            read_address <= next_address;
    end

    // ------------------------------------------------------------------------
    // Word buffer
    // ------------------------------------------------------------------------
    reg [255:0] word [0:1];
    reg [1:0]   filled;
    reg         write_pointer;
    reg         read_pointer;
    reg [1:0]   sub;

    assign pop = take && ((sub == 2'd3) || take_last);

    always @(posedge clk) begin
        if (reset) begin
            filled        <= 2'd0;
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
        end else begin
            filled <= filled + {1'b0, read_valid} - {1'b0, pop};
            if (read_valid)
                write_pointer <= !write_pointer;
            if (pop)
                read_pointer <= !read_pointer;
        end
    end

    always @(posedge clk) begin
        if (read_valid)
            word[write_pointer] <= read_data;
    end

    // Group position inside the word follows the precinct base
    always @(posedge clk) begin
        if (reset)
            sub <= 2'd0;
        else if (launch)
            sub <= head_base[1:0];
        else if (take)
            sub <= sub + 2'd1;
    end

    // ------------------------------------------------------------------------
    // Next group
    // ------------------------------------------------------------------------
    // The group is selected from the head word a cycle ahead, which keeps the
    // word select out of the take cycle. Takes are two cycles apart, so the
    // register is refilled in the cycle after each take.
    reg        group_ready;
    reg [63:0] group_register;

    assign group_available = group_ready;
    assign group_data      = group_register;

    always @(posedge clk) begin
        if (reset)
            group_ready <= 1'b0;
        else if (launch || take)
            group_ready <= 1'b0;
        else
            group_ready <= (filled != 2'd0);
    end

    always @(posedge clk) begin
        if (!group_ready)
            group_register <= word[read_pointer][64*sub +: 64];
    end

endmodule
