// ============================================================================
// venc_tb.sv    Ravenna-VENC top-level self-checking testbench
// ============================================================================

`timescale 1ns/1ps

module venc_tb;

  import venc_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Inputs change this long after the clock edge. Verilator turns a plain
  // nonblocking assignment in a process into a blocking one, which would race
  // with the design at the edge.
  localparam realtime SKEW = 0.05;

  real  core_period = 0.8888;
  real  vin_period  = 6.734;
  real  reg_period  = 10.0;
  real  scan_period = 10.0;

  logic clk_core = 0;
  logic clk_vin  = 0;
  logic clk_reg  = 0;
  logic scan_clk = 0;

  bit   clocks_started = 0;
  bit   functional_hold = 0;

  initial begin
    wait (clocks_started);
    forever #(core_period / 2.0) clk_core = ~clk_core & ~functional_hold;
  end

  initial begin
    wait (clocks_started);
    #(1.3);
    forever #(vin_period / 2.0) clk_vin = ~clk_vin & ~functional_hold;
  end

  initial begin
    wait (clocks_started);
    #(2.7);
    forever #(reg_period / 2.0) clk_reg = ~clk_reg & ~functional_hold;
  end

  initial begin
    wait (clocks_started);
    forever #(scan_period / 2.0) scan_clk = ~scan_clk;
  end

  longint core_cycle = 0;
  longint vin_cycle  = 0;
  longint reg_cycle  = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_vin)  vin_cycle  <= vin_cycle + 1;
  always @(posedge clk_reg)  reg_cycle  <= reg_cycle + 1;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic         rst_core_n  = 0;
  logic         rst_vin_n   = 0;
  logic         rst_reg_n   = 0;
  logic         axi_aresetn = 0;
  logic         test_mode   = 0;
  logic         scan_en     = 0;
  logic [15:0]  scan_in     = '0;
  logic [15:0]  scan_out;

  logic [79:0]  vin_data        = '0;
  logic         vin_valid       = 0;
  logic         vin_line_start  = 0;
  logic         vin_frame_start = 0;

  logic [127:0] cs_data;
  logic         cs_valid;
  logic         cs_precinct_start;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [1:0]   axi_arid;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic [1:0]   axi_rid;

  logic         reg_req   = 0;
  logic         reg_we    = 0;
  logic [15:0]  reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  venc dut (
    .clk_core          (clk_core),
    .clk_vin           (clk_vin),
    .clk_reg           (clk_reg),
    .scan_clk          (scan_clk),
    .rst_core_n        (rst_core_n),
    .rst_vin_n         (rst_vin_n),
    .rst_reg_n         (rst_reg_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .vin_data          (vin_data),
    .vin_valid         (vin_valid),
    .vin_line_start    (vin_line_start),
    .vin_frame_start   (vin_frame_start),
    .cs_data           (cs_data),
    .cs_valid          (cs_valid),
    .cs_precinct_start (cs_precinct_start),
    .axi_aresetn       (axi_aresetn),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_awsize        (axi_awsize),
    .axi_awburst       (axi_awburst),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_arid          (axi_arid),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .axi_rid           (axi_rid),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata)
  );

  venc_tb_axi axi (
    .clk          (clk_core),
    .aresetn      (axi_aresetn),
    .core_reset_n (rst_core_n),
    .awvalid      (axi_awvalid),
    .awready      (axi_awready),
    .awaddr       (axi_awaddr),
    .awlen        (axi_awlen),
    .awsize       (axi_awsize),
    .awburst      (axi_awburst),
    .wvalid       (axi_wvalid),
    .wready       (axi_wready),
    .wdata        (axi_wdata),
    .wstrb        (axi_wstrb),
    .wlast        (axi_wlast),
    .bvalid       (axi_bvalid),
    .bready       (axi_bready),
    .bresp        (axi_bresp),
    .arvalid      (axi_arvalid),
    .arready      (axi_arready),
    .araddr       (axi_araddr),
    .arlen        (axi_arlen),
    .arsize       (axi_arsize),
    .arburst      (axi_arburst),
    .arid         (axi_arid),
    .rvalid       (axi_rvalid),
    .rready       (axi_rready),
    .rdata        (axi_rdata),
    .rresp        (axi_rresp),
    .rlast        (axi_rlast),
    .rid          (axi_rid)
  );

  // ==========================================================================
  // Errors and the end of a run
  // ==========================================================================
  int  errors   = 0;
  bit  stopping = 0;
  string test_name = "";

  function automatic void fail(input string text);
    errors++;
    $display("ERROR at %0.1f ns%s: %s", $realtime, part_tag, text);
  endfunction

  function automatic int error_total();
    return errors + axi.errors + count_monitor_errors + reader_monitor_errors;
  endfunction

  // Monitor counts of the run, or of one part of a joined run
  function automatic void monitor_summary();
    if (count_monitor_bound)
      $display("count words: %0d costing reads, %0d coder reads and %0d coder writes checked, %0d early reads not judged%s",
               count_costing_reads, count_coder_reads, count_writes, count_waived,
               count_costing_log ? $sformatf(", %0d precincts costed on older counts", count_stale) : "");
    else if ($test$plusargs("count_monitor"))
      fail("count words: +count_monitor is given, but no count-word monitor is bound into a rate_cost");
    else
      $display("count words: the count-word monitor is not built in, so the order of count reads and writes was not checked");
    if (reader_monitor_bound && reader_finishes > 0)
      $display("reader: %0d precinct ends checked", reader_finishes);
    else if (reader_monitor_bound)
      fail("reader: no precinct end was seen, so the reader's last request was not checked");
    else if ($test$plusargs("reader_monitor"))
      fail("reader: +reader_monitor is given, but no reader monitor is bound into coder_reader");
    else
      $display("reader: the reader monitor is not built in, so the reader's last request was not checked");
    if (slack_run)
      slack_figures();
  endfunction

  task automatic finish_run();
    close_part();
    if (error_total() == 0) begin
      $display("run %s ended at %0.1f us after %0d clk_core cycles", test_name, $realtime / 1000.0, core_cycle);
      $display("BENCH PASS");
    end else if (joined())
      $display("BENCH FAIL: %0d errors in run %s, failed in part %s", error_total(), test_name, failed_list());
    else
      $display("BENCH FAIL: %0d errors in run %s", error_total(), test_name);
    $finish;
  endtask

  // A failed check ends the run shortly after, so that related messages
  // still print.
  bit keep_going = 0;

  always @(posedge clk_core) begin
    if (error_total() > 0 && !stopping && !keep_going) begin
      stopping = 1;
      fork
        begin
          #(500.0);
          finish_run();
        end
      join_none
    end
  end

  // A timer of an earlier part runs out harmlessly, since only the latest
  // one may end the run.
  real watchdog_ns    = 1.0e6;
  int  watchdog_count = 0;

  task automatic start_watchdog();
    int current;
    watchdog_count++;
    current = watchdog_count;
    fork
      begin
        #(watchdog_ns);
        if (current == watchdog_count) begin
          fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
          finish_run();
        end
      end
    join_none
  endtask

  // ==========================================================================
  // Port rules
  // ==========================================================================
  bit core_watch = 0;
  bit reg_watch  = 0;

  always @(posedge clk_core) begin
    if (core_watch && rst_core_n) begin
      assert (!$isunknown({cs_valid, cs_precinct_start}))
        else fail("cs_valid or cs_precinct_start unknown after reset");
      assert (!cs_valid || !$isunknown(cs_data))
        else fail("cs_data unknown while cs_valid");
      assert (!cs_precinct_start || cs_valid)
        else fail("cs_precinct_start without cs_valid");
    end
    if (core_watch && axi_aresetn) begin
      assert (!$isunknown({axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready}))
        else fail("an AXI valid or ready output is unknown");
      assert (!axi_awvalid || !$isunknown({axi_awaddr, axi_awlen, axi_awsize, axi_awburst}))
        else fail("write address fields unknown while awvalid");
      assert (!axi_arvalid || !$isunknown({axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arid}))
        else fail("read address fields unknown while arvalid");
      assert (!axi_wvalid || !$isunknown({axi_wdata, axi_wstrb, axi_wlast}))
        else fail("write data unknown while wvalid");
    end
  end

  // The register logic is cleared on the third clk_reg edge after rst_reg_n
  // falls, so a transfer may still end in the first two edges.
  int reg_reset_edges = 0;

  always @(posedge clk_reg) begin
    if (rst_reg_n)
      reg_reset_edges <= 0;
    else
      reg_reset_edges <= reg_reset_edges + 1;
  end

  always @(posedge clk_reg) begin
    if (reg_watch) begin
      assert (rst_reg_n || reg_ack == 1'b0 || reg_reset_edges < 3)
        else fail("reg_ack while rst_reg_n is low");
      assert (!rst_reg_n || !$isunknown(reg_ack))
        else fail("reg_ack unknown after reset");
      assert (!reg_ack || reg_req || (!rst_reg_n && reg_reset_edges < 3))
        else fail("reg_ack without a request");
      assert (!reg_ack || !$isunknown(reg_rdata))
        else fail("reg_rdata unknown with reg_ack");
    end
  end

  // ==========================================================================
  // Test cases
  // ==========================================================================
  class venc_case;
    string       name;
    logic [15:0] write_address [$];
    logic [31:0] write_data [$];
    int          width;
    int          height;
    int          frames;
    int          vin_period_ps;
    int          active_words;
    int          blanking_words;
    int          vblank_lines;
    int          candidates;
    pattern_t    pattern;
    int          ctrl          = 0;
    int          line_cycles   = 8333;
    int          latency       = 26000;
    int          fs_base       = 0;
    int          recon_wait    = 256;
    int          slack_limit   = 4096;
    int          profile_shift = 5;
    int          band_mode     = 0;
    int          profile  [64];
    int          gain     [24];
    int          band_priority [24];
    int          record_frame [$];
    int          record_index [$];
    int          record_words [$];
    logic [31:0] record_crc   [$];
    logic [31:0] record_recon [$];
    int          record_k     [$];

    function int precincts();
      return height / 2;
    endfunction

    function int groups();
      return precinct_groups(width);
    endfunction

    function int record(input int frame, input int index);
      int at;
      at = frame * precincts() + index;
      if (at < record_frame.size() && record_frame[at] == frame && record_index[at] == index)
        return at;
      return -1;
    endfunction
  endclass

  logic [31:0] file_words [0:16383];

  function automatic venc_case load_case(input string name);
    venc_case c;
    int count;
    int at;
    c = new;
    c.name = name;

    /* verilator unroll_disable */
    for (int i = 0; i < 16384; i++)
      file_words[i] = 32'h0;
    $readmemh({"tests/cases/", name, ".cfg.hex"}, file_words);
    count = file_words[0];
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++) begin
      logic [15:0] address;
      logic [31:0] data;
      address = file_words[1 + 2 * i][15:0];
      data    = file_words[2 + 2 * i];
      c.write_address.push_back(address);
      c.write_data.push_back(data);
      if (address >= PROFILE && address < PROFILE + 16'd256)
        c.profile[(address - PROFILE) / 4] = data[15:0];
      else if (address >= BAND && address < BAND + 16'd96) begin
        c.gain[(address - BAND) / 4]     = data[3:0];
        c.band_priority[(address - BAND) / 4] = data[7:4];
      end else
        case (address)
          CTRL:          c.ctrl          = data[1:0];
          LINE_CYCLES:   c.line_cycles   = data[15:0];
          LATENCY:       c.latency       = data[15:0];
          FS_BASE:       c.fs_base       = {data[31:15], 15'h0};
          RECON_WAIT:    c.recon_wait    = data[11:0];
          SLACK_LIMIT:   c.slack_limit   = data[15:0];
          PROFILE_SHIFT: c.profile_shift = data[3:0];
          BAND_MODE:     c.band_mode     = data[23:0];
          default: ;
        endcase
    end
    at = 1 + 2 * count;
    c.width              = file_words[at];
    c.height             = file_words[at + 1];
    c.frames             = file_words[at + 2];
    c.pattern.seed       = file_words[at + 3];
    c.pattern.gx         = file_words[at + 4];
    c.pattern.gy         = file_words[at + 5];
    c.pattern.gf         = file_words[at + 6];
    c.pattern.noise_bits = file_words[at + 7];
    c.vin_period_ps      = file_words[at + 8];
    c.active_words       = file_words[at + 9];
    c.blanking_words     = file_words[at + 10];
    c.vblank_lines       = file_words[at + 11];
    c.candidates         = file_words[at + 12];
    if (count == 0 || c.width == 0 || c.candidates == 0)
      fail($sformatf("case %s: tests/cases/%s.cfg.hex is missing or empty", name, name));

    /* verilator unroll_disable */
    for (int i = 0; i < 16384; i++)
      file_words[i] = 32'h0;
    $readmemh({"tests/cases/", name, ".exp.hex"}, file_words);
    count = file_words[0];
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++) begin
      c.record_frame.push_back(file_words[1 + 5 * i][31:16]);
      c.record_index.push_back(file_words[1 + 5 * i][15:0]);
      c.record_words.push_back(file_words[2 + 5 * i]);
      c.record_crc.push_back(file_words[3 + 5 * i]);
      c.record_recon.push_back(file_words[4 + 5 * i]);
      c.record_k.push_back(file_words[5 + 5 * i]);
    end
    $display("case %s: %0d x %0d, %0d frames, %0d precincts expected", name, c.width, c.height,
             c.frames, count);
    return c;
  endfunction

  // ==========================================================================
  // Register port
  // ==========================================================================
  bit      reg_busy       = 0;
  realtime reg_free_time  = -1.0;
  int      reg_cycles     = 0;
  int      reg_limit      = 400;

  task automatic reg_wait_ack(output logic [31:0] value, output bit done);
    done  = 0;
    value = '0;
    reg_cycles = 0;
    forever begin
      @(posedge clk_reg);
      reg_cycles++;
      if (reg_ack === 1'b1 && rst_reg_n) begin
        value = reg_rdata;
        done  = 1;
        break;
      end
      if (!rst_reg_n)
        break;
      if (reg_cycles > reg_limit) begin
        fail($sformatf("register access to %h got no reg_ack in %0d clk_reg cycles", reg_addr, reg_limit));
        break;
      end
    end
    reg_req <= #(SKEW) 0;
    @(posedge clk_reg);
    reg_free_time = $realtime;
    reg_busy = 0;
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] value, output bit done);
    while (reg_busy)
      @(posedge clk_reg);
    reg_busy = 1;
    if ($realtime != reg_free_time)
      @(posedge clk_reg);
    reg_req   <= #(SKEW) 1;
    reg_we    <= #(SKEW) write;
    reg_addr  <= #(SKEW) address;
    reg_wdata <= #(SKEW) write ? data : 32'h0;
    reg_wait_ack(value, done);
    if (done && write && value != 0)
      fail($sformatf("write to %h returned reg_rdata %h, expected 0", address, value));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit done;
    reg_access(1, address, data, value, done);
    if (!done)
      fail($sformatf("write to %h did not complete", address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    bit done;
    reg_access(0, address, 32'h0, value, done);
    if (!done)
      fail($sformatf("read of %h did not complete", address));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFFFFFF, input string what = "");
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %h%s reads %h, expected %h (mask %h)", address,
                     what == "" ? "" : {" (", what, ")"}, value, expected, mask));
  endtask

  task automatic status_expect(input logic [9:0] set_bits, input logic [9:0] clear_bits, input string what);
    logic [31:0] value;
    reg_read(STATUS, value);
    if ((value[9:0] & set_bits) != set_bits || (value[9:0] & clear_bits) != 0)
      fail($sformatf("%s: STATUS %h, expected bits %h set and %h clear", what, value, set_bits, clear_bits));
  endtask

  task automatic program_case(input venc_case c, input bit tables = 1);
    /* verilator unroll_disable */
    for (int i = 0; i < c.write_address.size(); i++)
      if (tables || c.write_address[i] < PROFILE)
        reg_write(c.write_address[i], c.write_data[i]);
  endtask

  task automatic program_config(input venc_case c);
    program_case(c, 0);
  endtask

  // ==========================================================================
  // Video input
  // ==========================================================================
  venc_case video_case;
  bit       video_busy  = 0;
  bit       video_stop  = 0;
  bit       video_gate  = 1;
  int       video_frame = -1;
  int       video_line  = -1;
  int       video_word  = -1;
  longint   video_line_cycle = 0;

  task automatic video_idle();
    vin_valid       <= #(SKEW) 0;
    vin_line_start  <= #(SKEW) 0;
    vin_frame_start <= #(SKEW) 0;
    vin_data        <= #(SKEW) '0;
  endtask

  task automatic video_word_out(input venc_case c, input int frame, input int line, input int word);
    vin_valid       <= #(SKEW) 1;
    vin_line_start  <= #(SKEW) word == 0;
    vin_frame_start <= #(SKEW) word == 0 && line == 0;
    vin_data        <= #(SKEW) west_word(c.pattern, frame, line, word);
    video_frame = frame;
    video_line  = line;
    video_word  = word;
    if (word == 0)
      video_line_cycle = core_cycle;
    if (word == 0 && slack_run)
      line_starts[longint'(frame) * 4096 + line] = core_cycle;
  endtask

  // One frame. A line shorter than the case is cut there by the next line
  // start, and a frame of fewer lines is cut by the next frame start. With
  // back_to_back no blank lines follow, and the next frame starts where line
  // H would have started, at the flush pass. The last line keeps its
  // blanking, because a frame start closer than LINE_CYCLES after it cuts
  // the frame.
  task automatic send_frame(input venc_case c, input int frame, input int lines = -1,
                            input int short_line = -1, input int short_words = 0,
                            input bit aligned = 0, input bit back_to_back = 0);
    int height;
    height = (lines < 0) ? c.height : lines;
    while (!video_gate)
      @(posedge clk_vin);
    if (!aligned)
      @(posedge clk_vin);
    /* verilator unroll_disable */
    for (int y = 0; y < height && !video_stop; y++) begin
      int words;
      words = (y == short_line) ? short_words : c.active_words;
      /* verilator unroll_disable */
      for (int w = 0; w < c.active_words + c.blanking_words && !video_stop; w++) begin
        if (w < words)
          video_word_out(c, frame, y, w);
        else
          video_idle();
        @(posedge clk_vin);
      end
    end
    /* verilator unroll_disable */
    for (int i = 0; i < (back_to_back ? 0 : c.vblank_lines * (c.active_words + c.blanking_words))
                    && !video_stop; i++) begin
      video_idle();
      @(posedge clk_vin);
    end
    video_idle();
  endtask

  task automatic send_frames(input venc_case c, input int first, input int count);
    video_busy = 1;
    /* verilator unroll_disable */
    for (int f = first; f < first + count && !video_stop; f++)
      send_frame(c, f);
    video_busy = 0;
  endtask

  task automatic start_frames(input venc_case c, input int first, input int count);
    // Forget the position of a stopped stream, so that wait_line waits for
    // the new one even when it repeats the old frame number
    video_frame = -1;
    video_line  = -1;
    video_word  = -1;
    video_stop = 0;
    video_busy = 1;
    fork
      send_frames(c, first, count);
    join_none
  endtask

  task automatic wait_video();
    while (video_busy)
      @(posedge clk_vin);
  endtask

  task automatic wait_line(input int frame, input int line, input int word = 0);
    while (!(video_frame == frame && (video_line > line || (video_line == line && video_word >= word))))
      @(posedge clk_vin);
  endtask

  task automatic set_vin_period(input real period);
    vin_period = period;
  endtask

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  class expectation;
    venc_case    source;
    int          frame;
    int          index;
    bit          exact        = 1;
    bit          check_recon  = 1;
    bit          optional     = 0;
    bit          zero_ref     = 0;
    bit          modes_exact  = 1;
    logic [23:0] modes        = '0;
    bit          modes_known  = 0;
    bit          decode       = 1;
    bit          timing       = 0;
    bit          intra        = 0;
    bit          received     = 0;
    bit          costed       = 0;
    bit          stale        = 0;
    longint      stale_cycle  = 0;
    bit          has_costs    = 0;
    int          cost [16];
  endclass

  class recon_entry;
    expectation owner;
    int         region;
  endclass

  expectation   expected [$];
  recon_entry   recon_expected [$];
  venc_case     segment_case;
  venc_case     store_before;
  bit           segment_open      = 0;
  int           first_frame       = -1;
  bit           recon_tracking    = 0;
  int           region_bursts [int];
  int           region_writes [0:2047];

  bit           precinct_open     = 0;
  expectation   precinct_expect;
  logic [127:0] precinct_words [$];
  logic [31:0]  precinct_crc;
  longint       precinct_first_cycle;
  longint       precinct_last_cycle;

  int           slack_tracked     = 0;
  int           precincts_seen    = 0;
  int           precincts_checked = 0;
  longint       positions_coded   = 0;
  longint       east_cycles       = 0;
  int           timed_precincts   = 0;
  int           worst_excess      = -1000000;
  int           span_margin       = 64;
  int           stall_frame       = -1;
  int           stall_index       = -1;
  int           stall_excess      = 0;
  int           stall_where       = -1;
  int           stall_held        = 0;
  int           zero_ref_precincts = 0;
  int           recon_checked     = 0;
  longint       last_east_cycle   = 0;
  longint       bytes_seen        = 0;

  // Spread of a precinct's words beyond 2G. The coder's waits for
  // reconstruction beats in a precinct stay within the schedule margin D of
  // its frame, and a beat already stored when D runs out costs one more round
  // of the four buffer slots (4 cycles). The last word trails the last group
  // by the pipeline and the packer flush (10 cycles), so the words may spread
  // over at most 2G + D + 14 cycles.
  localparam int WAIT_ALLOWANCE = 14;

  function automatic int schedule_margin(input venc_case c);
    return clamp(4 * longint'(c.line_cycles) - c.width - 64 - c.latency, 0, 65535);
  endfunction

  // Canonical order of groups: by the emission step of their last
  // coefficient, then by band. A class, so that the simulator builds the
  // method once rather than at every call.
  class canonical_order;
    int width = 0;
    int band [0:MAX_GROUPS-1];

    static function void next_level(ref int source [$], ref int result [$]);
      int n;
      n = source.size();
      result.delete();
      /* verilator unroll_disable */
      for (int i = 0; i < n / 2 - 1; i++)
        result.push_back(source[2 * i + 2] + 1);
      result.push_back(source[n - 1] + 1);
    endfunction

    // Returns the number of groups found
    function int build(input int new_width);
      int first [$];
      int low [$];
      int next [$];
      int steps [BANDS][$];
      int pointer [BANDS];
      int total;
      int last_step;
      /* verilator unroll_disable */
      for (int comp = 0; comp < 3; comp++) begin
        first.delete();
        /* verilator unroll_disable */
        for (int t = 0; t < ((comp == 0) ? new_width : new_width / 2); t++)
          first.push_back(comp == 0 ? t : 2 * t + comp - 1);
        low = first;
        /* verilator unroll_disable */
        for (int level = 1; level <= 5; level++) begin
          next_level(low, next);
          steps[8 * comp + 6 - level] = next;
          low = next;
        end
        steps[8 * comp] = low;
        next_level(first, next);
        steps[8 * comp + 6] = next;
        steps[8 * comp + 7] = next;
      end

      total = 0;
      last_step = 0;
      /* verilator unroll_disable */
      for (int b = 0; b < BANDS; b++) begin
        pointer[b] = 0;
        if (steps[b][steps[b].size() - 1] > last_step)
          last_step = steps[b][steps[b].size() - 1];
      end
      /* verilator unroll_disable */
      for (int s = 0; s <= last_step; s++)
        for (int b = 0; b < BANDS; b++) begin
          int length;
          int g;
          int member;
          length = steps[b].size();
          g = pointer[b];
          member = (4 * g + 3 < length) ? 4 * g + 3 : length - 1;
          if (g < (length + 3) / 4 && steps[b][member] == s) begin
            band[total] = b;
            total++;
            pointer[b]++;
          end
        end
      width = new_width;
      return total;
    endfunction
  endclass

  canonical_order order = new;
  int             decoded_counts [0:MAX_GROUPS-1];
  int             decoded_index = -1;

  function automatic void build_order(input int width);
    int total;
    if (order.width == width)
      return;
    total = order.build(width);
    if (total != precinct_groups(width))
      fail($sformatf("canonical order of width %0d has %0d groups, expected %0d", width, total,
                     precinct_groups(width)));
  endfunction

  function automatic int stream_bits(input int start, input int count);
    int value;
    value = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++) begin
      int at;
      at = start + i;
      value = (value << 1) | int'(precinct_words[at / 128][127 - at % 128]);
    end
    return value;
  endfunction

  // Walk the groups of a precinct, with the bitplane counts written for the
  // previous precinct of the frame as the prediction, and return the error,
  // or "" when the bits end in the last word with a zero tail.
  function automatic string decode_precinct(input venc_case c, input int index, input int k);
    int total;
    int at;
    total = precinct_words.size() * 128;
    at = HEADER_BITS;
    build_order(c.width);
    /* verilator unroll_disable */
    for (int g = 0; g < c.groups(); g++) begin
      int b;
      int t;
      int z;
      int m;
      int predicted;
      b = order.band[g];
      t = truncation(k, c.gain[b], c.band_priority[b]);
      predicted = (index == 0) ? 0 : ((decoded_counts[g] > t) ? decoded_counts[g] - t : 0);
      z = 0;
      while (at < total && precinct_words[at / 128][127 - at % 128]) begin
        z++;
        at++;
      end
      if (at >= total)
        return $sformatf("group %0d: bitplane code runs past the last word", g);
      at++;
      m = predicted + ((z % 2) ? -(z + 1) / 2 : z / 2);
      if (m < 0 || m + t > 15)
        return $sformatf("group %0d: kept count %0d at truncation %0d", g, m, t);
      if (m > 0)
        at += 4 * (m + 1);
      if (at > total)
        return $sformatf("group %0d: coefficient bits run past the last word", g);
      decoded_counts[g] = (m > 0) ? m + t : 0;
    end
    if ((at + 127) / 128 != precinct_words.size())
      return $sformatf("%0d bits need %0d words, %0d were sent", at, (at + 127) / 128, precinct_words.size());
    /* verilator unroll_disable */
    for (int i = at; i < total; i++)
      if (precinct_words[i / 128][127 - i % 128])
        return $sformatf("padding bit %0d is 1", i - at);
    return "";
  endfunction

  function automatic void begin_segment(input venc_case c);
    if (segment_open)
      fail("a segment began while another was open");
    segment_case   = c;
    segment_open   = 1;
    slack_tracked  = 0;
    recon_tracking = 1;
    recon_expected.delete();
    region_bursts.delete();
    store_before = null;
    decoded_index = -1;
    first_frame = -1;
    for (int r = 0; r < 2048; r++)
      region_writes[r] = 0;
    build_order(c.width);
  endfunction

  // Expect the precincts of one model frame of case c, with its flags.
  function automatic void expect_frame(input venc_case c, input int frame, input bit exact = 1,
                                       input bit optional = 0, input int first = 0, input int last = -1);
    int stop;
    stop = (last < 0) ? c.precincts() - 1 : last;
    /* verilator unroll_disable */
    for (int n = first; n <= stop; n++) begin
      expectation e;
      e = new;
      e.source   = c;
      e.frame    = frame;
      e.index    = n;
      e.exact    = exact;
      e.optional = optional;
      e.check_recon = exact;
      if (first_frame < 0)
        first_frame = frame;
      e.intra    = frame == first_frame;
      if (exact && c.record(frame, n) < 0)
        fail($sformatf("case %s has no record of frame %0d precinct %0d", c.name, frame, n));
      expected.push_back(e);
      if (c.ctrl[1]) begin
        recon_entry r;
        r = new;
        r.owner  = e;
        r.region = n;
        recon_expected.push_back(r);
      end
    end
  endfunction

  // The expectations of frame `frame` still waiting, to set rule flags.
  function automatic void frame_rules(input int frame, input bit zero_ref, input bit modes_exact,
                                      input logic [23:0] modes, input bit check_recon = 0);
    foreach (expected[i])
      if (expected[i].frame == frame) begin
        expected[i].exact       = 0;
        expected[i].zero_ref    = zero_ref;
        expected[i].modes_exact = modes_exact;
        expected[i].modes       = modes;
        expected[i].check_recon = check_recon;
      end
  endfunction

  function automatic void precinct_modes(input int frame, input int index, input logic [23:0] modes);
    foreach (expected[i])
      if (expected[i].frame == frame && expected[i].index == index) begin
        expected[i].modes_exact = 1;
        expected[i].modes       = modes;
      end
  endfunction

  // Band modes that the header of a model-compared frame must also carry
  function automatic void frame_modes(input venc_case c, input int frame, input logic [23:0] modes);
    foreach (expected[i])
      if (expected[i].source == c && expected[i].frame == frame) begin
        expected[i].modes_known = 1;
        expected[i].modes       = modes;
      end
  endfunction

  function automatic void frame_timing(input int frame);
    foreach (expected[i])
      if (expected[i].frame == frame)
        expected[i].timing = 1;
  endfunction

  function automatic void frame_recon(input int frame, input bit check);
    foreach (expected[i])
      if (expected[i].frame == frame)
        expected[i].check_recon = check;
  endfunction

  function automatic void precinct_recon(input int frame, input int index, input bit check);
    foreach (expected[i])
      if (expected[i].frame == frame && expected[i].index == index)
        expected[i].check_recon = check;
  endfunction

  function automatic void frame_optional(input int frame);
    foreach (expected[i])
      if (expected[i].frame == frame)
        expected[i].optional = 1;
  endfunction

  function automatic void check_precinct();
    expectation e;
    venc_case   c;
    int         index;
    int         k;
    logic [23:0] modes;
    int         words;
    logic [31:0] crc;
    int         entry;
    int         budget;
    int         where_frame;
    string      where;

    e = precinct_expect;
    c = e.source;
    words = precinct_words.size();
    crc   = ~precinct_crc;
    precincts_checked++;
    where = $sformatf("precinct %0d of frame %0d (case %s)", e.index, e.frame, c.name);

    if (words < 3) begin
      fail($sformatf("%s: %0d words, shorter than the header", where, words));
      return;
    end
    index = stream_bits(0, 12);
    k     = stream_bits(12, 4);
    // Band 0 is the first mode bit of the header; BAND_MODE has it in bit 0
    modes = {<<{24'(stream_bits(16, 24))}};
    $display("precinct %0d.%0d: %0d words, k %0d, modes %h, crc %h", e.frame, index, words, k, modes, crc);

    if (index != e.index)
      fail($sformatf("%s: header index %0d", where, index));
    if (e.intra && modes != 0)
      fail($sformatf("%s: band modes %h in the first frame after a reset, cut or size change, which must be intra",
                     where, modes));
    if (e.modes_known && modes != e.modes)
      fail($sformatf("%s: band modes %h, expected %h", where, modes, e.modes));
    if (k >= c.candidates)
      fail($sformatf("%s: candidate %0d, only %0d exist", where, k, c.candidates));
    if (slack_run)
      seen_modes[longint'(e.frame) * 4096 + e.index] = modes;

    // A precinct costed on older counts may choose another candidate than
    // the model, and the rest of the segment is then judged by rule.
    if (slack_run && e.exact && e.stale) begin
      entry = c.record(e.frame, e.index);
      if (entry >= 0 && (words != c.record_words[entry] || crc != c.record_crc[entry] || k != c.record_k[entry]))
        leave_model(e, k, c.record_k[entry]);
    end

    if (e.exact) begin
      entry = c.record(e.frame, e.index);
      if (entry >= 0) begin
        if (words != c.record_words[entry] || crc != c.record_crc[entry] || k != c.record_k[entry])
          fail($sformatf("%s: %0d words, crc %h, k %0d; the model sends %0d words, crc %h, k %0d",
                         where, words, crc, k, c.record_words[entry], c.record_crc[entry],
                         c.record_k[entry]));
      end
    end else begin
      // Outputs shaped by timing faults are judged by rule, not by the model.
      if (e.modes_exact ? modes != e.modes : (modes & ~e.modes) != 0)
        fail($sformatf("%s: band modes %h, expected %s %h", where, modes,
                       e.modes_exact ? "exactly" : "within", e.modes));
      /* verilator unroll_disable */
      for (int b = 0; b < BANDS; b++) begin
        int z;
        z = stream_bits(40 + 10 * b, 10);
        if (z > band_groups(c.width, b))
          fail($sformatf("%s: zero-reference start %0d of band %0d beyond its %0d groups", where, z, b,
                         band_groups(c.width, b)));
        if (!e.zero_ref && z != band_groups(c.width, b))
          fail($sformatf("%s: zero-reference start %0d of band %0d with no late reference", where, z, b));
      end
    end
    /* verilator unroll_disable */
    for (int b = 0; b < BANDS; b++)
      if (stream_bits(40 + 10 * b, 10) < band_groups(c.width, b)) begin
        zero_ref_precincts++;
        break;
      end

    // The counts of a precinct predict the next one, so the walk needs an
    // unbroken run of precincts from the first of the frame.
    if (e.decode && (e.index == 0 || decoded_index == e.index - 1)) begin
      string problem;
      problem = decode_precinct(c, e.index, k);
      decoded_index = (problem == "") ? e.index : -1;
      if (problem != "")
        fail($sformatf("%s does not decode: %s", where, problem));
    end else
      decoded_index = -1;

    // Budget rule and carried slack
    budget = clamp(longint'(slack_tracked) + c.profile[(e.index >> c.profile_shift) > 63 ? 63 : (e.index >> c.profile_shift)],
                   0, 65535);
    if (16 * words > budget && k != c.candidates - 1) begin
      if (slack_run && e.stale)
        $display("%s: %0d bytes over the budget of %0d at candidate %0d, costed on older counts", where,
                 16 * words, budget, k);
      else
        fail($sformatf("%s: %0d bytes over the budget of %0d at candidate %0d", where, 16 * words, budget, k));
    end
    slack_tracked = clamp(longint'(slack_tracked) + c.profile[(e.index >> c.profile_shift) > 63 ? 63 : (e.index >> c.profile_shift)]
                          - 16 * words, -c.slack_limit, c.slack_limit);
    bytes_seen += 16 * words;
    if (slack_run)
      slack_account(e, words, k, budget);

    // Coder rate seen at the east port
    positions_coded += 4 * c.groups();
    if (e.frame == stall_frame) begin
      int excess;
      excess = int'(precinct_last_cycle - precinct_first_cycle) - 2 * c.groups();
      if (excess > stall_excess) begin
        stall_excess = excess;
        stall_where  = e.index;
      end
      if (e.index == stall_index)
        stall_held = excess;
      $display("%s: words spread %0d cycles beyond 2G", where, excess);
    end
    if (e.timing) begin
      int span;
      span = int'(precinct_last_cycle - precinct_first_cycle);
      east_cycles += span;
      timed_precincts++;
      if (span - 2 * c.groups() > worst_excess)
        worst_excess = span - 2 * c.groups();
      if (span > 2 * c.groups() + span_margin)
        fail($sformatf("%s: words spread over %0d cycles for %0d positions", where, span, 4 * c.groups()));
    end
  endfunction

  function automatic void close_precinct();
    if (precinct_open) begin
      check_precinct();
      precinct_open = 0;
    end
  endfunction

  // East port
  bit east_watch = 0;

  always @(posedge clk_core) begin
    if (east_watch && rst_core_n && cs_valid === 1'b1) begin
      if (cs_precinct_start) begin
        close_precinct();
        precincts_seen++;
        if (expected.size() == 0) begin
          fail($sformatf("unexpected precinct on the east port, header %h", cs_data[127:88]));
          precinct_expect = null;
        end else begin
          // Optional precincts that did not come are passed over.
          while (expected.size() > 1 && expected[0].optional && expected[0].index != int'(cs_data[127:116]))
            void'(expected.pop_front());
          precinct_expect = expected.pop_front();
          precinct_expect.received = 1;
          precinct_open = 1;
          precinct_words.delete();
          precinct_crc = 32'hFFFFFFFF;
          precinct_first_cycle = core_cycle;
        end
      end else if (!precinct_open && precinct_expect != null)
        fail("east word outside a precinct");
      if (precinct_open) begin
        precinct_words.push_back(cs_data);
        precinct_crc = crc32_word(precinct_crc, cs_data);
        precinct_last_cycle = core_cycle;
        last_east_cycle = core_cycle;
        if (precinct_expect.exact && !precinct_expect.stale) begin
          int entry;
          entry = precinct_expect.source.record(precinct_expect.frame, precinct_expect.index);
          if (entry >= 0 && precinct_words.size() == precinct_expect.source.record_words[entry] + 1)
            fail($sformatf("precinct %0d of frame %0d: more than the model's %0d words", precinct_expect.index,
                           precinct_expect.frame, precinct_expect.source.record_words[entry]));
        end
      end
    end
  end

  // ==========================================================================
  // Carried slack over a long segment
  // ==========================================================================
  // Every window of consecutive precincts is held to the sum of its profile
  // entries plus SLACK_LIMIT plus one word. The running sum of bytes minus
  // entries, less its lowest earlier value, is the worst window that ends
  // at the current precinct, so every window is covered.
  typedef struct {
    int frame;
    int index;
    int k;
    int bytes;
    int budget;
    bit stale;
    int cause;
    int estimate;
    int search;
    int lag;
    int spread;
    longint cycle;
    string estimates;
    int slack;
  } slack_step_t;

  bit          slack_run          = 0;
  bit          model_left         = 0;
  int          late_region [int];
  slack_step_t slack_steps [$];
  longint      window_sum         = 0;
  longint      window_low         = 0;
  string       window_low_after   = "the start of the segment";
  longint      windows_checked    = 0;
  int          worst_margin       = 1000000;
  string       worst_window       = "";
  int          run_precincts      = 0;
  int          double_precinct    = -1;
  int          slack_low [int];
  int          slack_high [int];
  int          stale_count [3]    = '{0, 0, 0};
  int          high_clamps        = 0;
  int          fallback_clamps    = 0;
  int          slack_updates      = 0;
  longint      line_starts [longint];
  int          earliest_start     = 1000000;
  int          before_frame       = -1;
  int          before_index       = -1;
  bit          before_late        = 0;
  int          before_lag         = 0;
  int          before_spread      = 0;
  int          worst_spread       = -1000000;
  string       worst_spread_at    = "";
  int          late_bursts        = 1;
  logic [23:0] late_valid [int];
  logic [23:0] seen_modes [longint];
  int          intra_frames       = 0;
  int          first_intra_frame  = -1;
  string       cause_name [3]     = '{"(a) late reconstruction beat", "(b) line starts LC apart",
                                      "(c) frame start after the last line"};

  // The costing of precinct n reads the counts that the coder writes for
  // precinct n-1. Its early reads are charged to a late beat when the coder
  // of n-1 was off its schedule, that is, when the first word of n-1 came
  // more than 16 cycles later after its line start than the earliest
  // precinct of the run, or its words spread beyond 2G by more than the
  // schedule margin and its allowance. The late beats are the only thing in
  // the run that delays the coder.
  function automatic int stale_cause(input venc_case c, input int frame, input int index);
    if (before_late && before_frame == frame && before_index == index - 1)
      return 0;
    if (index == c.precincts() - 1)
      return 2;
    return 1;
  endfunction

  function automatic void leave_model(input expectation e, input int k, input int model_k);
    $display("precinct %0d.%0d, costed on older counts, took candidate %0d where the model takes %0d, so the rest of the segment is judged by rule",
             e.frame, e.index, k, model_k);
    model_left = 1;
    foreach (expected[i])
      if (expected[i].source == e.source) begin
        expected[i].exact       = 0;
        expected[i].check_recon = 0;
        expected[i].modes_exact = 1;
        expected[i].zero_ref    = 0;
      end
    e.exact       = 0;
    e.check_recon = 0;
    e.modes_exact = 1;
    e.zero_ref    = 0;
  endfunction

  function automatic void slack_account(input expectation e, input int words, input int k, input int budget);
    venc_case    c;
    slack_step_t step;
    int          entry;
    int          counted;
    int          margin;
    int          spread;
    string       window;
    c = e.source;
    entry = c.profile[(e.index >> c.profile_shift) > 63 ? 63 : (e.index >> c.profile_shift)];
    run_precincts++;

    counted = 16 * words;
    if (run_precincts == double_precinct) begin
      counted = 32 * words;
      $display("precinct %0d.%0d: its %0d bytes are counted twice in the windows (+slack_double)", e.frame, e.index,
               16 * words);
    end
    window_sum += counted - entry;
    windows_checked += run_precincts;
    margin = c.slack_limit + 16 - int'(window_sum - window_low);
    window = $sformatf("from after %s to precinct %0d.%0d", window_low_after, e.frame, e.index);
    if (margin < worst_margin) begin
      worst_margin = margin;
      worst_window = window;
    end
    if (margin < 0)
      fail($sformatf("the window %s sent %0d bytes more than its profile entries, SLACK_LIMIT %0d plus 16 allows %0d",
                     window, window_sum - window_low, c.slack_limit, c.slack_limit + 16));
    if (window_sum < window_low) begin
      window_low = window_sum;
      window_low_after = $sformatf("precinct %0d.%0d", e.frame, e.index);
    end

    if (!slack_low.exists(e.frame) || slack_tracked < slack_low[e.frame])
      slack_low[e.frame] = slack_tracked;
    if (!slack_high.exists(e.frame) || slack_tracked > slack_high[e.frame])
      slack_high[e.frame] = slack_tracked;

    step.frame    = e.frame;
    step.index    = e.index;
    step.k        = k;
    step.bytes    = 16 * words;
    step.budget   = budget;
    step.stale    = e.stale;
    step.cause    = stale_cause(c, e.frame, e.index);
    step.estimate = e.has_costs ? e.cost[k] : -1;
    step.lag      = before_lag;
    step.spread   = before_spread;
    step.cycle    = e.stale_cycle;
    step.slack    = slack_tracked;

    // The search of the specification on the logged costs, to tell a choice
    // from a fallback to K-1
    step.search    = -1;
    step.estimates = "";
    if (e.has_costs) begin
      int table_entry [16];
      int running;
      running = 0;
      for (int j = c.candidates - 1; j >= 0; j--) begin
        running = e.cost[j] > running ? e.cost[j] : running;
        table_entry[j] = running;
      end
      for (int j = c.candidates - 1; j >= 0; j--)
        if (table_entry[j] <= budget)
          step.search = j;
      if (step.search < 0)
        step.search = c.candidates - 1;
      for (int j = 0; j < c.candidates; j++)
        step.estimates = {step.estimates, $sformatf("%s%0d", j == 0 ? "" : " ", e.cost[j])};
    end
    if (e.stale)
      stale_count[step.cause]++;
    slack_steps.push_back(step);

    // Wait bound of the coder
    spread = int'(precinct_last_cycle - precinct_first_cycle) - 2 * c.groups();
    if (spread > worst_spread) begin
      worst_spread    = spread;
      worst_spread_at = $sformatf("precinct %0d.%0d", e.frame, e.index);
    end
    if (spread > schedule_margin(c) + WAIT_ALLOWANCE)
      fail($sformatf("precinct %0d.%0d: its words spread %0d cycles beyond 2G, more than the schedule margin D = %0d plus %0d",
                     e.frame, e.index, spread, schedule_margin(c), WAIT_ALLOWANCE));

    // Schedule of this precinct's coder, for the cause of the next one
    begin
      longint key;
      int start;
      key = longint'(e.frame) * 4096 + 2 * e.index;
      start = line_starts.exists(key) ? int'(precinct_first_cycle - line_starts[key]) : 1000000;
      if (start < earliest_start)
        earliest_start = start;
      before_frame  = e.frame;
      before_index  = e.index;
      before_lag    = start - earliest_start;
      before_spread = spread;
      before_late   = before_lag > 16 || spread > schedule_margin(c) + WAIT_ALLOWANCE;
    end
  endfunction

  // Costed precincts, in the order of the costing
  always @(posedge clk_core) begin
    while (count_costing_log && costing_log.size() > 0) begin
      costing_record_t record;
      int at;
      record = costing_log.pop_front();
      at = -1;
      for (int i = 0; i < expected.size(); i++)
        if (!expected[i].costed) begin
          at = i;
          break;
        end
      if (at < 0 || expected[at].index != record.pair)
        fail($sformatf("precinct %0d was costed, but the next expected precinct is %0d", record.pair,
                       at < 0 ? -1 : expected[at].index));
      else begin
        expected[at].costed      = 1;
        expected[at].stale       = record.stale;
        expected[at].stale_cycle = record.cycle;
        if (record.stale)
          expected[at].check_recon = 0;
      end
    end
    while (count_costing_log && costs_log.size() > 0) begin
      costs_record_t record;
      int at;
      record = costs_log.pop_front();
      at = -1;
      for (int i = 0; i < expected.size(); i++)
        if (!expected[i].has_costs) begin
          at = i;
          break;
        end
      if (at < 0 || expected[at].index != record.pair)
        fail($sformatf("costs of precinct %0d came, but the next expected precinct is %0d", record.pair,
                       at < 0 ? -1 : expected[at].index));
      else begin
        expected[at].has_costs = 1;
        expected[at].cost      = record.cost;
      end
    end
  end

  // Each precinct seen on the east port against its update of the slack
  // register. A clamp at +SLACK_LIMIT after a search that chose a candidate
  // above 0 cannot come from exact costs when SLACK_LIMIT exceeds every step
  // between two candidates, so it is charged to the older counts when the
  // precinct was costed on them. A fallback to K-1 is no choice by costs.
  // Lines and frames come LC apart and the coder's waits are bounded, so a
  // costing on older counts fails the run whatever its cause.
  always @(posedge clk_core) begin
    while (slack_run && slack_steps.size() > 0 && slack_log.size() > 0) begin
      slack_step_t   step;
      slack_record_t record;
      string         where;
      step   = slack_steps.pop_front();
      record = slack_log.pop_front();
      slack_updates++;
      where  = $sformatf("precinct %0d.%0d", step.frame, step.index);
      if (record.value != step.slack)
        fail($sformatf("%s: the slack register took %0d, the bytes of the east port leave %0d", where,
                       record.value, step.slack));
      if (record.value <= -record.limit)
        fail($sformatf("%s: the slack register reached -SLACK_LIMIT (sum %0d, limit %0d)", where, record.sum,
                       record.limit));
      if (record.value >= record.limit) begin
        high_clamps++;
        if (step.stale && step.k > 0 && step.k == step.search)
          fail($sformatf("%s: the slack register reached +SLACK_LIMIT at candidate %0d, chosen on older counts",
                         where, step.k));
        else if (step.k != step.search) begin
          fallback_clamps++;
          $display("%s: slack clamped at +SLACK_LIMIT (sum %0d) at candidate %0d, a fallback (the costs give %0d)",
                   where, record.sum, step.k, step.search);
        end else
          $display("%s: slack clamped at +SLACK_LIMIT (sum %0d) at candidate %0d on current counts", where,
                   record.sum, step.k);
      end
      if (step.stale)
        fail($sformatf("older counts %s, cause %s: costing read in core clock cycle %0d, coder of the precinct before %0d cycles late and %0d cycles beyond 2G; budget %0d, candidate %0d (costs give %0d: %s), estimate %0d bytes, sent %0d bytes, slack %0d",
                       where, cause_name[step.cause], step.cycle, step.lag, step.spread, step.budget, step.k,
                       step.search, step.estimates, step.estimate, step.bytes, record.value));
    end
  end

  function automatic void slack_figures();
    int low;
    int high;
    int fewest;
    int most;
    low    = 1000000;
    high   = -1000000;
    fewest = BANDS;
    most   = 0;
    foreach (slack_low[f]) begin
      low  = slack_low[f] < low ? slack_low[f] : low;
      high = slack_high[f] > high ? slack_high[f] : high;
    end
    foreach (late_valid[f]) begin
      int lost;
      lost   = BANDS - $countones(late_valid[f]);
      fewest = lost < fewest ? lost : fewest;
      most   = lost > most ? lost : most;
    end
    $display("slack run: %0d precincts checked, %0d windows checked, worst window margin %0d bytes (%s)",
             run_precincts, windows_checked, worst_margin, worst_window);
    $display("slack run: slack from %0d to %0d, %0d clamps at +SLACK_LIMIT (%0d after a fallback to K-1), %0d register updates matched",
             low, high, high_clamps, fallback_clamps, slack_updates);
    $display("slack run: precincts costed on older counts: %0d %s, %0d %s, %0d %s", stale_count[0], cause_name[0],
             stale_count[1], cause_name[1], stale_count[2], cause_name[2]);
    $display("slack run: words spread at most %0d cycles beyond 2G (%s), bound D + %0d with D = %0d",
             worst_spread, worst_spread_at, WAIT_ALLOWANCE, schedule_margin(segment_case));
    if (late_valid.size() > 0)
      $display("slack run: bursts held back %0d at a time, %0d frames after them with %0d to %0d bands given up, %0d later frames with bands intra",
               late_bursts, late_valid.size(), fewest, most, intra_frames);
    else
      $display("slack run: bursts held back %0d at a time, no band given up, %0d frames with bands intra",
               late_bursts, intra_frames);
  endfunction

  // Written-back reconstruction
  function automatic bit in_frame_store(input venc_case c, input logic [31:0] address);
    return address >= 32'(c.fs_base) && int'((address - 32'(c.fs_base)) >> 15) < c.precincts();
  endfunction

  function automatic logic [31:0] region_crc(input int region, input int groups, input int base);
    logic [31:0] crc;
    logic [127:0] beat;
    crc = 32'hFFFFFFFF;
    /* verilator unroll_disable */
    for (int p = 0; p < 4 * groups; p++) begin
      logic [15:0] value;
      if (p % 8 == 0)
        beat = axi.read_beat(32'(base + REGION_BYTES * region + 2 * p));
      value = beat[16 * (p % 8) +: 16];
      crc = crc32_byte(crc, value[15:8]);
      crc = crc32_byte(crc, value[7:0]);
    end
    return ~crc;
  endfunction

  function automatic void region_written(input venc_case c, input int region);
    int found;
    found = -1;
    if (c == segment_case)
      region_writes[region]++;
    foreach (recon_expected[i])
      if (found < 0 && recon_expected[i].region == region && recon_expected[i].owner.source.fs_base == c.fs_base)
        found = i;
    if (found >= 0) begin
      expectation e;
      e = recon_expected[found].owner;
      recon_expected.delete(found);
      if (e.check_recon) begin
        int entry;
        logic [31:0] crc;
        entry = e.source.record(e.frame, e.index);
        crc = region_crc(region, e.source.groups(), e.source.fs_base);
        recon_checked++;
        if (entry >= 0 && e.source.record_recon[entry] != 0 && crc != e.source.record_recon[entry])
          fail($sformatf("reconstruction of precinct %0d of frame %0d: crc %h, the model writes %h",
                         e.index, e.frame, crc, e.source.record_recon[entry]));
      end
    end
  endfunction

  always @(posedge clk_core) begin
    while (axi.completed.size() > 0) begin
      logic [31:0] address;
      address = axi.completed.pop_front();
      if (recon_tracking && segment_case != null) begin
        venc_case c;
        int region;
        int offset;
        int bursts;
        c = segment_case;
        if (!in_frame_store(c, address) && store_before != null && in_frame_store(store_before, address))
          c = store_before;
        region = int'((address - 32'(c.fs_base)) >> 15);
        offset = int'((address - 32'(c.fs_base)) & 32'h7FFF);
        bursts = (c.groups() + 31) / 32;
        if (!in_frame_store(c, address))
          fail($sformatf("write burst at %h outside the frame store of %0d precincts from %h", address,
                         c.precincts(), c.fs_base));
        else if (offset >= 256 * bursts)
          fail($sformatf("write burst at %h beyond the %0d bursts of region %0d", address, bursts, region));
        else begin
          int key;
          key = int'(address >> 15);
          region_bursts[key] = region_bursts.exists(key) ? region_bursts[key] + 1 : 1;
          if (region_bursts[key] == bursts) begin
            region_bursts[key] = 0;
            region_written(c, region);
          end
        end
      end
    end
  end

  task automatic wait_expected(input int timeout_cycles);
    longint deadline;
    deadline = core_cycle + timeout_cycles;
    while (core_cycle < deadline) begin
      bit waiting;
      waiting = 0;
      foreach (expected[i])
        if (!expected[i].optional)
          waiting = 1;
      if (!waiting)
        break;
      @(posedge clk_core);
    end
    if (core_cycle >= deadline)
      fail($sformatf("%0d precincts still expected after %0d cycles, the next is precinct %0d of frame %0d",
                     expected.size(), timeout_cycles, expected[0].index, expected[0].frame));
  endtask

  task automatic wait_axi_quiet(input int quiet_cycles = 200, input int timeout_cycles = 200000);
    int quiet;
    longint deadline;
    quiet = 0;
    deadline = core_cycle + timeout_cycles;
    while (quiet < quiet_cycles && core_cycle < deadline) begin
      @(posedge clk_core);
      quiet = axi.idle() ? quiet + 1 : 0;
    end
    if (quiet < quiet_cycles)
      fail("the frame store port never went quiet");
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // A precinct may send its words far apart, so the east port must be
  // silent for longer than a whole precinct takes.
  task automatic wait_output_quiet();
    while (core_cycle - last_east_cycle < 2 * segment_case.groups() + 200)
      @(posedge clk_core);
    wait_axi_quiet();
    close_precinct();
  endtask

  // The segment ends once every mandatory precinct and its write-back has
  // been seen.
  task automatic end_segment(input bit partial = 0, input bit check_slack = 1, input int settle = 0);
    if (!partial)
      wait_expected(4 * segment_case.latency + 20 * segment_case.line_cycles + 20000);
    if (settle > 0)
      wait_cycles(settle);
    if (!partial)
      wait_output_quiet();
    else if (precinct_open) begin
      $display("precinct %0d of frame %0d cut by the reset after %0d words", precinct_expect.index,
               precinct_expect.frame, precinct_words.size());
      precinct_open = 0;
    end
    foreach (expected[i])
      if (!expected[i].optional)
        fail($sformatf("precinct %0d of frame %0d never arrived", expected[i].index, expected[i].frame));
    expected.delete();
    foreach (recon_expected[i])
      if (recon_expected[i].owner.check_recon && recon_expected[i].owner.received && !partial)
        fail($sformatf("the reconstruction of precinct %0d of frame %0d was never written back",
                       recon_expected[i].owner.index, recon_expected[i].owner.frame));
    recon_expected.delete();
    if (check_slack && !partial) begin
      logic [31:0] value;
      reg_read(SLACK, value);
      if (value[17:0] != 18'(slack_tracked))
        fail($sformatf("SLACK reads %0d, the precincts sent leave %0d", $signed(value[17:0]), slack_tracked));
    end
    $display("segment of case %s closed: %0d precincts and %0d reconstructions checked so far", segment_case.name,
             precincts_checked, recon_checked);
    segment_open = 0;
    recon_tracking = 0;
  endtask

  // The configuration registers in which case `to` differs from `from`.
  // They apply at the next frame start.
  task automatic write_changes(input venc_case from, input venc_case to);
    /* verilator unroll_disable */
    for (int i = 0; i < to.write_address.size(); i++)
      if (to.write_address[i] != from.write_address[i])
        fail($sformatf("cases %s and %s write their registers in different orders", from.name, to.name));
      else if (to.write_data[i] != from.write_data[i]) begin
        if (to.write_address[i] >= PROFILE)
          fail($sformatf("case %s changes table entry %h of case %s", to.name, to.write_address[i], from.name));
        reg_write(to.write_address[i], to.write_data[i]);
      end
  endtask

  // The segment goes on with case `to` once every precinct of `from` and its
  // write-back have been seen. There is no reset, so the slack carries, and
  // the next frame is the first after the change.
  task automatic follow_case(input venc_case from, input venc_case to);
    wait_expected(4 * from.latency + 20 * from.line_cycles + 20000);
    wait_output_quiet();
    foreach (recon_expected[i])
      if (recon_expected[i].owner.check_recon && recon_expected[i].owner.received)
        fail($sformatf("the reconstruction of precinct %0d of frame %0d was never written back",
                       recon_expected[i].owner.index, recon_expected[i].owner.frame));
    recon_expected.delete();
    $display("case %s follows case %s without a reset", to.name, from.name);
    segment_case = to;
    first_frame  = -1;
    build_order(to.width);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  int core_reset_cycles = 1024;
  int vin_reset_cycles  = 16;
  int reg_reset_cycles  = 16;
  int axi_reset_cycles  = 4;

  task automatic power_up(input bit minimum = 0);
    int core_length;
    int vin_length;
    int reg_length;
    int axi_length;
    core_length = minimum ? core_reset_cycles : core_reset_cycles + 64;
    vin_length  = minimum ? vin_reset_cycles  : vin_reset_cycles + 8;
    reg_length  = minimum ? reg_reset_cycles  : reg_reset_cycles + 8;
    axi_length  = minimum ? axi_reset_cycles  : axi_reset_cycles + 12;
    clocks_started = 1;
    fork
      begin
        repeat (axi_length) @(posedge clk_core);
        axi_aresetn <= #(SKEW) 1;
      end
      begin
        repeat (core_length) @(posedge clk_core);
        rst_core_n <= #(SKEW) 1;
      end
      begin
        repeat (vin_length) @(posedge clk_vin);
        rst_vin_n <= #(SKEW) 1;
      end
      begin
        repeat (reg_length) @(posedge clk_reg);
        rst_reg_n <= #(SKEW) 1;
      end
      begin
        // Judge no output before the resets have acted.
        repeat (8) @(posedge clk_reg);
        reg_watch = 1;
        repeat (8) @(posedge clk_core);
        axi.checking = 1;
      end
    join
    repeat (8) @(posedge clk_core);
    core_watch = 1;
    east_watch = 1;
    repeat (20) @(posedge clk_reg);
  endtask

  task automatic pulse_core_reset(input int cycles = -1);
    int length;
    length = (cycles < 0) ? core_reset_cycles : cycles;
    recon_tracking = 0;
    rst_core_n <= #(SKEW) 0;
    repeat (length) @(posedge clk_core);
    rst_core_n <= #(SKEW) 1;
  endtask

  task automatic pulse_vin_reset(input int cycles = -1);
    rst_vin_n <= #(SKEW) 0;
    repeat ((cycles < 0) ? vin_reset_cycles : cycles) @(posedge clk_vin);
    rst_vin_n <= #(SKEW) 1;
  endtask

  // Only scan_clk runs in the test mode. The functional clocks stop low and
  // test_mode changes while scan_clk is low, so that the clock multiplexers
  // make no edge.
  task automatic enter_test_mode();
    functional_hold = 1;
    #(reg_period);
    @(negedge scan_clk);
    test_mode <= #(SKEW) 1;
    @(negedge scan_clk);
  endtask

  task automatic leave_test_mode();
    @(negedge scan_clk);
    test_mode <= #(SKEW) 0;
    #(2 * SKEW);
    functional_hold = 0;
  endtask

  // The ports drive their domains directly in the test mode, so a single
  // scan_clk edge with a port low resets its domain. The synchronisers
  // settle before the mode is left.
  task automatic pulse_in_test_mode(input bit core, input bit vin, input bit register);
    @(negedge scan_clk);
    if (core)
      rst_core_n <= #(SKEW) 0;
    if (vin)
      rst_vin_n <= #(SKEW) 0;
    if (register)
      rst_reg_n <= #(SKEW) 0;
    @(negedge scan_clk);
    rst_core_n <= #(SKEW) 1;
    rst_vin_n  <= #(SKEW) 1;
    rst_reg_n  <= #(SKEW) 1;
    repeat (8) @(negedge scan_clk);
  endtask

  // After a core or register reset the configuration is sent to the core
  // again before a frame can start.
  task automatic wait_config(input int reg_cycles_to_wait = 150);
    repeat (reg_cycles_to_wait) @(posedge clk_reg);
  endtask

  // ==========================================================================
  // Run tasks
  // ==========================================================================
  function automatic void setup_clocks(input venc_case c);
    vin_period = real'(c.vin_period_ps) / 1000.0;
  endfunction

  function automatic void axi_fast();
    axi.address_ready_percent = 100;
    axi.write_ready_percent   = 100;
    axi.read_gap_percent      = 0;
    axi.read_latency_min      = 6;
    axi.read_latency_max      = 12;
    axi.write_latency_min     = 4;
    axi.write_latency_max     = 10;
    axi.interleave            = 0;
  endfunction

  function automatic void axi_busy();
    axi.address_ready_percent = 70;
    axi.write_ready_percent   = 60;
    axi.read_gap_percent      = 15;
    axi.read_latency_min      = 10;
    axi.read_latency_max      = 40;
    axi.write_latency_min     = 10;
    axi.write_latency_max     = 60;
    axi.interleave            = 1;
  endfunction

  // Whole frames of one case compared with the model.
  task automatic run_frames(input venc_case c, input int first, input int count, input bit timing = 0);
    /* verilator unroll_disable */
    for (int f = first; f < first + count; f++) begin
      expect_frame(c, f);
      if (timing)
        frame_timing(f);
    end
    start_frames(c, first, count);
    wait_video();
  endtask

  task automatic check_counters(input int frames, input longint precincts_coded, input venc_case c);
    logic [31:0] value;
    reg_read(FRAMES, value);
    if (value[15:0] != 16'(frames))
      fail($sformatf("FRAMES reads %0d, %0d frames were coded", value[15:0], frames));
    reg_read(COEFFICIENTS, value);
    if (value != 32'(precincts_coded * 4 * c.groups()))
      fail($sformatf("COEFFICIENTS reads %0d, %0d precincts of %0d positions were coded", value,
                     precincts_coded, 4 * c.groups()));
  endtask

  `include "venc_tb_runs.svh"
  `include "venc_tb_early.svh"
  `include "venc_tb_memory.svh"
  `include "venc_tb_config.svh"
  `include "venc_tb_edge.svh"
  `include "venc_tb_cut.svh"

  // ==========================================================================
  // Joined runs
  // ==========================================================================
  string  run_parts [$];
  string  failed_parts [$];
  int     part_number       = 0;
  bit     part_open         = 0;
  int     part_first_error  = 0;
  longint part_first_cycle  = 0;

  function automatic bit joined();
    return run_parts.size() > 1;
  endfunction

  function automatic void open_part();
    part_open        = 1;
    part_first_error = error_total();
    part_first_cycle = core_cycle;
    if (joined()) begin
      part_tag = $sformatf(" in part %s", run_parts[part_number]);
      $display("part %0d of %0d: %s", part_number + 1, run_parts.size(), run_parts[part_number]);
    end
  endfunction

  function automatic void close_part();
    int part_errors;
    if (!part_open)
      return;
    monitor_summary();
    part_errors = error_total() - part_first_error;
    if (part_errors > 0)
      failed_parts.push_back(run_parts[part_number]);
    if (joined())
      $display("part %0d of %0d: %s %s at %0.1f us after %0d clk_core cycles", part_number + 1,
               run_parts.size(), run_parts[part_number],
               part_errors == 0 ? "passed" : $sformatf("failed with %0d errors", part_errors),
               $realtime / 1000.0, core_cycle - part_first_cycle);
    part_open = 0;
    part_tag  = "";
  endfunction

  // Every reset is asserted again and the testbench returns to its state of
  // time zero. The part's start_run then releases the resets in power_up.
  // The macro models keep their contents, as memories do through a reset.
  task automatic restart_bench();
    int waited;

    // Checks and drivers stopped
    core_watch   = 0;
    reg_watch    = 0;
    east_watch   = 0;
    axi.checking = 0;
    video_stop   = 1;
    video_gate   = 1;
    if (test_mode)
      leave_test_mode();
    functional_hold = 0;

    @(posedge clk_core);
    rst_core_n  <= #(SKEW) 0;
    rst_vin_n   <= #(SKEW) 0;
    rst_reg_n   <= #(SKEW) 0;
    axi_aresetn <= #(SKEW) 0;
    waited = 0;
    while ((video_busy || reg_busy) && waited < 1000) begin
      @(posedge clk_reg);
      waited++;
    end
    if (video_busy || reg_busy)
      fail("the video or register driver of the part before did not stop at the restart");
    repeat (8) @(posedge clk_reg);

    // Inputs
    test_mode <= #(SKEW) 0;
    scan_en   <= #(SKEW) 0;
    scan_in   <= #(SKEW) '0;
    video_idle();
    reg_req   <= #(SKEW) 0;
    reg_we    <= #(SKEW) 0;
    reg_addr  <= #(SKEW) '0;
    reg_wdata <= #(SKEW) '0;

    // Register and video drivers
    reg_busy         = 0;
    reg_free_time    = -1.0;
    reg_cycles       = 0;
    reg_limit        = 400;
    video_case       = null;
    video_busy       = 0;
    video_stop       = 0;
    video_frame      = -1;
    video_line       = -1;
    video_word       = -1;
    video_line_cycle = 0;

    // Scoreboard
    expected.delete();
    recon_expected.delete();
    segment_case   = null;
    store_before   = null;
    segment_open   = 0;
    first_frame    = -1;
    recon_tracking = 0;
    region_bursts.delete();
    for (int r = 0; r < 2048; r++)
      region_writes[r] = 0;
    precinct_open        = 0;
    precinct_expect      = null;
    precinct_words.delete();
    precinct_first_cycle = 0;
    precinct_last_cycle  = 0;
    slack_tracked        = 0;
    precincts_seen       = 0;
    precincts_checked    = 0;
    positions_coded      = 0;
    east_cycles          = 0;
    timed_precincts      = 0;
    worst_excess         = -1000000;
    span_margin          = 64;
    stall_frame          = -1;
    stall_index          = -1;
    stall_excess         = 0;
    stall_where          = -1;
    stall_held           = 0;
    zero_ref_precincts   = 0;
    recon_checked        = 0;
    last_east_cycle      = 0;
    bytes_seen           = 0;
    decoded_index        = -1;

    // Carried slack
    slack_run         = 0;
    model_left        = 0;
    late_region.delete();
    slack_steps.delete();
    window_sum        = 0;
    window_low        = 0;
    window_low_after  = "the start of the segment";
    windows_checked   = 0;
    worst_margin      = 1000000;
    worst_window      = "";
    run_precincts     = 0;
    double_precinct   = -1;
    slack_low.delete();
    slack_high.delete();
    stale_count       = '{0, 0, 0};
    high_clamps       = 0;
    fallback_clamps   = 0;
    slack_updates     = 0;
    line_starts.delete();
    earliest_start    = 1000000;
    before_frame      = -1;
    before_index      = -1;
    before_late       = 0;
    before_lag        = 0;
    before_spread     = 0;
    worst_spread      = -1000000;
    worst_spread_at   = "";
    late_bursts       = 1;
    late_valid.delete();
    seen_modes.delete();
    intra_frames      = 0;
    first_intra_frame = -1;
    clear_early();
    clear_memory();
    clear_config();
    clear_edge();
    clear_cut();

    // Reset lengths
    core_reset_cycles = 1024;
    vin_reset_cycles  = 16;
    reg_reset_cycles  = 16;
    axi_reset_cycles  = 4;

    // Monitor counts. Their state clears with the core reset, and their
    // error counts stay with the joined run.
    count_costing_reads = 0;
    count_coder_reads   = 0;
    count_writes        = 0;
    count_waived        = 0;
    count_stale         = 0;
    count_order_waiver  = "";
    count_costing_log   = 0;
    costing_log.delete();
    costs_log.delete();
    slack_log.delete();
    reader_finishes     = 0;

    axi.restart();
    void'($urandom(run_seed));
  endtask

  function automatic string failed_list();
    string names;
    names = "";
    foreach (failed_parts[i])
      names = {names, i == 0 ? "" : ",", failed_parts[i]};
    return names;
  endfunction

  function automatic void split_parts(input string list);
    int from;
    from = 0;
    run_parts.delete();
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        run_parts.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
  endfunction

  // Each run has a process of its own, because Verilator inlines every task
  // into its caller: one dispatch process made one C++ function of 220,000
  // lines, which took over an hour to compile. A part is requested by its
  // number in run_number. An always block in place of initial forever lost
  // the video of pred_order after its first frame in Verilator.
  int part_request  = -1;
  bit part_finished = 0;

  initial forever begin wait (part_request ==  0); run_workload();       part_finished = 1; wait (part_request !=  0); end
  initial forever begin wait (part_request ==  1); run_full_rate();      part_finished = 1; wait (part_request !=  1); end
  initial forever begin wait (part_request ==  2); run_reset_core();     part_finished = 1; wait (part_request !=  2); end
  initial forever begin wait (part_request ==  3); run_reset_vin();      part_finished = 1; wait (part_request !=  3); end
  initial forever begin wait (part_request ==  4); run_reset_reg();      part_finished = 1; wait (part_request !=  4); end
  initial forever begin wait (part_request ==  5); run_resets_min();     part_finished = 1; wait (part_request !=  5); end
  initial forever begin wait (part_request ==  6); run_registers();      part_finished = 1; wait (part_request !=  6); end
  initial forever begin wait (part_request ==  7); run_axi_faults();     part_finished = 1; wait (part_request !=  7); end
  initial forever begin wait (part_request ==  8); run_geometry();       part_finished = 1; wait (part_request !=  8); end
  initial forever begin wait (part_request ==  9); run_overflow();       part_finished = 1; wait (part_request !=  9); end
  initial forever begin wait (part_request == 10); run_slack();          part_finished = 1; wait (part_request != 10); end
  initial forever begin wait (part_request == 11); run_slack_long();     part_finished = 1; wait (part_request != 11); end
  initial forever begin wait (part_request == 12); run_refusal();        part_finished = 1; wait (part_request != 12); end
  initial forever begin wait (part_request == 13); run_buffer_full();    part_finished = 1; wait (part_request != 13); end
  initial forever begin wait (part_request == 14); run_early_lines();    part_finished = 1; wait (part_request != 14); end
  initial forever begin wait (part_request == 15); run_pred_order();     part_finished = 1; wait (part_request != 15); end
  initial forever begin wait (part_request == 16); run_wb_drain();       part_finished = 1; wait (part_request != 16); end
  initial forever begin wait (part_request == 17); run_aresetn_alone();  part_finished = 1; wait (part_request != 17); end
  initial forever begin wait (part_request == 18); run_rate_lowered();   part_finished = 1; wait (part_request != 18); end
  initial forever begin wait (part_request == 19); run_odd_pairs();      part_finished = 1; wait (part_request != 19); end
  initial forever begin wait (part_request == 20); run_vin_reset_cut();  part_finished = 1; wait (part_request != 20); end
  initial forever begin wait (part_request == 21); run_vin_reset_edge(); part_finished = 1; wait (part_request != 21); end
  initial forever begin wait (part_request == 22); run_cut_lowering();   part_finished = 1; wait (part_request != 22); end

  function automatic int run_number(input string name);
    case (name)
      "workload":       return 0;
      "full_rate":      return 1;
      "reset_core":     return 2;
      "reset_vin":      return 3;
      "reset_reg":      return 4;
      "resets_min":     return 5;
      "registers":      return 6;
      "axi_faults":     return 7;
      "geometry":       return 8;
      "overflow":       return 9;
      "slack":          return 10;
      "slack_long":     return 11;
      "refusal":        return 12;
      "buffer_full":    return 13;
      "early_lines":    return 14;
      "pred_order":     return 15;
      "wb_drain":       return 16;
      "aresetn_alone":  return 17;
      "rate_lowered":   return 18;
      "odd_pairs":      return 19;
      "vin_reset_cut":  return 20;
      "vin_reset_edge": return 21;
      "cut_lowering":   return 22;
      default:          return -1;
    endcase
  endfunction

  task automatic run_part(input string name);
    if (run_number(name) < 0) begin
      clocks_started = 1;
      fail($sformatf("no run named %s", name));
      return;
    end
    part_finished = 0;
    part_request  = run_number(name);
    wait (part_finished);
    part_request  = -1;
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  // +test=a,b,c runs a, b and c in that order in one simulation, with a
  // restart before each part after the first.
  int run_seed = 1;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    keep_going = $test$plusargs("keep_going");
    axi.trace = $test$plusargs("trace_axi");
    if (!$value$plusargs("seed=%d", run_seed))
      run_seed = 1;
    void'($urandom(run_seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("run %s, clk_core %0.4f ns, seed %0d", test_name, core_period, run_seed);

    // After a failed check only +keep_going starts another part, since the
    // end of the run would otherwise fall into it.
    split_parts(test_name);
    for (part_number = 0; part_number < run_parts.size(); part_number++) begin
      if (error_total() > 0 && !keep_going) begin
        $display("part %0d of %0d: %s not run", part_number + 1, run_parts.size(), run_parts[part_number]);
        continue;
      end
      open_part();
      if (part_number > 0)
        restart_bench();
      run_part(run_parts[part_number]);
      close_part();
    end
    finish_run();
  end

endmodule
