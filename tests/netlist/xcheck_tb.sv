// ============================================================================
// xcheck_tb.sv    Four-state reset check of the netlist outputs
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

    localparam real CORE_PERIOD = 0.8888;
    localparam real VIN_PERIOD  = 6.734;
    localparam real REG_PERIOD  = 10.0;

    // Minimum reset lengths in cycles of each reset's clock
    localparam int CORE_RESET_CYCLES = 1024;
    localparam int VIN_RESET_CYCLES  = 16;
    localparam int REG_RESET_CYCLES  = 16;
    localparam int AXI_RESET_CYCLES  = 4;

    localparam int SETTLE_EDGES = 4;
    localparam real RUN_AFTER   = 5000.0;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------
    logic         clk_core = 1'b0;
    logic         clk_vin = 1'b0;
    logic         clk_reg = 1'b0;
    logic         scan_clk = 1'b0;
    logic         rst_core_n = 1'b0;
    logic         rst_vin_n = 1'b0;
    logic         rst_reg_n = 1'b0;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = '0;
    wire  [15:0]  scan_out;

    logic [79:0]  vin_data = '0;
    logic         vin_valid = 1'b0;
    logic         vin_line_start = 1'b0;
    logic         vin_frame_start = 1'b0;

    wire  [127:0] cs_data;
    wire          cs_valid;
    wire          cs_precinct_start;

    logic         axi_aresetn = 1'b0;
    wire          axi_awvalid;
    logic         axi_awready = 1'b1;
    wire  [31:0]  axi_awaddr;
    wire  [7:0]   axi_awlen;
    wire  [2:0]   axi_awsize;
    wire  [1:0]   axi_awburst;
    wire          axi_wvalid;
    logic         axi_wready = 1'b1;
    wire  [127:0] axi_wdata;
    wire  [15:0]  axi_wstrb;
    wire          axi_wlast;
    logic         axi_bvalid = 1'b0;
    wire          axi_bready;
    logic [1:0]   axi_bresp = '0;
    wire          axi_arvalid;
    logic         axi_arready = 1'b1;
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
    // Clocks and resets
    // ------------------------------------------------------------------------
    always #(CORE_PERIOD / 2) clk_core = !clk_core;
    always #(VIN_PERIOD / 2)  clk_vin  = !clk_vin;
    always #(REG_PERIOD / 2)  clk_reg  = !clk_reg;

    // Every reset is low from time 0. axi_aresetn is synchronous to clk_core,
    // so it rises just after a falling edge.
    initial begin
        repeat (AXI_RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        axi_aresetn = 1'b1;
    end

    initial begin
        repeat (VIN_RESET_CYCLES) @(posedge clk_vin);
        @(negedge clk_vin);
        rst_vin_n = 1'b1;
    end

    initial begin
        repeat (REG_RESET_CYCLES) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
    end

    initial begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    // A control output must be 0 or 1 at every falling clk_core edge once the
    // resets have acted. A payload output is checked only while its valid is
    // 1, and is otherwise only reported.
    int       samples   [string];
    int       unknown   [string];
    realtime  first_seen[string];
    string    qualifier [string];
    string    names     [$];
    bit       checking = 1'b0;

    function automatic void check(string name, logic [127:0] value, string valid_name, logic valid);
        if (!samples.exists(name)) begin
            names.push_back(name);
            samples[name]   = 0;
            unknown[name]   = 0;
            qualifier[name] = valid_name;
        end
        if (valid !== 1'b1)
            return;
        samples[name]++;
        if ($isunknown(value)) begin
            if (unknown[name] == 0)
                first_seen[name] = $realtime;
            unknown[name]++;
        end
    endfunction

    function automatic void sample();
        check("cs_valid",          cs_valid,          "", 1'b1);
        check("cs_precinct_start", cs_precinct_start, "", 1'b1);
        check("axi_awvalid",       axi_awvalid,       "", 1'b1);
        check("axi_wvalid",        axi_wvalid,        "", 1'b1);
        check("axi_bready",        axi_bready,        "", 1'b1);
        check("axi_arvalid",       axi_arvalid,       "", 1'b1);
        check("axi_rready",        axi_rready,        "", 1'b1);
        check("reg_ack",           reg_ack,           "", 1'b1);

        check("cs_data",     cs_data,     "cs_valid",    cs_valid);
        check("axi_awaddr",  axi_awaddr,  "axi_awvalid", axi_awvalid);
        check("axi_awlen",   axi_awlen,   "axi_awvalid", axi_awvalid);
        check("axi_awsize",  axi_awsize,  "axi_awvalid", axi_awvalid);
        check("axi_awburst", axi_awburst, "axi_awvalid", axi_awvalid);
        check("axi_wdata",   axi_wdata,   "axi_wvalid",  axi_wvalid);
        check("axi_wstrb",   axi_wstrb,   "axi_wvalid",  axi_wvalid);
        check("axi_wlast",   axi_wlast,   "axi_wvalid",  axi_wvalid);
        check("axi_araddr",  axi_araddr,  "axi_arvalid", axi_arvalid);
        check("axi_arlen",   axi_arlen,   "axi_arvalid", axi_arvalid);
        check("axi_arsize",  axi_arsize,  "axi_arvalid", axi_arvalid);
        check("axi_arburst", axi_arburst, "axi_arvalid", axi_arvalid);
        check("axi_arid",    axi_arid,    "axi_arvalid", axi_arvalid);
        check("reg_rdata",   reg_rdata,   "reg_ack",     reg_ack);
    endfunction

    // The synchronous resets act on the third edge of their clock, so the
    // checks start after the fourth edge of clk_reg, the slowest output clock.
    initial begin
        repeat (SETTLE_EDGES) @(posedge clk_reg);
        checking = 1'b1;
    end

    always @(negedge clk_core)
        if (checking)
            sample();

    // Left-justified text for the tables
    function automatic string left(string text, int width);
        while (text.len() < width)
            text = {text, " "};
        return text;
    endfunction

    // ------------------------------------------------------------------------
    // Register reads
    // ------------------------------------------------------------------------
    // A few reads after the resets give reg_rdata a valid cycle: a clk_reg
    // register, a core register through the handshake, and a second clk_reg
    // register with a nonzero reset value.
    localparam int ACK_TIMEOUT = 200;

    int read_errors = 0;

    task automatic reg_read(logic [15:0] address, logic [31:0] expected, string name);
        int waited;

        @(negedge clk_reg);
        reg_req  = 1'b1;
        reg_we   = 1'b0;
        reg_addr = address;
        waited   = 0;

        // reg_ack is looked at 100 ps after the edge, when the flops have
        // taken their new values at zero delay.
        do begin
            @(posedge clk_reg);
            #0.1;
            waited++;
        end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
        @(negedge clk_reg);
        reg_req = 1'b0;
        if (waited >= ACK_TIMEOUT) begin
            $display("read %s 0x%h  no reg_ack in %0d clk_reg cycles  FAIL", left(name, 12), address, ACK_TIMEOUT);
            read_errors++;
        end else if (reg_rdata !== expected) begin
            $display("read %s 0x%h  0x%h, reset value 0x%h  FAIL", left(name, 12), address, reg_rdata, expected);
            read_errors++;
        end else begin
            $display("read %s 0x%h  0x%h  PASS", left(name, 12), address, reg_rdata);
        end
        @(negedge clk_reg);
    endtask

    // ------------------------------------------------------------------------
    // Report
    // ------------------------------------------------------------------------
    function automatic string value_text(string name);
        logic [127:0] value;
        case (name)
            "cs_data":     value = cs_data;
            "axi_awaddr":  value = axi_awaddr;
            "axi_awlen":   value = axi_awlen;
            "axi_awsize":  value = axi_awsize;
            "axi_awburst": value = axi_awburst;
            "axi_wdata":   value = axi_wdata;
            "axi_wstrb":   value = axi_wstrb;
            "axi_wlast":   value = axi_wlast;
            "axi_araddr":  value = axi_araddr;
            "axi_arlen":   value = axi_arlen;
            "axi_arsize":  value = axi_arsize;
            "axi_arburst": value = axi_arburst;
            "axi_arid":    value = axi_arid;
            "reg_rdata":   value = reg_rdata;
            default:       return "";
        endcase
        return $isunknown(value) ? "unknown" : "known";
    endfunction

    initial begin
        int failed;
        int control;

        failed = 0;
        control = 0;
        wait (rst_core_n === 1'b1 && rst_reg_n === 1'b1 && rst_vin_n === 1'b1 && axi_aresetn === 1'b1);
        #(RUN_AFTER / 2);
        reg_read(16'h0000, 32'd0, "CTRL");
        reg_read(16'h0004, 32'd0, "STATUS");
        reg_read(16'h0008, 32'd3840, "LINE_WIDTH");
        #(RUN_AFTER / 2);

        $display("output             valid         samples  unknown  first (ns)  at end    result");
        foreach (names[index]) begin
            string name;
            bit    good;
            name = names[index];
            good = (unknown[name] == 0) && (qualifier[name] != "" || samples[name] > 0);
            if (qualifier[name] == "")
                control++;
            if (!good)
                failed++;
            $display("%s %s  %7d  %7d  %10s  %s  %s", left(name, 18),
                     left(qualifier[name] == "" ? "-" : qualifier[name], 12), samples[name], unknown[name],
                     unknown[name] ? $sformatf("%.3f", first_seen[name]) : "-",
                     left(value_text(name), 8), good ? "PASS" : "FAIL");
        end
        if (control == 0)
            failed++;
        failed += read_errors;
        if (failed != 0) begin
            $error("XCHECK FAIL: %0d outputs unknown after reset or reads wrong", failed);
            $finish;
        end
        $display("XCHECK PASS: %0d control outputs known from %0d clk_reg edges after reset to %0.1f ns",
                 control, SETTLE_EDGES, $realtime);
        $finish;
    end

endmodule
