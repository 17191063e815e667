.. ===========================================================================
.. units.rst    Ravenna-VENC unit ports
.. ===========================================================================

=======================
Ravenna-VENC unit ports
=======================

1. Conventions
==============

Every unit is one module in one file under rtl/, named as the unit. The ports
below are the ones that the top module ``venc`` connects. A unit may add ports
only by agreement with the units that it talks to.

* clk_core units take ``clk`` and ``reset``. ``reset`` is active high and
  synchronous, and is the delayed output of the core's reset synchroniser
  (Ravenna-VENC specification, section 10.1).
* ``cfg_*`` inputs are the active configuration from regs, stable between
  frame starts. The units after dwt_vert take them at precinct 0 of a frame,
  or at the t0 of each precinct, and hold them for the frame or the precinct
  (Ravenna-VENC specification, section 9.1).
* Pulses (``*_pulse``, ``event_*``) are 1 for exactly one cycle.
* Coefficients are two's complement (16 bits) in the transform and
  sign-magnitude (16 bits) from tpred on. A group bus of 64 bits holds
  coefficient q in bits 16q+15 to 16q.
* Every macro sits behind a wrapper whose macro instance is ``u_macro``.

2. Common wrappers
==================

The wrappers and macro models are listed in the following table.

.. table:: Wrappers

   ==================  ==========================================================
   Module              Ports
   ==================  ==========================================================
   sync_2ff            #(WIDTH) clk, d[WIDTH], q[WIDTH]; two plain flip-flops,
                       not in the scan chains
   reset_sync          clk, reset_n_in, test_mode, reset_out (active high,
                       synchronous); two flip-flops with asynchronous clear and
                       two plain ones; reset_out follows the port in test_mode
   clock_gate          clk_in, enable, test_enable, clk_out (ICGx1_ASAP7_75t_R)
   clock_mux           clk_func, clk_scan, select, clk_out
   sram_256x256        clk, enable, write, address[8], write_data[256],
                       read_data[256] (fakeram7_256x256, read data one cycle
                       after a read)
   sram_256x128        as sram_256x256 with 128-bit data (fakeram_256x128)
   sram_256x64         as sram_256x256 with 64-bit data (fakeram_256x64)
   sram_128x64         address[7], 64-bit data (fakeram7_128x64)
   regfile_64x64       write_clk, write_enable, write_address[6],
                       write_data[64], read_clk, read_enable, read_address[6],
                       read_data[64] (fakeregfile_64x64)
   ==================  ==========================================================

A macro's read data is valid only in the cycle after its read. A unit must not
rely on it holding later. The macros have no write mask except the register
file's, so the single-port memories are always written whole.

3. Front end
============

3.1 vin_capture
---------------

Ports: clk_vin, reset_vin (synchronous, clk_vin), vin_data[80], vin_valid,
vin_line_start, vin_frame_start (the port registers are inside), and the write
request to vin_fifo: write_valid, write_word[82] (bit 80 line start, bit 81
frame start).

3.2 vin_fifo
------------

Write side (clk_vin): clk_vin, reset_vin, write_valid, write_word[82].
Read side (clk_core): clk, reset, column_valid, column_y[10], column_c[10]
(signed, level shifted), column_line_start, column_frame_start,
column_error (1 with the first column after words were lost: overflow or a
flush), event_overflow (pulse in clk_core). The read side emits one column a
cycle whenever a word is present and never waits.

3.3 dwt_vert
------------

Inputs: the vin_fifo read side, cfg_enable, cfg_line_width[12],
cfg_frame_height[12], cfg_line_cycles[16], cfg_latency[16], config_loaded.
Outputs:

.. table:: dwt_vert outputs

   ======================  =======================================================
   Signal                  Meaning
   ======================  =======================================================
   frame_apply             pulse: a frame start; regs makes pending configuration
                           active at this clock edge
   step_enable             a step of the emitted pair happens this cycle
   step_column             the step carries a column (0 in drain steps)
   step_first, step_last   step 0 and step W+7
   low_y, high_y           16-bit signed, l and h of Y at this column
   low_c, high_c           16-bit signed, l and h of the chroma lane
   pair_index[11]          precinct index of the emitted pair
   pair_blocks[6]          width of the emitted pair in blocks of 64 columns
   pair_first, pair_last   first and last precinct of the frame
   pair_abort              pulse: the pair being emitted is dropped
   line_pair_start         pulse: t0 of precinct pair_start_index (first column
                           of line 2n left the FIFO)
   pair_start_index[11]    its index
   start_abort             pulse: drop queued starts from start_abort_index on
   start_abort_index[11]   first index to drop
   event_cut_frame         pulse
   event_latency_rejected  pulse
   ======================  =======================================================

3.4 dwt_horz and group_order
----------------------------

dwt_horz inputs: the dwt_vert step stream with pair_blocks and scan_enable
(test enable of its clock gates).
Outputs, at most one group a cycle in canonical order: group_valid,
group_band[5], group_index[9] (within the band), group_data[64] (two's
complement), group_first, group_last (of the precinct), group_pair[11],
group_pair_first, group_pair_last, group_abort (pulse with group_valid 0).

group_order is the same order without data, for the coder: clk, reset,
width[12], start (pulse, begins a precinct), ready, valid, band[5], index[9],
last. It produces the canonical (band, index) sequence of one precinct, one
entry each cycle in which ready is 1.

4. Prediction and costing
=========================

4.1 tpred
---------

Inputs: the dwt_horz group stream, cfg_pred_en, cfg_band_mode[24],
config_geometry_changed (pulse from regs at frame_apply, acted on at the next
first group of a frame),
event_cut_frame, the prediction beats from axi_master (pred_valid,
pred_data[128], pred_error, pred_ready out), reference errors
(error_all pulse, error_band pulse with error_band_index[5]).
Outputs, one group a cycle: residual_valid, residual_band[5],
residual_index[9], residual_data[64] (sign-magnitude), residual_first,
residual_last, residual_pair[11], residual_pair_first, residual_pair_last,
residual_abort, residual_mode[24] (held for the precinct from its first
group), residual_zero_start[240] (z[b] in bits 10b+9 to 10b, valid with
residual_last); pred_free (pulse: one prefetch beat freed, for the credit in
axi_master); valid_flags[24]; event_zero_ref.

4.2 rate_cost
-------------

Inputs: the tpred residual stream; band_params_even[192] and
band_params_odd[192] from rate_select (band b: gain bits 8b+3 to 8b, priority
bits 8b+7 to 8b+4), chosen by the parity of the precinct index; the coder's
bitplane-count port. Outputs: the pbuf write port (buffer_write_valid,
buffer_write_address[12] in groups, buffer_write_data[64], buffer_flush pulse at
the last group); costs_valid (pulse), costs_pair[11], costs[256] (cost[k] in
bits 16k+15 to 16k, 0 for k >= K); the precinct descriptor for the coder
(descriptor_valid pulse, descriptor_pair[11], descriptor_first,
descriptor_last, descriptor_base[12] (group address of the first group),
descriptor_groups[12], descriptor_mode[24], descriptor_zero_start[240]).

Bitplane-count port (rate_cost owns the macro, 16 counts of 4 bits a word,
group g in word g/16, bits 4(g mod 16)+3 to 4(g mod 16)): count_read_request,
count_read_address[8], count_read_valid, count_read_data[64],
count_write_request, count_write_address[8], count_write_data[64],
count_write_done. A request is held until its valid or done.

4.3 pbuf
--------

Write port from rate_cost as above. Read port: read_request,
read_address[10] (word of 16 positions), read_ready (request taken),
read_valid, read_data[256]. Four banks, word w in bank w mod 4 at address
w / 4. Reads return in order.

4.4 rate_select
---------------

Inputs: line_pair_start and pair_start_index (gains copy at t0), the costs
from rate_cost, coder_done (pulse), coder_done_pair[11], coder_bytes[17],
cfg_profile_shift[4] and cfg_slack_limit[16] (copied at t0 with the gains),
frame restart (slack to 0:
slack_clear pulse), the table port from regs (table_request, table_write,
table_address[7], table_write_data[16], table_done, table_read_data[16]).
Outputs: band_params_even, band_params_odd, choice_valid, choice_pair[11],
choice_candidate[4], slack_value[18].

Table macro layout: words 0 to 63 the profile, 64 to 87 the band entries, 96 to
111 the rate table of even precincts and 112 to 127 that of odd ones.

5. Coding and output
====================

5.1 coder
---------

Inputs: the descriptor from rate_cost, the choice from rate_select,
start_pulse and start_pair[11] from cs_out, band_params_even/odd, the pbuf read
port, the bitplane-count port, cfg_recon_wait, cfg_line_width, cfg_line_cycles,
cfg_latency, cfg_pred_en, cfg_fs_base[17],
the reconstruction beats (recon_valid, recon_data[128], recon_error,
recon_ready out), recon_refused. Outputs: word_valid, word_data[128], word_first to cs_out;
coder_done, coder_done_pair, coder_bytes; recon_free (pulse per beat slot
freed); the write-back stream to axi_master (write_burst pulse with
write_burst_address[32], then writeback_valid, writeback_data[128],
writeback_keep (strobes all 1), writeback_ready in); frame_written pulse (last
burst of a frame handed over); events: event_fallback, event_late_recon with
error_band_index, event_wb_dropped, event_late_start; statistics:
precinct_positions[14] and precinct_cycles[14] with a pulse.

5.2 cs_out
----------

Inputs: clk, reset, cfg_latency, line_pair_start, pair_start_index,
start_abort, start_abort_index, coder words. Outputs: cs_data, cs_valid,
cs_precinct_start (registered ports), start_pulse, start_pair.

6. Memory side and registers
============================

6.1 axi_master
--------------

Ports: the AXI4 ports of the north side, axi_aresetn, clk, reset (core),
cfg_pred_en, cfg_fs_base, cfg_line_width, cfg_frame_height, frame_apply,
event_cut_frame; the prediction stream to tpred (pred_valid, pred_data,
pred_error, pred_ready, pred_free); the reconstruction stream to the coder
(recon_valid, recon_data, recon_error, recon_ready, recon_free, recon_fetch
pulse with recon_fetch_pair[11] from the coder when it takes a precinct's
descriptor, and
the recon_refused pulse back when both fetch slots are taken); the
write-back stream from the coder; error_all pulse; event_axi_error.

6.2 regs
--------

clk_reg side: the south ports, clk_reg, reset_reg. clk_core side: clk,
reset, frame_apply, active configuration outputs (cfg_*), config_loaded,
config_geometry_changed, the table port to rate_select, status event inputs,
the statistics and flags for the core registers.
