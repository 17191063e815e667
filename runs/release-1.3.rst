.. ===========================================================================
.. release-1.3.rst    Release run of the encoder block, release 1.3
.. ===========================================================================

=================================================================
Run record: release-1.3, SIGNOFF PASS with --release, make exit 0
=================================================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_JOBS=10 HANDOFF_RUN=release-1.3`` was run
from a fresh clone of commit a30c5ab with an empty build folder, from 00:36
to 02:03 UTC on 2026-12-27 (87 minutes, about 55 of them in the sign-off
command at ten jobs). The sign-off command ran with ``--release``: nothing was
open (signoff/pending was empty), the six planted faults of signoff/venc.toml
were judged, and the record check compared the run's figures with
runs/signoff.csv, which run record-13 wrote from the same layout. The command
gave SIGNOFF PASS, and ``make signoff`` ended with exit 0, every part passing.
The layout is that of route-12 (its final DEF and offset table are byte for
byte the same), in release 1.0's outline and with its pins.

The own steps gave the following lines, among others.

.. code-block:: text

   findings: PASS, 5 shown messages accepted (build/lint/lint.log)
   lint-bad: lint failed on the spoiled rtl/regs.v, as it must
   findings: 851 more SV-265 messages were not shown by the tool and not read
   PASS  view:func_SS  1300 port checks within 1.0 ps of the block (worst 0.5 ps, setup at cs_precinct_start)
   PASS  hold_area                  4.82% (11851 cells, 706.5 um2 of 14663.1 um2 standard cells), limit 10%
   PASS  slvt_share                 7.00% (5712 of 81551 standard cells, taps and fill out), limit 25%
   PASS  start_utilization          53.13% (70273 cells, taps and macros of 2_floorplan.def, 37359.9 of 70323.6 um2)
   PASS  insertion:clk_core:SS:func worst 345.1 ps at u_coder.u_reader.word[0][111]$_DFFE_PP_/CLK of 26572 sinks, limit 350 ps
   PASS  skew:clk_core:SS:func      61.6 ps over 24285 flops, limit 80 ps
   SCAN FLUSH PASS: 16 chains
   XCHECK PASS: 8 control outputs known from 4 clk_reg edges after reset to 6060.0 ns
   formal-queue: 3 of 3 as they must
   12 passed, 0 failed, 78.3 s in all
   slack run: 3200 precincts checked, 5121600 windows checked, worst window margin 16 bytes (from after precinct 89.4 to precinct 92.1)
   slack-run-bad: the window check failed on a precinct counted twice, as it must
   slack-run-budget-bad: the wait-bound check failed on a coder without a wait budget, as it must

2. Sign-off command
===================

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 332 s
   PASS  rtl          7 of 7 items passed, 810 s
           note: not a full proof: 221 of 77125 compare points rest on 20000 random cycles
   PASS  bench        18 of 18 items passed, 1174 s
           note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow
   PASS  clocks       16 of 16 items passed, 1366 s
   PASS  coverage     3 of 3 items passed, 1462 s
   PASS  power        6 of 6 items passed, 1736 s
   PASS  ir           2 of 2 items passed, 2178 s
   PASS  routing      6 of 6 items passed, 2560 s
   PASS  macros       23 of 23 items passed, 2632 s
   PASS  drc          3 of 3 items passed, 3026 s
           note: the deck ran on 149 of the die's 741 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 3134 s
   PASS  mutants      2 of 2 items passed, 3245 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       6 of 6 items passed, 956 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS venc: 31 passed; not applicable: frozen, antenna, levels

Its figures are those of record-13, each within 2%: setup slack at SS in
func +21.2 ps on the core reset's fan-out into the register block (TT
+160.7, FF +219.8), the rate-table loop through its macro +185.6 ps (an
estimate, like every path through an SRAM macro), hold +10.1 ps at FF in
both modes, static IR drop 2.15% (15.1 mV) on VDD and 1.78% on VSS and 78.7
mW on the workload (estimates, on the macros' Liberty power), port-register
skew 24.4 ps, 63,048 cells at synthesis, die 70,324 um2, 726,404 um of wire,
2.002 coefficients a cycle. Coverage is 98.70% of lines and 98.06% of
branches, and the mutants 29 of 30 over all modules and 16 of 20 in control
logic. Survivor 25 of record-13, in cs_out, was caught by segments 12 and 13
of vin_reset_edge. The survivors are 21, 92, 98 and 103, whose conditions
tests/formal proves, and 101, the AXI manager's refused flag, which no run of
release 1.3 reaches. The DRC deck judged 149 of the die's 741 windows; the
others were not judged.
