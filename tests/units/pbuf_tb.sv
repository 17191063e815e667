// ============================================================================
// pbuf_tb.sv    Unit testbench for pbuf
// ============================================================================

`timescale 1ns/1ps

module pbuf_tb;

    parameter GROUPS = 9000;

    localparam AHEAD = 3600;

    // ------------------------------------------------------------------------
    // Clock, reset and DUT
    // ------------------------------------------------------------------------
    reg clk = 1'b0;
    reg reset = 1'b1;

    always #0.5 clk = !clk;

    reg          buffer_write_valid = 1'b0;
    reg  [11:0]  buffer_write_address = 12'd0;
    reg  [63:0]  buffer_write_data = 64'd0;
    reg          buffer_flush = 1'b0;
    reg          read_request = 1'b0;
    reg  [9:0]   read_address = 10'd0;
    wire         read_ready;
    wire         read_valid;
    wire [255:0] read_data;

    pbuf dut (
        .clk                  (clk),
        .reset                (reset),
        .scan_enable          (1'b0),
        .buffer_write_valid   (buffer_write_valid),
        .buffer_write_address (buffer_write_address),
        .buffer_write_data    (buffer_write_data),
        .buffer_flush         (buffer_flush),
        .read_request         (read_request),
        .read_address         (read_address),
        .read_ready           (read_ready),
        .read_valid           (read_valid),
        .read_data            (read_data)
    );

    // ------------------------------------------------------------------------
    // Group contents
    // ------------------------------------------------------------------------
    // Every group's data follows from its absolute index, so a stale word
    // from before the wrap shows up as a mismatch.
    function automatic bit [63:0] group_data(int index);
        bit [31:0] a;
        bit [31:0] b;
        a = index * 32'h9E37_79B9 + 32'h7F4A_7C15;
        b = (a ^ (a >> 15)) * 32'h85EB_CA6B;
        return {a ^ b, b ^ (b >> 13)};
    endfunction

    int errors = 0;
    int checks = 0;
    int seed = 1;
    int precincts = 0;
    int wrapped = 0;
    int ends_inside = 0;

    task automatic fail(input string what);
        errors = errors + 1;
        $display("ERROR %0t: %s", $time, what);
    endtask

    // ------------------------------------------------------------------------
    // Writer
    // ------------------------------------------------------------------------
    int flushed = 0;
    int reading = 0;
    int precinct_base [$];
    int precinct_groups [$];

    initial begin
        int written;
        int dummy;
        if ($value$plusargs("seed=%d", seed)) begin
        end
        dummy = $urandom(seed);
        repeat (4) @(negedge clk);
        reset = 1'b0;

        written = 0;
        while (written < GROUPS) begin
            int groups;
            groups = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 6) : $urandom_range(7, 400);
            for (int g = 0; g < groups; g = g + 1) begin
                while (written + g - reading > AHEAD || $urandom_range(0, 3) == 0) begin
                    buffer_write_valid = 1'b0;
                    buffer_flush       = 1'b0;
                    @(negedge clk);
                end
                buffer_write_valid   = 1'b1;
                buffer_write_address = 12'((written + g) % 4096);
                buffer_write_data    = group_data(written + g);
                buffer_flush         = g == groups - 1;
                @(negedge clk);
            end
            buffer_write_valid = 1'b0;
            buffer_flush       = 1'b0;
            if ((written + groups) % 4 != 0) begin
                ends_inside = ends_inside + 1;
            end
            if (written / 4096 != (written + groups - 1) / 4096) begin
                wrapped = wrapped + 1;
            end
            // The flushed word reaches its bank within four cycles
            repeat (4) @(negedge clk);
            precinct_base.push_back(written);
            precinct_groups.push_back(groups);
            written = written + groups;
            flushed = written;
            // Sometimes the partial word is read before the next precinct
            // completes it
            if ($urandom_range(0, 2) == 0) begin
                while (reading < written) begin
                    @(negedge clk);
                end
            end
            repeat ($urandom_range(0, 20)) @(negedge clk);
        end
    end

    // ------------------------------------------------------------------------
    // Reader
    // ------------------------------------------------------------------------
    int requested [$];
    int request_cycle [$];
    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    initial begin
        @(negedge reset);
        forever begin
            int base;
            int groups;
            wait (precinct_base.size() != 0);
            base   = precinct_base.pop_front();
            groups = precinct_groups.pop_front();
            for (int w = base / 4; w <= (base + groups - 1) / 4; w = w + 1) begin
                read_request = 1'b1;
                read_address = 10'(w % 1024);
                @(posedge clk);
                while (!read_ready) begin
                    @(posedge clk);
                end
                requested.push_back(w);
                request_cycle.push_back(cycle);
                @(negedge clk);
                read_request = 1'b0;
                repeat ($urandom_range(0, 9)) @(negedge clk);
            end
            reading = base + groups;
            precincts = precincts + 1;
        end
    end

    // The words of flushed precincts are compared, group by group
    always @(posedge clk) begin
        if (!reset && read_valid) begin
            int w;
            int taken;
            w = requested.pop_front();
            taken = request_cycle.pop_front();
            if (cycle - taken != 4) begin
                fail($sformatf("word %0d returned %0d cycles after it was taken", w, cycle - taken));
            end
            for (int q = 0; q < 4; q = q + 1) begin
                if (4 * w + q < flushed) begin
                    checks = checks + 1;
                    if (read_data[64*q +: 64] != group_data(4 * w + q)) begin
                        fail($sformatf("group %0d read %h, expected %h", 4 * w + q,
                                       read_data[64*q +: 64], group_data(4 * w + q)));
                    end
                end
            end
        end
    end

    initial begin
        wait (precincts > 0 && reading >= GROUPS);
        repeat (20) @(negedge clk);
        if (requested.size() != 0) begin
            fail("reads outstanding at the end");
        end
        if (wrapped == 0 || ends_inside == 0) begin
            fail("the wrap or a precinct ending inside a word was not reached");
        end
        if (errors == 0) begin
            $display("pbuf_tb: PASS, %0d groups checked, %0d precincts, %0d ending inside a word, %0d across the wrap",
                     checks, precincts, ends_inside, wrapped);
        end else begin
            $display("pbuf_tb: FAIL, %0d errors", errors);
            $fatal(1, "pbuf_tb failed");
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("pbuf_tb: FAIL, watchdog");
        $fatal(1, "watchdog");
    end

endmodule
