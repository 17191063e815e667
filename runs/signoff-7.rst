.. ===========================================================================
.. signoff-7.rst    Whole make signoff inside the frozen outline
.. ===========================================================================

==================================================
Run record: signoff-7, SIGNOFF PASS, make exit 1
==================================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` was run from
a fresh clone of commit 9c33271 with an empty build folder. It is the first
whole run at the outline of the specification's section 13.1 (383.51 x
182.79 um, 70,101 um2, starting utilisation 52.95%), whose closing runs are
in outline.rst; the layout is byte for byte that of route-7. The sign-off
command gave SIGNOFF PASS. ``make signoff`` ended with exit 1, because the
long carried-slack run failed, and it could not even start there: its target
wrote its log into a folder that only its own build makes, and make stopped
before the spoiled run. Commit 416bad7 mends the target, and both runs were
then made by hand on the same RTL and testbench (section 4). The run took
147 minutes, 122 of them in the sign-off command at six jobs.

The own steps gave the following lines.

.. code-block:: text

   signoff-checks: all passed
   signoff-checks-bad: every check failed, as it must
   offset-table-bad: the table stopped, as it must
   SCAN FLUSH PASS: 16 chains
   XCHECK PASS: 8 control outputs known from 4 clk_reg edges after reset to 6060.0 ns
   11 passed, 0 failed, 40.4 s in all
   PASS  view:shift_TT  64 port checks within 1.0 ps of the block (worst 0.8 ps, setup at scan_out[8])
   views-check-bad: the FF view failed against the SS block, as it must

2. Sign-off command
===================

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 86 s
   PASS  lvs          7 of 7 items passed, 526 s
   PASS  equiv        6 of 6 items passed, 1060 s
   PASS  slack        42 of 42 items passed, 1265 s
   PASS  coverage     3 of 3 items passed, 3966 s
   PASS  power        6 of 6 items passed, 4321 s
   PASS  rtl          7 of 7 items passed, 4519 s
           note: not a full proof: 215 of 76126 compare points rest on 20000 random cycles
           (u_dwt_horz.lane_gen[0].level_gen[1].u_level.stream_gen[0].low[10] ... and 212 more)
   PASS  ir           2 of 2 items passed, 5371 s
   PASS  bench        17 of 17 items passed, 5400 s
   PASS  gatesim      22 of 22 items passed, 6327 s
   PASS  drc          3 of 3 items passed, 7258 s
           note: the deck ran on 149 of the die's 741 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 7332 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS venc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures: setup slack at SS in func +30.1 ps (TT +155.6, FF +220.4),
hold slack +11.1 ps at FF in both modes, static IR drop 2.13% (14.9 mV),
78.4 mW on the workload, coverage 99.53% of lines and 99.05% of branches,
mutants 29 of 30 over all modules and 17 of 20 in control logic (survivors
22, 92, 98 and 102, as before), 61,511 cells at synthesis, 80,292 placed
cells, utilisation 54.99% at the end, die 70,101.4 um2 against the goal of
70,500 um2, 729,826 um of wire, 2.002 coefficients a cycle. ``--record``
wrote these figures to runs/signoff.csv.

3. Worst paths
==============

The excerpts below are taken from the sign-off command's endpoint slacks
(timing/MODE/CORNER/sta.tsv of the run) by runs/timing_excerpts.py. That
file keeps each endpoint's worst path only, so the line memories, the
precinct buffer and the input FIFO, whose outputs start no endpoint's worst
path, were timed by runs/macro_paths.tcl in the layout tool on the same
database at SS: +564.2 ps from the line memories (u_line2 rd_out[44] to
read_word[44]) and +462.1 ps from the precinct buffer (u_bank1 rd_out[141]
to pair_low[141]).

.. table:: Worst setup paths at SS, func

   ======================  ==========  ===========================================================================  ==================================================================================
   Class                   Slack (ps)  Endpoint                                                                     Startpoint
   ======================  ==========  ===========================================================================  ==================================================================================
   worst 1                 +30.1       u_axi_master.rdata_port[105]$_DFF_P_/D                                       axi_rdata[105]
   worst 2                 +38.4       u_dwt_horz.lane_gen[0].level_gen[1].u_level.stream_gen[0].low[11]$_DFF_P_/D  u_dwt_horz.lane_gen[0].level_gen[1].u_level.stream_gen[0].state[0]$_SDFFE_PP0P_/QN
   worst 3                 +41.0       u_regs.bytes_sent[29]$_SDFFE_PP0P_/D                                         u_regs.bytes_sent[0]$_SDFFE_PP0P_/QN
   worst 4                 +41.7       u_dwt_horz.lane_gen[0].level_gen[5].u_level.stream_gen[0].low[14]$_DFF_P_/D  u_dwt_horz.lane_gen[0].level_gen[5].u_level.stream_gen[0].state[0]$_SDFFE_PP0P_/QN
   worst 5                 +42.1       u_dwt_horz.lane_gen[1].u_high.stream_gen[1].low[15]$_DFF_P_/D                u_dwt_horz.in_column$_SDFF_PP0_/QN
   rate-table loop         +108.3      u_rate_select.u_table.u_macro/addr_in[2]                                     u_rate_select.u_table.u_macro/rd_out[6]
   bank select             +165.6      u_pbuf.read_data[18]$_DFF_P_/D                                               u_pbuf.high_3$_DFF_P_/QN
   out of line memories    --          no endpoint's worst path                                                     --
   out of precinct buffer  --          no endpoint's worst path                                                     --
   out of prefetch         +633.4      u_tpred.beat_even[54]$_DFFE_PP_/D                                            u_tpred.u_prefetch.u_macro/rd_out[54]
   out of write-back       +569.7      u_coder.u_stream.entry_data[1][62]$_DFFE_PP_/D                               u_coder.u_writeback.u_macro/rd_out[62]
   out of bitplane counts  +640.0      u_rate_cost.count_read_data[34]$_DFF_P_/D                                    u_rate_cost.u_counts.u_macro/rd_out[34]
   out of rate table       +108.3      u_rate_select.u_table.u_macro/addr_in[2]                                     u_rate_select.u_table.u_macro/rd_out[6]
   out of input FIFO       --          no endpoint's worst path                                                     --
   west video in           +3354.0     u_vin_capture.port_valid$_DFF_P_/D                                           vin_valid
   east coded stream       +319.8      cs_valid                                                                     u_cs_out.cs_valid$_SDFF_PP0_/QN
   north AXI in            +30.1       u_axi_master.rdata_port[105]$_DFF_P_/D                                       axi_rdata[105]
   north AXI out           +139.2      axi_rready                                                                   u_axi_master.axi_rready$_DFF_P_/QN
   south registers         +4842.9     reg_rdata[3]                                                                 u_regs.reg_rdata[3]$_DFFE_PP_/QN
   ======================  ==========  ===========================================================================  ==================================================================================

.. table:: Worst hold paths at FF, func

   =======  ==========  ================================================  =======================================
   Class    Slack (ps)  Endpoint                                          Startpoint
   =======  ==========  ================================================  =======================================
   worst 1  +11.1       u_coder.u_stream.writeback_data[66]$_DFFE_PP_/SI  u_axi_master.axi_wdata[2]$_DFFE_PP_/QN
   worst 2  +12.0       u_axi_master.axi_wdata[2]$_DFFE_PP_/SI            u_axi_master.axi_wdata[70]$_DFFE_PP_/QN
   worst 3  +12.2       u_axi_master.axi_wdata[6]$_DFFE_PP_/SI            u_axi_master.axi_wdata[68]$_DFFE_PP_/QN
   worst 4  +12.3       u_axi_master.axi_wdata[81]$_DFFE_PP_/SI           u_axi_master.axi_wdata[71]$_DFFE_PP_/QN
   worst 5  +12.3       u_regs.cfg_band_mode[6]$_SDFFE_PP0P_/SI           u_regs.bytes_held[0]$_DFF_P_/QN
   =======  ==========  ================================================  =======================================

.. table:: Worst hold paths at FF, shift

   =======  ==========  ================================================  =======================================
   Class    Slack (ps)  Endpoint                                          Startpoint
   =======  ==========  ================================================  =======================================
   worst 1  +11.1       u_coder.u_stream.writeback_data[66]$_DFFE_PP_/SI  u_axi_master.axi_wdata[2]$_DFFE_PP_/QN
   worst 2  +12.0       u_axi_master.axi_wdata[2]$_DFFE_PP_/SI            u_axi_master.axi_wdata[70]$_DFFE_PP_/QN
   worst 3  +12.2       u_axi_master.axi_wdata[6]$_DFFE_PP_/SI            u_axi_master.axi_wdata[68]$_DFFE_PP_/QN
   worst 4  +12.3       u_axi_master.axi_wdata[81]$_DFFE_PP_/SI           u_axi_master.axi_wdata[71]$_DFFE_PP_/QN
   worst 5  +12.3       u_regs.cfg_band_mode[6]$_SDFFE_PP0P_/SI           u_regs.bytes_held[0]$_DFF_P_/QN
   =======  ==========  ================================================  =======================================


The following table gives what limits each class and what would be tried
next.

.. table:: Limits of the worst paths

   ======================  ==============================================  ==============================================
   Class                   Limited by                                      Next
   ======================  ==============================================  ==============================================
   worst 1, north AXI in   the 490 ps input budget, and hold repair at FF  hold repair with a setup margin on the port
                           made the port buffer an HB2 delay cell (131     paths, so that it picks smaller delay cells
                           ps) and added two hold buffers (96 ps)
   worst 2, 4, 5           the state decode of a lifting stage of the      a one-hot state or a copy of the state
   (dwt_horz)              horizontal transform into its adder             register near each lane
   worst 3 (regs)          the carry chain of the 30-bit byte counter      a counter split into two carry-save halves
   rate-table loop         the table macro's clock-to-output (240 ps) and  a late offset on the table macro, where the
                           the address compare back into the macro; the    insertion limit leaves room
                           macro is unscheduled (no late offset left)
   bank select             two 2-to-1 stages into one register; ample      nothing needed
   out of macro groups     the macro's clock-to-output; every group has    nothing needed
                           more than 450 ps
   west video in           the 3.0 ns input budget at 6.7 ns; ample        nothing needed
   east coded stream       the 311 ps output budget from the port          nothing needed
                           register
   north AXI out           the 490 ps output budget                        nothing needed
   south registers         the 4.5 ns budgets at 10 ns; ample              nothing needed
   hold, func and shift    the scan shift paths between neighbouring       nothing needed; hold repair keeps 8 ps
                           scan flops (SI pins), held by the repair's      (ECO_HOLD_MARGIN)
                           margin
   ======================  ==============================================  ==============================================

4. Long carried-slack run
=========================

``make -k slack-run slack-run-bad`` was run on commit 416bad7, whose RTL and
testbench are those of 9c33271, with the testbench build of ``make slack-run``.

.. code-block:: text

   ERROR at 24462.2 ns: the window from after precinct 5.2 to precinct 5.3 sent 180 bytes more than its
         profile entries, SLACK_LIMIT 128 plus 16 allows 144
   57 errors in all
   slack of frames 1 to 199: -80 to 128; of frames 200 to 399: -68 to 128
   slack run: 3200 precincts checked, 5121600 windows checked, worst window margin -64 bytes
         (from after precinct 145.1 to precinct 149.3)
   slack run: precincts costed on older counts: 200 (a) late reconstruction beat, 0 (b) line starts
         LC apart, 0 (c) frame start after the last line
   BENCH FAIL: 57 errors in run slack_long
   slack-run: 33 s, log in build/slack-run/slack_long.log
   slack-run-bad: the window check failed on a precinct counted twice, as it must

The run fails, and finding RF-5 stays open (review record). After each late
burst, precinct r+1 falls back to K-1 because the coder of precinct r ended
late, which leaves the slack at +SLACK_LIMIT, and precinct r+2 is costed on
the counts of an earlier precinct and sends 16 to 80 bytes more than its
estimate. The same run without late beats passes with a worst margin of 16
bytes. The fix needs a change of the frozen RTL, for example a bound on the
coder's total wait in a precinct by the schedule margin of the
specification's LATENCY range, so that the coder never falls behind the
costing; it was not made here.

5. Compared with signoff-6
==========================

The following table compares the run with signoff-6, the last whole run at
the larger outline.

.. table:: signoff-6 and signoff-7

   ==================================  ==============  ==============
   Figure                              signoff-6       signoff-7
   ==================================  ==============  ==============
   Die (um2)                           72,836          70,101
   Starting utilisation                50.9%           52.95%
   Final utilisation                   52.75%          54.99%
   Setup slack, SS func (ps)           +46.1           +30.1
   Hold slack, FF (ps)                 +10.2           +11.1
   clk_core insertion, worst (ps)      337.3           324.5
   Latest unscheduled arrival (ps)     320.2           324.5
   clk_core skew (ps)                  52.1            57.8
   scan_clk skew (ps)                  61.4            57.8
   Static IR drop                      2.17%           2.13%
   Power on the workload (mW)          78.1            78.4
   Hold-buffer share                   4.57%           4.75%
   SLVT share                          5.21%           7.43%
   Scheduled groups                    17              12
   Wire length (um)                    691,767         729,826
   ==================================  ==============  ==============

Setup slack fell by 16.0 ps, because the worst path is now a north AXI
read-data input, where hold repair put a delay cell at the port (section 3).
The insertion delay improved by 12.8 ps, but the latest unscheduled arrival
rose by 4.3 ps, and the rate-table loop's leaf, no longer scheduled, sits 18
ps early, which raised the clk_core skew by 5.7 ps.

6. Not run or not judged
========================

* The DRC deck judged one draw of windows (149 of 741); no other draws were made
  on this layout.
* The RTL comparison left 215 of 76,126 compare points (sums of the first horizontal level) to random cycles.
* CI was run afterwards on the commit of the records (README).
