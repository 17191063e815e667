.. ===========================================================================
.. signoff-4.rst    Whole make signoff from a clean checkout, exit 0
.. ===========================================================================

============================================
Run record: signoff-4, PASS
============================================

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` was run from a
fresh clone of commit 4e6dfbe with an empty build folder. It repeats
signoff-3 with the mended spoiled-copy step of the own layout checks and the
testbench of run tb-3. Every step ran, and the target ended with exit 0 after
75 minutes (about 6 minutes from synthesis to GDS, 70 for the sign-off
command at six jobs).

The own steps before the command gave the following.

.. code-block:: text

   signoff-checks: all passed
   signoff-checks-bad: every check failed, as it must
   offset-table: runs/offsets.rst
   SCAN FLUSH PASS: 16 chains
   scan-sim-bad: swap: the flush test failed, as it must
   scan-sim-bad: cut: the flush test failed, as it must
   XCHECK PASS: 8 control outputs known from 4 clk_reg edges after reset to 6060.0 ns
   xcheck-bad: the check failed, as it must

The sign-off command passed.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   SIGNOFF PASS venc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The layout is bit for bit that of route-3, because the flow is pinned to 8
threads: the recorded figures (runs/signoff.csv), the offset table and the
own checks' figures came out unchanged, and the clone's work tree was clean
after the run. The mutant check left the same five survivors as tb-3 (29 of
30 over all modules, 16 of 20 in control logic).

What the run did not cover: the DRC deck judged 152 of the die's 760 windows,
and the macros are black boxes with their LEF pins. Two further draws of
windows on the same GDS (``signoff run signoff/venc.toml --only drc --seed 1``
and ``--seed 2``, 21 and 23 minutes at four jobs) passed as well. The draws
overlap. Seeds 3 and 4 (29 minutes each, three jobs) passed too; by the
centres of their via shapes the five draws together held about 310 distinct
windows, so some 450 windows remain unjudged.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1379 s
           note: the deck ran on 152 of the die's 760 windows; --seed draws others
           note: 68567 markers lie in 15 rules that stock blocks break too, and are not judged

The hand-off views target (``make views``) was added after this commit and
was run on the same layout in the main build, not in this run.
