// ============================================================================
// venc_tb_axi.sv    Frame-store AXI4 subordinate and protocol checks
// ============================================================================

module venc_tb_axi (
  input  logic         clk,
  input  logic         aresetn,
  input  logic         core_reset_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [1:0]   arid,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic [1:0]   rid
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef struct {
    logic [31:0] address;
    int          beat;
    longint      ready_at;
    longint      order;
    bit          error;
  } read_burst_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strobe;
  } write_beat_t;

  typedef struct {
    logic [31:0] address;
    longint      ready_at;
    logic [1:0]  response;
  } response_t;

  // --------------------------------------------------------------------------
  // Settings, written by the testbench
  // --------------------------------------------------------------------------
  int      address_ready_percent = 100;
  int      write_ready_percent   = 100;
  int      read_gap_percent      = 0;
  int      read_latency_min      = 8;
  int      read_latency_max      = 16;
  int      write_latency_min     = 8;
  int      write_latency_max     = 16;
  bit      interleave            = 0;
  longint  write_stall_from      = -1;
  longint  write_stall_to        = -1;
  longint  address_stall_from    = -1;
  longint  address_stall_to      = -1;
  bit      checking              = 0;
  bit      trace                 = 0;
  int      interleave_override   = -1;

  initial
    if (!$value$plusargs("axi_interleave=%d", interleave_override))
      interleave_override = -1;

  // Delay of selected read bursts: the first `trap_skip` bursts of ID
  // trap_id to the 32 KiB region trap_region pass, the next trap_count get
  // trap_delay extra cycles, and with trap_error their fifth beat answers
  // SLVERR.
  bit          trap_armed  = 0;
  bit          trap_error  = 0;
  int          trap_id     = 0;
  logic [31:0] trap_region = 0;
  int          trap_skip   = 0;
  int          trap_count  = 0;
  int          trap_delay  = 0;

  int      read_errors_pending [2] = '{0, 0};
  int      write_errors_pending    = 0;

  // Accepted burst addresses, kept while log_bursts is set
  bit          log_bursts = 0;
  logic [31:0] read_log [2][$];
  logic [31:0] write_log [$];

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  logic [127:0] memory [logic [27:0]];

  read_burst_t  read_queue [2][$];
  logic [31:0]  address_queue [$];
  write_beat_t  beat_queue [$];
  response_t    response_queue [$];
  logic [31:0]  completed [$];

  longint  cycle              = 0;
  longint  read_order         = 0;
  int      write_beat         = 0;
  int      current_id         = 0;
  int      errors             = 0;
  int      read_bursts        = 0;
  int      write_bursts       = 0;
  int      error_responses    = 0;

  int      writes_outstanding = 0;
  int      reads_outstanding [2] = '{0, 0};
  int      beats_owed         = 0;
  int      beats_sent         = 0;
  int      reset_low_cycles   = 0;
  int      core_reset_cycles  = 0;
  bit      core_reset_seen    = 0;

  logic         last_awvalid = 0, last_awready = 0;
  logic [31:0]  last_awaddr  = 0;
  logic         last_wvalid  = 0, last_wready  = 0;
  logic [127:0] last_wdata   = 0;
  logic [15:0]  last_wstrb   = 0;
  logic         last_wlast   = 0;
  logic         last_arvalid = 0, last_arready = 0;
  logic [31:0]  last_araddr  = 0;
  logic [1:0]   last_arid    = 0;

  initial begin
    awready = 0;
    wready  = 0;
    arready = 0;
    bvalid  = 0;
    bresp   = OKAY;
    rvalid  = 0;
    rdata   = '0;
    rresp   = OKAY;
    rlast   = 0;
    rid     = 0;
  end

  function automatic void fail(input string text);
    errors++;
    $display("ERROR at %0.1f ns%s, frame store: %s", $realtime, venc_tb_pkg::part_tag, text);
  endfunction

  function automatic logic [127:0] read_beat(input logic [31:0] address);
    logic [27:0] key;
    key = address[31:4];
    return memory.exists(key) ? memory[key] : '0;
  endfunction

  function automatic void write_beat_data(input logic [31:0] address, input logic [127:0] data,
                                          input logic [15:0] strobe);
    logic [127:0] old;
    old = read_beat(address);
    /* verilator unroll_disable */
    for (int i = 0; i < 16; i++)
      if (strobe[i])
        old[8 * i +: 8] = data[8 * i +: 8];
    if (strobe != 0)
      memory[address[31:4]] = old;
  endfunction

  function automatic void clear_memory();
    memory.delete();
  endfunction

  function automatic int draw(input int low, input int high);
    return (high <= low) ? low : low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic bit write_stalled();
    return cycle >= write_stall_from && cycle < write_stall_to;
  endfunction

  function automatic bit address_stalled();
    return cycle >= address_stall_from && cycle < address_stall_to;
  endfunction

  function automatic int idle();
    return writes_outstanding == 0 && reads_outstanding[0] == 0 && reads_outstanding[1] == 0
           && beats_owed == 0 && !awvalid && !arvalid && !wvalid;
  endfunction

  function automatic void drop_all();
    read_queue[0].delete();
    read_queue[1].delete();
    address_queue.delete();
    beat_queue.delete();
    response_queue.delete();
    write_beat = 0;
    writes_outstanding = 0;
    reads_outstanding[0] = 0;
    reads_outstanding[1] = 0;
    beats_owed = 0;
    beats_sent = 0;
  endfunction

  // Settings, memory, queues and counts as at time zero, for the next part
  // of a joined run. errors and the plusarg settings are kept.
  function automatic void restart();
    address_ready_percent = 100;
    write_ready_percent   = 100;
    read_gap_percent      = 0;
    read_latency_min      = 8;
    read_latency_max      = 16;
    write_latency_min     = 8;
    write_latency_max     = 16;
    interleave            = 0;
    write_stall_from      = -1;
    write_stall_to        = -1;
    checking              = 0;

    trap_armed  = 0;
    trap_error  = 0;
    trap_id     = 0;
    trap_region = 0;
    trap_skip   = 0;
    trap_count  = 0;
    trap_delay  = 0;
    read_errors_pending[0] = 0;
    read_errors_pending[1] = 0;
    write_errors_pending   = 0;

    log_bursts = 0;
    read_log[0].delete();
    read_log[1].delete();
    write_log.delete();

    clear_memory();
    drop_all();
    completed.delete();
    read_order      = 0;
    current_id      = 0;
    read_bursts     = 0;
    write_bursts    = 0;
    error_responses = 0;
    core_reset_seen = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Subordinate
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!aresetn) begin
      drop_all();
      awready <= 0;
      wready  <= 0;
      arready <= 0;
      bvalid  <= 0;
      rvalid  <= 0;
      rlast   <= 0;
    end else begin
      // Write address and data
      if (awvalid && awready) begin
        address_queue.push_back(awaddr);
        write_bursts++;
        if (log_bursts)
          write_log.push_back(awaddr);
      end
      if (wvalid && wready)
        beat_queue.push_back('{data: wdata, strobe: wstrb});

      while (address_queue.size() > 0 && beat_queue.size() > 0) begin
        write_beat_data(address_queue[0] + 32'(16 * write_beat), beat_queue[0].data,
                        beat_queue[0].strobe);
        void'(beat_queue.pop_front());
        write_beat++;
        if (write_beat == 16) begin
          response_queue.push_back('{address: address_queue[0],
                                     ready_at: cycle + draw(write_latency_min, write_latency_max),
                                     response: (write_errors_pending > 0) ? SLVERR : OKAY});
          if (write_errors_pending > 0)
            write_errors_pending--;
          void'(address_queue.pop_front());
          write_beat = 0;
        end
      end

      awready <= !write_stalled() && !address_stalled() && chance(address_ready_percent);
      wready  <= !write_stalled() && chance(write_ready_percent);

      // Write response
      if (bvalid && bready) begin
        if (response_queue[0].response != OKAY)
          error_responses++;
        completed.push_back(response_queue[0].address);
        void'(response_queue.pop_front());
        bvalid <= 0;
        if (response_queue.size() > 0 && response_queue[0].ready_at <= cycle) begin
          bvalid <= 1;
          bresp  <= response_queue[0].response;
        end
      end else if (!bvalid && response_queue.size() > 0 && response_queue[0].ready_at <= cycle) begin
        bvalid <= 1;
        bresp  <= response_queue[0].response;
      end

      // Read address
      if (arvalid && arready) begin
        int id;
        int latency;
        bit error;
        id = (arid == 1) ? 1 : 0;
        error = 0;
        latency = draw(read_latency_min, read_latency_max);
        if (trap_armed && id == trap_id && araddr[31:15] == trap_region[31:15]) begin
          if (trap_skip > 0)
            trap_skip--;
          else if (trap_count > 0) begin
            latency += trap_delay;
            error = trap_error;
            trap_count--;
          end
        end
        read_queue[id].push_back('{address: araddr, beat: 0, ready_at: cycle + latency,
                                   order: read_order, error: error});
        if (log_bursts)
          read_log[id].push_back(araddr);
        read_order++;
        read_bursts++;
      end
      arready <= chance(address_ready_percent);

      // Read data, held until taken
      if (rvalid && rready) begin
        read_queue[current_id][0].beat++;
        if (read_queue[current_id][0].beat == 16)
          void'(read_queue[current_id].pop_front());
      end
      if (!rvalid || rready) begin
        int chosen;
        chosen = -1;
        if (!chance(read_gap_percent)) begin
          bit ready0;
          bit ready1;
          ready0 = read_queue[0].size() > 0 && read_queue[0][0].ready_at <= cycle;
          ready1 = read_queue[1].size() > 0 && read_queue[1][0].ready_at <= cycle;
          if (interleave_override >= 0 ? interleave_override != 0 : interleave) begin
            if (ready0 && ready1)
              chosen = chance(50) ? 0 : 1;
            else if (ready0)
              chosen = 0;
            else if (ready1)
              chosen = 1;
          end else begin
            // Strict acceptance order across both IDs
            int oldest;
            oldest = -1;
            if (read_queue[0].size() > 0)
              oldest = 0;
            if (read_queue[1].size() > 0 && (oldest < 0 || read_queue[1][0].order < read_queue[0][0].order))
              oldest = 1;
            if (oldest == 0 && ready0)
              chosen = 0;
            if (oldest == 1 && ready1)
              chosen = 1;
          end
        end
        if (chosen >= 0) begin
          read_burst_t head;
          head = read_queue[chosen][0];
          current_id = chosen;
          rvalid <= 1;
          rid    <= 2'(chosen);
          rdata  <= read_beat(head.address + 32'(16 * head.beat));
          rlast  <= head.beat == 15;
          rresp  <= OKAY;
          if (head.error && head.beat == 4)
            rresp <= SLVERR;
          if (read_errors_pending[chosen] > 0) begin
            rresp <= SLVERR;
            read_errors_pending[chosen]--;
          end
        end else begin
          rvalid <= 0;
          rlast  <= 0;
        end
      end
    end
  end

  // Handshakes, printed with +trace_axi
  always @(posedge clk) begin
    if (trace && aresetn) begin
      if (awvalid && awready)
        $display("axi %0d: write burst %h", cycle, awaddr);
      if (bvalid && bready)
        $display("axi %0d: write response %0d", cycle, bresp);
      if (arvalid && arready)
        $display("axi %0d: read burst %h, ID %0d", cycle, araddr, arid);
      if (rvalid && rready && (rlast || rresp != OKAY))
        $display("axi %0d: read beat, ID %0d, last %b, response %0d", cycle, rid, rlast, rresp);
    end
  end

  // --------------------------------------------------------------------------
  // Manager protocol checks
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    reset_low_cycles  <= aresetn ? 0 : reset_low_cycles + 1;
    core_reset_cycles <= core_reset_n ? 0 : core_reset_cycles + 1;

    if (!aresetn) begin
      writes_outstanding = 0;
      reads_outstanding[0] = 0;
      reads_outstanding[1] = 0;
      beats_owed = 0;
      beats_sent = 0;
      core_reset_seen = 0;
      // The manager registers axi_aresetn at its port, so its outputs are
      // judged from the second edge of the reset on.
      if (checking && reset_low_cycles >= 2 && (awvalid || wvalid || arvalid || rready))
        fail($sformatf("valid or rready while axi_aresetn is low (aw %b w %b ar %b rready %b)",
                       awvalid, wvalid, arvalid, rready));
    end else if (checking) begin
      // Valids held until accepted, payload stable
      if (last_awvalid && !last_awready && (!awvalid || awaddr != last_awaddr))
        fail("awvalid dropped or awaddr changed before the handshake");
      if (last_wvalid && !last_wready && (!wvalid || wdata != last_wdata || wstrb != last_wstrb
                                          || wlast != last_wlast))
        fail("wvalid dropped or write data changed before the handshake");
      if (last_arvalid && !last_arready && (!arvalid || araddr != last_araddr || arid != last_arid))
        fail("arvalid dropped or araddr or arid changed before the handshake");

      // Burst form
      if (awvalid && (awlen != 8'd15 || awsize != 3'd4 || awburst != 2'd1 || awaddr[7:0] != 8'h00))
        fail($sformatf("write burst form: addr %h len %0d size %0d burst %0d", awaddr, awlen, awsize, awburst));
      if (arvalid && (arlen != 8'd15 || arsize != 3'd4 || arburst != 2'd1 || araddr[7:0] != 8'h00))
        fail($sformatf("read burst form: addr %h len %0d size %0d burst %0d", araddr, arlen, arsize, arburst));
      if (arvalid && arid > 2'd1)
        fail($sformatf("arid %0d", arid));
      if (wvalid && wstrb != 16'h0000 && wstrb != 16'hFFFF)
        fail($sformatf("wstrb %h is neither all ones nor all zeros", wstrb));

      // Beats and bursts in flight
      if (awvalid && awready) begin
        writes_outstanding++;
        beats_owed += 16;
      end
      if (wvalid && wready) begin
        beats_sent++;
        beats_owed--;
        if (wlast != (beats_sent == 16))
          fail($sformatf("wlast %b on write beat %0d of a burst", wlast, beats_sent));
        if (beats_sent == 16)
          beats_sent = 0;
      end
      if (bvalid && bready)
        writes_outstanding--;
      if (arvalid && arready)
        reads_outstanding[arid[0]]++;
      if (rvalid && rready && rlast)
        reads_outstanding[rid[0]]--;
      if (writes_outstanding > 2)
        fail($sformatf("%0d write bursts outstanding", writes_outstanding));
      if (reads_outstanding[0] > 2 || reads_outstanding[1] > 2)
        fail($sformatf("read bursts outstanding: %0d of ID 0, %0d of ID 1",
                       reads_outstanding[0], reads_outstanding[1]));
      if (beats_owed < -32)
        fail("write data runs more than two bursts ahead of the addresses");

      // Drain during a core reset. The synchroniser takes a few cycles to
      // reach the manager, so the rules apply from the eighth cycle on.
      if (!core_reset_n) begin
        core_reset_seen = 1;
        if (core_reset_cycles >= 8) begin
          if (wvalid && wstrb != 16'h0000)
            fail("write beat with strobes during the core reset drain");
          if (awvalid && !last_awvalid)
            fail("new write burst during the core reset");
          if (arvalid && !last_arvalid)
            fail("new read burst during the core reset");
        end
      end else if (core_reset_seen) begin
        core_reset_seen = 0;
        if (writes_outstanding != 0 || beats_owed != 0 || reads_outstanding[0] != 0
            || reads_outstanding[1] != 0)
          fail($sformatf("drain incomplete at the end of the core reset: %0d writes, %0d beats owed, reads %0d and %0d",
                         writes_outstanding, beats_owed, reads_outstanding[0], reads_outstanding[1]));
      end
    end

    last_awvalid <= awvalid;
    last_awready <= awready;
    last_awaddr  <= awaddr;
    last_wvalid  <= wvalid;
    last_wready  <= wready;
    last_wdata   <= wdata;
    last_wstrb   <= wstrb;
    last_wlast   <= wlast;
    last_arvalid <= arvalid;
    last_arready <= arready;
    last_araddr  <= araddr;
    last_arid    <= arid;
  end

endmodule
