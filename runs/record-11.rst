.. ===========================================================================
.. record-11.rst    Layout and sign-off runs of release 1.2
.. ===========================================================================

=====================================================
Run record: route-10, own-10, record-10 and record-11
=====================================================

1. Layout (route-10)
====================

``make final`` (THREADS=8) laid out the mended RTL of release 1.2 at commit
a53c625. A first layout of the same RTL at commit 6542feb sized its outline
from the netlist, as the flow did until then, and came to 384.588 x 183.33
um (70,506 um2), over the die goal of 70,500 um2, with 698 of 722 pins in
other places than in release 1.0. The floorplan now keeps release 1.0's 678
rows of 7,114 sites and places each signal pin from flow/pins_1.0.txt. The
layout then reached GDS with the die of release 1.0 (70,324 um2), a starting
utilisation of 53.08%, every signal pin at release 1.0's place, layer and
shape (compared from the DEF), and the flow's own timing at setup +56.5 ps
and hold +10.6 ps. It took about three minutes.

2. Own checks (own-10)
======================

The own checks ran in the working tree on route-10's layout (commit
6f90431, the same RTL, constraints and flow as a53c625):

.. code-block:: text

   PASS  hold_area                  4.42% (10980 cells, 648.0 um2 of 14677.3 um2 standard cells), limit 10%
   PASS  slvt_share                 6.70% (5439 of 81222 standard cells, taps and fill out), limit 25%
   PASS  start_utilization          53.07% (69834 cells, taps and macros of 2_floorplan.def, 37320.9 of 70323.6 um2), target 53.0% within 0.3
   PASS  insertion:clk_core:SS:func worst 335.7 ps of 26538 sinks, limit 350 ps
   PASS  skew:clk_core:SS:func      53.7 ps over 24254 flops, limit 80 ps
   PASS  skew:scan_clk:SS:shift     53.7 ps over 24681 flops, limit 80 ps
   SCAN FLUSH PASS: 16 chains
   XCHECK PASS: 8 control outputs known from 4 clk_reg edges after reset to 6060.0 ns
   PASS  view:func_SS  1300 port checks within 1.0 ps of the block (worst 0.4 ps, setup at cs_data[9])
   PASS  abstract:pins              722 pins (720 signal, 2 supply) with 1990 shapes, each on the layer and at the place of the layout
   PASS  route:pins                 720 test nets to 720 signal pins, each routed from its top pin to its block pin
   PASS  stil:chains    16 chains and 24629 cells in the file, 16 and 24629 in the database
   12 passed, 0 failed, 47.1 s in all            (make bench, with both monitors)
   formal: 4 passed, 0 failed; formal-queue: 3 of 3 as they must
   eqcheck verdict: EQUIVALENT (make equiv)

Every spoiled input failed as it must (signoff-checks-bad, check-placed-bad,
scan-sim-bad, xcheck-bad, views-check-bad, abstract-check-bad,
abstract-route-check-bad, stil-check-bad, offset-table-bad, slack-run-bad,
formal-bad). Both long carried-slack runs passed with a worst window margin
of 16 bytes, as in release 1.0. The twelve entries of the list passed in the
simulator too, alone and joined, and the six new runs failed on release
1.1's RTL (testbench description, sections 3.4 to 3.9), for example:

.. code-block:: text

   ERROR at 10420.2 ns in part pred_order: prediction read of 04820000 for frame 1 comes before the write-back of frame 0 there (0 of the 1 earlier frames written there)
   ERROR at 93504.2 ns in part wb_drain: the reconstruction of precinct 1 of frame 0 was never written back
   ERROR at 81341.2 ns in part odd_pairs: precinct 4 of frame 1 (case odd_slack): 35 words, crc 10293bfe, k 3; the model sends 54 words, crc 4d387083, k 0

3. Sign-off command
===================

Run record-10 (``signoff run signoff/venc.toml --record``, commit 9834aee)
was stopped after two hours. Its testbench, coverage and gate-level builds
did not finish within the 60-minute time-out: the testbench compiled into
one C++ function of 220,000 lines, because Verilator inlined every run into
the one task that chose among them. The checks that had ended (lock, size,
structure, placement, design, grid, crossings, LVS, equivalence, slack,
electrical, corners, parasitics, RTL comparison) had passed. Commit af211bd
gives each run a process of its own, and the testbench build took under
two minutes after it. The configuration also triples every time-out.

Run record-11 is the same command at commit af211bd on route-10's layout,
at ten jobs, in 40 minutes:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 271 s
   PASS  coverage     3 of 3 items passed, 310 s
   PASS  slack        42 of 42 items passed, 344 s
           note: paths that touch fakeram7_128x64, fakeram7_256x256, fakeram_256x128 and 2 more are estimates: the timing views are typical only
   PASS  rtl          7 of 7 items passed, 529 s
           note: not a full proof: 217 of 77032 compare points rest on 20000 random cycles
   PASS  power        6 of 6 items passed, 1450 s
   PASS  ir           2 of 2 items passed, 1924 s
   PASS  gatesim      24 of 24 items passed, 2156 s
   PASS  drc          3 of 3 items passed, 2267 s
           note: the deck ran on 149 of the die's 741 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2416 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS venc: 29 passed; not applicable: frozen, antenna, levels, faults, record

It was not a release run, so the planted faults were not judged there. Its
figures: setup slack at SS in func +60.8 ps (TT +173.9, FF +228.9), hold
+10.4 ps at FF in both modes, static IR drop 2.16% on VDD (15.1 mV) and 1.80%
on VSS, 79.1 mW on the workload at TT, port-register skew 13.5 ps at SS, clock
slew 41.5 ps, coverage 98.69% of lines and 97.99% of branches, mutants 29 of
30 over all modules and 16 of 20 in control logic, 62,609 cells at synthesis,
die 70,324 um2, 754,752 um of wire, 24 gate-level runs, 2.002 coefficients a
cycle. Power and IR drop rest on the macros' Liberty power, and every path
through an SRAM macro rests on its typical-only view, so those figures are
estimates. The worst setup path is in the horizontal transform and touches
no macro; the rate-table loop, from the table macro's data out back to its
address, has +155.7 ps, an estimate.

The survivors are 21, 93, 100 and 105, whose conditions tests/formal proves,
and 103, the AXI manager's refused flag not cleared by a stream reset (102
in release 1.0's numbering), which no run of release 1.2 reaches.

The worst paths below are taken from the command's endpoint slacks by
runs/timing_excerpts.py. Slacks of paths through a macro are estimates.

.. table:: Worst setup paths at SS, func

   ======================  ==========  ===========================================================================  ==================================================================================
   Class                   Slack (ps)  Endpoint                                                                     Startpoint
   ======================  ==========  ===========================================================================  ==================================================================================
   worst 1                 +60.8       u_dwt_horz.lane_gen[0].level_gen[5].u_level.stream_gen[0].low[15]$_DFF_P_/D  u_dwt_horz.lane_gen[0].level_gen[5].u_level.stream_gen[0].state[1]$_SDFFE_PP0P_/QN
   worst 2                 +61.9       u_dwt_horz.lane_gen[1].u_high.stream_gen[0].low[6]$_DFF_P_/D                 u_dwt_horz.u_sequence.step_count[0]$_SDFFE_PP0P_/QN
   worst 3                 +62.4       u_dwt_horz.lane_gen[1].u_high.stream_gen[1].low[6]$_DFF_P_/D                 u_dwt_horz.u_sequence.step_count[0]$_SDFFE_PP0P_/QN
   worst 4                 +63.4       u_dwt_horz.lane_gen[0].level_gen[5].u_level.stream_gen[0].low[14]$_DFF_P_/D  u_dwt_horz.lane_gen[0].level_gen[5].u_level.stream_gen[0].state[1]$_SDFFE_PP0P_/QN
   worst 5                 +64.6       u_rate_cost.bits_5[12]$_DFF_P_/D                                             u_rate_cost.cut_4[4]$_DFF_P_/QN
   rate-table loop         +136.4      u_rate_select.table_address_held[3]$_DFFE_PP_/D                              u_rate_select.search_odd$_DFFE_PP_/QN
   bank select             +152.2      u_pbuf.read_data[250]$_DFF_P_/D                                              u_pbuf.high_3$_DFF_P_/QN
   out of line memories    --          no endpoint's worst path                                                     --
   out of precinct buffer  --          no endpoint's worst path                                                     --
   out of prefetch         +645.8      u_tpred.beat_odd[117]$_DFFE_PP_/D                                            u_tpred.u_prefetch.u_macro/rd_out[117]
   out of write-back       +625.2      u_coder.u_stream.entry_data[0][32]$_DFFE_PP_/D                               u_coder.u_writeback.u_macro/rd_out[32]
   out of bitplane counts  +662.7      u_rate_cost.count_word[27]$_DFF_P_/D                                         u_rate_cost.u_counts.u_macro/rd_out[27]
   out of rate table       +155.7      u_rate_select.u_table.u_macro/addr_in[3]                                     u_rate_select.u_table.u_macro/rd_out[5]
   out of input FIFO       --          no endpoint's worst path                                                     --
   west video in           +3362.7     u_vin_capture.port_valid$_DFF_P_/D                                           vin_valid
   east coded stream       +323.3      cs_data[110]                                                                 u_cs_out.cs_data[110]$_DFF_P_/QN
   north AXI in            +67.6       u_axi_master.rdata_port[84]$_DFF_P_/D                                        axi_rdata[84]
   north AXI out           +140.1      axi_araddr[10]                                                               u_axi_master.axi_araddr[10]$_DFFE_PP_/QN
   south registers         +4878.3     reg_rdata[1]                                                                 u_regs.reg_rdata[1]$_DFFE_PP_/QN
   ======================  ==========  ===========================================================================  ==================================================================================

The planted faults were applied by hand to copies of the tree and their
runs simulated (faults-2, simulator, commit 9834aee): sr2_flags_kept
and rf4_mode_not_held fail geometry, sr4_drop_silent fails the joined
axi_faults,buffer_full, sr5_aresetn_ignored fails resets_min and
sr6_cost_truncated fails slack. sr3_plain_stages was not run by hand.
