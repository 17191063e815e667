.. ===========================================================================
.. release-1.1.rst    Release run of the change for RF-7
.. ===========================================================================

===================================================================
Run record: release-1.1, the release run of the change (not ended)
===================================================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_JOBS=10 HANDOFF_RUN=release-1.1`` was run
from a fresh clone of commit c908c84 with an empty build folder and an empty
HOME, from 02:12 UTC on 2026-12-26. ``make signoff`` now signs off release
1.1: it rebuilds release 1.0's database, applies the change (eco/), builds
the views and the hand-off package from the change's database, runs every
own check on it, and runs the sign-off command with ``--release`` on
signoff/venc_eco.toml. A first start at commit fd99679 was stopped after 20
minutes, when the run refusal was seen to fail on the changed RTL in the
simulator (it needs lines closer than LC, which the change cuts); commit
c908c84 leaves it out of the change's testbench.

Every own step passed, in 60 minutes. The sign-off command started at 03:12
and had not ended when the work had to land, so the run did not reach its
verdict and release 1.1 is not signed off. Section 2 gives what the command
had judged by then.

The rebuilt release database is byte for byte release 1.0's (the same
checksum of 6_final.odb as run release-1.0), and the change's database is
byte for byte that of run eco-1. The own steps gave the following lines.

.. code-block:: text

   findings: PASS, 5 shown messages accepted (build/lint/lint.log)
   lint-bad: lint failed on the spoiled rtl/regs.v, as it must
   findings: PASS, 25 shown messages accepted (build/eco/flow/logs/1_synth.log)
   eco: the new netlist changed 83 nets
   eco: 25 cells added, 7 removed, 0 resized, 0 moved, 83 nets with other pins
   PASS  view:func_SS  1300 port checks within 1.0 ps of the block (worst 0.5 ps, setup at reg_rdata[21])
   PASS  view:shift_FF  64 port checks within 1.0 ps of the block (worst 0.4 ps, setup at scan_out[7])
   views-check-bad: the FF view failed against the SS block, as it must
   PASS  abstract:pins  722 pins (720 signal, 2 supply) with 1990 shapes, each on the layer and at the place of the layout
   abstract-check-bad: the check failed on every spoiled item, as it must
   PASS  route:pins     720 test nets to 720 signal pins (130 east M4, 383 north M5, 122 south M5, 85 west M4), each routed
   PASS  route:drc      no violation in the router's report
   abstract-route-check-bad: the check failed on both covered pins, as it must
   PASS  stil:chains    16 chains and 24417 cells in the file, 16 and 24417 in the database, each chain in the order, polarity and ports
   stil-check-bad: the check failed on the swapped cells, as it must
   manifest: 15 files in build/eco/handoff/MANIFEST.txt, commit c908c845eeec, tree clean
   PASS  hold_area          4.05% (9771 cells, 587.2 um2 of 14487.7 um2 standard cells), limit 10%
   PASS  slvt_share         13.59% (10784 of 79356 standard cells, taps and fill out), limit 25%
   PASS  start_utilization  52.95% (69769 cells, taps and macros of 2_floorplan.def, 37234.8 of 70323.6 um2)
   PASS  insertion:clk_core:SS:func worst 334.2 ps at u_axi_master.pred_store[28][124]$_DFFE_PP_/CLK of 26301 sinks
   PASS  skew:clk_core:SS:func      61.8 ps over 24042 flops, limit 80 ps
   signoff-checks: all passed
   signoff-checks-bad: every check failed, as it must
   offset-table-bad: the table stopped, as it must
   SCAN FLUSH PASS: 16 chains
   XCHECK PASS: 8 control outputs known from 4 clk_reg edges after reset to 6060.0 ns
   formal: 4 passed, 0 failed
   formal-bad: 4 failed as they must, 0 did not
   eco-formal: prove        PASS        43 s
   eco-formal: close_start  PASS        32 s  (reached at step 169)
   eco-formal-released: the released RTL failed, as it must
   13 passed, 0 failed, 42.1 s in all
   slack run: 3200 precincts checked, 5121600 windows checked, worst window margin 16 bytes
   slack-run-bad: the window check failed on a precinct counted twice, as it must
   slack-run-budget-bad: the wait-bound check failed on a coder without a wait budget, as it must

The testbench of the change passed its 13 runs (42.1 s with the other steps
running beside it), early_lines and buffer_full included; both long
carried-slack runs passed on the changed RTL with the same worst window
margin as release 1.0.

2. Sign-off command
===================

The sign-off command ran with ``--release`` on signoff/venc_eco.toml at ten
jobs from 03:12. It prints its verdicts when the whole run ends, and it had
not ended at 04:50, when the work had to land; landing stops it. Its working
folder then held every check's files, from the layout export to the DRC
windows and the mutants' benches, but no verdict. Release 1.0's command
took 165 minutes at six jobs, and the change adds two planted faults (SR-3,
synthesised without layout, and rf7_fix_out), so about three hours are
needed.

What the command judged of the change itself in run eco-1 (logic, timing,
layout and goals, all passing but the throughput goal, which needs the
testbench) stands, and the layout that this run built is byte for byte
eco-1's. Not judged on release 1.1 yet: the testbench, coverage and mutants
in the command, the gate-level runs, DRC, LVS, the rebuilt views, the planted
faults and the record check. Release 1.1 is therefore not signed off, and
the next step is this run again, from a clean clone, with time for the
command to end.
