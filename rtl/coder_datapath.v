// ============================================================================
// coder_datapath.v    Group coding and reconstruction pipeline
// ============================================================================

module coder_datapath (
    input  wire         clk,
    input  wire         reset,

    input  wire         launch,
    input  wire         order_available,
    input  wire [4:0]   order_band,
    input  wire [8:0]   order_index,
    output reg          lookup_ready,

    input  wire         take,
    input  wire         take_last,
    input  wire         take_odd,
    input  wire [63:0]  take_data,
    input  wire [3:0]   take_previous,
    input  wire [63:0]  take_reference,
    input  wire         take_reference_zero,

    input  wire [3:0]   candidate,
    input  wire [23:0]  work_mode,
    input  wire [239:0] work_zero_start,
    input  wire [191:0] work_params,

    output reg          count_valid,
    output reg          count_last,
    output reg  [3:0]   count_value,

    output reg          rebuilt_valid,
    output reg          rebuilt_last,
    output reg          rebuilt_odd,
    output reg  [63:0]  rebuilt_data,

    output reg          bits_valid,
    output reg          bits_last,
    output reg  [63:0]  prefix_field,
    output reg  [5:0]   prefix_length,
    output reg  [63:0]  data_field,
    output reg  [6:0]   data_length
);

    // ------------------------------------------------------------------------
    // Functions
    // ------------------------------------------------------------------------
    function [3:0] bit_length;
        input [14:0] value;
        begin
            casez (value)
                15'b1??????????????: bit_length = 4'd15;
                15'b01?????????????: bit_length = 4'd14;
                15'b001????????????: bit_length = 4'd13;
                15'b0001???????????: bit_length = 4'd12;
                15'b00001??????????: bit_length = 4'd11;
                15'b000001?????????: bit_length = 4'd10;
                15'b0000001????????: bit_length = 4'd9;
                15'b00000001???????: bit_length = 4'd8;
                15'b000000001??????: bit_length = 4'd7;
                15'b0000000001?????: bit_length = 4'd6;
                15'b00000000001????: bit_length = 4'd5;
                15'b000000000001???: bit_length = 4'd4;
                15'b0000000000001??: bit_length = 4'd3;
                15'b00000000000001?: bit_length = 4'd2;
                15'b000000000000001: bit_length = 4'd1;
                default:             bit_length = 4'd0;
            endcase
        end
    endfunction

    function [3:0] truncation;
        input [3:0] k;
        input [3:0] gain;
        input [3:0] precedence;
        reg   [4:0] total;
        begin
            total = (k > gain) ? {1'b0, k - gain} : 5'd0;
            total = total + {4'd0, k > precedence};
            truncation = total[4] ? 4'd15 : total[3:0];
        end
    endfunction

    // Sign-magnitude sum saturated to plus or minus 32,767. A zero result
    // takes sign 0; it is found from the operands, beside the adders.
    function [15:0] saturating_sum;
        input [15:0] reference;
        input [15:0] residual;
        reg   [15:0] sum;
        reg   [15:0] forward;
        reg   [14:0] backward;
        reg   [14:0] magnitude;
        reg          sign;
        reg          zero;
        begin
            sum      = {1'b0, reference[14:0]} + {1'b0, residual[14:0]};
            forward  = {1'b0, reference[14:0]} - {1'b0, residual[14:0]};
            backward = residual[14:0] - reference[14:0];
            zero     = (reference[14:0] == residual[14:0])
                    && ((reference[15] != residual[15]) || (reference[14:0] == 15'd0));
            if (reference[15] == residual[15]) begin
                magnitude = sum[15] ? 15'h7FFF : sum[14:0];
                sign      = reference[15];
            end else if (!forward[15]) begin
                magnitude = forward[14:0];
                sign      = reference[15];
            end else begin
                magnitude = backward;
                sign      = residual[15];
            end
            saturating_sum = {sign && !zero, magnitude};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Band lookup
    // ------------------------------------------------------------------------
    // The next group's truncation and mode are looked up a cycle ahead of its
    // take, from the head of the order queue. Takes are two cycles apart, so
    // the lookup is redone in the cycle after each take, and after a launch
    // once the working copy holds the new precinct.
    wire [3:0] band_gain     = work_params[8*order_band +: 4];
    wire [3:0] band_priority = work_params[8*order_band+4 +: 4];
    wire [9:0] band_zero     = work_zero_start[10*order_band +: 10];

    reg  [3:0] lookup_cut;
    reg        lookup_inter;

    always @(posedge clk) begin
        if (reset)
            lookup_ready <= 1'b0;
        else if (launch || take)
            lookup_ready <= 1'b0;
        else
            lookup_ready <= order_available;
    end

    always @(posedge clk) begin
        if (!lookup_ready) begin
            lookup_cut   <= truncation(candidate, band_gain, band_priority);
            lookup_inter <= work_mode[order_band] && ({1'b0, order_index} < band_zero);
        end
    end

    // ------------------------------------------------------------------------
    // Take: group count, kept planes and dequantisation
    // ------------------------------------------------------------------------
    wire [14:0] largest   = take_data[14:0] | take_data[30:16] | take_data[46:32] | take_data[62:48];
    wire [14:0] high_mask = 15'h7FFF << lookup_cut;
    wire [14:0] half      = (lookup_cut == 4'd0) ? 15'd0 : 15'h0001 << (lookup_cut - 4'd1);

    reg         s1_valid;
    reg         s1_last;
    reg         s1_odd;
    reg  [3:0]  s1_count;
    reg  [3:0]  s1_previous;
    reg  [3:0]  s1_cut;
    reg  [59:0] s1_planes;
    reg  [3:0]  s1_signs;
    reg  [63:0] s1_residual;
    reg         s1_inter;
    reg  [63:0] s1_reference;

    always @(posedge clk) begin
        if (reset)
            s1_valid <= 1'b0;
        else
            s1_valid <= take;
    end

    integer q;
    always @(posedge clk) begin
        if (take) begin
            s1_last      <= take_last;
            s1_odd       <= take_odd;
            s1_count     <= bit_length(largest);
            s1_previous  <= take_previous;
            s1_cut       <= lookup_cut;
            s1_inter     <= lookup_inter && !take_reference_zero;
            s1_reference <= take_reference;
            for (q = 0; q < 4; q = q + 1) begin
                s1_planes[15*q +: 15]   <= take_data[16*q +: 15] & high_mask;
                s1_signs[q]             <= take_data[16*q+15];
                s1_residual[16*q +: 16] <= ((take_data[16*q +: 15] & high_mask) == 15'd0)
                                         ? 16'd0
                                         : {take_data[16*q+15], (take_data[16*q +: 15] & high_mask) | half};
            end
        end
    end

    always @(posedge clk) begin
        if (reset)
            count_valid <= 1'b0;
        else
            count_valid <= s1_valid;
    end

    // A group that keeps no plane leaves a count of 0 for the next precinct,
    // because a decoder never learns its count
    always @(posedge clk) begin
        if (s1_valid) begin
            count_last  <= s1_last;
            count_value <= (s1_count > s1_cut) ? s1_count : 4'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: z code and reconstruction
    // ------------------------------------------------------------------------
    wire [3:0]  kept      = (s1_count > s1_cut) ? s1_count - s1_cut : 4'd0;
    wire [3:0]  predicted = (s1_previous > s1_cut) ? s1_previous - s1_cut : 4'd0;
    wire [4:0]  rise      = {1'b0, kept} - {1'b0, predicted};
    wire [3:0]  fall      = predicted - kept;
    wire [4:0]  z_code    = rise[4] ? {fall, 1'b0} - 5'd1 : {rise[3:0], 1'b0};

    reg         s2_valid;
    reg  [3:0]  s2_count;
    reg  [3:0]  s2_kept;
    reg  [4:0]  s2_z;
    reg  [59:0] s2_planes;
    reg  [3:0]  s2_signs;
    reg         s2_last;

    always @(posedge clk) begin
        if (reset) begin
            s2_valid      <= 1'b0;
            rebuilt_valid <= 1'b0;
        end else begin
            s2_valid      <= s1_valid;
            rebuilt_valid <= s1_valid;
        end
    end

    integer r;
    always @(posedge clk) begin
        if (s1_valid) begin
            s2_last      <= s1_last;
            s2_count     <= s1_count;
            s2_kept      <= kept;
            s2_z         <= z_code;
            s2_planes    <= s1_planes;
            s2_signs     <= s1_signs;
            rebuilt_last <= s1_last;
            rebuilt_odd  <= s1_odd;
            for (r = 0; r < 4; r = r + 1)
                rebuilt_data[16*r +: 16] <= s1_inter ? saturating_sum(s1_reference[16*r +: 16], s1_residual[16*r +: 16])
                                                     : s1_residual[16*r +: 16];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: aligned coefficient fields
    // ------------------------------------------------------------------------
    wire [3:0] align = 4'd15 - s2_count;

    reg        s3_valid;
    reg        s3_last;
    reg        s3_coded;
    reg [4:0]  s3_width;
    reg [4:0]  s3_z;
    reg [63:0] s3_fields;

    always @(posedge clk) begin
        if (reset)
            s3_valid <= 1'b0;
        else
            s3_valid <= s2_valid;
    end

    integer f;
    always @(posedge clk) begin
        if (s2_valid) begin
            s3_last  <= s2_last;
            s3_coded <= (s2_kept != 4'd0);
            s3_width <= {1'b0, s2_kept} + 5'd1;
            s3_z     <= s2_z;
            for (f = 0; f < 4; f = f + 1)
                s3_fields[16*f +: 16] <= {s2_signs[f], s2_planes[15*f +: 15] << align};
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4: coefficient pairs
    // ------------------------------------------------------------------------
    // Field q occupies bits 16q+15 down, its first bit highest
    wire [31:0] pair_low  = {s3_fields[15:0], 16'd0}  | ({s3_fields[31:16], 16'd0} >> s3_width);
    wire [31:0] pair_high = {s3_fields[47:32], 16'd0} | ({s3_fields[63:48], 16'd0} >> s3_width);

    reg        s4_valid;
    reg        s4_last;
    reg        s4_coded;
    reg [5:0]  s4_double;
    reg [4:0]  s4_z;
    reg [31:0] s4_low;
    reg [31:0] s4_high;

    always @(posedge clk) begin
        if (reset)
            s4_valid <= 1'b0;
        else
            s4_valid <= s3_valid;
    end

    always @(posedge clk) begin
        if (s3_valid) begin
            s4_last   <= s3_last;
            s4_coded  <= s3_coded;
            s4_double <= {s3_width, 1'b0};
            s4_z      <= s3_z;
            s4_low    <= pair_low;
            s4_high   <= pair_high;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 5: group fields for the packer
    // ------------------------------------------------------------------------
    wire [63:0] joined = {s4_low, 32'd0} | ({s4_high, 32'd0} >> s4_double);

    always @(posedge clk) begin
        if (reset)
            bits_valid <= 1'b0;
        else
            bits_valid <= s4_valid;
    end

    always @(posedge clk) begin
        if (s4_valid) begin
            bits_last     <= s4_last;
            prefix_field  <= ~(64'hFFFF_FFFF_FFFF_FFFF >> s4_z);
            prefix_length <= {1'b0, s4_z} + 6'd1;
            data_field    <= s4_coded ? joined : 64'd0;
            data_length   <= s4_coded ? {s4_double, 1'b0} : 7'd0;
        end
    end

endmodule
