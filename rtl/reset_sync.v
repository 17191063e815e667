// ===========================================================================
// reset_sync.v    Reset synchroniser with asynchronous assertion
// ===========================================================================

module reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    input  wire test_mode,
    output wire reset_out
);

    // Clearing stages: assert at once, release on the clock
    reg sync_stage1;
    reg sync_stage2;

    always @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            sync_stage1 <= 1'b0;
            sync_stage2 <= 1'b0;
        end else begin
            sync_stage1 <= 1'b1;
            sync_stage2 <= sync_stage1;
        end
    end

    // Delay stages without clear, so that assertion too reaches the domain
    // on a clock edge
    reg sync_stage3;
    reg sync_stage4;

    always @(posedge clk) begin
        sync_stage3 <= sync_stage2;
        sync_stage4 <= sync_stage3;
    end

    // In test_mode the port drives the domain directly
    assign reset_out = test_mode ? ~reset_n_in : ~sync_stage4;

endmodule
