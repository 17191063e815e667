.. ===========================================================================
.. release-1.0.rst    Release run of the encoder block
.. ===========================================================================

=================================================================
Run record: release-1.0, SIGNOFF PASS with --release, make exit 0
=================================================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_JOBS=6 HANDOFF_RUN=release-1.0`` was run
from a fresh clone of commit bb2bae5 with an empty build folder, from 14:35
to 18:06 UTC on 2026-12-25 (211 minutes, 165 of them in
the sign-off command at six jobs). ``make signoff`` runs the sign-off command
with ``--release``: nothing may be open (signoff/pending was empty), the five
planted faults of signoff/venc.toml are judged, and the record check compares
the run's figures with runs/signoff.csv, which run record-9 wrote from the
same layout. The sign-off command gave SIGNOFF PASS, and ``make signoff`` ended with exit 0, every part passing.

The layout is byte for byte that of route-9 (the same checksum of
6_final.odb), made by the flow from the same RTL, constraints and scripts:
die 384.156 x 183.06 um (70,324 um2), starting utilisation 52.95%, final
utilisation 54.87%.

The own steps gave the following lines.

.. code-block:: text

   findings: PASS, 5 shown messages accepted (build/lint/lint.log)
   lint-bad: lint failed on the spoiled rtl/regs.v, as it must
   lint-bad: the synthesis stage failed on the spoiled rtl/regs.v, as it must
   findings: 814 more SV-265 messages were not shown by the tool and not read
   findings: PASS, 25 shown messages accepted (build/flow/logs/1_synth.log)
   PASS  view:func_SS  1300 port checks within 1.0 ps of the block (worst 0.5 ps, setup at reg_rdata[21])
   PASS  view:shift_FF  64 port checks within 1.0 ps of the block (worst 0.4 ps, setup at scan_out[4])
   views-check-bad: the FF view failed against the SS block, as it must
   PASS  abstract:pins  722 pins (720 signal, 2 supply) with 1990 shapes, each on the layer and at the place of the layout
   abstract-check-bad: the check failed on every spoiled item, as it must
   manifest: 14 files in build/handoff/MANIFEST.txt, commit bb2bae5c6c71, tree clean
   PASS  hold_area          4.05% (9771 cells, 587.2 um2 of 14486.4 um2 standard cells), limit 10%
   PASS  slvt_share         13.59% (10782 of 79338 standard cells, taps and fill out), limit 25%
   PASS  start_utilization  52.95% (69769 cells, taps and macros of 2_floorplan.def, 37234.8 of 70323.6 um2)
   PASS  insertion:clk_core:SS:func worst 334.2 ps at u_axi_master.pred_store[28][124]$_DFFE_PP_/CLK of 26301 sinks
   PASS  skew:clk_core:SS:func      61.8 ps over 24042 flops, limit 80 ps
   PASS  skew:scan_clk:SS:shift     61.8 ps over 24469 flops, limit 80 ps
   signoff-checks: all passed
   signoff-checks-bad: every check failed, as it must
   offset-table-bad: the table stopped, as it must
   SCAN FLUSH PASS: 16 chains
   XCHECK PASS: 8 control outputs known from 4 clk_reg edges after reset to 6060.0 ns
   formal: 4 passed, 0 failed
   formal-bad: 4 failed as they must, 0 did not
   formal-mutants: 4 passed, 0 failed
   11 passed, 0 failed, 32.7 s in all
   slack-run-bad: the window check failed on a precinct counted twice, as it must
   slack-run-budget-bad: the wait-bound check failed on a coder without a wait budget, as it must

Both long carried-slack runs passed (``make slack-run``, 42 s): 3,200
precincts and 5,121,600 windows each, worst window margin 16 bytes, 21
clamps at +SLACK_LIMIT and none after a fallback, no precinct costed on
older counts, and words spread at most 6 cycles beyond 2G. The run with two
late bursts in a row, which failed in signoff-8 (finding RF-6), passes on
this RTL.

2. Sign-off command
===================

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 412 s
   PASS  equiv        6 of 6 items passed, 1310 s
   PASS  slack        42 of 42 items passed, 1840 s
   PASS  clocks       16 of 16 items passed, 5009 s
   PASS  coverage     3 of 3 items passed, 5267 s
   PASS  rtl          7 of 7 items passed, 5627 s
           note: not a full proof: 296 of 76396 compare points rest on 20000 random cycles
           (u_axi_master.recon_out[0], u_coder.u_datapath.lookup_cut[0], ... and 293 more)
   PASS  power        6 of 6 items passed, 5652 s
   PASS  bench        17 of 17 items passed, 5679 s
   PASS  ir           2 of 2 items passed, 6408 s
   PASS  routing      6 of 6 items passed, 7019 s
   PASS  gatesim      22 of 22 items passed, 7101 s
   PASS  drc          3 of 3 items passed, 8087 s
           note: the deck ran on 149 of the die's 741 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 8176 s
           note: survivor 22 (all): rtl/coder_reader.v:41: 'words_left != 11'd0' stuck at 1
           note: survivor 92 (control): rtl/dwt_vert.v:661: u_dwt_vert.normal_step stuck at 1
           note: survivor 99 (control): rtl/group_store.v:32: ...u_store.complete stuck at 0
           note: survivor 102 (control): rtl/axi_master.v:401: u_axi_master.stream_reset stuck at 0
                 as the condition of 'if (stream_reset) begin', in the logic of u_axi_master.recon_refused
           note: survivor 104 (control): rtl/coder_counts.v:239: 'queued == 2'd2' stuck at 0
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 2389 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS venc: 31 passed; not applicable: frozen, antenna, levels

The release bars held: the pending list was empty, and each of the five
planted faults failed the testbench run that it names (geometry for
sr2_flags_kept and rf4_mode_not_held, axi_faults for sr4_drop_silent,
resets_min for sr5_aresetn_ignored and slack for sr6_cost_truncated), while
the same runs passed on a clean copy. The faults check took 40 minutes, most
of it in the six testbench builds. The record check compared 18 figures with
runs/signoff.csv and found each within 2%.

Its figures: setup slack at SS in func +48.5 ps (TT +161.3, FF +220.1),
hold slack +9.7 ps at FF in both modes, static IR drop 2.14% (15.0 mV), 79.0
mW on the workload at TT, clock skew 56.5 ps and port-register skew 17.4 ps
by the sign-off command's clocks check, clock slew 41.2 ps, coverage 98.83%
of lines and 98.52% of branches, mutants 29 of 30 over all modules and 16 of
20 in control logic, 62,544 cells at synthesis, 79,338 placed cells, die
70,324 um2 against the goal of 70,500 um2, 731,702 um of wire, 0 router
violations, 0 DRC violations in the judged windows, 2.002 coefficients a
cycle.

Survivor 106 of signoff-8 (the reconstruction wait's expiry inverted) is
caught now, by the lower wait check of commit 70fb3fb. Survivors 22, 92, 99
and 104 are the four whose conditions tests/formal proves, drawn under new
numbers because the RTL changed. Survivor 102 is new: it keeps the flag
recon_refused of the AXI manager, added for RF-6, from being cleared by a
reset of the stream, and no run resets the stream while a fetch is refused.
It stays listed as open; a run that asserts axi_aresetn or rst_core_n right
after a refused fetch would be the test for it.

3. Worst paths
==============

The excerpts below are taken from the sign-off command's endpoint slacks
(timing/MODE/CORNER/sta.tsv of the run) by runs/timing_excerpts.py, which
keeps each endpoint's worst path only. The line memories, the precinct
buffer and the input FIFO start no endpoint's worst path.

.. table:: Worst setup paths at SS, func

   ======================  ==========  ==============================================  ========================================
   Class                   Slack (ps)  Endpoint                                        Startpoint
   ======================  ==========  ==============================================  ========================================
   worst 1                 +48.5       u_axi_master.rdata_port[32]$_DFF_P_/D           axi_rdata[32]
   worst 2                 +48.8       u_axi_master.rdata_port[126]$_DFF_P_/D          axi_rdata[126]
   worst 3                 +49.0       u_axi_master.rdata_port[65]$_DFF_P_/D           axi_rdata[65]
   worst 4                 +49.2       u_axi_master.rdata_port[58]$_DFF_P_/D           axi_rdata[58]
   worst 5                 +49.3       u_axi_master.rresp_port[1]$_DFF_P_/D            axi_rresp[1]
   rate-table loop         +84.8       u_rate_select.u_table.u_macro/addr_in[2]        u_rate_select.u_table.u_macro/rd_out[5]
   bank select             +182.9      u_pbuf.read_data[26]$_DFF_P_/D                  u_pbuf.high_3$_DFF_P_/QN
   out of line memories    --          no endpoint's worst path                        --
   out of precinct buffer  --          no endpoint's worst path                        --
   out of prefetch         +640.1      u_tpred.beat_odd[5]$_DFFE_PP_/D                 u_tpred.u_prefetch.u_macro/rd_out[5]
   out of write-back       +608.6      u_coder.u_stream.entry_data[0][86]$_DFFE_PP_/D  u_coder.u_writeback.u_macro/rd_out[86]
   out of bitplane counts  +651.9      u_rate_cost.count_word[33]$_DFF_P_/D            u_rate_cost.u_counts.u_macro/rd_out[33]
   out of rate table       +84.8       u_rate_select.u_table.u_macro/addr_in[2]        u_rate_select.u_table.u_macro/rd_out[5]
   out of input FIFO       --          no endpoint's worst path                        --
   west video in           +3345.1     u_vin_capture.port_valid$_DFF_P_/D              vin_valid
   east coded stream       +323.2      cs_data[105]                                    u_cs_out.cs_data[105]$_DFF_P_/QN
   north AXI in            +48.5       u_axi_master.rdata_port[32]$_DFF_P_/D           axi_rdata[32]
   north AXI out           +161.1      axi_araddr[14]                                  u_axi_master.axi_araddr[14]$_DFFE_PP_/QN
   south registers         +4814.5     reg_rdata[1]                                    u_regs.reg_rdata[1]$_DFFE_PP_/QN
   ======================  ==========  ==============================================  ========================================

.. table:: Worst hold paths at FF, func

   =======  ==========  =======================================  ========================================
   Class    Slack (ps)  Endpoint                                 Startpoint
   =======  ==========  =======================================  ========================================
   worst 1  +9.7        u_axi_master.axi_araddr[6]$_DFFE_PP_/SI  u_axi_master.axi_araddr[7]$_DFFE_PP_/QN
   worst 2  +9.8        u_axi_master.axi_wdata[40]$_DFFE_PP_/SI  u_axi_master.axi_wdata[81]$_DFFE_PP_/QN
   worst 3  +9.9        u_axi_master.axi_awaddr[8]$_DFFE_PP_/SI  u_axi_master.axi_awaddr[26]$_DFFE_PP_/QN
   worst 4  +9.9        u_axi_master.axi_wdata[71]$_DFFE_PP_/SI  u_axi_master.axi_wdata[68]$_DFFE_PP_/QN
   worst 5  +9.9        u_axi_master.axi_wdata[74]$_DFFE_PP_/SI  u_axi_master.axi_wdata[47]$_DFFE_PP_/QN
   =======  ==========  =======================================  ========================================

.. table:: Worst hold paths at FF, shift

   =======  ==========  =======================================  ========================================
   Class    Slack (ps)  Endpoint                                 Startpoint
   =======  ==========  =======================================  ========================================
   worst 1  +9.7        u_axi_master.axi_araddr[6]$_DFFE_PP_/SI  u_axi_master.axi_araddr[7]$_DFFE_PP_/QN
   worst 2  +9.8        u_axi_master.axi_wdata[40]$_DFFE_PP_/SI  u_axi_master.axi_wdata[81]$_DFFE_PP_/QN
   worst 3  +9.9        u_axi_master.axi_awaddr[8]$_DFFE_PP_/SI  u_axi_master.axi_awaddr[26]$_DFFE_PP_/QN
   worst 4  +9.9        u_axi_master.axi_wdata[71]$_DFFE_PP_/SI  u_axi_master.axi_wdata[68]$_DFFE_PP_/QN
   worst 5  +9.9        u_axi_master.axi_wdata[74]$_DFFE_PP_/SI  u_axi_master.axi_wdata[47]$_DFFE_PP_/QN
   =======  ==========  =======================================  ========================================

The following table gives what limits each class and what would be tried
next.

.. table:: Limits of the worst paths

   ======================  ==============================================  ==============================================
   Class                   Limited by                                      Next
   ======================  ==============================================  ==============================================
   worst 1 to 5            the 490 ps input budget of the AXI read data    nothing needed at +48.5 ps; the budget and
   (north AXI in)          and the port buffers that hold repair added     the port register's place set it
                           ahead of the port registers
   rate-table loop         the table macro's clock-to-output and the       nothing needed at +84.8 ps
                           budget compare
   bank select             two 2-to-1 stages into one register             nothing needed
   out of macro groups     the macro's clock-to-output; every group has    nothing needed
                           more than 600 ps
   other ports             their budgets; ample                            nothing needed
   hold, func and shift    the scan shift paths between neighbouring       nothing needed; hold repair keeps 8 ps
                           scan flops (SI pins), held by the repair's      (ECO_HOLD_MARGIN)
                           margin
   ======================  ==============================================  ==============================================

4. Compared with signoff-8
==========================

The following table compares the run with signoff-8, the last whole run,
whose RTL did not yet have the fix of RF-6.

.. table:: signoff-8 and release-1.0

   ==================================  ==============  ==============
   Figure                              signoff-8       release-1.0
   ==================================  ==============  ==============
   Die (um2)                           70,324          70,324
   Starting utilisation                52.95%          52.95%
   Final utilisation                   54.95%          54.87%
   Setup slack, SS func (ps)           +42.0           +48.5
   Hold slack, FF (ps)                 +10.5           +9.7
   clk_core insertion, worst (ps)      328.0           334.2
   clk_core skew, own check (ps)       53.1            61.8
   scan_clk skew, own check (ps)       53.1            61.8
   Static IR drop                      2.14%           2.14%
   Power on the workload (mW)          78.5            79.0
   Hold-buffer share                   4.92%           4.05%
   SLVT share                          5.45%           13.59%
   Scheduled groups                    12              12
   Cells at synthesis                  62,576          62,544
   Placed cells                        81,383          79,338
   Line and branch coverage            99.49, 98.98%   98.83, 98.52%
   Mutants, all and control            29/30, 17/20    29/30, 16/20
   make signoff                        exit 1          exit 0
   ==================================  ==============  ==============

The RTL change of RF-6 took 32 cells out at synthesis. Setup gained 6.5 ps,
and the worst paths are now the AXI read-data inputs against their 490 ps
budget. Hold lost 0.8 ps and stays at the repair's 8 ps margin plus the
rounding of the scan paths. The insertion delay grew by 6.2 ps and the
clk_core skew by 8.7 ps, both inside their targets (350 and 80 ps). Repair
used more SLVT cells (13.59%, limit 25%) and fewer hold buffers. Coverage
fell by about half a point: the refusal paths added for RF-6 in the AXI
manager and the coder's queue (axi_master.v 413 to 432, coder_queue.v 162
and 167 in the run's coverage/uncovered.txt) are not reached by the eleven
runs of the sign-off command's bench, only by the two-burst slack run,
which the command does not run.

5. Not run or not judged
========================

* The DRC deck judged one draw of windows (149 of 741); no other draws were
  made on this layout, and the macros are black boxes.
* The RTL comparison left 296 of 76,396 compare points to random cycles.
* Survivor 102 (recon_refused not cleared by a stream reset) has no test.
* The synthesis stage's findings check read 25 shown messages; 814 more
  SV-265 messages were counted by the tool but not shown, so not read.
* The monitors of make bench (count words, reader) do not run in the sign-off
  command's bench, coverage, mutant and gate-level runs.
* CI was not run on commit bb2bae5 before this record was written.
