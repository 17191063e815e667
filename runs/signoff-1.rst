.. ===========================================================================
.. signoff-1.rst    First whole sign-off run
.. ===========================================================================

======================================
Run record: signoff-1, whole sign-off
======================================

The first whole run of the sign-off command (``signoff run
signoff/venc.toml -j 6``), in both modes at SS, TT and FF, on the layout of
commit 18b8d23: the trial netlist with CANDIDATES = 8 (51,341 cells at
synthesis), the last pass of route-1, and the chip grid's feed points as
power sources. It took 47 minutes, most of it in the DRC windows and the
gate-level runs. A run on the first pass of route-1 was stopped after
equivalence had failed on the registers moved off their clock gate, and is
not recorded further.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  slack        39 of 42 items passed
           fail hold/shift/SS: -0.022918 ns (at least 0), scan_in[15] to u_dwt_horz...high[15]$_DFF_P_/SI
           fail hold/shift/FF: -0.024081 ns (at least 0), u_vin_fifo.write_gray[4]$_DFF_P_/QN to
                u_vin_fifo.u_write_pointer_sync.sync_stage1[4]$_DFF_P_/D; 15 of 38976 endpoints miss
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 4712 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to ...
   PASS  equiv        6 of 6 items passed
   OPEN  bench        16 of 17 items passed
   PASS  clocks       16 of 16 items passed
   OPEN  coverage     1 of 2 items passed
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   PASS  routing      6 of 6 items passed
   FAIL  gatesim      20 of 22 items passed
           fail synth/test=full_rate, final/test=full_rate: BENCH FAIL ... 8 precincts expected
   PASS  drc          3 of 3 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL venc (not signed off): 23 passed; failed: gatesim, crossings, slack, record;
     open: bench, coverage, mutants; not applicable: frozen, antenna, levels, faults

The run's main figures are given in the following table.

.. table:: Figures of signoff-1

   ==============================  ==========================
   Figure                          Value
   ==============================  ==========================
   Setup slack, func, SS           +50.7 ps
   Hold slack, func, FF            +11.2 ps
   Hold slack, shift, FF           -24.1 ps
   Clock-pin slew, TT              44.2 ps (limit 60)
   Port registers off the mean     19.4 ps (limit 30)
   Power, workload, TT             76.2 mW
   Static IR drop                  2.09% (limit 2.5%)
   DRC markers, routing markers    0, 0
   Utilisation                     52.5%
   Placed cells (fill, taps out)   61,345
   ==============================  ==========================

Causes and fixes:

* Shift-mode hold. The flow repaired hold in the func mode only. A second
  repair round on extracted wires now runs in the shift mode (commit
  282e06e), which brought the shift-mode hold of the flow to +10 ps.
* Crossings. Synthesis had folded the reset synchronisers' test bypass into
  an OA222 whose consensus term kept rst_core_n connected with test_mode at
  0, so the raw reset reached 4,712 registers. The bypass is now drawn in kit
  cells and kept through layout (commit 7e8fb71), and the crossings are
  listed with their schemes and reasons (commit ae41cd5).
* full_rate, in the bench and the gate-level runs, is the read-channel fault
  of the design-review record (RF-2), fixed in commit f439d77.
* record. The run was not made with ``--record``; the next whole run writes
  runs/signoff.csv.

What was not judged: the DRC deck ran on 137 of the die's 684 windows, and
59,046 markers of 15 rules that stock blocks also break are not judged. The
macros are black boxes with no layout.
