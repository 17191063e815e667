// ===========================================================================
// regfile_64x64.v    Two-clock register file, 64 words of 64 bits
// ===========================================================================

module regfile_64x64 (
    input  wire        write_clk,
    input  wire        write_enable,
    input  wire [5:0]  write_address,
    input  wire [63:0] write_data,
    input  wire        read_clk,
    input  wire        read_enable,
    input  wire [5:0]  read_address,
    output wire [63:0] read_data
);

    // Whole words only: the mask is tied high
    fakeregfile_64x64 u_macro (
        .wclk      (write_clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}}),
        .rclk      (read_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data)
    );

endmodule
