.. ===========================================================================
.. record-14.rst    Layout and sign-off runs of release 1.4
.. ===========================================================================

========================================================================
Run record: route-13, own-13, record-14, route-14, own-14 and record-15
========================================================================

1. Cause
========

Simulation of release 1.3 at its ports found that a frame start which cuts
the frame in progress before that frame's first precinct has left the
vertical level is judged against the cut frame (design review record,
section 8, RF-18). In the first failing case (W 192, H 14, LC 583) frame f+1
runs at LATENCY 2,076, sends line 0 alone and is cut by the start of frame
f+2, LC + 1 cycles later and back at frame f's 1,974. Frame f+2 was skipped
with LATENCY_REJECTED while frame f's last precinct waited for its start
time, although f+1 codes nothing and f is the last encoded frame.

dwt_vert decides a frame start at stage 4 from frame_blocked, which cs_out
registers a cycle earlier. The cut that the same column makes reaches cs_out
as start_abort a cycle after the decision, and only then drops the cut
frame's queued pair-0 start and restores the values of the frame before. A
cut of the last pair through the flush pass comes from stage 3, one cycle
ahead, and is missed in the same way, as is a cut after pair k whose later
starts still wait, and a cut by the column before the frame start.

Commit 6495185 forms frame_blocked and a second flag, cut_blocked, on the
queue and held values as they will stand in the next cycle, after the abort
made now and, for cut_blocked, after the cut by the deciding column itself
(at pairs_done_next). The waiting starts of the latest frame from a cut's
index on no longer count, and a cut from pair 0 on compares with the values
of the frame before. A frame whose first t0 is still on its way has left
nothing to take back. dwt_vert takes cut_blocked while a frame is in
progress. The run cut_lowering (testbench description, section 3.11) checks
ten steps.

.. table:: cut_lowering on each RTL (simulator, +keep_going)

   ======================  ==========================================  ===========
   Step                    Release 1.3                                 6495185
   ======================  ==========================================  ===========
   (a) and four variants   fails: next frame skipped, STATUS 0x06      passes
   (b)                     fails: next frame skipped, STATUS 0x06      passes
   last pair               fails: next frame skipped                   passes
   pair 1 aborted          fails: next frame skipped                   passes
   precinct 0 kept         passes (skipped, as it must be)             passes
   after the start time    passes when run alone after a core reset    passes
   ======================  ==========================================  ===========

.. code-block:: text

   ERROR at 18797.7 ns: step (a): STATUS 00000110 in frame 2, expected CUT_FRAME without LATENCY_REJECTED and no other bit but ZERO_REF
   ERROR at 18957.7 ns: step (a): precinct 0 of frame 2 has not come by its line 4, so the frame was not encoded
   ERROR at 107877.7 ns: step (b): STATUS 00000110 in frame 2, expected CUT_FRAME without LATENCY_REJECTED and no other bit but ZERO_REF
   ERROR at 174687.7 ns: step last pair: STATUS 00000110 in frame 5, expected CUT_FRAME without LATENCY_REJECTED and no other bit but ZERO_REF

The run is joined to early_lines in the list of design.json (154.4 us
simulated together). vin_reset_edge, vin_reset_cut, rate_lowered and
odd_pairs pass on the new RTL, and ``make bench`` passed its twelve entries
before the join (67.8 s with both monitors).

2. Layout of 6495185 (route-13, own-13)
=======================================

``make final`` (THREADS=8) laid out commit 6495185 in about 3 minutes, with
the flow's own timing at setup +44.7 ps and hold +10.1 ps and no router
marker. The own checks passed (own-13), equivalence included: insertion
325.6 ps, clk_core skew 54.1 ps, port registers within 17.0 ps of their
clock's mean (the AXI interface within 8.7 ps, against 24.2 ps in release
1.3), twelve macro groups scheduled from -95.4 to -55.4 ps.

3. Sign-off command on route-13 (record-14, stopped)
====================================================

The command with --record failed its slack check on one endpoint, and the
run was stopped after it, at 7 minutes:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 438 s
           fail hold/shift/SS: -0.005755 ns (at least 0), scan_in[4] to u_regs.word_port[8]$_DFF_P_/SI; 1 of 53638 endpoints miss, by 0.005755 ns in all

The flow's own timing gave the same path +9.3 ps. The scan ports' min delay
is set against a reference register at the mean scan_clk arrival, which each
tool picks on its own extraction: u_dwt_horz.u_sequence.index[6] at 376.6 ps
in the sign-off, u_pbuf.read_data[122] at 381.8 ps in the flow. The capture
flop, in the clk_reg tree behind its matched delay cells, also came 6 ps
later in the sign-off's extraction. The flow's hold margin of 8 ps did not
cover both. Commit 8d9917e repairs the scan ports in the shift ECO against a
min delay 20 ps below the constraint's, which the 10 ns scan period pays for.

4. Layout of 8d9917e (route-14, own-14)
=======================================

Only the two ECO stages and the final stage ran again. 5_eco came out as
before, and 5_eco_shift put in 1,159 hold buffers instead of 1,124. The flow
then gives scan_in[4] to u_regs.word_port[8] +117.4 ps, and setup +44.7 ps and
hold +10.1 ps as before. The offset table moved by at most 0.1 ps
(commit b9d6ffa). The own checks (own-14) gave, among others:

.. code-block:: text

   PASS  hold_area                  4.95% (12136 cells, 725.8 um2 of 14668.9 um2 standard cells), limit 10%; 1190 other new buffers, 229.5 um2
   PASS  slvt_share                 6.98% (5701 of 81701 standard cells, taps and fill out), limit 25%
   PASS  start_utilization          53.13% (70155 cells, taps and macros of 2_floorplan.def, 37359.6 of 70323.6 um2), target 53.0% within 0.3
   PASS  insertion:clk_core:SS:func worst 325.6 ps at u_coder.u_reader.word[1][104]$_DFFE_PP_/CLK of 26573 sinks, limit 350 ps
   PASS  skew:clk_core:SS:func      54.1 ps over 24286 flops, limit 80 ps
   PASS  ports:cs:SS:func           130 registers, worst 17.0 ps off the mean at u_cs_out.cs_data[116]$_DFF_P_/CLK; mean clk_core 280.3 ps; limit 25 ps
   PASS  ports:axi:SS:func          353 registers, worst -8.7 ps off the mean at u_axi_master.rid_port[0]$_DFF_P_/CLK; mean clk_core 280.3 ps; limit 25 ps
   PASS  view:func_SS  1300 port checks within 1.0 ps of the block (worst 0.4 ps, setup at cs_precinct_start)
   SCAN FLUSH PASS: 16 chains
   XCHECK PASS: 8 control outputs known from 4 clk_reg edges after reset to 6060.0 ns

``make equiv`` found the placed netlist equivalent to the RTL. Every spoiled
input failed as it must (views, abstract, abstract route, STIL, placement,
own target checks, offset table, scan and four-state runs).

5. Sign-off command on route-14 (record-15)
===========================================

The command with --record at ten jobs, on route-14, took 62 minutes and gave
SIGNOFF PASS:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 577 s
   PASS  rtl          7 of 7 items passed, 775 s
           note: not a full proof: 219 of 77128 compare points rest on 20000 random cycles
   PASS  bench        18 of 18 items passed, 998 s
           note: the runs took 55 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 1515 s
   PASS  ir           2 of 2 items passed, 1885 s
   PASS  drc          3 of 3 items passed, 3001 s
           note: the deck ran on 149 of the die's 741 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3355 s
   PASS  gatesim      24 of 24 items passed, 3446 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS venc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The following table compares it with record-13, the run of release 1.3's
layout.

.. table:: record-13 and record-15

   ============================  ==============  ==============
   Figure                        record-13       record-15
   ============================  ==============  ==============
   Setup slack, SS, func         +21.2 ps        +49.0 ps
   Hold slack, FF                +10.1 ps        +9.8 ps
   Cells at synthesis            63,048          62,930
   Standard-cell area            14,663.1 um2    14,668.9 um2
   Wire                          726,404 um      711,329 um
   Power on the workload (est.)  78.7 mW         79.0 mW
   IR drop, VDD and VSS (est.)   2.15%, 1.78%    2.15%, 1.80%
   Port skew                     24.4 ps         19.5 ps
   Coverage, lines and branches  98.70%, 98.06%  98.70%, 98.09%
   Mutants, all and control      29/30, 16/20    29/30, 16/20
   Throughput                    2.002           2.002
   ============================  ==============  ==============

The worst setup path now runs from the active LATENCY register in the
register block into the coder's precinct queue (+49.0 ps); the core reset's
fan-out, release 1.3's worst path, is no longer among the five worst. The
rate-table loop has +115.4 ps between registers and +180.4 ps through its
macro (an estimate). The worst hold paths are scan paths between AXI port
registers at FF (+9.8 ps in both modes).

The mutant check passed with survivors 22, 92, 98, 102 and 104. Survivors
22, 92, 98 and 104 are the mutants whose conditions tests/formal proves (21,
92, 98 and 103 in release 1.3's numbering), and 102 is the AXI manager's
refused flag (101 before), which no run reaches. None of the survivors lies
in the new logic of cs_out and dwt_vert. Every run of the list passed in the netlist
simulations of the synthesised and the final netlist.

6. Not checked
==============

The cut_lowering steps are fixed placements at this testbench's clock
phase, and the case of a frame start one or two cycles after a cut by the
column before it rests on reasoning (review record, section 8). The release
run of these commits is recorded apart (release-1.4.rst).
