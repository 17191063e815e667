.. ===========================================================================
.. signoff-5.rst    Whole make signoff from a clean checkout, exit 0
.. ===========================================================================

============================================
Run record: signoff-5, PASS
============================================

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` was run from a
fresh clone of commit bb85d94 with an empty build folder. It is the first
whole run on the RTL changes after the freeze (freeze record), with lint and
its spoiled input, the hand-off views, the rebuilt check of the offset table
and the testbench with the count-word monitor inside ``make signoff``. Every
step ran, and the target ended with exit 0 after 92 minutes: 150 s from
synthesis to GDS by the stage logs, 75 minutes in the sign-off command at
six jobs, and the rest in lint, the views, the own checks, the netlist
simulations and the testbench.

The synthesis netlist is byte for byte that of signoff-4, although four RTL
files changed, and so are the final DEF and netlist (same SHA-256 as the
main build of route-3). The recorded figures (runs/signoff.csv) came out
unchanged, and the clone's work tree was clean after the run.

The own steps before the command gave the following.

.. code-block:: text

   findings: PASS, 5 shown messages accepted (build/lint/lint.log)
   lint-bad: lint failed on the spoiled rtl/regs.v, as it must
   lint-bad: the synthesis stage failed on the spoiled rtl/regs.v, as it must
   findings: PASS, 25 shown messages accepted (build/flow/logs/1_synth.log)
   signoff-checks: all passed
   signoff-checks-bad: every check failed, as it must
   offset-table: build/flow/offsets.rst
   SCAN FLUSH PASS: 16 chains
   scan-sim-bad: swap: the flush test failed, as it must
   scan-sim-bad: cut: the flush test failed, as it must
   XCHECK PASS: 8 control outputs known from 4 clk_reg edges after reset to 6060.0 ns
   xcheck-bad: the check failed, as it must
   11 passed, 0 failed, 29.5 s in all

The synthesis findings check read 25 shown messages; the tool counted 806
more of the accepted test_mode kind without showing them, and they were not
read (tools/README.rst, section 3).

The sign-off command passed.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 2208 s
   PASS  corners      11 of 11 items passed, 2208 s
   PASS  power        6 of 6 items passed, 2442 s
   PASS  bench        17 of 17 items passed, 2689 s
   PASS  ir           2 of 2 items passed, 3160 s
   PASS  clocks       16 of 16 items passed, 3230 s
   PASS  gatesim      22 of 22 items passed, 3864 s
   PASS  drc          3 of 3 items passed, 4406 s
   PASS  mutants      2 of 2 items passed, 4514 s
           note: survivor 22 (all): rtl/coder_reader.v:41: 'words_left != 11'd0' stuck at 1
           note: survivor 92 (control): rtl/dwt_vert.v:661: u_dwt_vert.normal_step stuck at 1
           note: survivor 98 (control): rtl/group_store.v:32: ...u_store.complete stuck at 0
           note: survivor 102 (control): rtl/coder_counts.v:239: 'queued == 2'd2' stuck at 0
   SIGNOFF PASS venc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its main figures: setup slack at SS in func +46.1 ps (TT +178.2, FF +232.6),
hold slack +10.2 ps at FF, static IR drop 2.17% (15.2 mV), 78.1 mW on the
workload, coverage 99.53% of lines and 99.05% of branches, mutants 29 of 30
over all modules and 17 of 20 in control logic (the same four survivors as
run tb-4, whose reasons are in the testbench description), 61,511 cells at
synthesis, 79,029 placed, utilisation 52.75%, 2.002 coefficients a cycle.

What the run did not cover: the DRC deck judged 152 of the die's 760 windows,
and the macros are black boxes with their LEF pins. Three more draws on this
build (``signoff run signoff/venc.toml --only drc --seed 5``, 6 and 7, each
with ``-j 4`` and its own ``--out``, 25 to 26 minutes, side by side with CI)
passed. With the four seeded draws of signoff-4 on the same layout, the
eight draws judged 396 distinct windows of the 760, by
``runs/drc_windows.py`` (the median centre of each clip's local layers); the
first draw of signoff-4 is not in that count, because its folder was not
kept, and some 364 windows remain unjudged. Every draw passed. The check of
the timing views came in a later commit; it ran on this build after the
clone was brought to commit d85101c, and all six views passed (worst 0.7 ps
over 1,300 port checks in func and 64 in shift), while the FF view against
the SS block failed, as it must.
