.. ===========================================================================
.. signoff-3.rst    Whole sign-off from a clean checkout
.. ===========================================================================

============================================
Run record: route-3 and signoff-3, PASS
============================================

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` was run from a
fresh clone of commit 9b8f833, at the RTL freeze (commit 4dcc609), with an
empty build folder. It built the flow from synthesis to GDS (route-3), ran the
own layout checks and netlist simulations, and then the whole sign-off run in
both modes at SS, TT and FF, in 69 minutes. The sign-off command passed.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      1 of 1 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    5 of 5 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  constrained  19 of 19 items passed
   PASS  macros       23 of 23 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS venc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own steps of ``make signoff`` before the command gave the following.

.. code-block:: text

   signoff-checks: all passed
   make[1]: *** [flow/checks.mk:86: signoff-checks-bad] Error 1
   SCAN FLUSH PASS: 16 chains
   XCHECK PASS: 8 control outputs known from 4 clk_reg edges after reset to 6060.0 ns

The spoiled-copy step stopped on its own fault: it tried to swap a reset
select that the flow keeps as drawn to SLVT (``ODB-0368 Attempt to change
master of dont_touch instance u_core_reset.u_select``). The step was mended in
commit b0023e5, and on the same layout it then showed every check failing, as
it must. Because of that stop, the make target ended with exit 2 and the
offset table was written afterwards from the same database (``make
offset-table``, which the main build gives bit for bit, since the flow is
pinned to 8 threads). The scan flush, the reset check and their spoiled
inputs ran.

The run's main figures are given in the following table.

.. table:: Figures of route-3 and signoff-3

   ==================================  ===============================
   Figure                              Value
   ==================================  ===============================
   Setup slack, func, SS / TT / FF     +46.1 / +178.2 / +232.6 ps
   Hold slack, func and shift, FF      +10.2 ps
   Hold slack, func and shift, SS      +26.5 ps
   clk_core insertion, every sink      337.3 ps (own check, limit 350)
   Skew among unscheduled flops        52.1 ps clk_core, 61.4 ps scan_clk
   Scheduled offsets                   -75.9 to +47.2 ps, 17 groups
   Clock-pin slew, TT                  42.5 ps (limit 60)
   Hold buffers                        4.57% of the cell area
   SLVT share                          5.21% of the instances
   Power, workload, TT                 78.1 mW (macros 60.5 mW)
   Static IR drop                      2.17%, 15.2 mV (limit 2.5%)
   DRC markers, routing markers        0, 0
   Core                                390.96 x 186.30 um, 52.75% used
   Cells at synthesis                  61,511 (24,379 registers)
   Placed cells (fill and taps out)    79,029
   Mutants caught, all and control     27 of 30, 15 of 20
   Coder throughput, workload          2.002 coefficients a cycle
   ==================================  ===============================

What was not judged: the DRC deck ran on 152 of the die's 760 windows, and
68,701 markers of 13 rules that stock blocks also break are not judged. The
macros are black boxes without layout, and their power is that of Liberty
and the configuration. Antenna rules do not exist in the kit.

The testbench steps of commit 1a32d1d came after this run. The sign-off
command's bench, coverage, mutant and gate-level checks were run again on
them (run tb-3 in the run table).
