// ============================================================================
// venc_tb_counts.sv    Count-word order and slack register monitors
// ============================================================================

`timescale 1ns/1ps

module venc_tb_counts (
  input logic        clk,
  input logic        reset,
  input logic        accept,
  input logic        abort_now,
  input logic        residual_first,
  input logic        residual_last,
  input logic        residual_pair_first,
  input logic [10:0] residual_pair,
  input logic [11:0] group,
  input logic        costing_read,
  input logic        coder_read,
  input logic        coder_write,
  input logic [7:0]  count_read_address,
  input logic [7:0]  count_write_address,
  input logic        costs_valid,
  input logic [10:0] costs_pair,
  input logic [255:0] costs
);

  import venc_tb_pkg::*;

  // Every precinct that reaches the costing gets an id. A precinct other
  // than the first of its frame predicts from the counts of the one before
  // it, whose id is kept as previous.
  typedef struct {
    int id;
    int previous;
    int pair;
    int words;
  } precinct_t;

  localparam precinct_t NONE = '{id: 0, previous: 0, pair: -1, words: 0};

  precinct_t costing;
  precinct_t writing;
  precinct_t reading;
  precinct_t write_queue [$];
  precinct_t read_queue [$];

  int     next_id      = 0;
  int     last_id      = 0;
  int     last_pair    = -1;
  string  late_read    = "";
  longint late_cycle   = 0;
  longint cycle        = 0;
  int     write_next   = 0;
  int     read_next    = 0;
  int     owner      [0:255];
  int     owner_pair [0:255];

  initial count_monitor_bound = 1;

  always @(posedge clk) cycle++;

  function automatic void fail(input string text);
    count_monitor_errors++;
    $display("ERROR at %0.1f ns%s: count words: %s", $realtime, part_tag, text);
  endfunction

  function automatic void clear();
    costing    = NONE;
    writing    = NONE;
    reading    = NONE;
    write_queue.delete();
    read_queue.delete();
    last_id    = 0;
    last_pair  = -1;
    late_read  = "";
    write_next = 0;
    read_next  = 0;
    /* verilator unroll_disable */
    for (int a = 0; a < 256; a++) begin
      owner[a]      = 0;
      owner_pair[a] = -1;
    end
  endfunction

  function automatic void early(input string text, input bit costing_read = 0);
    if (costing_read && count_costing_log) begin
      count_stale++;
      $display("count words at %0.1f ns, costed on older counts: %s", $realtime, text);
    end else if (count_order_waiver == "")
      fail(text);
    else begin
      count_waived++;
      $display("count words at %0.1f ns, not judged (%s): %s", $realtime, count_order_waiver, text);
    end
  endfunction

  function automatic string holder(input int address);
    if (owner[address] == 0)
      return "never written";
    return $sformatf("last written for precinct %0d", owner_pair[address]);
  endfunction

  initial clear();

  // ==========================================================================
  // Costing
  // ==========================================================================
  // A late read is reported when its precinct has been costed whole. An
  // aborted precinct is dropped, so its reads are not judged.
  always @(negedge clk) begin
    if (reset) begin
      costing   = NONE;
      last_id   = 0;
      last_pair = -1;
      late_read = "";
    end else if (abort_now) begin
      costing   = NONE;
      late_read = "";
    end else if (accept) begin
      if (residual_first) begin
        next_id++;
        costing   = '{id: next_id, previous: 0, pair: int'(residual_pair), words: 0};
        late_read = "";
        if (!residual_pair_first) begin
          if (last_pair == int'(residual_pair) - 1)
            costing.previous = last_id;
          else
            fail($sformatf("precinct %0d was costed after precinct %0d, not after the one before it",
                           residual_pair, last_pair));
        end
      end

      if (costing_read) begin
        count_costing_reads++;
        if (owner[group[11:4]] != costing.previous && late_read == "") begin
          late_read = $sformatf("the costing of precinct %0d read word %0d in core clock cycle %0d before the coder wrote it for precinct %0d (%s)",
                                costing.pair, group[11:4], cycle, costing.pair - 1, holder(int'(group[11:4])));
          late_cycle = cycle;
        end
      end

      if (residual_last) begin
        costing.words = (int'(group) + 16) / 16;
        if (late_read != "")
          early(late_read, 1);
        if (count_costing_log)
          costing_log.push_back('{pair: costing.pair, stale: late_read != "", cycle: late_cycle, text: late_read});
        late_read = "";
        write_queue.push_back(costing);
        if (costing.previous != 0)
          read_queue.push_back(costing);
        last_id   = costing.id;
        last_pair = costing.pair;
      end
    end
  end

  // Candidate costs of the costed precinct, in bytes
  always @(negedge clk) begin
    if (!reset && costs_valid && count_costing_log) begin
      costs_record_t record;
      record.pair = int'(costs_pair);
      for (int k = 0; k < 16; k++)
        record.cost[k] = int'(costs[16 * k +: 16]);
      costs_log.push_back(record);
    end
  end

  // ==========================================================================
  // Coder
  // ==========================================================================
  // The coder reads the words of each precinct that predicts, and writes
  // the words of every precinct, from word 0 up.
  always @(negedge clk) begin
    if (reset) begin
      clear();
    end else begin
      if (coder_read) begin
        count_coder_reads++;
        if (count_read_address == 8'd0) begin
          if (reading.id != 0 && read_next != reading.words)
            fail($sformatf("the coder read %0d of the %0d words of precinct %0d", read_next, reading.words,
                           reading.pair));
          reading   = (read_queue.size() > 0) ? read_queue.pop_front() : NONE;
          read_next = 0;
          if (reading.id == 0)
            fail("the coder read word 0 with no costed precinct to predict");
        end
        if (reading.id != 0) begin
          if (int'(count_read_address) != read_next)
            fail($sformatf("the coder read word %0d of precinct %0d, expected word %0d", count_read_address,
                           reading.pair, read_next));
          else if (owner[count_read_address] != reading.previous)
            early($sformatf("the coder read word %0d for precinct %0d before it wrote the word for precinct %0d (%s)",
                           count_read_address, reading.pair, reading.pair - 1, holder(int'(count_read_address))));
          read_next++;
        end
      end

      if (coder_write) begin
        count_writes++;
        if (count_write_address == 8'd0) begin
          if (writing.id != 0 && write_next != writing.words)
            fail($sformatf("the coder wrote %0d of the %0d words of precinct %0d", write_next, writing.words,
                           writing.pair));
          writing    = (write_queue.size() > 0) ? write_queue.pop_front() : NONE;
          write_next = 0;
          if (writing.id == 0)
            fail("the coder wrote word 0 with no costed precinct");
        end
        if (writing.id != 0) begin
          if (int'(count_write_address) != write_next)
            fail($sformatf("the coder wrote word %0d of precinct %0d, expected word %0d", count_write_address,
                           writing.pair, write_next));
          owner[count_write_address]      = writing.id;
          owner_pair[count_write_address] = writing.pair;
          write_next++;
        end
      end
    end
  end

endmodule

// A netlist has no rate_cost, and the bind then attaches nothing.
bind rate_cost venc_tb_counts u_count_order (
  .clk                 (clk),
  .reset               (reset),
  .accept              (accept),
  .abort_now           (abort_now),
  .residual_first      (residual_first),
  .residual_last       (residual_last),
  .residual_pair_first (residual_pair_first),
  .residual_pair       (residual_pair),
  .group               (group),
  .costing_read        (costing_read),
  .coder_read          (coder_read),
  .coder_write         (coder_write),
  .count_read_address  (count_read_address),
  .count_write_address (count_write_address),
  .costs_valid         (costs_valid),
  .costs_pair          (costs_pair),
  .costs               (costs)
);

// ============================================================================
// Slack register updates
// ============================================================================
// The register takes the clamped sum in the cycle after slack_sum_valid, so
// the value is read one edge after the sum.
module venc_tb_slack (
  input logic        clk,
  input logic        reset,
  input logic        sum_valid,
  input logic [18:0] sum,
  input logic [18:0] limit,
  input logic [17:0] slack
);

  import venc_tb_pkg::*;

  bit            waiting = 0;
  slack_record_t record;

  initial slack_monitor_bound = 1;

  always @(negedge clk) begin
    if (reset)
      waiting = 0;
    else begin
      if (waiting) begin
        record.value = int'($signed(slack));
        slack_log.push_back(record);
        waiting = 0;
      end
      if (sum_valid) begin
        record.sum   = int'($signed(sum));
        record.limit = int'($signed(limit));
        waiting = 1;
      end
    end
  end

endmodule

bind rate_select venc_tb_slack u_slack_watch (
  .clk       (clk),
  .reset     (reset),
  .sum_valid (slack_sum_valid),
  .sum       (slack_sum),
  .limit     (limit),
  .slack     (slack)
);
