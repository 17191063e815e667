// ===========================================================================
// sync_2ff.v    Two-flop synchroniser for a foreign clock domain
// ===========================================================================

module sync_2ff #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    // Both stages are plain flops, left out of the scan chains by their
    // names. A reset here would gate the first stage.
    reg [WIDTH-1:0] sync_stage1;
    reg [WIDTH-1:0] sync_stage2;

    always @(posedge clk) begin
        sync_stage1 <= d;
        sync_stage2 <= sync_stage1;
    end

    assign q = sync_stage2;

endmodule
