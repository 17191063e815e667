.. ===========================================================================
.. route-1.rst    First passes of the flow to GDS
.. ===========================================================================

==================================
Run record: route-1, flow to GDS
==================================

The trial netlist (CANDIDATES = 8, 51,354 cells at synthesis) was taken
through clock trees, routing, repair on extracted wires, fill and the GDS
merge with ``make final`` at THREADS = 8. The whole flow takes about two
minutes. The passes below were made on commits c432e07 to 282e06e, each from
the placed database of the same netlist.

Clock trees
===========

The tree builder put the 13 macro clock pins on a tree of their own, 200 ps
ahead of the registers (188 ps against 404 ps, first try). The macros are now
taken off the clock before the tree and hung afterwards on taps of the tree,
each behind a leaf buffer of its own; the rate-table loop and the three
bank-select gates get their own leaf nets too. A tap is chosen among the
nearest tree net and the nets above it by timing each candidate, since the
estimate of wire and buffer missed by up to 90 ps. With SLVT tree buffers the
clk_core latency came down from 390 ps to about 310 ps.

Three faults were found by the checks that followed:

* The tree builder had copied the clk_reg root mux 13 times, and the scan
  clock reached the three trees up to 400 ps apart in the shift mode
  (scan_clk skew 416.5 ps against 80 ps, own check). The root muxes are now
  kept whole, and delay cells ahead of the earlier trees' muxes bring all
  three trees within 15 ps under scan_clk (skew 48.9 to 52 ps).
* Equivalence of the final netlist failed on 19 registers of the rate-table
  loop (``19 of 17992 registers' next states differ``): their clock pins had
  been moved off a clock gate inferred by synthesis. A register behind a gate
  now brings the gate's pin into its group, and equivalence passes.
* 33 router markers at M5 straps on the die edge, beside north and south
  pins. Pins are now placed after the power grid, and routing is clean.

Repair
======

Hold at FF missed by 21 ps at the write-back macro's data inputs on
extracted wires, where the flow's estimate had shown +10 ps. A repair round
on extracted wires (read back for both corners) follows routing in each mode.
The shift-mode round was added after the sign-off run (signoff-1) found hold
misses of 23 ps at scan_in and between the trees under scan_clk.

.. table:: First and last pass on the trial netlist

   ==============================  ===================  ===================
   Figure                          First pass (c432e07)  Last pass (282e06e)
   ==============================  ===================  ===================
   Setup WNS, SS, extracted         +77.2 ps             +46.3 ps
   Hold WNS, FF, extracted          -20.9 ps             +11.5 ps
   Router markers                   0 (33 before the     0
                                    pin fix)
   clk_core insertion, latest       --                   332 ps
   scan_clk skew, shift             416.5 ps             51.9 ps
   Hold buffers, share of area      --                   2.6%
   Macro offsets                    -67 to +17 ps        -47 to -103 ps
   ==============================  ===================  ===================

The own checks (``make signoff-checks``) pass on the last pass, with clock-pin
slew not applicable because the constraints set no clock-path limit.
