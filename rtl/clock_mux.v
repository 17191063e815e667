// ===========================================================================
// clock_mux.v    Functional and scan clock select at a tree root
// ===========================================================================

module clock_mux (
    input  wire clk_func,
    input  wire clk_scan,
    input  wire select,
    output wire clk_out
);

    // The kit has no 2:1 mux, so an AND-OR cell takes both clocks through
    // matched pins and an inverter makes the complement of the select. Both
    // are instances so that synthesis keeps the clock path as drawn. The
    // select is static in each mode, so no glitch-free switch is needed.
    wire select_n;

    INVx1_ASAP7_75t_R u_select_inv (
        .A (select),
        .Y (select_n)
    );

    AO22x2_ASAP7_75t_R u_cell (
        .A1 (clk_func),
        .A2 (select_n),
        .B1 (clk_scan),
        .B2 (select),
        .Y  (clk_out)
    );

endmodule
