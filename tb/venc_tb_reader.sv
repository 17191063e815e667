// ============================================================================
// venc_tb_reader.sv    No reader request at a precinct end
// ============================================================================

`timescale 1ns/1ps

module venc_tb_reader (
  input logic        clk,
  input logic        reset,
  input logic        load,
  input logic [11:0] head_base,
  input logic        fetching,
  input logic [10:0] words_left,
  input logic [9:0]  next_address,
  input logic        request_free,
  input logic        room
);

  import venc_tb_pkg::*;

  longint     cycle      = 0;
  bit         reset_seen = 0;
  logic [9:0] first_word = '0;

  initial reader_monitor_bound = 1;

  always @(posedge clk) cycle++;

  // ==========================================================================
  // Precinct ends
  // ==========================================================================
  // Nothing is judged before the first reset, because resets_min starts the
  // design from a random state and the reset synchroniser can release it for
  // a cycle or two.
  always @(negedge clk) begin
    if (reset) begin
      reset_seen = 1;
    end else if (reset_seen) begin
      if (load)
        first_word = head_base[11:2];

      if (fetching && words_left == 11'd0) begin
        reader_finishes++;
        if (request_free && room) begin
          reader_monitor_errors++;
          $display("ERROR at %0.1f ns%s: reader: the precinct from word %0d ends in core clock cycle %0d with a free request and room, so a reader that skipped the words_left test would read word %0d past it",
                   $realtime, part_tag, first_word, cycle, next_address);
        end
      end
    end
  end

endmodule

bind coder_reader venc_tb_reader u_reader_end (
  .clk          (clk),
  .reset        (reset),
  .load         (load),
  .head_base    (head_base),
  .fetching     (fetching),
  .words_left   (words_left),
  .next_address (next_address),
  .request_free (request_free),
  .room         (room)
);
