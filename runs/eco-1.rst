.. ===========================================================================
.. eco-1.rst    Engineering change for RF-7 on release 1.0
.. ===========================================================================

==============================================================
Run record: eco-1, the change for RF-7 on the released layout
==============================================================

1. Cause
========

Finding RF-7 of the review record: a precinct start that follows the last
group of the precinct before by fewer than about 20 cycles overflows the
coder's queue of count writes, after which the count memory is written out
of order until a reset. Only lines closer than LC bring such starts. Release
1.0 (commit bb2bae5) holds the chip's views, so the fix goes in as an
engineering change on its routed database, and make still rebuilds 1.0's
database from the frozen RTL and scripts.

2. Change
=========

eco/rtl.patch changes three files (specification 2.2, 3.2 and 7.1). In
dwt_vert the counter of the flush pass now counts down one line period from
every line start, and a line start while eight or more of its cycles are
left cuts the frame by the existing cut path. A frame start that early
after line H-1 cuts the frame before it and drops its flush pass. The coder
launches a precinct only when coder_counts reports every count word of the
precinct before written. No register is added.

``make eco-final`` rebuilt release 1.0's database (unchanged, the stamps
held), synthesised the patched RTL (61,897 cells, which differs from the
release's netlist throughout, as any new synthesis does), swapped its scan
flops and stitched them in the released order (eco/scan_netlist.tcl), gave
each inferred clock gate the released name of the gate that clocks the same
registers (1,612 of 2,246 were numbered differently) and copied the five
delay cells of the scan clock (eco/match_netlist.py). The layout tool then
took the routed database over to that netlist with every start cell locked
(eco/eco.tcl):

.. code-block:: text

   [INFO ECO-0020] Of 107562 inputs of registers, blocks and output ports 23 get another signal.
   eco: 25 cells added, 7 removed, 0 resized, 0 moved, 83 nets with other pins
   eco: placed and routed: overflow 0.0 edges 0 violations 0 setup -37.9 hold 10.0
   [INFO RCX-0910] Routed: setup slack -57.871, total -229.287, hold slack 10.071
   [INFO RCX-0911] Round 1 kept: setup slack 16.060, total 0.000, hold slack 10.071

The slacks of these lines are the layout tool's, on its own extraction
with the rules of the kit (the first line on its estimate). The change list
(build/eco/flow/eco_changes.txt) names each added cell with
its place, each removed cell and each net with other pins. The repair sized
and swapped the threshold of new cells only, and fill came back in the
final stage.

3. Tries
========

The first try, with an earlier form of the patch, is kept here because it
set the method.

* Given the patched netlist as synthesised, the layout tool moved 9,392
  clock pins to the nets of other clock gates, because synthesis numbers the
  gates that it infers and the patch shifted the numbers, and it took out the
  scan clock's delay cells. Renaming the gates by the registers they clock
  and copying the delay cells left 23 changed inputs and no clock pin moved.
* That patch added 50 cells and removed 32, and the new line-start check lay
  on a path 81.5 ps late at SS (flush_wait through the 13-input compare into
  the cut and the pair counter). One repair round of threshold swaps closed
  it (+8.2 ps), but also split 22 release tie cells that drive many macro
  pins, which the change does not touch; the tie cells are now held
  dont_touch during the repair.
* The change review (review record, section 5) found the frame-start compare
  one cycle too strict. The fixed patch, which compares one higher a cycle
  ahead, also came out smaller after synthesis: 25 cells added and 7
  removed, and 57.9 ps late on extracted wires before repair.

4. Sign-off checks
==================

The sign-off command ran on signoff/venc_eco.toml with ``--only
logic,timing,layout,goals --record`` (00:08 to 01:05 UTC, 57 minutes at six
jobs). Every check passed but one item of goals, the throughput figure,
which needs the testbench and was not run. The frozen check passed its six
items (7 removed cells allowed by the table). The figures against release
1.0 (run release-1.0) are in the following table.

.. table:: Figures before and after the change

   ==============================  ===========  ===========
   Figure                          release-1.0  eco-1
   ==============================  ===========  ===========
   Setup slack SS func (ps)        +48.5        +28.7
   Setup slack TT, FF (ps)         +161.3,      +160.5,
                                   +220.1       +219.2
   Hold slack FF (ps)              +9.7         +9.7
   Cells added, removed, moved     --           25, 7, 0
   Nets routed again               --           87
   Placed cells                    79,338       79,356
   Wire length (um)                731,702      732,533
   Power, workload TT (mW)         79.0         79.0
   IR drop (mV, %)                 15.0, 2.14   15.0, 2.14
   Clock skew, port skew (ps)      56.5, 17.4   56.3, 17.4
   Clock slew (ps)                 41.2         41.2
   ==============================  ===========  ===========

Not run in eco-1: the testbench, coverage, mutants, gate-level runs, DRC,
LVS, the planted faults and the rebuilt views; they belong to the release
run of 1.1. In the first build of the patched testbench, the geometry and
overflow runs failed: they start a frame right after the active words of
the previous frame's last line, which is closer than LC and is now cut as
the rule says. The 1.1 testbench keeps the line period there, and early
frame starts are the subject of the run early_lines.
