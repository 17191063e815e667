.. ===========================================================================
.. release-1.2.rst    Release run of the encoder block, release 1.2
.. ===========================================================================

=================================================================
Run record: release-1.2, SIGNOFF PASS with --release, make exit 0
=================================================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_JOBS=10 HANDOFF_RUN=release-1.2`` was run
from a fresh clone of commit 44075df with an empty build folder, from 20:01
to 21:07 UTC on 2026-12-26 (66 minutes, 53 of them in the sign-off command
at ten jobs). The sign-off command ran with ``--release``: nothing was open
(signoff/pending was empty), the six planted faults of signoff/venc.toml
were judged, and the record check compared the run's figures with
runs/signoff.csv, which run record-11 wrote from the same layout. The
command gave SIGNOFF PASS, and ``make signoff`` ended with exit 0, every
part passing. The layout is that of route-10, in release 1.0's outline and
with its pins.

The own steps gave the following lines, among others.

.. code-block:: text

   findings: PASS, 5 shown messages accepted (build/lint/lint.log)
   lint-bad: lint failed on the spoiled rtl/regs.v, as it must
   findings: 850 more SV-265 messages were not shown by the tool and not read
   PASS  view:func_SS  1300 port checks within 1.0 ps of the block (worst 0.4 ps, setup at cs_data[9])
   PASS  hold_area                  4.42% (10980 cells, 648.0 um2 of 14677.3 um2 standard cells), limit 10%
   PASS  slvt_share                 6.70% (5439 of 81222 standard cells, taps and fill out), limit 25%
   PASS  start_utilization          53.07% (69834 cells, taps and macros of 2_floorplan.def, 37320.9 of 70323.6 um2)
   PASS  insertion:clk_core:SS:func worst 335.7 ps of 26538 sinks, limit 350 ps
   PASS  skew:clk_core:SS:func      53.7 ps over 24254 flops, limit 80 ps
   SCAN FLUSH PASS: 16 chains
   XCHECK PASS: 8 control outputs known from 4 clk_reg edges after reset to 6060.0 ns
   formal-queue: 3 of 3 as they must
   12 passed, 0 failed, 53.5 s in all
   slack-run-bad: the window check failed on a precinct counted twice, as it must
   slack-run-budget-bad: the wait-bound check failed on a coder without a wait budget, as it must

2. Sign-off command
===================

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 332 s
           note: paths that touch fakeram7_128x64, fakeram7_256x256, fakeram_256x128 and 2 more are estimates: the timing views are typical only
   PASS  rtl          7 of 7 items passed, 560 s
           note: not a full proof: 217 of 77032 compare points rest on 20000 random cycles
   PASS  coverage     3 of 3 items passed, 597 s
   PASS  bench        18 of 18 items passed, 967 s
   PASS  clocks       16 of 16 items passed, 1021 s
   PASS  power        6 of 6 items passed, 1360 s
   PASS  routing      6 of 6 items passed, 1624 s
   PASS  ir           2 of 2 items passed, 1909 s
   PASS  gatesim      24 of 24 items passed, 2126 s
   PASS  drc          3 of 3 items passed, 2163 s
           note: the deck ran on 149 of the die's 741 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2299 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       6 of 6 items passed, 665 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS venc: 31 passed; not applicable: frozen, antenna, levels

Its figures are those of record-11, each within 2%: setup slack at SS in
func +60.8 ps on a path in the horizontal transform (TT +173.9, FF +228.9),
the rate-table loop through its macro +155.7 ps (an estimate, like every
path through an SRAM macro), hold +10.4 ps at FF in both modes, static IR
drop 2.16% (15.1 mV) and 79.1 mW on the workload (estimates, on the macros'
Liberty power), 62,609 cells at synthesis, die 70,324 um2, 754,752 um of
wire, 2.002 coefficients a cycle. The survivors of the mutant check are 21,
93, 100 and 105, whose conditions tests/formal proves, and 103, the AXI
manager's refused flag, which no run of release 1.2 reaches. The DRC deck
judged 149 of the die's 741 windows; the others were not judged.
