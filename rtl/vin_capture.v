// ===========================================================================
// vin_capture.v    West port registers and FIFO write request
// ===========================================================================

module vin_capture (
    input  wire        clk_vin,
    input  wire        reset_vin,
    input  wire [79:0] vin_data,
    input  wire        vin_valid,
    input  wire        vin_line_start,
    input  wire        vin_frame_start,
    output wire        write_valid,
    output wire [81:0] write_word
);

    // Port registers. The flags and data only count with the valid bit, so
    // only that one resets.
    reg        port_valid;
    reg [79:0] port_data;
    reg        port_line_start;
    reg        port_frame_start;

    always @(posedge clk_vin) begin
        if (reset_vin) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= vin_valid;
        end
        port_data        <= vin_data;
        port_line_start  <= vin_line_start;
        port_frame_start <= vin_frame_start;
    end

    assign write_valid = port_valid;
    assign write_word  = {port_frame_start, port_line_start, port_data};

endmodule
