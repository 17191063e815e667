.. ===========================================================================
.. signoff-excerpts.rst    Excerpts of the sign-off command's reports
.. ===========================================================================

================================
Sign-off report excerpts
================================

Early check of the constraints and taps on the placed DEF of place-1, run
from a clean checkout of commit 85107df (signoff run --early):

.. code-block:: text

   PASS  placement    2 of 2 items passed, 7 s
           note: only taps were judged, by the rows and by the 56521 of 56521 cells that lie on one
   PASS  exceptions   3 of 3 items passed, 206 s
   PASS  sdc          23 of 23 items passed, 206 s
   PASS  constrained  19 of 19 items passed, 206 s
           note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_reg_n, rst_vin_n
   figures: timed_endpoints=79289 exceptions=24 excepted_endpoints=14816 max_delays_ns=17.623
   SIGNOFF PARTIAL venc (not signed off): 4 passed; not applicable: lock; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, rebuilt, levels, goals, faults, record

Source checks and the testbench (signoff run --only lock,design,bench) in the
project's working folder, on the testbench of commit 02055d0:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 13 s
   OPEN  bench        16 of 17 items passed, 254 s
           fail run/test=full_rate: BENCH FAIL: 1 errors in run full_rate, after: case full_rate: 3840 x 8, 2 frames, 8 precincts expected; see /var/cach
   figures: bench_traffic_start_ns=8848 bench_traffic_end_ns=63888 bench_coefficients_per_cycle=2.002
   SIGNOFF PARTIAL venc (not signed off): 2 passed; open: bench; not run: coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, pla
