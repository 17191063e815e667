// ============================================================================
// blackboxes.v    Empty kit cells and macros for the formal proofs
// ============================================================================

// The proofs cut every black box and every register clocked through a clock
// gate to a free value, so these carry ports only.

(* blackbox *)
module ICGx1_ASAP7_75t_R (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);
endmodule

(* blackbox *)
module fakeram7_256x256 (
    input          clk,
    input          ce_in,
    input          we_in,
    input  [7:0]   addr_in,
    input  [255:0] wd_in,
    output [255:0] rd_out
);
endmodule

(* blackbox *)
module fakeram_256x64 (
    input         clk,
    input         ce_in,
    input         we_in,
    input  [7:0]  addr_in,
    input  [63:0] wd_in,
    output [63:0] rd_out
);
endmodule
