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
* Units with clock gates also take ``scan_enable``, the test enable of the
  gates.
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
flush), column_flush (pulse), event_overflow (pulse in clk_core). The read
side emits one column a cycle whenever a word is present and never waits.

column_flush is raised for one cycle when a clk_vin reset reaches the read
side, after the last column that left the FIFO before the reset. A core reset
does not raise it.

3.3 dwt_vert
------------

Inputs: the vin_fifo read side (column_flush included), cfg_enable,
cfg_line_width[12], cfg_frame_height[12], cfg_line_cycles[16],
cfg_latency[16], config_loaded, frame_blocked and cut_blocked from cs_out.
The outputs are listed in the following table.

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
   abort_next              start_abort of the next cycle
   pairs_done[11]          pairs of the frame emitted whole, the
                           start_abort_index of a cut in this cycle
   pairs_done_next[11]     pairs_done of the next cycle (a frame start's
                           clear left out)
   first_start_taken       a frame starts this cycle
   first_start_pending     line_pair_start of pair 0 comes next cycle
   event_cut_frame         pulse
   event_latency_rejected  pulse
   ======================  =======================================================

A frame start is skipped with event_latency_rejected while cut_blocked is 1,
if it cuts the frame in progress, or while frame_blocked is 1, if it does
not. Neither raises an event for a frame start that is already skipped for a
width change during the flush pass.

A column_flush cuts the frame in progress (event_cut_frame) when it leaves the
four input stages. If it comes after a complete line whose pair is still being
emitted, the cut waits until that pair has left, so the pair is kept. A frame
that is no longer in progress is not cut.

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
pred_data[128], pred_error, pred_ready out), the stream control from
axi_master (pred_flush drops the buffered beats, pred_frame_streamed is
1 when the frame has a prediction stream), reference errors (error_all pulse,
error_band pulse with error_band_index[5], event_wb_dropped pulse).
Outputs, one group a cycle: residual_valid, residual_band[5],
residual_index[9], residual_data[64] (sign-magnitude), residual_first,
residual_last, residual_pair[11], residual_pair_first, residual_pair_last,
residual_abort, residual_mode[24] (held for the precinct from its first
group), residual_zero_start[240] (z[b] in bits 10b+9 to 10b, valid with
residual_last); pred_free (pulse: one prefetch beat freed, for the credit in
axi_master); pred_frame_begin (pulse: first group of a frame, for
axi_master); valid_flags[24]; event_zero_ref.

4.2 rate_cost
-------------

Inputs: the tpred residual stream; band_params_even[192] and
band_params_odd[192] from rate_select (band b: gain bits 8b+3 to 8b, priority
bits 8b+7 to 8b+4); the coder's bitplane-count port. Outputs: the pbuf write
port (buffer_write_valid, buffer_write_address[12] in groups,
buffer_write_data[64], buffer_flush pulse at the last group); costs_valid
(pulse), costs_pair[11], costs[256] (cost[k] in bits 16k+15 to 16k, 0 for
k >= K); the precinct descriptor for the coder (descriptor_valid pulse,
descriptor_pair[11], descriptor_odd, descriptor_first, descriptor_last,
descriptor_base[12] (group address of the first group), descriptor_groups[12],
descriptor_mode[24], descriptor_zero_start[240]).

A precinct is costed with the parameters of its slot, band_params_odd when
descriptor_odd is 1 and band_params_even when it is 0. The slot changes at the
end of every precinct that completes costing, starting with the odd slot after
reset, and an aborted costing keeps it. This is the slot order of rate_select,
because the precincts that complete costing are exactly those whose t0 was not
aborted, in t0 order. descriptor_odd holds until the next descriptor, so it is
also the slot of costs_valid.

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

Inputs: line_pair_start and pair_start_index (copies at t0), start_abort and
start_abort_index from dwt_vert, the costs from rate_cost with costs_odd
(descriptor_odd of rate_cost), start_pulse, start_pair[11], start_slot and
start_taken_back[2] from cs_out, coder_done (pulse), coder_done_pair[11],
coder_bytes[17], event_cut_frame, cfg_profile_shift[4] and cfg_slack_limit[16]
(copied at t0 with the gains), the table port from regs (table_request,
table_write, table_address[7], table_write_data[16], table_done,
table_read_data[16]). Outputs: pair_start_slot (to cs_out), band_params_even,
band_params_odd, choice_valid, choice_pair[11], choice_candidate[4],
slack_value[18].

Each t0 copies the band entries, cfg_profile_shift and cfg_slack_limit into
one of two slots. Slot 0 drives band_params_even and slot 1 band_params_odd.
Successive t0 take the slots in turn across frame starts, starting with slot 1
after reset, and pair_start_slot gives the slot of the t0 in its cycle. A t0
whose precinct is aborted by start_abort in the same cycle copies nothing.
After a cut, the next t0 takes the slot other than that of the last precinct
the cut keeps.

The slot travels with the precinct. cs_out returns it as start_slot with the
precinct's start_pulse, and rate_cost gives it as costs_odd. The search reads
the rate table of the costs_odd slot. The slack update after coder_done uses
the shift and limit read from start_slot at the precinct's start_pulse, and
those of the start before are kept for a precinct whose coding outlasts the
next start.

Every start_pulse is answered by one coder_done, except the starts that a cut
takes back. start_taken_back gives their number, and they are removed from
the count of precincts in the coder. After event_cut_frame the slack is set to
0 at the search of the next precinct 0.

Table macro layout: words 0 to 63 the profile, 64 to 87 the band entries, 96 to
111 the rate table of slot 0 and 112 to 127 that of slot 1.

5. Coding and output
====================

5.1 coder
---------

Inputs: the descriptor from rate_cost (descriptor_odd included), the choice
from rate_select (choice_valid, choice_pair[11], choice_candidate[4]),
start_pulse and start_pair[11] from cs_out, band_params_even/odd, the pbuf
read port, the bitplane-count port, cfg_recon_wait[12], cfg_line_width[12],
cfg_line_cycles[16], cfg_latency[16], cfg_pred_en, cfg_fs_base[17], the
reconstruction beats (recon_valid, recon_data[128], recon_error, recon_ready
out), recon_refused, writeback_reset from axi_master. Outputs: word_valid,
word_data[128], word_first to cs_out; coder_done, coder_done_pair[11],
coder_bytes[17]; coder_pending (a precinct is queued or being coded);
recon_free (pulse per beat slot freed); recon_fetch pulse with
recon_fetch_pair[11] when a precinct that reads the reference is queued; the
write-back stream to axi_master (write_burst pulse with
write_burst_address[32] and write_burst_frame[2], then writeback_valid,
writeback_data[128], writeback_keep (0 on pad beats), writeback_ready in);
writeback_frame[2] and writeback_position[19] to axi_master; frame_coded pulse
(last precinct of a frame coded); events: event_fallback, event_late_recon
with error_band_index[5], event_wb_dropped, event_late_start; statistics:
statistics_pulse with precinct_positions[14] and precinct_cycles[14].

The queue copies band_params_odd for a descriptor with descriptor_odd 1 and
band_params_even otherwise, because rate_select reuses the slot two copies
later, which can fall inside the coding.

A write-back burst is announced with write_burst once its beats are in the
write-back buffer. It is done once its 16th beat has been read from the
buffer, so a burst takes 16 read slots and the next one can be announced while
that beat is still on its way to axi_master.

Frames are numbered modulo 4 at the launch of their first precinct.
write_burst_frame gives the frame of each burst. writeback_frame is the frame
of the latest launch. writeback_position holds a frame number in bits 18:17
and a frame store region in bits 16:0. It points at the oldest precinct whose
bursts are not all announced, or else at the region after the latest launch.
After a core reset it is 0x1FFFF in frame 0.

writeback_reset drops the reconstruction beats, the write-back beats and the
burst records that the coder holds. The precinct being coded gives up the rest
of its write-back without a status bit. That precinct and the precincts queued
at the time take no reconstruction beat, because axi_master has forgotten their
fetches. The write-back starts again with the next precinct launched.

5.2 cs_out
----------

Inputs: clk, reset, scan_enable, cfg_latency[16], cfg_line_cycles[16],
line_pair_start, pair_start_index, pair_start_slot, start_abort,
start_abort_index, abort_next, abort_next_index[11] (pairs_done),
pairs_done_next[11], first_start_taken, first_start_pending, coder_pending,
coder words (word_valid, word_data[128], word_first). Outputs: cs_data[128],
cs_valid, cs_precinct_start (registered ports), start_pulse, start_pair[11],
start_slot, frame_blocked, cut_blocked, start_taken_back[2].

start_pulse comes cfg_latency cycles after line_pair_start, with the
precinct's index on start_pair and its slot (pair_start_slot at its t0) on
start_slot. Two starts can wait. start_abort drops the waiting starts of the
frame in progress from start_abort_index on. Each waiting start records
whether it belongs to the latest frame, whose first t0 clears the mark of
the others. An abort in the cycle of a frame's first t0 concerns that frame
alone: its start is refused and no waiting start is dropped, because the
abort of the frame before always arrives a cycle or more ahead of that t0.

A start can fire before a cut aborts its precinct when a line stalls for
longer than LATENCY. Only the pair at start_abort_index and the next one can
have started, so start_taken_back gives the number of fired starts that the
cut takes back (0, 1 or 2), in the cycle after start_abort.

The held LATENCY and LINE_CYCLES are those of the latest frame whose first
t0 was not refused, unless that frame was cut from pair 0 on. Such a frame
codes nothing, and the values of the frame before it are held again.
frame_blocked and cut_blocked are 1 while cfg_latency or cfg_line_cycles is
lower than the held value and a start waits here or coder_pending is 1. Both
are formed for a decision in the next cycle, on the queue and held values as
they stand after every cut that reaches cs_out up to the cycle after that
decision: a cut made now (abort_next, at abort_next_index) for
frame_blocked, and in addition a cut by the deciding column itself (at
pairs_done_next) for cut_blocked. The waiting starts of the latest frame
from a cut's index on do not count, and a cut from pair 0 on compares with
the values of the frame before. A frame whose first t0 is still on its way
(first_start_taken, first_start_pending) has left nothing to take back, and
a cut made now that meets that t0 is the arriving frame's own.

6. Memory side and registers
============================

6.1 axi_master
--------------

Ports: the AXI4 ports of the north side, axi_aresetn, clk, reset (core),
cfg_enable, cfg_pred_en, cfg_fs_base, cfg_line_width, cfg_frame_height,
frame_apply, event_cut_frame; the prediction stream to tpred (pred_valid,
pred_data, pred_error, pred_ready, pred_free, pred_flush,
pred_frame_streamed, pred_frame_begin in); the reconstruction stream to the
coder (recon_valid, recon_data, recon_error, recon_ready, recon_free,
recon_fetch with recon_fetch_pair[11] in, and the recon_refused pulse back
when both fetch slots are taken); the write-back stream from the coder
(write_burst, write_burst_address, write_burst_frame, writeback_valid,
writeback_data, writeback_keep, writeback_ready) with writeback_frame and
writeback_position; writeback_reset to the coder; error_all;
event_axi_error.

axi_aresetn is registered once. While it is low, writeback_reset and
error_all are 1 and pred_flush drops the prediction stream. The reference
flags are cleared in this way without event_axi_error.

A prediction read of region r waits while the oldest write-back region still
owed is r or an earlier region of the reference frame, or lies in the frame
before it. The regions owed are, in order, the bursts waiting for their
response, the announced bursts and the coder's writeback_position. The
reference frame is writeback_frame when the prediction stream starts.

6.2 regs
--------

clk_reg side: the south ports, clk_reg, reset_reg. clk_core side: clk,
reset, frame_apply, active configuration outputs (cfg_*), config_loaded,
config_geometry_changed, the table port to rate_select, status event inputs,
the statistics and flags for the core registers.
