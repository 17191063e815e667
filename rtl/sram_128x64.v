// ===========================================================================
// sram_128x64.v    Single-port memory, 128 words of 64 bits
// ===========================================================================

module sram_128x64 (
    input  wire           clk,
    input  wire           enable,
    input  wire           write,
    input  wire [6:0]     address,
    input  wire [63:0]    write_data,
    output wire [63:0]    read_data
);

    fakeram7_128x64 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
