// ============================================================================
// coder_sequencer.v    Precinct order for one coder prefetch
// ============================================================================

module coder_sequencer (
    input  wire clk,
    input  wire reset,
    input  wire head_valid,
    input  wire launch,
    input  wire finish,
    output wire load,
    output wire fetching,
    output wire fetching_ahead
);

    localparam IDLE  = 2'd0;
    localparam FETCH = 2'd1;
    localparam WAIT  = 2'd2;

    reg [1:0] state;
    reg       ahead;

    // A prefetch may run one precinct ahead of the one being coded. Having
    // finished that precinct it waits for its launch, so that it never takes
    // the same queue head twice.
    assign load     = (state == IDLE) && head_valid;
    assign fetching       = (state == FETCH);
    assign fetching_ahead = (state == FETCH) && ahead;

    always @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            ahead <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (head_valid) begin
                        state <= FETCH;
                        ahead <= !launch;
                    end
                end
                FETCH: begin
                    if (finish)
                        state <= (ahead && !launch) ? WAIT : IDLE;
                    if (launch)
                        ahead <= 1'b0;
                end
                default: begin
                    if (launch)
                        state <= IDLE;
                end
            endcase
        end
    end

endmodule
