.. ===========================================================================
.. signoff-6.rst    Whole make signoff repeated on a new machine
.. ===========================================================================

============================================
Run record: signoff-6, PASS
============================================

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` was run from
a fresh clone of commit ccbac4f with an empty build folder, on a machine that
had never built the design (Debian 13.6, sign-off command 1.6d). The commit
holds the same RTL, constraints and layout scripts as signoff-5 (commit
bb85d94); the commits between them added the check of the timing views to
``make signoff``, ran CI's two halves side by side, corrected the
integration notes and added records and the DRC window counter. Every step ran, and the target ended with exit 0 after 140 minutes,
111 of them in the sign-off command at six jobs. For its first 50 minutes a
Verilator build of the testbench with four threads ran beside it.

Every recorded figure came out equal to signoff-5's, and ``--record`` left
runs/signoff.csv unchanged (the clone's work tree was clean after the run).
The own steps gave the same results as in signoff-5.

.. code-block:: text

   findings: PASS, 5 shown messages accepted (build/lint/lint.log)
   lint-bad: lint failed on the spoiled rtl/regs.v, as it must
   lint-bad: the synthesis stage failed on the spoiled rtl/regs.v, as it must
   findings: 806 more SV-265 messages were not shown by the tool and not read
   views-check-bad: the FF view failed against the SS block, as it must
   PASS  view:shift_SS  64 port checks within 1.0 ps of the block (worst 0.7 ps, setup at scan_out[4])
   signoff-checks: all passed
   signoff-checks-bad: every check failed, as it must
   SCAN FLUSH PASS: 16 chains
   XCHECK PASS: 8 control outputs known from 4 clk_reg edges after reset to 6060.0 ns
   11 passed, 0 failed, 40.3 s in all

The sign-off command passed.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1639 s
   PASS  rtl          7 of 7 items passed, 1866 s
           note: not a full proof: 297 of 76126 compare points rest on 20000 random cycles (u_coder.u_datapath.lookup_cut[0], u_coder.u_datapath.lookup_cut[1], u_coder.u_datapath.lookup_cut[2] and 294 more)
   PASS  bench        17 of 17 items passed, 2868 s
   PASS  coverage     3 of 3 items passed, 4046 s
   PASS  power        6 of 6 items passed, 4190 s
   PASS  ir           2 of 2 items passed, 4742 s
   PASS  gatesim      22 of 22 items passed, 5630 s
   PASS  drc          3 of 3 items passed, 6537 s
           note: the deck ran on 152 of the die's 760 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 6669 s
   SIGNOFF PASS venc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures: setup slack at SS in func +46.1 ps, hold slack +10.2 ps at FF,
static IR drop 2.17% (15.2 mV), 78.1 mW on the workload, coverage 99.53% of
lines and 99.05% of branches, mutants 29 of 30 over all modules and 17 of 20
in control logic (survivors 22, 92, 98 and 102, as before), 61,511 cells at
synthesis, utilisation 52.75%, 2.002 coefficients a cycle.

Two things differ from the earlier machine. The RTL comparison left 297 of
its 76,126 compare points to random cycles, in the coder's datapath, where
an earlier run had left 222 among the sums of the first horizontal level;
the comparison passed both times, and which points it cannot prove varies
between runs. The testbench's eleven runs took 40.3 s together here, and
41.7 s when repeated alone on the idle machine (run tb-5's build), against
29.5 s in signoff-5: this machine runs the simulation about 40% slower, and
the runs no longer stayed under their aim of 40 s together. The testbench
build was then brought to the sign-off command's optimisation (run tb-6);
the command itself measured 20.1 s for its own build of the runs.

The DRC deck judged one draw of 152 windows; no further draws were made on
this build, because its layout is that of signoff-4 and signoff-5, whose
eight draws are counted in signoff-5's record.
