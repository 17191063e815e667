.. ===========================================================================
.. signoff-8.rst    Whole make signoff with the bounded reconstruction wait
.. ===========================================================================

==================================================
Run record: signoff-8, SIGNOFF PASS, make exit 1
==================================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record
HANDOFF_RUN=signoff-8`` was run from a fresh clone of commit 39353ec with an
empty build folder. It is the first whole run on the RTL that bounds the
coder's waits for reconstruction beats (finding RF-5, freeze record). The
netlist changed, so the floorplan found a new outline by the same rules:
384.16 x 183.06 um, 70,324 um2, at a starting utilisation of 52.95%. The
layout is byte for byte that of route-8 in the working tree. The sign-off
command gave SIGNOFF PASS. ``make signoff`` failed, because the long slack
run with two late bursts in a row failed (section 4). The run took 177
minutes (09:30 to 12:27), 143 of them in the sign-off command at six jobs.

The own steps gave the following lines.

.. code-block:: text

   findings: PASS, 25 shown messages accepted (build/flow/logs/1_synth.log)
   lint-bad: lint failed on the spoiled rtl/regs.v, as it must
   signoff-checks: all passed
   signoff-checks-bad: every check failed, as it must
   offset-table-bad: the table stopped, as it must
   SCAN FLUSH PASS: 16 chains
   XCHECK PASS: 8 control outputs known from 4 clk_reg edges after reset to 6060.0 ns
   11 passed, 0 failed, 47.1 s in all
   PASS  view:shift_TT  64 port checks within 1.0 ps of the block (worst 0.8 ps, setup at scan_out[12])
   views-check-bad: the FF view failed against the SS block, as it must
   PASS  abstract:pins  722 pins (720 signal, 2 supply) with 1990 shapes, each on the layer and at the place of the layout
   abstract-check-bad: the check failed on every spoiled item, as it must
   manifest: 14 files in build/handoff/MANIFEST.txt, commit 39353ec60254, tree clean
   slack-run-bad: the window check failed on a precinct counted twice, as it must
   slack-run-budget-bad: the wait-bound check failed on a coder without a wait budget, as it must

2. Sign-off command
===================

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 591 s
   PASS  equiv        6 of 6 items passed, 532 s
   PASS  slack        42 of 42 items passed, 1955 s
   PASS  rtl          7 of 7 items passed, 4046 s
           note: not a full proof: 296 of 76381 compare points rest on 20000 random cycles
           (u_coder.u_datapath.lookup_cut[0], ... and 293 more)
   PASS  ir           2 of 2 items passed, 5322 s
   PASS  coverage     3 of 3 items passed, 5342 s
   PASS  clocks       16 of 16 items passed, 5394 s
   PASS  bench        17 of 17 items passed, 5949 s
   PASS  gatesim      22 of 22 items passed, 7710 s
   PASS  drc          3 of 3 items passed, 8343 s
           note: the deck ran on 149 of the die's 741 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 8563 s
           note: survivor 106 (control): rtl/coder_writeback.v:112: u_coder.u_stream.wait_reached inverted
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS venc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures: setup slack at SS in func +42.0 ps (TT +176.9, FF +231.6),
hold slack +10.5 ps at FF in both modes, static IR drop 2.14% (15.0 mV),
78.5 mW on the workload, coverage 99.49% of lines and 98.98% of branches,
mutants 29 of 30 over all modules and 17 of 20 in control logic (survivors
22, 98, 102 and 106), 62,576 cells at synthesis, 81,383 placed cells, die
70,324 um2 against the goal of 70,500 um2, 730,569 um of wire, 2.002
coefficients a cycle. ``--record`` wrote these figures to runs/signoff.csv.
The command took 143 minutes (10:04 to 12:27), more than signoff-7's 122,
because other runs shared the machine. ``make signoff`` exited 2 on the
failed slack run.

Survivor 106 inverts the reconstruction wait's expiry, so the coder gives a
late beat up at once. The late-beat step of axi_faults at this commit asked
the coder to wait only half of min(RECON_WAIT, D), which the mutant's spread
of 21 cycles met. Commit 70fb3fb asks for the full min(RECON_WAIT, D) on the
precinct that reads the held-back region, which the design meets (37 cycles
for D = 32) and the spoiled copy of ``make bench-wait-bad`` does not; the
mutant check has not run on it.

Run quick-8 had passed size, placement, timing, clocks, power and IR drop on
the same layout earlier (``--only``, in the working tree).

3. Worst paths
==============

The excerpts below are taken from the sign-off command's endpoint slacks
(timing/MODE/CORNER/sta.tsv of the run) by runs/timing_excerpts.py, which
keeps each endpoint's worst path only. The line memories, the precinct
buffer and the input FIFO start no endpoint's worst path; at signoff-7 their
paths had more than 460 ps (signoff-7.rst), and they were not timed apart
this time.

.. table:: Worst setup paths at SS, func

   ======================  ==========  =============================================================  =========================================
   Class                   Slack (ps)  Endpoint                                                       Startpoint
   ======================  ==========  =============================================================  =========================================
   worst 1                 +42.0       u_coder.u_queue.bank[1].content[535]$_DFF_P_/D                 u_regs.cfg_latency[2]$_SDFFE_PP0P_/QN
   worst 2                 +42.3       u_coder.u_queue.bank[0].content[529]$_DFF_P_/D                 u_regs.cfg_latency[2]$_SDFFE_PP0P_/QN
   worst 3                 +43.9       u_coder.u_queue.bank[1].content[529]$_DFF_P_/D                 u_regs.cfg_latency[2]$_SDFFE_PP0P_/QN
   worst 4                 +43.9       u_dwt_horz.lane_gen[1].u_high.stream_gen[1].low[15]$_DFF_P_/D  u_dwt_horz.in_column$_SDFF_PP0_/QN
   worst 5                 +44.0       u_dwt_horz.lane_gen[1].u_high.stream_gen[0].low[15]$_DFF_P_/D  u_dwt_horz.in_column$_SDFF_PP0_/QN
   rate-table loop         +88.8       u_rate_select.search_budget[13]$_DFFE_PP_/D                    u_rate_select.search_pair[7]$_DFFE_PP_/QN
   bank select             +211.8      u_pbuf.pair_high[185]$_DFF_P_/D                                u_pbuf.bank_2[0]$_DFF_P_/QN
   out of line memories    --          no endpoint's worst path                                       --
   out of precinct buffer  --          no endpoint's worst path                                       --
   out of prefetch         +641.7      u_tpred.beat_even[118]$_DFFE_PP_/D                             u_tpred.u_prefetch.u_macro/rd_out[118]
   out of write-back       +537.9      u_coder.u_stream.entry_data[0][1]$_DFFE_PP_/D                  u_coder.u_writeback.u_macro/rd_out[1]
   out of bitplane counts  +657.3      u_rate_cost.count_read_data[23]$_DFF_P_/D                      u_rate_cost.u_counts.u_macro/rd_out[23]
   out of rate table       +215.4      u_rate_select.u_table.u_macro/addr_in[3]                       u_rate_select.u_table.u_macro/rd_out[3]
   out of input FIFO       --          no endpoint's worst path                                       --
   west video in           +3352.9     u_vin_capture.port_valid$_DFF_P_/D                             vin_valid
   east coded stream       +320.4      cs_data[121]                                                   u_cs_out.cs_data[121]$_DFF_P_/QN
   north AXI in            +69.1       u_axi_master.rvalid_port$_DFF_P_/D                             axi_rvalid
   north AXI out           +98.9       axi_araddr[17]                                                 u_axi_master.axi_araddr[17]$_DFFE_PP_/QN
   south registers         +4813.1     reg_rdata[0]                                                   u_regs.reg_rdata[0]$_DFFE_PP_/QN
   ======================  ==========  =============================================================  =========================================

.. table:: Worst hold paths at FF, func

   =======  ==========  =================================================  =======================================================================================
   Class    Slack (ps)  Endpoint                                           Startpoint
   =======  ==========  =================================================  =======================================================================================
   worst 1  +10.5       u_axi_master.recon_credit[0]$_SDFF_PP0_/SI         u_axi_master.axi_wdata[17]$_DFFE_PP_/QN
   worst 2  +10.5       u_axi_master.axi_wdata[28]$_DFFE_PP_/SI            u_axi_master.axi_wdata[55]$_DFFE_PP_/QN
   worst 3  +11.1       u_dwt_horz.in_low_y[2]$_DFF_P_/SI                  u_dwt_horz.lane_gen[0].level_gen[1].u_level.stream_gen[0].state_started$_SDFFE_PP0P_/QN
   worst 4  +11.8       u_coder.u_stream.writeback_data[90]$_DFFE_PP_/SI   u_axi_master.axi_wdata[9]$_DFFE_PP_/QN
   worst 5  +12.0       u_coder.u_stream.writeback_data[126]$_DFFE_PP_/SI  u_axi_master.axi_wdata[124]$_DFFE_PP_/QN
   =======  ==========  =================================================  =======================================================================================

.. table:: Worst hold paths at FF, shift

   =======  ==========  =================================================  =======================================================================================
   Class    Slack (ps)  Endpoint                                           Startpoint
   =======  ==========  =================================================  =======================================================================================
   worst 1  +10.5       u_axi_master.recon_credit[0]$_SDFF_PP0_/SI         u_axi_master.axi_wdata[17]$_DFFE_PP_/QN
   worst 2  +10.5       u_axi_master.axi_wdata[28]$_DFFE_PP_/SI            u_axi_master.axi_wdata[55]$_DFFE_PP_/QN
   worst 3  +11.1       u_dwt_horz.in_low_y[2]$_DFF_P_/SI                  u_dwt_horz.lane_gen[0].level_gen[1].u_level.stream_gen[0].state_started$_SDFFE_PP0P_/QN
   worst 4  +11.8       u_coder.u_stream.writeback_data[90]$_DFFE_PP_/SI   u_axi_master.axi_wdata[9]$_DFFE_PP_/QN
   worst 5  +12.0       u_coder.u_stream.writeback_data[126]$_DFFE_PP_/SI  u_axi_master.axi_wdata[124]$_DFFE_PP_/QN
   =======  ==========  =================================================  =======================================================================================



The following table gives what limits each class and what would be tried
next.

.. table:: Limits of the worst paths

   ======================  ==============================================  ==============================================
   Class                   Limited by                                      Next
   ======================  ==============================================  ==============================================
   worst 1 to 3            the new schedule margin, 4 LC - W - 64 -        compute the margin once per frame into a
   (coder_queue)           LATENCY, computed from the configuration        register of its own, or time these paths as
                           registers into the descriptor entry in one      the quasi-static configuration that they are
                           cycle                                           (a multicycle path needs a proof first)
   worst 4, 5 (dwt_horz)   the column step's decode into the adder of a    a copy of in_column near each lane
                           lifting stage
   rate-table loop         the table macro's clock-to-output and the       nothing needed at +88.8 ps
                           budget compare; the macro is scheduled 64 ps
                           early
   bank select             two 2-to-1 stages into one register; ample      nothing needed
   out of macro groups     the macro's clock-to-output; every group has    nothing needed
                           more than 200 ps
   north AXI in            the 490 ps input budget and the port buffers    hold repair with a setup margin on the port
                           that hold repair added                          paths
   other ports             their budgets; ample                            nothing needed
   hold, func and shift    the scan shift paths between neighbouring       nothing needed; hold repair keeps 8 ps
                           scan flops (SI pins), held by the repair's      (ECO_HOLD_MARGIN)
                           margin
   ======================  ==============================================  ==============================================

4. Long carried-slack runs
==========================

``make -k slack-run slack-run-bad`` ran both runs on the testbench build of
``make bench``, and ``make slack-run-budget-bad`` ran beside the sign-off
command.

.. code-block:: text

   slack-run: slack_long (+late_bursts=1)
   0 errors in all
   slack run: 3200 precincts checked, 5121600 windows checked, worst window margin 16 bytes
         (from after precinct 177.4 to precinct 178.1)
   slack run: slack from 0 to 128, 16 clamps at +SLACK_LIMIT (0 after a fallback to K-1)
   slack run: precincts costed on older counts: 0 (a) late reconstruction beat, 0 (b) line starts
         LC apart, 0 (c) frame start after the last line
   slack run: words spread at most 6 cycles beyond 2G (precinct 1.1), bound D + 14 with D = 0
   BENCH PASS
   slack-run: slack_long_two_bursts (+late_bursts=2)
   ERROR at 17975.3 ns: precinct 0 of frame 3 (case slack_long): band modes 110605, expected exactly ffffff
   1593 errors in all
   slack run: 3200 precincts checked, 5121600 windows checked, worst window margin 20 bytes
   slack run: bursts held back 2 at a time, 100 frames after them with 18 to 18 bands given up,
         199 later frames with bands intra
   BENCH FAIL: 1593 errors in run slack_long

The run with one late burst every fourth frame passes, which closes finding
RF-5: every window lies within the specification's bound, no precinct is
costed on older counts, none falls back and none starts late. The run with
two late bursts in a row keeps every window within the bound too, but from
frame 3 on 18 of the 24 bands stay intra in every frame. The bursts of region
r arrive about 1,000 cycles late, the AXI manager's two fetch slots still
hold regions r and r+1 when the coder asks for region r+2, and that fetch was
lost. The coder gives up every beat of precinct r+2 and counts them as owed,
so from then on it drops each precinct's first beats for the one before and
gives up the rest (finding RF-6). Commit 52924b0 refuses such a fetch, and
the coder then gives the precinct's bands up without counting beats to drop;
both runs pass on it (section 6).

5. Compared with signoff-7
==========================

The following table compares the run with signoff-7, the first whole run at
the frozen outline.

.. table:: signoff-7 and signoff-8

   ==================================  ==============  ==============
   Figure                              signoff-7       signoff-8
   ==================================  ==============  ==============
   Die (um2)                           70,101          70,324
   Starting utilisation                52.95%          52.95%
   Final utilisation                   54.99%          54.95%
   Setup slack, SS func (ps)           +30.1           +42.0
   Hold slack, FF (ps)                 +11.1           +10.5
   clk_core insertion, worst (ps)      324.5           328.0
   clk_core skew (ps)                  57.8            53.1
   scan_clk skew (ps)                  57.8            53.1
   Static IR drop                      2.13%           2.14%
   Power on the workload (mW)          78.4            78.5
   Hold-buffer share                   4.75%           4.92%
   SLVT share                          7.43%           5.45%
   Scheduled groups                    12              12
   Cells at synthesis                  61,511          62,576
   ==================================  ==============  ==============

The RTL change added 1,065 cells at synthesis (the margin's arithmetic, its
copies in the two descriptor entries and the working copy, and the wider drop
count), which grew the outline by 222 um2 at the same starting utilisation.
Setup gained 11.9 ps: the AXI read-data inputs, worst in signoff-7, now have
+69.1 ps, and the new worst paths are the margin's arithmetic into the
descriptor entries. Hold lost 0.6 ps and the insertion delay grew by 3.5 ps,
both inside their targets.

6. Route-9, the head's layout
=============================

Commit 52924b0 changes the RTL again for finding RF-6. Its layout was made
with ``make final THREADS=8`` and checked with ``make signoff-checks equiv``
on a working copy of that commit: the same outline (70,324 um2, starting
utilisation 52.95%), the layout tool's slack +52.0 ps setup and +10.1 ps hold,
insertion 334.2 ps, clk_core and scan_clk skew 61.8 ps, hold buffers 4.05%,
SLVT 13.59%, every own check passing, and the final netlist proved equal to
the RTL. ``make slack-run`` passed both runs there (worst window margin 16
bytes, 24 bands given up after each late frame, no later frame intra), and
``make bench`` 11 of 11 in 37.0 s. The sign-off command was not run on it.

7. Not run or not judged
========================

* The DRC deck judged one draw of windows (149 of 741); no other draws were
  made on this layout.
* The RTL comparison left 296 of 76,381 compare points to random cycles.
* The sign-off command did not run on route-9's layout, the head's.
* CI was not run on these commits before the records were written.
