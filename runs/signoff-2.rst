.. ===========================================================================
.. signoff-2.rst    Whole sign-off run of the full-rate netlist
.. ===========================================================================

==========================================
Run record: route-2 and signoff-2
==========================================

The read-channel and flush fixes (RF-1, RF-2) and the reset-select change
took the netlist to 61,627 cells at synthesis. The flow (route-2, ``make
final`` at THREADS = 8, about three minutes) and the whole sign-off run with
``--record`` (``signoff run signoff/venc.toml -j 6 --record``, 65 minutes)
were made on commit cd7d732. The testbench was that of this commit, before
the size-change steps were added.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    5 of 5 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        6 of 6 items passed
   PASS  bench        17 of 17 items passed
   FAIL  coverage     3 of 4 items passed
           fail pending/*: nothing fails under the pending row venc:coverage: remove the row
   PASS  ir           2 of 2 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_vin_n
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   OPEN  mutants      0 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
           fail control: 65 % (at least 70), 13 of 20 caught
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL venc (not signed off): 26 passed; failed: coverage, electrical; open: mutants;
     not applicable: frozen, antenna, levels, faults, record

The run's main figures are given in the following table.

.. table:: Figures of route-2 and signoff-2

   ==================================  ===============================
   Figure                              Value
   ==================================  ===============================
   Setup slack, func, SS / TT / FF     +38.1 / +163.4 / +226.3 ps
   Hold slack, func and shift, FF      +9.9 ps
   Hold slack, func and shift, SS      +26.2 ps
   clk_core insertion, latest sink     335.7 ps (own check, limit 350)
   Skew among unscheduled flops        54.1 ps clk_core and scan_clk
   Port registers off the mean         19.5 ps (limit 30)
   Clock-pin slew, TT                  41.9 ps (limit 60)
   Hold buffers                        4.9% of the cell area
   SLVT share                          5.9% of the instances
   Power, workload, TT                 78.2 mW (macros 60.5 mW)
   Static IR drop                      2.18%, 15.2 mV (limit 2.5%)
   DRC markers, routing markers        0, 0
   Core                                390.7 x 186.3 um, 52.8% used
   Placed cells (fill and taps out)    79,992
   Coder throughput, workload          2.002 coefficients a cycle
   ==================================  ===============================

Causes and fixes:

* The pending row for coverage was stale: coverage passes (98.9% of lines and
  98.5% of branches). The row was removed (commit 463da28).
* rst_vin_n reached the kept reset select with no port buffer, because the
  select was marked to stay as drawn before the ports were buffered.
  Placement now buffers the ports first (commit 463da28).
* Mutants were one short of each bar on this testbench; the testbench of
  commit 2ba636e catches four more, and the remaining survivors are being
  answered with better tests.

What was not judged: the DRC deck ran on 152 of the die's 760 windows, and
68,193 markers of 14 rules that stock blocks also break are not judged. The
macros are black boxes without layout, and their power is that of Liberty
and the configuration.
