// ============================================================================
// venc_tb_pkg.sv    Testbench pattern, CRC and layout functions
// ============================================================================

package venc_tb_pkg;

  localparam int BANDS          = 24;
  localparam int HEADER_BITS    = 280;
  localparam int MAX_WIDTH      = 3840;
  localparam int MAX_GROUPS     = 3840;
  localparam int REGION_BYTES   = 32768;

  // --------------------------------------------------------------------------
  // Count-word order monitor results
  // --------------------------------------------------------------------------
  // Written by the monitor bound into rate_cost, read by venc_tb. Only the
  // project's own bench targets build the monitor in, since the sign-off's
  // bench must not reach inside the design. Without it count_monitor_bound
  // stays 0. While count_order_waiver names a reason, a read that comes
  // before its write is reported with it and does not fail the run.
  bit     count_monitor_bound  = 0;
  int     count_monitor_errors = 0;
  longint count_costing_reads  = 0;
  longint count_coder_reads    = 0;
  longint count_writes         = 0;
  longint count_waived         = 0;
  longint count_stale          = 0;
  string  count_order_waiver   = "";

  // With count_costing_log set, the monitor logs every costed precinct and
  // its candidate costs in order, and a costing read that comes before its
  // write marks the precinct as costed on older counts, which venc_tb then
  // judges with the precinct. Coder reads are still judged at once. cycle
  // is the core clock cycle of the first early read, counted from time zero.
  typedef struct {
    int     pair;
    bit     stale;
    longint cycle;
    string  text;
  } costing_record_t;

  typedef struct {
    int     pair;
    int     cost [16];
  } costs_record_t;

  bit              count_costing_log = 0;
  costing_record_t costing_log [$];
  costs_record_t   costs_log [$];

  // --------------------------------------------------------------------------
  // Slack register monitor results
  // --------------------------------------------------------------------------
  // Written by the monitor bound into rate_select, one record for every
  // update of the slack register: the unclamped sum, the limit that clamps
  // it and the value that the register took.
  typedef struct {
    int     sum;
    int     limit;
    int     value;
  } slack_record_t;

  bit              slack_monitor_bound = 0;
  slack_record_t   slack_log [$];

  // --------------------------------------------------------------------------
  // Precinct reader monitor results
  // --------------------------------------------------------------------------
  // Written by the monitor bound into coder_reader, which the same targets
  // build in. reader_finishes counts the precinct ends that it judged.
  bit     reader_monitor_bound  = 0;
  int     reader_monitor_errors = 0;
  longint reader_finishes       = 0;

  // --------------------------------------------------------------------------
  // Joined runs
  // --------------------------------------------------------------------------
  // " in part NAME" during part NAME of a joined run, empty in a single run.
  // The monitors print it in their error messages too.
  string  part_tag = "";

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [15:0] CTRL          = 16'h0000;
  localparam logic [15:0] STATUS        = 16'h0004;
  localparam logic [15:0] LINE_WIDTH    = 16'h0008;
  localparam logic [15:0] FRAME_HEIGHT  = 16'h000C;
  localparam logic [15:0] LINE_CYCLES   = 16'h0010;
  localparam logic [15:0] LATENCY       = 16'h0014;
  localparam logic [15:0] FS_BASE       = 16'h0018;
  localparam logic [15:0] RECON_WAIT    = 16'h001C;
  localparam logic [15:0] SLACK_LIMIT   = 16'h0020;
  localparam logic [15:0] PROFILE_SHIFT = 16'h0024;
  localparam logic [15:0] BAND_MODE     = 16'h0028;
  localparam logic [15:0] VALID         = 16'h002C;
  localparam logic [15:0] FRAMES        = 16'h0030;
  localparam logic [15:0] COEFFICIENTS  = 16'h0034;
  localparam logic [15:0] CODER_CYCLES  = 16'h0038;
  localparam logic [15:0] SLACK         = 16'h003C;
  localparam logic [15:0] BYTES         = 16'h0040;
  localparam logic [15:0] PROFILE       = 16'h0100;
  localparam logic [15:0] BAND          = 16'h0200;

  localparam int FIFO_OVERFLOW    = 0;
  localparam int FALLBACK         = 1;
  localparam int LATE_RECON       = 2;
  localparam int AXI_ERROR        = 3;
  localparam int LATENCY_REJECTED = 4;
  localparam int WB_DROPPED       = 5;
  localparam int LATE_START       = 6;
  localparam int ZERO_REF         = 7;
  localparam int CUT_FRAME        = 8;
  localparam int CORE_IN_RESET    = 9;

  // --------------------------------------------------------------------------
  // Video pattern
  // --------------------------------------------------------------------------
  typedef struct {
    int seed;
    int gx;
    int gy;
    int gf;
    int noise_bits;
  } pattern_t;

  function automatic logic [31:0] mix32(input logic [31:0] value);
    /* verilator no_inline_task */
    logic [31:0] v;
    v = value;
    v = v ^ (v >> 16);
    v = v * 32'h7FEB352D;
    v = v ^ (v >> 15);
    v = v * 32'h846CA68B;
    v = v ^ (v >> 16);
    return v;
  endfunction

  function automatic logic [9:0] sample(input pattern_t pattern, input int frame, input int line,
                                        input int component, input int column);
    /* verilator no_inline_task */
    logic [31:0] key;
    logic [31:0] noise;
    logic [31:0] value;
    key = ({frame[7:0], 24'h0} | {8'h0, line[11:0], 12'h0} | {20'h0, column[11:0]})
          ^ (32'(component) << 30) ^ (32'(pattern.seed) * 32'h9E3779B9);
    noise = (pattern.noise_bits == 0) ? 32'h0 : mix32(key) >> (32 - pattern.noise_bits);
    value = 32'(column) * 32'(pattern.gx + component) + 32'(line) * 32'(pattern.gy)
            + 32'(frame) * 32'(pattern.gf) + noise;
    return value[9:0];
  endfunction

  function automatic logic [79:0] west_word(input pattern_t pattern, input int frame, input int line,
                                            input int word);
    /* verilator no_inline_task */
    logic [79:0] data;
    data[9:0]   = sample(pattern, frame, line, 1, 2 * word);
    data[19:10] = sample(pattern, frame, line, 0, 4 * word);
    data[29:20] = sample(pattern, frame, line, 2, 2 * word);
    data[39:30] = sample(pattern, frame, line, 0, 4 * word + 1);
    data[49:40] = sample(pattern, frame, line, 1, 2 * word + 1);
    data[59:50] = sample(pattern, frame, line, 0, 4 * word + 2);
    data[69:60] = sample(pattern, frame, line, 2, 2 * word + 1);
    data[79:70] = sample(pattern, frame, line, 0, 4 * word + 3);
    return data;
  endfunction

  // --------------------------------------------------------------------------
  // CRC-32 as zlib computes it
  // --------------------------------------------------------------------------
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    /* verilator no_inline_task */
    logic [31:0] c;
    c = crc ^ {24'h0, data};
    /* verilator unroll_disable */
    for (int bit_index = 0; bit_index < 8; bit_index++)
      c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
    return c;
  endfunction

  // The running value is kept inverted, so a fresh CRC starts at all ones
  // and the finished one is the complement.
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [127:0] word);
    /* verilator no_inline_task */
    logic [31:0] c;
    c = crc;
    /* verilator unroll_disable */
    for (int byte_index = 15; byte_index >= 0; byte_index--)
      c = crc32_byte(c, word[8 * byte_index +: 8]);
    return c;
  endfunction

  // --------------------------------------------------------------------------
  // Truncation
  // --------------------------------------------------------------------------
  function automatic int truncation(input int k, input int gain, input int band_priority);
    /* verilator no_inline_task */
    int t;
    t = ((k - gain) > 0 ? k - gain : 0) + (k > band_priority ? 1 : 0);
    return t > 15 ? 15 : t;
  endfunction

  function automatic int clamp(input longint value, input longint low, input longint high);
    /* verilator no_inline_task */
    return int'(value < low ? low : (value > high ? high : value));
  endfunction

  // --------------------------------------------------------------------------
  // Band sizes
  // --------------------------------------------------------------------------
  function automatic int band_length(input int width, input int band);
    /* verilator no_inline_task */
    int m;
    m = (band < 8) ? width : width / 2;
    case (band % 8)
      0, 1:    return m / 32;
      2:       return m / 16;
      3:       return m / 8;
      4:       return m / 4;
      default: return m / 2;
    endcase
  endfunction

  function automatic int band_groups(input int width, input int band);
    /* verilator no_inline_task */
    return (band_length(width, band) + 3) / 4;
  endfunction

  function automatic int precinct_groups(input int width);
    /* verilator no_inline_task */
    int total;
    total = 0;
    /* verilator unroll_disable */
    for (int b = 0; b < BANDS; b++)
      total += band_groups(width, b);
    return total;
  endfunction

endpackage
