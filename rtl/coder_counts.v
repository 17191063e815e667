// ============================================================================
// coder_counts.v    Bitplane counts of the previous and current precinct
// ============================================================================

module coder_counts (
    input  wire        clk,
    input  wire        reset,

    input  wire        head_valid,
    input  wire        head_first,
    input  wire [11:0] head_groups,
    input  wire        launch,
    input  wire        work_first,

    output reg         count_read_request,
    output reg  [7:0]  count_read_address,
    input  wire        count_read_valid,
    input  wire [63:0] count_read_data,
    output wire        count_write_request,
    output wire [7:0]  count_write_address,
    output wire [63:0] count_write_data,
    input  wire        count_write_done,

    input  wire        take,
    input  wire        take_last,
    output wire        previous_available,
    output wire [3:0]  previous_count,

    input  wire        count_valid,
    input  wire        count_last,
    input  wire [3:0]  count_value,
    output wire        counts_written
);

    // rate_cost serves at most one read and one write in 32 cycles
    localparam [4:0] GAP = 5'd31;

    // ------------------------------------------------------------------------
    // Read requests
    // ------------------------------------------------------------------------
    reg  [7:0] words_left;
    reg  [7:0] next_address;
    reg  [1:0] reserved;
    reg  [4:0] read_gap;

    wire load;
    wire fetching;
    wire fetching_ahead;
    wire pop;
    wire written;
    wire room = (reserved != 2'd2);
    wire issue = fetching && (words_left != 8'd0) && !count_read_request && (read_gap == 5'd0) && room
              && written;
    wire finish = fetching && (words_left == 8'd0);

    wire [7:0] words = head_groups[11:4] + {7'd0, head_groups[3:0] != 4'd0};

    coder_sequencer u_sequencer (
        .clk            (clk),
        .reset          (reset),
        .head_valid     (head_valid),
        .launch         (launch),
        .finish         (finish),
        .load           (load),
        .fetching       (fetching),
        .fetching_ahead (fetching_ahead)
    );

    always @(posedge clk) begin
        if (reset) begin
            count_read_request <= 1'b0;
            words_left         <= 8'd0;
            reserved           <= 2'd0;
            read_gap           <= 5'd0;
        end else begin
            if (issue)
                count_read_request <= 1'b1;
            else if (count_read_valid)
                count_read_request <= 1'b0;
            if (load)
                words_left <= head_first ? 8'd0 : words;
            else if (issue)
                words_left <= words_left - 8'd1;
            reserved <= reserved + {1'b0, issue} - {1'b0, pop};
            if (issue)
                read_gap <= GAP;
            else if (read_gap != 5'd0)
                read_gap <= read_gap - 5'd1;
        end
    end

    always @(posedge clk) begin
        if (load)
            next_address <= 8'd0;
        else if (issue)
            next_address <= next_address + 8'd1;
        if (issue)
            count_read_address <= next_address;
    end

    // ------------------------------------------------------------------------
    // Previous counts
    // ------------------------------------------------------------------------
    reg [63:0] word [0:1];
    reg [1:0]  filled;
    reg        write_pointer;
    reg        read_pointer;
    reg [3:0]  slot;

    // The first precinct of a frame predicts from zero and reads nothing
    assign pop = take && !work_first && ((slot == 4'd15) || take_last);
    assign previous_available = work_first || (filled != 2'd0);
    assign previous_count = work_first ? 4'd0 : word[read_pointer][4*slot +: 4];

    always @(posedge clk) begin
        if (reset) begin
            filled        <= 2'd0;
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
            slot          <= 4'd0;
        end else begin
            filled <= filled + {1'b0, count_read_valid} - {1'b0, pop};
            if (count_read_valid)
                write_pointer <= !write_pointer;
            if (pop)
                read_pointer <= !read_pointer;
            if (launch)
                slot <= 4'd0;
            else if (take)
                slot <= slot + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (count_read_valid)
            word[write_pointer] <= count_read_data;
    end

    // ------------------------------------------------------------------------
    // New counts
    // ------------------------------------------------------------------------
    reg  [63:0] gather;
    reg  [3:0]  gather_slot;
    reg  [7:0]  gather_address;
    wire [63:0] gather_next;
    wire        complete = count_valid && ((gather_slot == 4'd15) || count_last);

    genvar n;
    generate
        for (n = 0; n < 16; n = n + 1) begin : nibble
            assign gather_next[4*n +: 4] = (gather_slot == n) ? count_value : gather[4*n +: 4];
        end
    endgenerate

    // gathered is 1 once the coded precinct's last count is in a word
    reg gathered;

    always @(posedge clk) begin
        if (reset) begin
            gather_slot    <= 4'd0;
            gather_address <= 8'd0;
            gathered       <= 1'b1;
        end else begin
            if (count_valid) begin
                gather_slot <= count_last ? 4'd0 : gather_slot + 4'd1;
                if (complete)
                    gather_address <= count_last ? 8'd0 : gather_address + 8'd1;
            end
            if (launch)
                gathered <= 1'b0;
            else if (count_valid && count_last)
                gathered <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (count_valid)
            gather <= gather_next;
    end

    // ------------------------------------------------------------------------
    // Write queue
    // ------------------------------------------------------------------------
    // Two entries cover a short last word that completes just after a full
    // one, because each write waits out the 32-cycle spacing. The head entry
    // drives the port directly, so the queue shifts.
    reg [63:0] first_data;
    reg [7:0]  first_address;
    reg [63:0] second_data;
    reg [7:0]  second_address;
    reg [1:0]  queued;
    reg        writing;
    reg [4:0]  write_gap;

    wire start_write = (queued != 2'd0) && !writing && (write_gap == 5'd0);
    wire retire = writing && count_write_done;
    wire fill_first  = complete && ((queued == 2'd0) || (queued == 2'd1 && retire));
    wire fill_second = complete && !fill_first;
    wire shift       = retire && (queued == 2'd2);

    assign count_write_request = writing;
    assign count_write_address = first_address;
    assign count_write_data    = first_data;

    always @(posedge clk) begin
        if (reset) begin
            queued    <= 2'd0;
            writing   <= 1'b0;
            write_gap <= 5'd0;
        end else begin
            queued <= queued + {1'b0, complete} - {1'b0, retire};
            if (start_write)
                writing <= 1'b1;
            else if (retire)
                writing <= 1'b0;
            if (start_write)
                write_gap <= GAP;
            else if (write_gap != 5'd0)
                write_gap <= write_gap - 5'd1;
        end
    end

    always @(posedge clk) begin
        if (fill_first) begin
            first_data    <= gather_next;
            first_address <= gather_address;
        end else if (shift) begin
            first_data    <= second_data;
            first_address <= second_address;
        end
        if (fill_second) begin
            second_data    <= gather_next;
            second_address <= gather_address;
        end
    end

    // A word is read for the next precinct only once the coded precinct has
    // written it: its counts must be complete and no longer queued.
    wire first_holds  = (queued != 2'd0) && (first_address == next_address);
    wire second_holds = (queued == 2'd2) && (second_address == next_address);

    // The next precinct launches only after every count word of the one
    // before has been written, so that the queue starts each precinct empty
    // however closely the starts follow each other.
    assign counts_written = gathered && (queued == 2'd0);

    assign written = !first_holds && !second_holds
                  && (!fetching_ahead || gathered || (next_address < gather_address));

endmodule
