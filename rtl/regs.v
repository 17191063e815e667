// ============================================================================
// regs.v    Register port, configuration and core registers
// ============================================================================

module regs (
  input  wire          clk_reg,
  input  wire          reset_reg,
  input  wire          reg_req,
  input  wire          reg_we,
  input  wire [15:0]   reg_addr,
  input  wire [31:0]   reg_wdata,
  output reg           reg_ack,
  output reg  [31:0]   reg_rdata,

  input  wire          clk,
  input  wire          reset,
  input  wire          frame_apply,

  output reg           cfg_enable,
  output reg           cfg_pred_en,
  output reg  [11:0]   cfg_line_width,
  output reg  [11:0]   cfg_frame_height,
  output reg  [15:0]   cfg_line_cycles,
  output reg  [15:0]   cfg_latency,
  output reg  [16:0]   cfg_fs_base,
  output reg  [11:0]   cfg_recon_wait,
  output reg  [15:0]   cfg_slack_limit,
  output reg  [3:0]    cfg_profile_shift,
  output reg  [23:0]   cfg_band_mode,
  output reg           config_loaded,
  output reg           config_geometry_changed,

  output reg           table_request,
  output reg           table_write,
  output reg  [6:0]    table_address,
  output reg  [15:0]   table_write_data,
  input  wire          table_done,
  input  wire [15:0]   table_read_data,

  input  wire          event_overflow,
  input  wire          event_fallback,
  input  wire          event_late_recon,
  input  wire          event_axi_error,
  input  wire          event_latency_rejected,
  input  wire          event_wb_dropped,
  input  wire          event_late_start,
  input  wire          event_zero_ref,
  input  wire          event_cut_frame,

  input  wire          statistics_pulse,
  input  wire [13:0]   precinct_positions,
  input  wire [13:0]   precinct_cycles,
  input  wire          coder_done,
  input  wire [16:0]   coder_bytes,
  input  wire          frame_encoded,
  input  wire [17:0]   slack_value,
  input  wire [23:0]   valid_flags
);

  // Transfer kinds on the request bus
  localparam [1:0] KIND_NONE   = 2'd0;
  localparam [1:0] KIND_CONFIG = 2'd1;
  localparam [1:0] KIND_CORE   = 2'd2;
  localparam [1:0] KIND_TABLE  = 2'd3;

  // Configuration numbers 0 to 9; 15 marks the end of a full load
  localparam [3:0] CONFIG_CTRL          = 4'd0;
  localparam [3:0] CONFIG_LINE_WIDTH    = 4'd1;
  localparam [3:0] CONFIG_FRAME_HEIGHT  = 4'd2;
  localparam [3:0] CONFIG_LINE_CYCLES   = 4'd3;
  localparam [3:0] CONFIG_LATENCY       = 4'd4;
  localparam [3:0] CONFIG_FS_BASE       = 4'd5;
  localparam [3:0] CONFIG_RECON_WAIT    = 4'd6;
  localparam [3:0] CONFIG_SLACK_LIMIT   = 4'd7;
  localparam [3:0] CONFIG_PROFILE_SHIFT = 4'd8;
  localparam [3:0] CONFIG_BAND_MODE     = 4'd9;
  localparam [3:0] CONFIG_LOADED        = 4'd15;

  // Core register word addresses
  localparam [6:0] WORD_STATUS       = 7'd1;
  localparam [6:0] WORD_VALID        = 7'd11;
  localparam [6:0] WORD_FRAMES       = 7'd12;
  localparam [6:0] WORD_COEFFICIENTS = 7'd13;
  localparam [6:0] WORD_CODER_CYCLES = 7'd14;
  localparam [6:0] WORD_SLACK        = 7'd15;
  localparam [6:0] WORD_BYTES        = 7'd16;

  // Reset values
  localparam [11:0] RESET_LINE_WIDTH    = 12'd3840;
  localparam [11:0] RESET_FRAME_HEIGHT  = 12'd2160;
  localparam [15:0] RESET_LINE_CYCLES   = 16'd8333;
  localparam [15:0] RESET_LATENCY       = 16'd26000;
  localparam [11:0] RESET_RECON_WAIT    = 12'd256;
  localparam [15:0] RESET_SLACK_LIMIT   = 16'd4096;
  localparam [3:0]  RESET_PROFILE_SHIFT = 4'd5;

  localparam [1:0] STATE_IDLE  = 2'd0;
  localparam [1:0] STATE_WAIT  = 2'd1;
  localparam [1:0] STATE_DONE  = 2'd2;
  localparam [1:0] STATE_GUARD = 2'd3;

  integer n;

  // ==========================================================================
  // Register side (clk_reg)
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  reg          req_port;
  reg          we_port;
  reg  [13:0]  word_port;
  reg  [31:0]  wdata_port;

  always @(posedge clk_reg) begin
    if (reset_reg)
      req_port <= 1'b0;
    else
      req_port <= reg_req;
    we_port    <= reg_we;
    word_port  <= reg_addr[15:2];
    wdata_port <= reg_wdata;
  end

  // Bits 1:0 of the byte address select nothing.
  // verilator lint_off UNUSEDSIGNAL
  wire [1:0] unused_byte = reg_addr[1:0];
  // verilator lint_on UNUSEDSIGNAL

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------
  reg  request_toggle;
  reg  request_seen;
  wire request_sync;
  wire acknowledge_sync;
  wire register_reset_sync;
  wire core_in_reset;

  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  sync_2ff #(.WIDTH(1)) u_register_reset_sync (
    .clk (clk),
    .d   (reset_reg),
    .q   (register_reset_sync)
  );

  sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
    .clk (clk_reg),
    .d   (request_seen),
    .q   (acknowledge_sync)
  );

  sync_2ff #(.WIDTH(1)) u_core_reset_sync (
    .clk (clk_reg),
    .d   (reset),
    .q   (core_in_reset)
  );

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  reg  [1:0]   ctrl;
  reg  [11:0]  line_width;
  reg  [11:0]  frame_height;
  reg  [15:0]  line_cycles;
  reg  [15:0]  latency;
  reg  [16:0]  fs_base;
  reg  [11:0]  recon_wait;
  reg  [15:0]  slack_limit;
  reg  [3:0]   profile_shift;
  reg  [23:0]  band_mode;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  wire        hit_ctrl     = (word_port == 14'd0);
  wire        hit_status   = (word_port == 14'd1);
  wire        hit_config   = hit_ctrl | ((word_port >= 14'd2) & (word_port <= 14'd10));
  wire        hit_counter  = (word_port >= 14'd11) & (word_port <= 14'd16);
  wire        hit_profile  = (word_port[13:6] == 8'd1);
  wire        hit_band     = (word_port[13:5] == 9'd4) & (word_port[4:0] < 5'd24);
  wire        needs_core   = hit_status | hit_profile | hit_band | (hit_counter & ~we_port);
  wire [3:0]  config_index = hit_ctrl ? CONFIG_CTRL : word_port[3:0] - 4'd1;
  wire [6:0]  table_word   = hit_band ? {2'b10, word_port[4:0]} : {1'b0, word_port[5:0]};

  // The two multiplexers of the configuration words (the register port's
  // read, and the copy that is sent to the core) are processes, not a
  // function that reads the registers from outside its arguments: every
  // simulator then follows a register's new value at once, as the netlist
  // does, also when the same address is read again after a write.
  reg  [23:0] config_read;

  always @(*) begin
    case (config_index)
      CONFIG_CTRL:          config_read = {22'd0, ctrl};
      CONFIG_LINE_WIDTH:    config_read = {12'd0, line_width};
      CONFIG_FRAME_HEIGHT:  config_read = {12'd0, frame_height};
      CONFIG_LINE_CYCLES:   config_read = {8'd0, line_cycles};
      CONFIG_LATENCY:       config_read = {8'd0, latency};
      CONFIG_FS_BASE:       config_read = {7'd0, fs_base};
      CONFIG_RECON_WAIT:    config_read = {12'd0, recon_wait};
      CONFIG_SLACK_LIMIT:   config_read = {8'd0, slack_limit};
      CONFIG_PROFILE_SHIFT: config_read = {20'd0, profile_shift};
      CONFIG_BAND_MODE:     config_read = band_mode;
      default:              config_read = 24'd0;
    endcase
  end

  wire [31:0] config_word   = (config_index == CONFIG_FS_BASE) ? {fs_base, 15'd0} : {8'd0, config_read};

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------
  reg  [1:0]   state;
  reg          launched;
  reg  [1:0]   access_kind;
  reg  [6:0]   access_index;
  reg          access_write;
  reg  [23:0]  access_data;
  reg          access_status;
  reg          access_band;
  reg          status_in_reset;
  reg          channel_busy;
  reg  [1:0]   bus_kind;
  reg  [6:0]   bus_index;
  reg          bus_write;
  reg  [23:0]  bus_data;
  reg  [9:0]   dirty;
  reg          load_pending;
  reg  [31:0]  response_data;
  reg          response_aborted;

  wire start        = (state == STATE_IDLE) & req_port;
  wire config_write = start & hit_config & we_port;
  wire core_start   = start & needs_core;
  wire local_done   = start & ~needs_core;

  wire channel_done = channel_busy & (acknowledge_sync == request_toggle);
  // An access seen with the core in reset is finished as refused, so it is
  // never launched: a write would otherwise still land once the core is out.
  wire user_waiting = (state == STATE_WAIT) & ~launched;
  wire user_launch  = user_waiting & ~core_in_reset & ~channel_busy;
  wire user_dropped = user_waiting & core_in_reset;
  wire user_done    = (state == STATE_WAIT) & launched & channel_done;
  wire send_launch  = ~user_waiting & ~core_in_reset & ~channel_busy & ((dirty != 10'd0) | load_pending);

  wire core_refused = user_dropped | (user_done & response_aborted);

  reg  [3:0]   send_index;

  always @(*) begin
    send_index = CONFIG_LOADED;
    for (n = 9; n >= 0; n = n - 1) begin
      if (dirty[n])
        send_index = n[3:0];
    end
  end

  reg  [23:0]  config_send;

  always @(*) begin
    case (send_index)
      CONFIG_CTRL:          config_send = {22'd0, ctrl};
      CONFIG_LINE_WIDTH:    config_send = {12'd0, line_width};
      CONFIG_FRAME_HEIGHT:  config_send = {12'd0, frame_height};
      CONFIG_LINE_CYCLES:   config_send = {8'd0, line_cycles};
      CONFIG_LATENCY:       config_send = {8'd0, latency};
      CONFIG_FS_BASE:       config_send = {7'd0, fs_base};
      CONFIG_RECON_WAIT:    config_send = {12'd0, recon_wait};
      CONFIG_SLACK_LIMIT:   config_send = {8'd0, slack_limit};
      CONFIG_PROFILE_SHIFT: config_send = {20'd0, profile_shift};
      CONFIG_BAND_MODE:     config_send = band_mode;
      default:              config_send = 24'd0;
    endcase
  end

  wire [9:0]  send_mask     = (send_index == CONFIG_LOADED) ? 10'd0 : (10'd1 << send_index);
  wire [9:0]  written_mask  = config_write ? (10'd1 << config_index) : 10'd0;

  wire [31:0] response_word = access_status ? {22'd0, status_in_reset, response_data[8:0]}
                            : access_band ? {24'd0, response_data[7:0]}
                            : response_data;

  always @(posedge clk_reg) begin
    if (reset_reg) begin
      ctrl          <= 2'd0;
      line_width    <= RESET_LINE_WIDTH;
      frame_height  <= RESET_FRAME_HEIGHT;
      line_cycles   <= RESET_LINE_CYCLES;
      latency       <= RESET_LATENCY;
      fs_base       <= 17'd0;
      recon_wait    <= RESET_RECON_WAIT;
      slack_limit   <= RESET_SLACK_LIMIT;
      profile_shift <= RESET_PROFILE_SHIFT;
      band_mode     <= 24'd0;
    end else if (config_write) begin
      case (config_index)
        CONFIG_CTRL:          ctrl          <= wdata_port[1:0];
        CONFIG_LINE_WIDTH:    line_width    <= wdata_port[11:0];
        CONFIG_FRAME_HEIGHT:  frame_height  <= wdata_port[11:0];
        CONFIG_LINE_CYCLES:   line_cycles   <= wdata_port[15:0];
        CONFIG_LATENCY:       latency       <= wdata_port[15:0];
        CONFIG_FS_BASE:       fs_base       <= wdata_port[31:15];
        CONFIG_RECON_WAIT:    recon_wait    <= wdata_port[11:0];
        CONFIG_SLACK_LIMIT:   slack_limit   <= wdata_port[15:0];
        CONFIG_PROFILE_SHIFT: profile_shift <= wdata_port[3:0];
        default:              band_mode     <= wdata_port[23:0];
      endcase
    end
  end

  always @(posedge clk_reg) begin
    if (reset_reg) begin
      state           <= STATE_IDLE;
      launched        <= 1'b0;
      reg_ack         <= 1'b0;
      status_in_reset <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (local_done) begin
            state   <= STATE_DONE;
            reg_ack <= 1'b1;
          end else if (core_start) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (user_launch)
            launched <= 1'b1;
          if (user_dropped | user_done) begin
            state    <= STATE_DONE;
            reg_ack  <= 1'b1;
            launched <= 1'b0;
          end
        end
        STATE_DONE: begin
          state   <= STATE_GUARD;
          reg_ack <= 1'b0;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase

      // CORE_IN_RESET is cleared only by a STATUS write that reaches the core.
      if (core_refused)
        status_in_reset <= 1'b1;
      else if (core_start & hit_status & we_port & wdata_port[9])
        status_in_reset <= 1'b0;
    end
  end

  always @(posedge clk_reg) begin
    if (local_done)
      reg_rdata <= (hit_config & ~we_port) ? config_word : 32'd0;
    else if (user_dropped)
      reg_rdata <= 32'd0;
    else if (user_done)
      reg_rdata <= (response_aborted | access_write) ? 32'd0 : response_word;
  end

  always @(posedge clk_reg) begin
    if (core_start) begin
      access_kind   <= (hit_profile | hit_band) ? KIND_TABLE : KIND_CORE;
      access_index  <= (hit_profile | hit_band) ? table_word : word_port[6:0];
      access_write  <= we_port;
      access_data   <= hit_band ? {16'd0, wdata_port[7:0]} : wdata_port[23:0];
      access_status <= hit_status;
      access_band   <= hit_band;
    end
  end

  // --------------------------------------------------------------------------
  // Request channel
  // --------------------------------------------------------------------------
  // Configuration is sent whenever the channel is free and no register
  // access waits for it. A core reset marks every register for sending
  // again, and the end of the load is sent last.
  always @(posedge clk_reg) begin
    if (reset_reg) begin
      request_toggle <= 1'b0;
      channel_busy   <= 1'b0;
      bus_kind       <= KIND_NONE;
    end else begin
      if (user_launch | send_launch) begin
        request_toggle <= ~request_toggle;
        channel_busy   <= 1'b1;
      end else if (channel_done) begin
        channel_busy <= 1'b0;
      end
      if (user_launch)
        bus_kind <= access_kind;
      else if (send_launch)
        bus_kind <= KIND_CONFIG;
    end
  end

  always @(posedge clk_reg) begin
    if (user_launch) begin
      bus_index <= access_index;
      bus_write <= access_write;
      bus_data  <= access_data;
    end else if (send_launch) begin
      bus_index <= {3'd0, send_index};
      bus_write <= 1'b1;
      bus_data  <= config_send;
    end
  end

  always @(posedge clk_reg) begin
    if (reset_reg | core_in_reset) begin
      dirty        <= 10'h3FF;
      load_pending <= 1'b1;
    end else begin
      dirty <= (dirty & ~(send_launch ? send_mask : 10'd0)) | written_mask;
      if (send_launch & (send_index == CONFIG_LOADED))
        load_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Core side (clk_core)
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Request handling
  // --------------------------------------------------------------------------
  // request_seen doubles as the acknowledge toggle. Only the register reset
  // clears it, because a core in reset must still acknowledge requests, as
  // refused, so that the register side never waits. Requests are ignored
  // while the register reset is seen: the raw reset can arrive here before
  // clk_reg has cleared the toggle and the bus, and a stale request would
  // run twice.
  reg          table_wait;
  reg  [31:0]  core_read;

  wire new_request   = (request_sync != request_seen) & ~register_reset_sync;
  wire handle        = new_request & ~reset & ~table_wait;
  wire refuse        = new_request & reset;
  wire answer        = handle & (bus_kind != KIND_TABLE);
  wire table_start   = handle & (bus_kind == KIND_TABLE);
  wire table_answer  = table_wait & table_done & ~reset;
  wire config_arrive = handle & (bus_kind == KIND_CONFIG);
  wire status_clear  = handle & (bus_kind == KIND_CORE) & bus_write & (bus_index == WORD_STATUS);

  always @(posedge clk) begin
    if (register_reset_sync)
      request_seen <= 1'b0;
    else if (refuse | answer | table_answer)
      request_seen <= request_sync;
  end

  // The response is a held bus and changes only with the acknowledge, so a
  // reset must not clear it while the register side may be sampling it.
  always @(posedge clk) begin
    if (refuse) begin
      response_data    <= 32'd0;
      response_aborted <= 1'b1;
    end else if (answer) begin
      response_data    <= core_read;
      response_aborted <= 1'b0;
    end else if (table_answer) begin
      response_data    <= {16'd0, table_read_data};
      response_aborted <= 1'b0;
    end
  end

  // A table access started before a register reset runs to its done, so
  // that the table port never sees a request withdrawn.
  always @(posedge clk) begin
    if (reset) begin
      table_request <= 1'b0;
      table_wait    <= 1'b0;
    end else if (table_wait) begin
      if (table_done) begin
        table_request <= 1'b0;
        table_wait    <= 1'b0;
      end
    end else if (table_start) begin
      table_request <= 1'b1;
      table_wait    <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (table_start) begin
      table_write      <= bus_write;
      table_address    <= bus_index;
      table_write_data <= bus_data[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Pending and active configuration
  // --------------------------------------------------------------------------
  reg  [1:0]   pending_ctrl;
  reg  [11:0]  pending_line_width;
  reg  [11:0]  pending_frame_height;
  reg  [15:0]  pending_line_cycles;
  reg  [15:0]  pending_latency;
  reg  [16:0]  pending_fs_base;
  reg  [11:0]  pending_recon_wait;
  reg  [15:0]  pending_slack_limit;
  reg  [3:0]   pending_profile_shift;
  reg  [23:0]  pending_band_mode;

  always @(posedge clk) begin
    if (reset) begin
      pending_ctrl          <= 2'd0;
      pending_line_width    <= RESET_LINE_WIDTH;
      pending_frame_height  <= RESET_FRAME_HEIGHT;
      pending_line_cycles   <= RESET_LINE_CYCLES;
      pending_latency       <= RESET_LATENCY;
      pending_fs_base       <= 17'd0;
      pending_recon_wait    <= RESET_RECON_WAIT;
      pending_slack_limit   <= RESET_SLACK_LIMIT;
      pending_profile_shift <= RESET_PROFILE_SHIFT;
      pending_band_mode     <= 24'd0;
    end else if (config_arrive) begin
      case (bus_index[3:0])
        CONFIG_CTRL:          pending_ctrl          <= bus_data[1:0];
        CONFIG_LINE_WIDTH:    pending_line_width    <= bus_data[11:0];
        CONFIG_FRAME_HEIGHT:  pending_frame_height  <= bus_data[11:0];
        CONFIG_LINE_CYCLES:   pending_line_cycles   <= bus_data[15:0];
        CONFIG_LATENCY:       pending_latency       <= bus_data[15:0];
        CONFIG_FS_BASE:       pending_fs_base       <= bus_data[16:0];
        CONFIG_RECON_WAIT:    pending_recon_wait    <= bus_data[11:0];
        CONFIG_SLACK_LIMIT:   pending_slack_limit   <= bus_data[15:0];
        CONFIG_PROFILE_SHIFT: pending_profile_shift <= bus_data[3:0];
        CONFIG_BAND_MODE:     pending_band_mode     <= bus_data[23:0];
        default:              ;
      endcase
    end
  end

  always @(posedge clk) begin
    if (reset | register_reset_sync)
      config_loaded <= 1'b0;
    else if (config_arrive & (bus_index[3:0] == CONFIG_LOADED))
      config_loaded <= 1'b1;
  end

  wire geometry_differs = (pending_line_width != cfg_line_width)
                        | (pending_frame_height != cfg_frame_height)
                        | (pending_fs_base != cfg_fs_base);

  always @(posedge clk) begin
    if (reset) begin
      cfg_enable              <= 1'b0;
      cfg_pred_en             <= 1'b0;
      cfg_line_width          <= RESET_LINE_WIDTH;
      cfg_frame_height        <= RESET_FRAME_HEIGHT;
      cfg_line_cycles         <= RESET_LINE_CYCLES;
      cfg_latency             <= RESET_LATENCY;
      cfg_fs_base             <= 17'd0;
      cfg_recon_wait          <= RESET_RECON_WAIT;
      cfg_slack_limit         <= RESET_SLACK_LIMIT;
      cfg_profile_shift       <= RESET_PROFILE_SHIFT;
      cfg_band_mode           <= 24'd0;
      config_geometry_changed <= 1'b0;
    end else begin
      config_geometry_changed <= frame_apply & geometry_differs;
      if (frame_apply) begin
        cfg_enable        <= pending_ctrl[0];
        cfg_pred_en       <= pending_ctrl[1];
        cfg_line_width    <= pending_line_width;
        cfg_frame_height  <= pending_frame_height;
        cfg_line_cycles   <= pending_line_cycles;
        cfg_latency       <= pending_latency;
        cfg_fs_base       <= pending_fs_base;
        cfg_recon_wait    <= pending_recon_wait;
        cfg_slack_limit   <= pending_slack_limit;
        cfg_profile_shift <= pending_profile_shift;
        cfg_band_mode     <= pending_band_mode;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core registers
  // --------------------------------------------------------------------------
  reg  [8:0]   status;
  reg  [15:0]  frames;
  reg  [31:0]  coefficients;
  reg  [31:0]  coder_cycles;
  reg  [31:0]  bytes_sent;
  reg          statistics_held;
  reg          done_held;
  reg          frame_held;
  reg  [13:0]  positions_held;
  reg  [13:0]  cycles_held;
  reg  [16:0]  bytes_held;

  wire [8:0] status_events = {event_cut_frame, event_zero_ref, event_late_start, event_wb_dropped,
                              event_latency_rejected, event_axi_error, event_late_recon,
                              event_fallback, event_overflow};
  wire [8:0] status_mask   = status_clear ? bus_data[8:0] : 9'd0;

  always @(posedge clk) begin
    if (reset) begin
      status          <= 9'd0;
      frames          <= 16'd0;
      coefficients    <= 32'd0;
      coder_cycles    <= 32'd0;
      bytes_sent      <= 32'd0;
      statistics_held <= 1'b0;
      done_held       <= 1'b0;
      frame_held      <= 1'b0;
    end else begin
      status          <= (status & ~status_mask) | status_events;
      statistics_held <= statistics_pulse;
      done_held       <= coder_done;
      frame_held      <= frame_encoded;
      if (statistics_held) begin
        coefficients <= coefficients + {18'd0, positions_held};
        coder_cycles <= coder_cycles + {18'd0, cycles_held};
      end
      if (done_held)
        bytes_sent <= bytes_sent + {15'd0, bytes_held};
      if (frame_held)
        frames <= frames + 16'd1;
    end
  end

  always @(posedge clk) begin
    positions_held <= precinct_positions;
    cycles_held    <= precinct_cycles;
    bytes_held     <= coder_bytes;
  end

  always @(*) begin
    case (bus_index)
      WORD_STATUS:       core_read = {23'd0, status};
      WORD_VALID:        core_read = {8'd0, valid_flags};
      WORD_FRAMES:       core_read = {16'd0, frames};
      WORD_COEFFICIENTS: core_read = coefficients;
      WORD_CODER_CYCLES: core_read = coder_cycles;
      WORD_SLACK:        core_read = {14'd0, slack_value};
      WORD_BYTES:        core_read = bytes_sent;
      default:           core_read = 32'd0;
    endcase
  end

endmodule
