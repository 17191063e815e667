.. ===========================================================================
.. release-1.4.rst    Release run of the encoder block, release 1.4
.. ===========================================================================

=================================================================
Run record: release-1.4, SIGNOFF PASS with --release, make exit 0
=================================================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_JOBS=10 HANDOFF_RUN=release-1.4`` was run
from a fresh clone of commit 1002560 with an empty build folder, from 04:45
to 06:28 UTC on 2026-12-27 (103 minutes, about 85 of them in the sign-off
command at ten jobs). The sign-off command ran with ``--release``: nothing was
open (signoff/pending was empty), the six planted faults of signoff/venc.toml
were judged, and the record check compared the run's figures with
runs/signoff.csv, which run record-15 wrote from the same layout. The command
gave SIGNOFF PASS, and ``make signoff`` ended with exit 0, every part passing.
The layout is that of route-14 (its final DEF and database are byte for byte
the same), in release 1.0's outline and with its pins.

The own steps gave the following lines, among others.

.. code-block:: text

   findings: PASS, 5 shown messages accepted (build/lint/lint.log)
   lint-bad: lint failed on the spoiled rtl/regs.v, as it must
   findings: 852 more SV-265 messages were not shown by the tool and not read
   PASS  view:func_SS  1300 port checks within 1.0 ps of the block (worst 0.4 ps, setup at cs_precinct_start)
   PASS  hold_area                  4.95% (12136 cells, 725.8 um2 of 14668.9 um2 standard cells), limit 10%
   PASS  slvt_share                 6.98% (5701 of 81701 standard cells, taps and fill out), limit 25%
   PASS  start_utilization          53.13% (70155 cells, taps and macros of 2_floorplan.def, 37359.6 of 70323.6 um2)
   PASS  insertion:clk_core:SS:func worst 325.6 ps at u_coder.u_reader.word[1][104]$_DFFE_PP_/CLK of 26573 sinks, limit 350 ps
   PASS  skew:clk_core:SS:func      54.1 ps over 24286 flops, limit 80 ps
   PASS  ports:axi:SS:func          353 registers, worst -8.7 ps off the mean at u_axi_master.rid_port[0]$_DFF_P_/CLK; limit 25 ps
   SCAN FLUSH PASS: 16 chains
   XCHECK PASS: 8 control outputs known from 4 clk_reg edges after reset to 6060.0 ns
   formal: 4 passed, 0 failed
   formal-queue: 3 of 3 as they must
   12 passed, 0 failed, 84.1 s in all
   slack run: 3200 precincts checked, 5121600 windows checked, worst window margin 16 bytes (from after precinct 89.4 to precinct 92.1)
   slack-run-bad: the window check failed on a precinct counted twice, as it must
   slack-run-budget-bad: the wait-bound check failed on a coder without a wait budget, as it must

2. Sign-off command
===================

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 513 s
   PASS  coverage     3 of 3 items passed, 802 s
   PASS  bench        18 of 18 items passed, 828 s
           note: the runs took 65 s in all; over 40 s makes gatesim and mutants slow
   PASS  rtl          7 of 7 items passed, 862 s
           note: not a full proof: 219 of 77128 compare points rest on 20000 random cycles
   PASS  power        6 of 6 items passed, 1763 s
   PASS  clocks       16 of 16 items passed, 1790 s
   PASS  macros       23 of 23 items passed, 2122 s
   PASS  ir           2 of 2 items passed, 2801 s
   PASS  routing      6 of 6 items passed, 3173 s
   PASS  drc          3 of 3 items passed, 3390 s
           note: the deck ran on 149 of the die's 741 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 3505 s
   PASS  mutants      2 of 2 items passed, 3678 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       6 of 6 items passed, 1429 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS venc: 31 passed; not applicable: frozen, antenna, levels

Its figures are those of record-15, each within 2%: setup slack at SS in
func +49.0 ps from the active LATENCY register into the coder's precinct
queue (TT +171.6, FF +227.9), hold +9.8 ps at FF in both modes (+25.1 ps in
shift at SS, where record-14 had failed), static IR drop 2.15% (15.1 mV) on
VDD and 1.80% on VSS and 79.0 mW on the workload (estimates, on the macros'
Liberty power), port-register skew 19.5 ps, 62,930 cells at synthesis, die
70,324 um2, 711,329 um of wire, 2.002 coefficients a cycle. Coverage is
98.70% of lines and 98.09% of branches, and the mutants 29 of 30 over all
modules and 16 of 20 in control logic, with the survivors of record-15: 22,
92, 98 and 104, whose conditions tests/formal proves, and 102, the AXI
manager's refused flag, which no run of release 1.4 reaches. The DRC deck
judged 149 of the die's 741 windows; the others were not judged.

The list took 65 s in the sign-off command's bench here and 55 s in
record-15, over the 40 s that the command asks (listed open in the README).
