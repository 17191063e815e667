// ============================================================================
// scan_flush_tb.sv    Shift test of every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

    localparam real SCAN_PERIOD = 10.0;
    localparam int  CHAINS      = 16;
    localparam int  EXTRA       = 64;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------
    logic         clk_core = 1'b0;
    logic         clk_vin = 1'b0;
    logic         clk_reg = 1'b0;
    logic         scan_clk = 1'b0;
    logic         rst_core_n = 1'b1;
    logic         rst_vin_n = 1'b1;
    logic         rst_reg_n = 1'b1;
    logic         test_mode = 1'b1;
    logic         scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    logic [79:0]  vin_data = '0;
    logic         vin_valid = 1'b0;
    logic         vin_line_start = 1'b0;
    logic         vin_frame_start = 1'b0;

    wire  [127:0] cs_data;
    wire          cs_valid;
    wire          cs_precinct_start;

    logic         axi_aresetn = 1'b1;
    wire          axi_awvalid;
    logic         axi_awready = 1'b0;
    wire  [31:0]  axi_awaddr;
    wire  [7:0]   axi_awlen;
    wire  [2:0]   axi_awsize;
    wire  [1:0]   axi_awburst;
    wire          axi_wvalid;
    logic         axi_wready = 1'b0;
    wire  [127:0] axi_wdata;
    wire  [15:0]  axi_wstrb;
    wire          axi_wlast;
    logic         axi_bvalid = 1'b0;
    wire          axi_bready;
    logic [1:0]   axi_bresp = '0;
    wire          axi_arvalid;
    logic         axi_arready = 1'b0;
    wire  [31:0]  axi_araddr;
    wire  [7:0]   axi_arlen;
    wire  [2:0]   axi_arsize;
    wire  [1:0]   axi_arburst;
    wire  [1:0]   axi_arid;
    logic         axi_rvalid = 1'b0;
    wire          axi_rready;
    logic [127:0] axi_rdata = '0;
    logic [1:0]   axi_rresp = '0;
    logic         axi_rlast = 1'b0;
    logic [1:0]   axi_rid = '0;

    logic         reg_req = 1'b0;
    logic         reg_we = 1'b0;
    logic [15:0]  reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    wire          reg_ack;
    wire  [31:0]  reg_rdata;

    venc dut (.*);

    // ------------------------------------------------------------------------
    // Chain table
    // ------------------------------------------------------------------------
    int    length   [CHAINS];
    bit    invert   [CHAINS];
    bit    falling  [CHAINS];
    bit    listed   [CHAINS];
    int    longest = 0;

    task automatic read_table();
        string path;
        string edge_name;
        int    file;
        int    index;
        int    chain_length;
        int    inverted;
        int    count = 0;

        if (!$value$plusargs("chains=%s", path))
            $fatal(1, "no +chains=FILE given");
        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "cannot open %s", path);
        while ($fscanf(file, "%d %d %s %d", index, chain_length, edge_name, inverted) == 4) begin
            if (index < 0 || index >= CHAINS || listed[index] || chain_length < 1)
                $fatal(1, "bad chain line: %0d %0d %s %0d", index, chain_length, edge_name, inverted);
            listed[index]  = 1'b1;
            length[index]  = chain_length;
            invert[index]  = inverted[0];
            falling[index] = (edge_name == "L");
            if (chain_length > longest)
                longest = chain_length;
            count++;
        end
        $fclose(file);
        if (count != CHAINS)
            $fatal(1, "%s lists %0d chains, the block has %0d", path, count, CHAINS);
    endtask

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------
    // Each chain takes its own 31-bit LFSR sequence. A chain's scan_in is
    // driven and its scan_out sampled half a period away from its capture
    // edge.
    bit [30:0] lfsr     [CHAINS];
    bit        sent     [CHAINS][$];
    int        checked  [CHAINS];
    int        errors   [CHAINS];
    int        first_error [CHAINS];

    always #(SCAN_PERIOD / 2) scan_clk = !scan_clk;

    task automatic step(int cycle, bit capture_falling);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (falling[chain] != capture_falling)
                continue;
            if (cycle >= length[chain]) begin
                logic expected;
                expected = sent[chain][cycle - length[chain]] ^ invert[chain];
                checked[chain]++;
                if (scan_out[chain] !== expected) begin
                    if (errors[chain] == 0)
                        first_error[chain] = cycle;
                    errors[chain]++;
                end
            end
            lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
            sent[chain].push_back(lfsr[chain][0]);
            scan_in[chain] = lfsr[chain][0];
        end
    endtask

    initial begin
        int cycles;
        int failed;

        failed = 0;
        read_table();
        for (int chain = 0; chain < CHAINS; chain++)
            lfsr[chain] = {5'(chain + 1), 26'h2aaaaaa};

        cycles = longest + EXTRA;
        $display("scan flush: %0d chains, longest %0d, %0d shift cycles", CHAINS, longest, cycles);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge scan_clk);
            step(cycle, 1'b0);
            @(posedge scan_clk);
            step(cycle, 1'b1);
        end

        // Results
        $display("chain  length  edge  invert  checked  errors  first  result");
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (errors[chain] != 0 || checked[chain] < EXTRA)
                failed++;
            $display("%5d  %6d  %4s  %6d  %7d  %6d  %5s  %s", chain, length[chain], falling[chain] ? "L" : "H",
                     invert[chain], checked[chain], errors[chain],
                     errors[chain] ? $sformatf("%0d", first_error[chain]) : "-",
                     (errors[chain] == 0 && checked[chain] >= EXTRA) ? "PASS" : "FAIL");
        end
        if (failed != 0) begin
            $error("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
            $finish;
        end
        $display("SCAN FLUSH PASS: %0d chains", CHAINS);
        $finish;
    end

endmodule
