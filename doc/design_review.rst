.. ===========================================================================
.. design_review.rst    Ravenna-VENC design review findings
.. ===========================================================================

=================================
Ravenna-VENC design review record
=================================

1. Findings of the plan review
==============================

The plan was reviewed before design work against the requirements, by working
concrete cases through it. Each finding is listed below with its failing case,
its severity, the fix that the specification now carries, and the testbench
run (``+test=NAME``), assertion or flow run that covers it. The layout runs
named are recorded in the run table.

.. table:: Plan review findings

   =====  ========  ===============================================  ====================================================  ==========================================
   Item   Severity  Failing case                                     Fix                                                   Covered by
   =====  ========  ===============================================  ====================================================  ==========================================
   DR-01  serious   flat precincts grow the carried slack without    slack clamped to plus or minus SLACK_LIMIT; budget    slack (flat then detailed precincts,
                    bound, and a 16-bit budget wraps                 saturated at 0 and 65,535 (specification 6.5)         SLACK register at the limit)
   DR-02  serious   costs in bits overflow the 16-bit rate table,    costs in bytes rounded up to whole words, saturated,  slack (budget_saturate case), rate_select
                    which is then unsorted                           table written as a running maximum (6.3, 6.4)         unit testbench
   DR-03  serious   the single-port prefetch buffer needs more than  prefetch carries the prediction stream only,          full_rate (model-equal output, no
                    one access a cycle when coding overlaps filling  write-back buffer the rest in fixed slots (12.2)      FALLBACK); sign-off run (setup at SS)
   DR-04  serious   the last precinct of a frame has no line 2n+2    mirrored line x[H] = x[H-2], rows leave in a flush    full_rate (frames crossing a frame end),
                                                                     pass after the last line (3.2)                        dwt_vert unit testbench
   DR-05  serious   a network stall leaves half a band predicted,    zero reference from the late group to the band's      axi_faults (late prediction and
                    and a late reconstruction corrupts later frames  end, recorded in the header; bounded wait on the      reconstruction beats, ZERO_REF,
                                                                     reconstruction, then the band invalid (5.2, 5.3)      LATE_RECON, VALID)
   DR-06  serious   a core reset cuts AXI bursts and the bridge      the AXI manager drains every accepted burst before    reset_core (drain checked beat by beat,
                    pairs later beats with the old burst             it rests; minimum reset length covers it (10)         AXI protocol checker)
   DR-07  serious   a clk_vin reset alone corrupts the FIFO's read   either reset flushes both pointers until both sides   reset_vin, resets_min (sweep across a
                    side                                             are out of reset; the frame is cut (10.2)             FIFO word)
   DR-08  serious   frame 0 after power-up is predicted from an      one reference-valid flag per band (5.3)               workload (frame 0 intra, later inter),
                    unwritten frame store                                                                                  reset_core
   DR-09  serious   a gain written between costing and coding        shadow configuration at frame start; gains copied     registers (writes during encoding)
                    changes the coded size; configuration read       per precinct (9)
                    across clock domains
   DR-10  serious   late clock offsets overrun the 350 ps insertion  offsets capped by the measured latest arrival; early  route-1 and the layout checks (insertion,
                    limit                                            offsets from higher in the tree (14.2)                offsets)
   DR-11  serious   the throughput figure could not fail             the coder's coefficients a cycle, and a full-rate     workload (FIGURE coefficients_per_cycle),
                                                                     run (section 6 of the plan)                           full_rate
   DR-12  serious   the macro rows collide at the core centre        no two macros on opposite edges share an x range      floorplan check in CI (check_placed)
                                                                     (13.2)
   DR-13  serious   hold buffers exceed 10% of the cell area         early macro offsets, HB cells allowed, offset table   route-1, the layout check hold_area and
                                                                     with hold-buffer area (14.3)                          the offset table of the run records
   DR-14  serious   a column 0, 1023, 1023 overflows the 13-bit      level shift by -512 (2.1, 3.2)                        geometry (dr14 case), dwt_vert unit
                    partial sum                                                                                            testbench
   DR-15  minor     the budget profile cannot hold 1,080 entries     64 entries, index n >> PROFILE_SHIFT (6.5)            tall case in geometry
   DR-16  minor     one latency timer for two precincts in flight    two-entry queue of start times (7.1)                  cs_out unit testbench, full_rate
   DR-17  minor     port registers bounded only by the 80 ps skew    port registers within 25 ps of the mean (14.2)        layout check ports and the sign-off clocks
                                                                                                                           check (30 ps)
   DR-18  minor     the cell limit has no source                     none: twice the estimate, because synthesis           synthesis record in runs/
                                                                     settings alone move the count by half
   DR-19  minor     the east budget of 311 ps loosens 310 ps         none: 35% of the period is the stricter figure        sign-off sdc check (port budgets)
   =====  ========  ===============================================  ====================================================  ==========================================

2. Findings of the second review
================================

A second reading of the plan against the requirements found the cases below.
Each held for the plan and is fixed in the specification.

.. table:: Second review findings

   =====  ===============================================  ====================================================  ==========================================
   Item   Failing case                                     Fix                                                   Covered by
   =====  ===============================================  ====================================================  ==========================================
   SR-1   at the full rate the last pair left during the   the last pair is kept in the line memories and        full_rate (two frames back to back at the
          last line and overran the precinct buffer        leaves in a flush pass in the following line slot     full rate)
                                                           (specification 3.2)
   SR-2   a change of frame size kept the reference        a frame start that applies a changed width, height    geometry (width, then height, then base
          valid, so the new size was predicted from        or frame-store base clears the flags (5.3)            changed between frames, each followed by
          unwritten regions                                                                                      a model-equal intra and inter frame)
   SR-3   an asynchronous reset edge reached synchronous   two more flip-flops without clear after each          reset_sync structure; crossings check in
          reset inputs inside their setup window           reset synchroniser; only their output resets the      sign-off
                                                           domain (10.1)
   SR-4   a stalled write channel had no outcome           write-back data discarded when the buffer is full,    axi_faults (write channel held 1,100
                                                           issued bursts completed, status bit, bands invalid    cycles, WB_DROPPED, VALID)
                                                           (5.3, interface 3.2)
   SR-5   the AXI drain state is random at power-up        axi_aresetn clears it; the core reset alone drains    resets_min (random start state with
                                                           (10.1, 10.2)                                          axi_aresetn)
   SR-6   precinct padding was not counted in the slack,   costs rounded up to whole 128-bit words, and the      slack (long-run bytes against the budget)
          so the stream overran the budget by about        slack counts the bytes sent (6.3)
          8 kB a frame
   =====  ===============================================  ====================================================  ==========================================

3. Findings of the first simulations and layout
===============================================

The following faults of the plan were found by running the design. Each is
listed with its fix and the run or check that covers it.

.. table:: Findings of simulation and layout

   =====  ===============================================  ====================================================  ==========================================
   Item   Failing case                                     Fix                                                   Covered by
   =====  ===============================================  ====================================================  ==========================================
   RF-1   the flush pass of the last pair started when     the flush pass starts LC cycles after line H-1        dwt_vert unit testbench (every pair, the
          line H-1 ended, about t0[n] + 3 LC + W, but the  starts, where line H would start, or at the next      flush pass included, starts a fixed delay
          bound of specification 7.2 assumes that the      frame start if that comes first (specification 3.2,   after its line or flush start; make -f
          costing of precinct n+1 starts at t0[n] + 4 LC,  7.2); the frame start is taken a cycle early, so the  tests/units/dwt_vert.mk bad shows it
          so at the full rate the costing of the last      flush ends before line 1 of the next frame reads      failing on the earlier flush), full_rate;
          precinct read count words that the coder had                                                           the count-word monitor of make bench (no
          not written yet, for every legal LATENCY                                                               count word read before the coder writes
                                                                                                                 it), which make bench-counts-bad shows
                                                                                                                 failing on the earlier flush
   RF-2   a bridge that returns bursts in the order it     a read burst is issued only when the skid of its      full_rate (in-order bridge, 2.000
          took them held the read channel 4 cycles per     stream has room for all 16 beats, so axi_rready       coefficients a cycle, no STATUS bit),
          reconstruction beat, so an inter frame at the    stays 1; skids of 32 and 24 beats, derived for a      axi_master unit testbench (in-order and
          full rate needed about 6,400 channel cycles in   read latency of 12 cycles (specification 12.4),       interleaved IDs, axi_rready never low
          a 4,400-cycle line                               about 10,400 cells at synthesis                       outside a reset or drain)
   RF-3   the plan puts the bitplane-count and rate        the two macros are stacked on the north edge just     placed-design check (corridor 94.2 um)
          tables over the precinct buffer's west pair,     west of the pair, keeping the corridor rule; the
          which leaves a 44 um corridor there, against     prefetch pair moves to x = 148 to 182 um
          the rule that no two macros on opposite edges
          share an x range
   RF-4   a frame start that changes LINE_WIDTH during     every precinct keeps the configuration of its own     geometry (frame 1 of resize_large back to
          the flush pass of the frame before is skipped    frame until it is coded. The width travels with each  back with a frame of 128 pixels, which
          (specification 2.2), but its configuration       pair from the vertical level, tpred and the coder     fails on the earlier RTL; case
          already reaches the last precinct of the frame   take the active values at precinct 0 and hold them    resize_flush, a frame start in the flush
          before, which is coded intra with the group      for the frame, and rate_select copies them at t0      pass that changes FRAME_HEIGHT, FS_BASE
          count of the new width (6 words where the model  with the gains. A size or base change clears the      and BAND_MODE and is encoded); tpred unit
          sends 24, and they do not decode)                flags at the next encoded frame (specification 5.3,   testbench (the target tpred-bad of the
                                                           9.1, 9.2)                                             tpred unit make include shows it failing
                                                                                                                 on the earlier tpred); rate_select unit
                                                                                                                 testbench (a choice coded after the next
                                                                                                                 frame's values are active; make -f
                                                                                                                 tests/units/rate_select.mk bad shows it
                                                                                                                 failing on a copy that uses the active
                                                                                                                 values)
   RF-5   the count-word monitor found the costing of      the coder's waits for reconstruction beats in a       make slack-run (slack_long with one late burst every fourth
          precinct n+1 reading count words that still      precinct are bounded by the schedule margin           frame: every window within the bound, no costing on older
          held the counts of an earlier precinct: after a  D = 4 LC - W - 64 - LATENCY. Once D is spent, a       counts, no fallback, no late start); make
          late reconstruction beat (axi_faults), with      group whose beat is not stored gives its band up      slack-run-budget-bad shows the run with two bursts failing
          lines closer than LC (overflow), and when a      at once, as past RECON_WAIT (specification 5.3        on a coder without the bound; axi_faults checks the wait
          frame starts in the blanking of the last line    and 7.2, a change after the freeze named in the       against min(RECON_WAIT, D)
          of the frame before (geometry, resize_back).     freeze record). The coder then keeps its pace,
          Specification 7.2 assumed a coder at full pace   so under the port's rules no costing reads older
          and line starts LC apart. The long run           counts. Lines closer than LC break the west
          slack_long then showed 57 of 5,121,600 windows   port's rule and can still do so (interface,
          over the bound of specification 12.5, by up to   section 2.2)
          64 bytes, after a reconstruction burst at the
          bridge's 512-cycle limit
   RF-6   in slack_long with two late reconstruction       the bound of RF-5 keeps every start on time, since    make slack-run, second run (slack_long with two late
          bursts one after the other, each within the      D is at most LC - W - 128 (specification 7.2). A      bursts in a row): every precinct on the east port, no late
          bridge's 512 cycles, the coder stayed behind     fetch that finds both slots taken is refused, and     start, no fallback, every window within the bound, and no
          its schedule from then on (every precinct of     the coder gives that precinct's bands up without      frame intra after the frame that follows a late burst
          frames 2 to 4 fell back to K-1), precinct 3 of   counting beats to drop (specification 5.3). A
          frame 5 never came on the east port, and STATUS  given-up beat clears the bands of both groups that
          showed LATE_RECON with RECON_WAIT at 4,095.      it serves (the second kept a valid flag over a
          With the bound of RF-5 the coder kept its pace,  zero reference before)
          but the run failed in signoff-8: the fetch of
          the region two behind the stalled one found
          both of the bridge's fetch slots taken and was
          lost, so the coder's count of beats to drop
          stayed a precinct ahead, and 18 bands stayed
          intra in every later frame
   RF-7   a directed simulation of coder_counts,             fixed in release 1.1 by an engineering change on      early_lines (eco/tb.patch; fails on the
          coder_datapath and rate_cost with a model of       the released layout (section 5). A line start         released RTL); proof count_queue for any
          the coder (W = 64) found that precinct starts      LC - 7 cycles or fewer after the one before cuts      spacing (eco/formal; fails on the released
          9 to 17 cycles after the last group of the         the frame (specification 2.2), and the coder          RTL); planted fault rf7_fix_out
          precinct before let the count-write delay carry    launches a precinct only once the count words of
          over and grow: the queue of two count writes       the one before are written (7.1), so the queue
          reached three entries, after which word 3 of       starts each precinct empty for any spacing
          every precinct was never written and word 2
          twice. Such starts are late starts, which legal
          input no longer brings (RF-5, RF-6)
   =====  ===============================================  ====================================================  ==========================================

4. Planted faults
=================

The fixes of the serious findings below are held by planted faults, which
the sign-off command judges in a release run (signoff/venc.toml, faults
check). Each fault is a patch under tests/faults that reverts one fix in a
copy of the project, and the named testbench run must fail on it.

.. table:: Planted faults

   =======  ======================  =========================================================  ==============
   Finding  Fault                   Change in the copy                                         Run that fails
   =======  ======================  =========================================================  ==============
   SR-2     sr2_flags_kept          a frame start that applies a changed width, height or      geometry
                                    base keeps the reference flags (tpred)
   SR-3     sr3_plain_stages        the two plain flip-flops after each reset synchroniser     crossings,
                                    are taken out, so its clearing stages reset the domain     unlisted/func
                                    directly (reset_sync)
   SR-4     sr4_drop_silent         discarded write-back data raises no STATUS.WB_DROPPED      axi_faults
                                    and leaves the reference flags set (coder_writeback)
   SR-5     sr5_aresetn_ignored     axi_aresetn no longer clears the outstanding-burst and     resets_min
                                    drain state (axi_master)
   SR-6     sr6_cost_truncated      precinct costs are truncated to whole 128-bit words        slack
                                    instead of rounded up (rate_cost)
   RF-4     rf4_mode_not_held       each precinct takes the band modes active now instead of   geometry
                                    its own frame's (tpred)
   =======  ======================  =========================================================  ==============

A first fault for SR-4, which stored write-back data over a full buffer
(the buffer-full term taken out of the store condition), passed axi_faults:
in the write stall of that run the two burst records run out before the
buffer fills, so the data is discarded for want of a record and the
buffer-full term is never the one that decides. The fault was replaced by
the one above. The testbench run buffer_full now tests that term. It holds
the write channel until the buffer is full while a precinct of 256 beats
holds one record and the other is free, and it fails on that first fault:
VALID stays set in the next frame, STATUS.WB_DROPPED is not set and every
burst of the region is written.

The fix of SR-3 is the structure of the reset synchronisers, so its fault
can be seen only in a netlist, by the crossings check of the sign-off
command. The fault is built without layout. tests/faults/netlist_build.sh
synthesises the copy and writes its netlist as an unplaced DEF in place of
the final layout's. The check does not follow an asynchronous clear to the
output of its flop, so the reset scheme passes on the faulty netlist too.
The fault shows instead as crossings with no entry in the functional mode,
from the clearing stages into the synchronisers of the other domains,
because the entries name the plain last stages. That item passed in a run of
the check alone on the clean synthesised netlist and failed on the faulty
one. The clean netlist fails the item of the shift mode, because synthesis
has not swapped in the scan flops, so the fault names its item and not the
whole check.

5. Review of the change for finding RF-7
========================================

Release 1.1 changes the architecture in two places (specification 2.2, 3.2
and 7.1). A line start that comes LC - 7 cycles or fewer after the line
start before it cuts the frame, and a frame start that early after the last
line of a frame cuts that frame. The coder launches a precinct only when
every count word of the precinct before has been written. The change was
reviewed by reading the requirements, the specification and the RTL patch
alone, by a reviewer with no part in it, who worked the cases below through
it cycle by cycle. No simulation was run for the review itself. The runs
named in the last column cover the cases since then.

.. table:: Cases of the change review

   =====  ===============================================  =========  ====================================================  ==========================================
   Item   Case                                             Severity   Result and fix                                        Covered by
   =====  ===============================================  =========  ====================================================  ==========================================
   RC-1   early line starts back to back, and an early     none       line 1 cuts with no pair done, later lines are         early_lines (back-to-back step)
          line at line 1, an even and an odd middle line,             dropped; the abort index equals the pairs done at
          H-2 and H-1                                                 every line, so the start queue keeps only the
                                                                      surviving starts
   RC-2   an early frame start during line H-1, just       minor      during H-1 the frame start cuts as before. Just        early_lines (frame-start step)
          after it and during the flush pass                          after it the frame start was judged at stage 3,
                                                                      where the line period counter is one higher, so a
                                                                      frame start LC - 6 cycles after line H-1 was cut
                                                                      against the rule. Fixed in the patch: the stage-3
                                                                      compare is one higher. During the flush pass a
                                                                      frame start is never early
   RC-3   a frame start that lowers LINE_CYCLES and        serious    RF-8 below, fixed in release 1.2 (section 6)          rate_lowered
          LATENCY, with legal lines
   RC-4   an early line during or just after a reset of    none       a core reset clears the counter and sets the count    resets_min, reset_core (unchanged);
          each domain                                                 queue empty; a clk_vin reset cuts by the lost-word    early_lines
                                                                      mark; a clk_reg reset skips frames
   RC-5   with the reconstruction wait bound of RF-5 and   none       accepted lines come at most six cycles early, so a    slack-run (slack_long, two runs)
          RF-6 spent, and a refused fetch                             pair is at least 2 LC - 12 apart, inside the
                                                                      margins of specification 7.2
   RC-6   legal input moved by the clock crossing          none       legal line starts leave the FIFO at least LC - 2      every run of the testbench (no
                                                                      cycles apart, against a threshold of LC - 7           CUT_FRAME on legal input)
   RC-7   the launch condition with legal input (late      none       the last count word is written about 42 cycles        workload, full_rate (no LATE_START);
          start, deadlock)                                            after the last group, against at least 216 free       proof count_queue (eco/formal)
                                                                      cycles; no deadlock, because each launched
                                                                      precinct ends its counts and a reset empties the
                                                                      queue
   RC-8   the count queue with early starts                none       the queue starts each precinct empty and holds at     proof count_queue for any spacing;
                                                                      most the last full and the short last word            early_lines
   RC-9   a cut by an early start of line 3, after pair    minor      open (RF-9 below)                                     none
          0 has left the transform and before it is
          searched
   =====  ===============================================  =========  ====================================================  ==========================================

Two findings came from the change review, and a third from the testbench
runs written for release 1.1. RF-8 and RF-10 are fixed in release 1.2 and
RF-9 stays as the specification states it.

.. table:: Open findings of the change review

   =====  ===============================================  =========  ====================================================
   Item   Failing case                                     Severity   Fix or reason for none
   =====  ===============================================  =========  ====================================================
   RF-8   frame A at LINE_CYCLES 8,333 and LATENCY 29,428  serious    fixed in release 1.2 (section 6): a frame start that
          (W = 3,840), then frame B at LINE_CYCLES 4,400              lowers LINE_CYCLES or LATENCY below the last
          and LATENCY 13,264, each legal and with legal               encoded frame's while one of its precincts waits
          line spacing: the start of B's precinct 1                   or is coded is skipped with
          reaches cs_out while A's last start and B's                 STATUS.LATENCY_REJECTED, so no start or
          first are both queued, and is dropped with no               descriptor is dropped
          flag. B's descriptor is then never started and
          the coder stops until rst_core_n
   RF-9   an early line start in line 3 of a frame, after  minor      the slack clear of a cut is taken by the next
          pair 0 has left the transform: pair 0 is still              search of a precinct 0, which is then the cut
          coded, and its search after the cut takes the               frame's own. The specification (2.2) and the
          zero slack, so the next frame starts from the               interface state this exception; the model's cut
          slack that it leaves instead of zero                        follows the rule without it, so the directed run
                                                                      places no early line there
   RF-10  axi_aresetn alone while reconstruction beats     serious    fixed in release 1.2 (section 6): the bridge reset
          are owed (one burst held 300 cycles, lines                  also resets the coder's write-back and
          legal): the coder's count of beats to drop                  reconstruction sides, the valid flags are cleared,
          stays ahead of the stream for good, and every               and prediction works again from the frame after
          later inter frame gives its bands up                        next (specification 10.2)
   =====  ===============================================  =========  ====================================================

Two more observations come from the testbench runs written for release 1.1.
A refused reconstruction fetch (RF-6) was reached only with lines closer
than LC: a given-up beat makes the next two precincts intra, so they fetch
nothing, and a long run with two late bursts in a row refused no fetch in
3,200 precincts. The run refusal therefore breaks the line rule to reach it,
and since release 1.1 cuts such lines, the run applies to release 1.0 only
and the refusal logic of 1.1 is not reached by any run. In release 1.1 the
overflow run's frames are cut by the early-line rule before the first word
marked as lost leaves the FIFO, so no run of 1.1 shows a FIFO overflow
itself cutting a frame.

6. Faults of release 1.1 found at its ports
===========================================

Release 1.1 was simulated at its ports against the specification, the
interface description and the requirements, and six faults were found that
lose or corrupt data or stop a main function with legal input. Release 1.2
mends each at its cause, in a new layout. Each has a testbench run that
fails on the RTL of release 1.1 and passes on that of release 1.2.

.. table:: Faults of release 1.1

   =====  ===============================================  =========  ====================================================  ==============
   Item   Failing case                                     Severity   Fix in release 1.2                                    Run
   =====  ===============================================  =========  ====================================================  ==============
   RF-11  W 64, H 8 at the least line period: the          serious    the prediction read of a region waits until every     pred_order
          prediction stream reads region 3 of the next                write burst of that region from the frame before
          frame before its write-back, and a slow write               has had its response (axi_master, coder_writeback;
          channel widens the case                                     specification 8.3, interface 4)
   RF-12  W 3,840 at LC = W + 128 with a bridge that is    serious    a burst counts as done once its last beat is read,    wb_drain
          always ready: a write burst takes 17 read                   so it takes 16 slots, and a beat taken within three
          slots, the buffer fills and 1,728 beats are                 offered cycles costs no slot (coder_writeback;
          discarded                                                   integration notes 2.1, row Bridge)
   RF-8   LINE_CYCLES and LATENCY lowered across a         serious    a frame start that lowers them below the last         rate_lowered
          skipped frame shorter than the old LATENCY and              encoded frame's while a precinct of it waits or is
          the coding of the last precinct: starts and                 coded is skipped with STATUS.LATENCY_REJECTED
          descriptors dropped, precincts lost                         (cs_out, coder_queue, dwt_vert; specification 2.2,
                                                                      interface 2.2)
   RF-13  H/2 odd: the next frame's copy at its t0[0]      serious    the copies go to two slots in turn at every t0, and   odd_pairs
          overwrites the per-precinct copies of the last              the slot travels with the precinct to the costing,
          precinct while it is costed, queued, searched               the coder queue, the search and the slack update
          and its slack updated                                       (rate_select, rate_cost, coder_queue, cs_out;
                                                                      specification 9.2)
   RF-14  rst_vin_n in mid-line: the cut waits for the     serious    the cut is taken when the flush reaches the core,     vin_reset_cut
          next word, a start of the aborted precinct                  and starts of the cut frame that had fired are taken
          fires, and every later precinct falls back                  back from the rate selection (vin_fifo, dwt_vert,
                                                                      cs_out, rate_select; specification 10.2)
   RF-10  axi_aresetn alone in traffic: the write-back     serious    the bridge reset also resets the coder's write-back   aresetn_alone
          stops for good and every later frame is intra               and reconstruction sides and clears the valid flags
                                                                      without AXI_ERROR, so prediction works again from
                                                                      the frame after next (axi_master, coder_writeback,
                                                                      coder; specification 10.2, interface 2.4)
   =====  ===============================================  =========  ====================================================  ==============

Each run fails on the RTL of release 1.1 and passes on that of release 1.2
(testbench description, sections 3.4 to 3.9). The mend of RF-13 was taken
further after a case worked by reasoning: a cut after pair 1's t0 keeps
precinct 0, and a frame start right after it copies the next frame's
precinct 0 while the kept one is still to be searched. The slot of the
copies therefore travels with the precinct, and after a cut the next t0
takes the slot other than that of the last precinct kept. A scratch run
with the registers changed between the cut frame and the next showed the
kept precinct searched with the next frame's limit and shift before this
change and with its own after it. No run of the testbench reaches that case.

The following weaknesses of the mends were found by reasoning and are open.

.. table:: Open weaknesses of the mends

   =====  ==============================================================  =========
   Item   Weakness                                                         Severity
   =====  ==============================================================  =========
   RF-16  a frame that lowers LINE_CYCLES or LATENCY is skipped while      minor
          any precinct of the frame before is pending, even where the
          lowering would have been harmless, so such a change costs one
          to five frames
   RF-17  the costing slot follows the order of the precincts that         minor
          finish costing, and a precinct coded without a choice takes
          the limit of its own start or of the one before. A sequence
          that broke either order would use the wrong copies until
          rst_core_n. No such sequence was found
   =====  ==============================================================  =========

7. Fault of release 1.2 found at its ports
==========================================

Release 1.2 was simulated at its ports in the same way, and one fault was
found that loses a frame with legal input. Release 1.3 mends it at its cause,
in a new layout. Its run fails on the RTL of release 1.2 and passes on that
of release 1.3.

.. table:: Fault of release 1.2

   =====  ===============================================  =========  ====================================================  ==============
   Item   Failing case                                     Severity   Fix in release 1.3                                    Run
   =====  ===============================================  =========  ====================================================  ==============
   RF-15  rst_vin_n a few clk_core cycles after the word   serious    an abort that arrives with a frame's first t0         vin_reset_edge
          that starts frame f+1 (W 256, H 16, LC 384,                 concerns that frame alone: its start is refused and
          LATENCY 1,216): the cut of f+1 reaches cs_out               no waiting start is dropped. Waiting starts and the
          in the cycle of its first t0 and is judged                  last fired start are matched by whether they belong
          against frame f, whose last start is dropped.               to the latest frame. The held LINE_CYCLES and
          That precinct is coded 12,331 cycles late at                LATENCY are those of the latest frame whose first t0
          the coarsest candidate, frame f+2 sends                     was not refused, or of the frame before it once that
          nothing, and a write-back is issued while the               frame is cut from pair 0 on (cs_out; specification
          reconstruction read of its address is owed                  2.2 and 10.2)
   =====  ===============================================  =========  ====================================================  ==============

8. Fault of release 1.3 found at its ports
==========================================

Release 1.3 was simulated at its ports in the same way, and one fault was
found that skips a frame that the interface description says is encoded.
Release 1.4 mends it at its cause, in a new layout. Its run fails on the RTL
of release 1.3 and passes on that of release 1.4.

.. table:: Fault of release 1.3

   =====  ===============================================  =========  ====================================================  ==============
   Item   Failing case                                     Severity   Fix in release 1.4                                    Run
   =====  ===============================================  =========  ====================================================  ==============
   RF-18  W 192, H 14, LC 583, LATENCY 1,974: frame f+1    serious    a frame start is judged on the start queue and held   cut_lowering
          at LATENCY 2,076 sends line 0 alone, and the                values as they stand after every cut that reaches
          start of frame f+2, LC + 1 cycles later and                 cs_out up to the cycle after the decision, its own
          back at 1,974, is decided before its own cut of             column's cut included. The waiting starts that a cut
          f+1 reaches cs_out. It is judged against f+1's              drops do not count, and after a cut from pair 0 on
          LATENCY and queued start and skipped with                   the values of the frame before are compared (cs_out,
          LATENCY_REJECTED, while frame f's last precinct             dwt_vert; specification 2.2)
          waits
   =====  ===============================================  =========  ====================================================  ==============
