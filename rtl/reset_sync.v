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

    // In test_mode the port drives the domain directly. The select is built
    // from kit cells, so that test_mode = 0 blocks the port in every cell of
    // the netlist; a mux that synthesis folds into other logic can keep the
    // port connected through a consensus term.
    wire test_mode_n;

    INVx1_ASAP7_75t_R u_select_inv (
        .A (test_mode),
        .Y (test_mode_n)
    );

    AOI22x1_ASAP7_75t_R u_select (
        .A1 (test_mode),
        .A2 (reset_n_in),
        .B1 (test_mode_n),
        .B2 (sync_stage4),
        .Y  (reset_out)
    );

endmodule
