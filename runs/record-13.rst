.. ===========================================================================
.. record-13.rst    Layout and sign-off runs of release 1.3
.. ===========================================================================

==============================================================
Run record: route-11, own-11, record-12, route-12, own-12 and
record-13
==============================================================

1. Cause
========

Simulation of release 1.2 at its ports found that a clk_vin reset a few
clk_core cycles after the word that starts frame f+1 loses frame f's last
precinct (design review record, section 7, RF-15). The cut of f+1 reaches
cs_out in the same cycle as its first t0, while cs_out's frame parity still
named frame f, so the abort dropped f's queued last start. That precinct was
then coded thousands of cycles late at the coarsest candidate, frame f+2 sent
nothing, and a write burst was issued while the reconstruction read of its
address was owed.

Commit d50f9f5 matches an abort that comes with a frame's first t0 to that
frame alone, and marks each queued start and the last fired start by whether
it belongs to the latest frame, in place of the parity, which had also turned
on a refused start. The new run vin_reset_edge (testbench description, section
3.10) failed on release 1.2 as reported. Its LATENCY step then showed a second
fault of the same cause: a frame cut at its first word a few cycles after its
start was accepted still counted as the last encoded frame, so the next frame,
back at the old LATENCY, was skipped with LATENCY_REJECTED while the frame
before had a precinct waiting. Commit 0985aa4 restores the values of the frame
before on a cut from pair 0.

.. table:: vin_reset_edge on each RTL

   ===============================  =====================================
   RTL                              Segments that fail (of 11)
   ===============================  =====================================
   release 1.2                      1, 2, 5, 6, 9, 10, 11
   d50f9f5 (abort matched alone)    10, 11 (LATENCY_REJECTED)
   0985aa4 (release 1.3)            none
   ===============================  =====================================

2. Layout of d50f9f5 (route-11, own-11, record-12)
==================================================

``make final`` (THREADS=8) laid out commit d50f9f5 in 2 minutes 16 seconds
inside release 1.0's outline and pins: 62,676 cells at synthesis, a design
area of 38,583 um2 in the flow's report, setup +23.9 ps and hold +11.1 ps by
the flow's own timing, no router marker. The own checks (own-11) passed but
for the offset table, which stopped:

.. code-block:: text

   offset_table: no gain on either side from the offsets of bank_select_pair_high_gate; take them out of the schedule

The insertion limit left late offsets of up to 6.3 ps in that layout, so the
bank select's three gates, the rate-table loop and the rate-table macro were
scheduled 6.3 ps late, but every one came out 2 to 17 ps early, which costs
setup and buys under 1 ps of hold. Commit dbfbea9 hangs a group that no tap
brings to its side of the nominal arrival back at the nominal arrival and
leaves it out of the schedule. On d50f9f5's placement the clock tree stage
then gave:

.. code-block:: text

   schedule: rate_table_loop                    wanted    6.3 reached   -2.1, left at the nominal arrival
   schedule: bank_select_pair_high_gate         wanted    6.3 reached  -11.0, left at the nominal arrival

Run record-12 (the sign-off command with --record on route-11) was stopped
after 15 minutes, when the second fault made a new layout necessary. Its
checks up to then (lock to RTL comparison, bench and coverage) had passed.

3. Layout of release 1.3 (route-12, own-12)
===========================================

``make final`` laid out commit 0985aa4 with the clock tree rule of dbfbea9
in 2 minutes 29 seconds: 63,061 cells at synthesis, setup +15.4 ps and hold
+10.5 ps by the flow's own timing, no router marker. The insertion limit left
no late offset (late offsets up to -8.3 ps), so the schedule holds the twelve
early macro groups alone (runs/offsets.rst). The own checks (own-12) gave,
among others:

.. code-block:: text

   PASS  hold_area                  4.82% (11851 cells, 706.5 um2 of 14663.1 um2 standard cells), limit 10%; 1013 other new buffers, 208.3 um2
   PASS  slvt_share                 7.00% (5712 of 81551 standard cells, taps and fill out), limit 25%
   PASS  start_utilization          53.13% (70273 cells, taps and macros of 2_floorplan.def, 37359.9 of 70323.6 um2), target 53.0% within 0.3
   PASS  insertion:clk_core:SS:func worst 345.1 ps at u_coder.u_reader.word[0][111]$_DFFE_PP_/CLK of 26572 sinks, limit 350 ps
   PASS  skew:clk_core:SS:func      61.6 ps over 24285 flops, limit 80 ps
   PASS  ports:axi:SS:func          353 registers, worst 24.2 ps off the mean at u_axi_master.axi_wdata[14]$_DFFE_PP_/CLK; mean clk_core 287.0 ps; limit 25 ps
   PASS  view:func_SS  1300 port checks within 1.0 ps of the block (worst 0.5 ps, setup at cs_precinct_start)
   XCHECK PASS: 8 control outputs known from 4 clk_reg edges after reset to 6060.0 ns
   formal: 4 passed, 0 failed
   eqcheck verdict: EQUIVALENT (make equiv)

The STIL check failed at first: repair had driven scan_en to 31 flops of
chain 6 through a CKINVDCx20_ASAP7_75t_R, which the chain trace did not take
for an inverter.

.. code-block:: text

   Error: scan_trace.tcl, 165 scan_trace: chain 6 has scan enables {scan_en 0} {none 0}

Commit 640031f counts the kit's clock inverters as repeaters there, and
``make stil-check`` then passed on 16 chains and 24,660 cells, with
stil-check-bad still failing on its swapped cells. Every other spoiled input
failed as it must. The port registers of the AXI interface lie 24.2 ps off
the clock's mean at SS, within the 25 ps of the specification by 0.8 ps.

4. Sign-off command (record-13)
===============================

The first start of record-13 stopped at its rebuilt check, because
runs/offsets.rst still held route-10's table; commit 2891cca brings the table
of the new layout. The command with --record at eight jobs, on route-12, took
62 minutes:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 910 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  rtl          7 of 7 items passed, 1168 s
           note: not a full proof: 221 of 77125 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 2921 s
   PASS  gatesim      24 of 24 items passed, 3343 s
   PASS  drc          3 of 3 items passed, 3443 s
           note: the deck ran on 149 of the die's 741 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3688 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS venc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures, against record-11 on release 1.2's layout:

.. table:: Figures of record-11 and record-13

   ============================  ==============  ==============
   Figure                        record-11       record-13
   ============================  ==============  ==============
   Setup slack, SS, func         +60.8 ps        +21.2 ps
   Hold slack, FF                +10.4 ps        +10.1 ps
   Cells at synthesis            62,609          63,048
   Standard-cell area            14,677.3 um2    14,663.1 um2
   Wire                          754,752 um      726,400 um
   Power on the workload (est.)  79.1 mW         78.7 mW
   Throughput                    2.002           2.002
   ============================  ==============  ==============

The worst setup paths now run from the core reset's last synchroniser stage
to the register block's pending band modes, a fan-out of the synchronous
reset. The rate-table loop has +130.7 ps between registers and +185.6 ps
through its macro (an estimate).

The mutant check passed with survivors 21, 25, 92, 98, 101 and 103. Survivors
21, 92, 98 and 103 are the mutants whose conditions tests/formal proves (21,
93, 100 and 105 in release 1.2's numbering), and 101 is the AXI manager's
refused flag (103 before), which no run reaches. Survivor 25 is new: it inverts the latest-frame
mark of a start fired from queue entry 0 as it is held for a take-back
(rtl/cs_out.v), and no run of the list distinguished it.
