// ============================================================================
// regs_tb.sv    Unit testbench for regs
// ============================================================================
// A south-port requester on clk_reg and models of the core side (frame
// starts, events, statistics and the table port) on clk_core check the
// register map, the configuration hand-over at frame starts and both
// resets, including accesses while the core is in reset, a register reset
// in mid-access, and accesses in the first cycle after each reset.

`timescale 1ns/1ps

module regs_tb;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  always #0.444 clk = ~clk;
  always #5 clk_reg = ~clk_reg;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 30)
      $display("ERROR at %0t: %s", $time, message);
  endtask

  // --------------------------------------------------------------------------
  // Unit
  // --------------------------------------------------------------------------
  logic         reset_reg = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = 0;
  logic [31:0]  reg_wdata = 0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reset = 1'b1;
  logic         frame_apply = 0;
  logic         cfg_enable;
  logic         cfg_pred_en;
  logic [11:0]  cfg_line_width;
  logic [11:0]  cfg_frame_height;
  logic [15:0]  cfg_line_cycles;
  logic [15:0]  cfg_latency;
  logic [16:0]  cfg_fs_base;
  logic [11:0]  cfg_recon_wait;
  logic [15:0]  cfg_slack_limit;
  logic [3:0]   cfg_profile_shift;
  logic [23:0]  cfg_band_mode;
  logic         config_loaded;
  logic         config_geometry_changed;
  logic         table_request;
  logic         table_write;
  logic [6:0]   table_address;
  logic [15:0]  table_write_data;
  logic         table_done;
  logic [15:0]  table_read_data;
  logic         event_overflow = 0;
  logic         event_fallback = 0;
  logic         event_late_recon = 0;
  logic         event_axi_error = 0;
  logic         event_latency_rejected = 0;
  logic         event_wb_dropped = 0;
  logic         event_late_start = 0;
  logic         event_zero_ref = 0;
  logic         event_cut_frame = 0;
  logic         statistics_pulse = 0;
  logic [13:0]  precinct_positions = 0;
  logic [13:0]  precinct_cycles = 0;
  logic         coder_done = 0;
  logic [16:0]  coder_bytes = 0;
  logic         frame_encoded = 0;
  logic [17:0]  slack_value = 0;
  logic [23:0]  valid_flags = 0;

  // An event can be made to land in the cycle in which a write-one-to-clear
  // of STATUS reaches the core.
  bit   collide = 0;
  logic fallback_in;

  assign fallback_in = event_fallback | (collide & dut.status_clear);

  regs dut (.*, .event_fallback(fallback_in));

  // --------------------------------------------------------------------------
  // Register map model
  // --------------------------------------------------------------------------
  localparam int CONFIGS = 10;
  int          config_address [CONFIGS] = '{'h00, 'h08, 'h0C, 'h10, 'h14, 'h18, 'h1C, 'h20, 'h24, 'h28};
  logic [31:0] config_mask [CONFIGS]    = '{32'h3, 32'hFFF, 32'hFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF8000,
                                            32'hFFF, 32'hFFFF, 32'hF, 32'hFFFFFF};
  logic [31:0] config_reset [CONFIGS]   = '{0, 3840, 2160, 8333, 26000, 0, 256, 4096, 5, 0};
  logic [31:0] config_model [CONFIGS];

  function automatic logic [31:0] active_value(input int index);
    case (index)
      0: return {30'd0, cfg_pred_en, cfg_enable};
      1: return {20'd0, cfg_line_width};
      2: return {20'd0, cfg_frame_height};
      3: return {16'd0, cfg_line_cycles};
      4: return {16'd0, cfg_latency};
      5: return {cfg_fs_base, 15'd0};
      6: return {20'd0, cfg_recon_wait};
      7: return {16'd0, cfg_slack_limit};
      8: return {28'd0, cfg_profile_shift};
      default: return {8'd0, cfg_band_mode};
    endcase
  endfunction

  logic [15:0] table_model [128];
  int          table_accesses = 0;

  logic [8:0]  status_model = 0;
  bit          in_reset_model = 0;
  int          frames_model = 0;
  longint      coefficients_model = 0;
  longint      cycles_model = 0;
  longint      bytes_model = 0;

  // --------------------------------------------------------------------------
  // Requester (clk_reg)
  // --------------------------------------------------------------------------
  // An acknowledge may still fall in the cycle in which the register reset
  // rises, before any edge has sampled it.
  bit waiting_ack = 0;
  bit last_ack = 0;
  bit last_reset = 0;

  always @(posedge clk_reg) begin
    if (reg_ack && last_ack)
      fail("reg_ack longer than one cycle");
    if (reg_ack && !waiting_ack && !reset_reg)
      fail("reg_ack without a transfer");
    if (reg_ack && last_reset)
      fail("reg_ack during the register reset");
    last_ack = reg_ack;
    last_reset = reset_reg;
  end

  // The request is held or dropped at random while the transfer runs, and
  // the other fields change, which the unit must ignore.
  task automatic access(input bit write, input int address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit acknowledged);
    int waited;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = 16'(address);
    reg_wdata = data;
    waiting_ack = 1;
    acknowledged = 0;
    for (waited = 0; waited < 400; waited++) begin
      @(posedge clk_reg);
      if (reg_ack) begin
        acknowledged = 1;
        read_data = reg_rdata;
        break;
      end
      @(negedge clk_reg);
      if (reset_reg)
        break;
      reg_req = $urandom_range(0, 1);
      reg_we = $urandom_range(0, 1);
      reg_addr = 16'($urandom);
      reg_wdata = $urandom;
    end
    if (reset_reg) begin
      reg_req = 1'b0;
    end else begin
      @(negedge clk_reg);
      reg_req = 1'b0;
    end
    waiting_ack = 0;
  endtask

  // A read whose request is raised in the cycle in which a reset ends
  task automatic read_as_reset_ends(input int address, output logic [31:0] read_data);
    reset_reg = 1'b0;
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = 16'(address);
    waiting_ack = 1;
    read_data = 'x;
    for (int waited = 0; waited < 40; waited++) begin
      @(posedge clk_reg);
      if (reg_ack) begin
        read_data = reg_rdata;
        break;
      end
    end
    @(negedge clk_reg);
    reg_req = 1'b0;
    waiting_ack = 0;
  endtask

  task automatic write_register(input int address, input logic [31:0] data);
    logic [31:0] ignored;
    bit acknowledged;
    access(1, address, data, ignored, acknowledged);
    if (!acknowledged)
      fail($sformatf("write to %04h not acknowledged", address));
    else if (ignored !== 0)
      fail($sformatf("write to %04h returned %08h", address, ignored));
  endtask

  task automatic read_register(input int address, output logic [31:0] data);
    bit acknowledged;
    access(0, address, 0, data, acknowledged);
    if (!acknowledged)
      fail($sformatf("read of %04h not acknowledged", address));
  endtask

  task automatic expect_register(input int address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("read of %04h gave %08h, expected %08h", address, data, expected));
  endtask

  // --------------------------------------------------------------------------
  // Table port (rate_select)
  // --------------------------------------------------------------------------
  int   table_countdown = -1;
  bit   table_rest = 0;
  bit   table_slow = 0;
  bit   table_fast = 0;
  logic table_held_write;
  logic [6:0]  table_held_address;
  logic [15:0] table_held_data;

  always @(posedge clk) begin
    if (reset) begin
      table_done <= 1'b0;
      table_countdown = -1;
      table_rest = 0;
    end else begin
      table_done <= 1'b0;
      if (table_rest) begin
        table_rest = 0;
      end else if (table_countdown < 0) begin
        if (table_request) begin
          table_countdown = table_slow ? 31 : table_fast ? 0 : $urandom_range(0, 31);
          table_held_write = table_write;
          table_held_address = table_address;
          table_held_data = table_write_data;
        end
      end else begin
        if (!table_request || table_write !== table_held_write || table_address !== table_held_address
            || (table_write && table_write_data !== table_held_data))
          fail("table request withdrawn or changed before its done");
        if (table_countdown == 0) begin
          table_done <= 1'b1;
          table_read_data <= table_model[table_address];
          if (table_write)
            table_model[table_address] = table_write_data;
          table_accesses++;
          table_countdown = -1;
          table_rest = 1;
        end else begin
          table_countdown--;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core-side stimulus (clk_core)
  // --------------------------------------------------------------------------
  int geometry_pulses = 0;

  always @(posedge clk)
    if (config_geometry_changed)
      geometry_pulses++;

  task automatic core_idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic pulse_frame_apply();
    @(negedge clk);
    frame_apply = 1'b1;
    @(negedge clk);
    frame_apply = 1'b0;
    core_idle(2);
  endtask

  task automatic pulse_event(input int bit_index);
    @(negedge clk);
    case (bit_index)
      0: event_overflow = 1'b1;
      1: event_fallback = 1'b1;
      2: event_late_recon = 1'b1;
      3: event_axi_error = 1'b1;
      4: event_latency_rejected = 1'b1;
      5: event_wb_dropped = 1'b1;
      6: event_late_start = 1'b1;
      7: event_zero_ref = 1'b1;
      default: event_cut_frame = 1'b1;
    endcase
    @(negedge clk);
    {event_overflow, event_fallback, event_late_recon, event_axi_error, event_latency_rejected,
     event_wb_dropped, event_late_start, event_zero_ref, event_cut_frame} = 9'd0;
    if (!reset)
      status_model[bit_index] = 1'b1;
  endtask

  task automatic pulse_statistics(input int positions, input int cycles, input int bytes, input bit frame);
    @(negedge clk);
    statistics_pulse = 1'b1;
    precinct_positions = 14'(positions);
    precinct_cycles = 14'(cycles);
    coder_done = 1'b1;
    coder_bytes = 17'(bytes);
    frame_encoded = frame;
    @(negedge clk);
    statistics_pulse = 1'b0;
    coder_done = 1'b0;
    frame_encoded = 1'b0;
    precinct_positions = 'x;
    precinct_cycles = 'x;
    coder_bytes = 'x;
    coefficients_model += positions;
    cycles_model += cycles;
    bytes_model += bytes;
    frames_model += frame;
  endtask

  task automatic wait_loaded(input string when);
    int waited;
    for (waited = 0; waited < 20000 && !config_loaded; waited++)
      @(negedge clk);
    if (!config_loaded)
      fail($sformatf("configuration not loaded %s", when));
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  task automatic check_active(input string when);
    for (int i = 0; i < CONFIGS; i++)
      if (active_value(i) !== (config_model[i] & config_mask[i]))
        fail($sformatf("active configuration %0d is %08h, expected %08h %s", i, active_value(i),
                       config_model[i] & config_mask[i], when));
  endtask

  task automatic check_readback();
    for (int i = 0; i < CONFIGS; i++)
      expect_register(config_address[i], config_model[i] & config_mask[i]);
  endtask

  task automatic check_core_registers();
    expect_register('h04, {22'd0, in_reset_model, status_model});
    expect_register('h2C, {8'd0, valid_flags});
    expect_register('h30, 32'(frames_model));
    expect_register('h34, 32'(coefficients_model));
    expect_register('h38, 32'(cycles_model));
    expect_register('h3C, {14'd0, slack_value});
    expect_register('h40, 32'(bytes_model));
  endtask

  task automatic write_random_configuration();
    for (int i = 0; i < CONFIGS; i++) begin
      config_model[i] = $urandom;
      write_register(config_address[i], config_model[i]);
    end
  endtask

  function automatic int table_register(input int word);
    return (word < 64) ? ('h100 + 4 * word) : ('h200 + 4 * (word - 64));
  endfunction

  task automatic table_round(input int count);
    int word;
    logic [15:0] value;
    for (int k = 0; k < count; k++) begin
      word = ($urandom_range(0, 1) == 1) ? $urandom_range(0, 63) : 64 + $urandom_range(0, 23);
      value = 16'($urandom);
      if (word >= 64)
        value[15:8] = 8'd0;
      write_register(table_register(word), {16'($urandom), value});
      if (table_model[word] !== value)
        fail($sformatf("table word %0d holds %04h after a write of %04h", word, table_model[word], value));
      expect_register(table_register(word), {16'd0, value});
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    logic [31:0] data;
    bit acknowledged;
    int accesses_before;
    int pulses_before;
    int cut_accesses = 0;

    for (int i = 0; i < CONFIGS; i++)
      config_model[i] = config_reset[i];
    for (int w = 0; w < 128; w++)
      table_model[w] = 16'($urandom);

    // both resets at their minimum lengths, released one after the other
    repeat (1030) @(negedge clk);
    reset = 1'b0;
    repeat (3) @(negedge clk_reg);
    reset_reg = 1'b0;
    wait_loaded("after power-up");
    pulse_frame_apply();
    check_active("after power-up");
    check_readback();
    check_core_registers();
    for (int b = 0; b < 24; b++)
      expect_register('h200 + 4 * b, {24'd0, table_model[64 + b][7:0]});

    // configuration: read back at once, active only from the next frame
    // start; a core read right behind the writes waits for their sending
    write_random_configuration();
    expect_register('h30, 32'(frames_model));
    check_readback();
    config_model[1] = 3840;
    write_register('h08, 3840);
    for (int i = 0; i < CONFIGS; i++)
      if (active_value(i) !== (config_reset[i] & config_mask[i]))
        fail("configuration active before a frame start");
    repeat (10) @(negedge clk_reg);
    pulses_before = geometry_pulses;
    pulse_frame_apply();
    check_active("after a frame start");
    if (geometry_pulses != pulses_before + 1)
      fail("no config_geometry_changed at a geometry change");
    pulse_frame_apply();
    if (geometry_pulses != pulses_before + 1)
      fail("config_geometry_changed without a change");

    // the second of two writes before a frame start wins
    config_model[4] = 13500;
    write_register('h14, 12000);
    write_register('h14, 13500);
    config_model[0] = 3;
    write_register('h00, 3);
    repeat (10) @(negedge clk_reg);
    pulse_frame_apply();
    check_active("after two writes");
    if (geometry_pulses != pulses_before + 1)
      fail("config_geometry_changed for a change outside the geometry");
    config_model[2] = config_model[2] ^ 2;
    write_register('h0C, config_model[2]);
    repeat (10) @(negedge clk_reg);
    pulse_frame_apply();
    config_model[5] = config_model[5] ^ 32'h0001_8000;
    write_register('h18, config_model[5]);
    repeat (10) @(negedge clk_reg);
    pulse_frame_apply();
    if (geometry_pulses != pulses_before + 3)
      fail("no config_geometry_changed for FRAME_HEIGHT or FS_BASE");
    check_active("after geometry changes");

    // tables, and unmapped addresses
    table_round(20);
    accesses_before = table_accesses;
    expect_register('h0260, 0);
    expect_register('h0044, 0);
    expect_register('h1000, 0);
    expect_register('h02FC, 0);
    write_register('h0260, 32'hFFFF);
    write_register('h3000, 32'hFFFF);
    write_register('h0030, 32'h1234);
    if (table_accesses != accesses_before)
      fail("an unmapped access reached the table");

    // status bits, write-one-to-clear, counters and live values
    for (int b = 0; b < 9; b++)
      pulse_event(b);
    valid_flags = 24'hA5C3F0;
    slack_value = 18'h2_1234;
    check_core_registers();
    write_register('h04, 32'h0000_0155);
    status_model &= ~9'h155;
    check_core_registers();
    pulse_event(3);
    write_register('h04, 32'h0000_01FF);
    status_model = 0;
    collide = 1;
    pulse_event(1);
    write_register('h04, 32'h0000_0002);
    collide = 0;
    check_core_registers();
    write_register('h04, 32'h0000_0002);
    status_model = 0;
    check_core_registers();
    for (int k = 0; k < 30; k++)
      pulse_statistics($urandom_range(0, 15360), $urandom_range(0, 16383), $urandom_range(0, 65535), k % 7 == 0);
    check_core_registers();

    // core reset: core and table accesses are refused, configuration is
    // kept in clk_reg and sent again afterwards
    @(negedge clk);
    reset = 1'b1;
    repeat (4) @(negedge clk_reg);
    if (config_loaded)
      fail("config_loaded high in the core reset");
    accesses_before = table_accesses;
    access(0, 'h34, 0, data, acknowledged);
    if (!acknowledged || data !== 0)
      fail("core register read in the core reset did not end with 0");
    access(1, 'h100, 32'h5555, data, acknowledged);
    access(0, 'h204, 0, data, acknowledged);
    if (!acknowledged || data !== 0)
      fail("table read in the core reset did not end with 0");
    access(1, 'h04, 32'h3FF, data, acknowledged);
    in_reset_model = 1;
    config_model[4] = 14000;
    write_register('h14, 14000);
    expect_register('h14, 14000);
    pulse_event(2);
    repeat (1030) @(negedge clk);
    if (table_accesses != accesses_before)
      fail("the table was reached in the core reset");
    status_model = 0;
    frames_model = 0;
    coefficients_model = 0;
    cycles_model = 0;
    bytes_model = 0;
    @(negedge clk);
    reset = 1'b0;
    access(0, 'h30, 0, data, acknowledged);
    if (!acknowledged || data !== 0)
      fail("read in the first cycle after the core reset");
    wait_loaded("after the core reset");
    pulse_frame_apply();
    check_active("after the core reset");
    check_core_registers();
    write_register('h04, 32'h1FF);
    check_core_registers();
    write_register('h04, 32'h200);
    in_reset_model = 0;
    check_core_registers();

    // core reset while a table access is in flight: refused. The extra
    // write in round 1 changes the parity of the request toggle.
    for (int round = 0; round < 3; round++) begin
      if (round == 1) begin
        write_register('h14, config_model[4]);
        repeat (10) @(negedge clk_reg);
      end
      table_slow = 1;
      fork
        begin
          access(0, 'h10C, 0, data, acknowledged);
          if (!acknowledged || data !== 0)
            fail($sformatf("table read cut by a core reset gave %08h", data));
        end
        begin
          wait (table_request == 1'b1);
          repeat (round * 3) @(negedge clk);
          reset = 1'b1;
        end
      join
      table_slow = 0;
      in_reset_model = 1;
      repeat (1030) @(negedge clk);
      reset = 1'b0;
      status_model = 0;
      frames_model = 0;
      coefficients_model = 0;
      cycles_model = 0;
      bytes_model = 0;
      wait_loaded("after a core reset in a table access");
      check_core_registers();
      write_register('h04, 32'h200);
      in_reset_model = 0;
    end

    // a table write raised just before the core reset ends, decided while
    // clk_reg still sees the reset: refused with CORE_IN_RESET, or landed
    @(negedge clk);
    reset = 1'b1;
    repeat (1030) @(negedge clk);
    status_model = 0;
    frames_model = 0;
    coefficients_model = 0;
    cycles_model = 0;
    bytes_model = 0;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = 16'h0114;
    reg_wdata = 32'h3333;
    waiting_ack = 1;
    @(negedge clk_reg);
    reset = 1'b0;
    do @(posedge clk_reg); while (!reg_ack);
    @(negedge clk_reg);
    reg_req = 1'b0;
    waiting_ack = 0;
    wait_loaded("after a core reset");
    read_register('h04, data);
    if (data[9] == (table_model[5] == 16'h3333))
      fail("a write refused in the core reset reached the table, or a refusal was not flagged");
    in_reset_model = data[9];
    write_register('h04, 32'h200);
    in_reset_model = 0;

    // register reset in the middle of table and core accesses
    for (int round = 0; round < 6; round++) begin
      int delay;
      delay = $urandom_range(0, 6);
      accesses_before = table_accesses;
      fork
        begin
          access((round % 2) == 1, (round < 3) ? 'h108 : 'h38, 32'h1111, data, acknowledged);
          if (!acknowledged)
            cut_accesses++;
        end
        begin
          repeat (delay) @(negedge clk_reg);
          @(negedge clk_reg);
          reset_reg = 1'b1;
          repeat (2) @(negedge clk_reg);
          if (config_loaded)
            fail("config_loaded high in the register reset");
          repeat (14) @(negedge clk_reg);
          if (round == 0) begin
            wait (waiting_ack == 1'b0);
            read_as_reset_ends('h08, data);
            if (data !== 3840)
              fail("read in the first cycle after the register reset");
          end else begin
            reset_reg = 1'b0;
          end
        end
      join
      if (table_accesses > accesses_before + 1)
        fail("the table was reached more than once around a register reset");
      for (int i = 0; i < CONFIGS; i++)
        config_model[i] = config_reset[i];
      in_reset_model = 0;
      wait_loaded("after a register reset");
      if (table_request)
        fail("table request left standing after a register reset");
      check_readback();
      pulse_frame_apply();
      check_active("after a register reset");
    end
    if (cut_accesses < 2)
      fail($sformatf("only %0d of 6 register resets fell inside an access", cut_accesses));

    // register reset as a fast table access starts: the core side sees the
    // reset before clk_reg has cleared the request, which must not run
    // twice. The extra write in the second round changes the toggle parity.
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        write_register('h14, config_model[4]);
        repeat (10) @(negedge clk_reg);
      end
      table_fast = 1;
      accesses_before = table_accesses;
      fork
        access(1, 'h110, 32'h2222, data, acknowledged);
        begin
          wait (table_request == 1'b1);
          @(negedge clk);
          reset_reg = 1'b1;
          repeat (16) @(negedge clk_reg);
          reset_reg = 1'b0;
        end
      join
      table_fast = 0;
      if (table_accesses != accesses_before + 1)
        fail($sformatf("%0d table accesses for one write cut by a register reset", table_accesses - accesses_before));
      for (int i = 0; i < CONFIGS; i++)
        config_model[i] = config_reset[i];
      in_reset_model = 0;
      wait_loaded("after a register reset in a table write");
    end
    table_round(6);
    check_core_registers();

    // both resets together, then a random mix of accesses
    @(negedge clk_reg);
    reset_reg = 1'b1;
    reset = 1'b1;
    repeat (120) @(negedge clk_reg);
    reset = 1'b0;
    reset_reg = 1'b0;
    status_model = 0;
    frames_model = 0;
    coefficients_model = 0;
    cycles_model = 0;
    bytes_model = 0;
    for (int i = 0; i < CONFIGS; i++)
      config_model[i] = config_reset[i];
    wait_loaded("after both resets");
    for (int k = 0; k < 150; k++) begin
      int pick;
      pick = $urandom_range(0, 5);
      case (pick)
        0: begin
          int i;
          i = $urandom_range(0, CONFIGS - 1);
          config_model[i] = $urandom;
          write_register(config_address[i], config_model[i]);
        end
        1: table_round(1);
        2: pulse_event($urandom_range(0, 8));
        3: pulse_statistics($urandom_range(0, 15360), $urandom_range(0, 16383), $urandom_range(0, 65535), 1);
        4: begin
          int i;
          i = $urandom_range(0, CONFIGS - 1);
          expect_register(config_address[i], config_model[i] & config_mask[i]);
        end
        default: check_core_registers();
      endcase
    end
    repeat (20) @(negedge clk_reg);
    pulse_frame_apply();
    check_active("after random accesses");

    $display("regs_tb: %0d table accesses, %0d geometry changes", table_accesses, geometry_pulses);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #3000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
