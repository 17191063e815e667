.. ===========================================================================
.. index.rst    Table of runs
.. ===========================================================================

============
Run table
============

Each run that decided something is listed below, with its record. Slack
figures are at SS in the func mode. Up to placement the clocks are ideal;
from the clock tree on they are propagated, and from routing on the wires
are extracted. Hold is at FF on extracted wires, over both modes. Overflow is
that of the first global route, and DRC counts the router's markers after
detailed routing. The area is that of the cells and macros.

.. table:: Runs

   ===========  =========  ===============  ========  ========  ========  ========  =====  ==========  ====================
   Run          Commit     Stage reached    WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area (um2)  Record
   ===========  =========  ===============  ========  ========  ========  ========  =====  ==========  ====================
   synth-1      see rec.   synthesis        0 (est.)  --        --        --        --     32,253      candidates.rst
   place-1      4aa92d1    placement        +23.9     0         --        --        --     34,555      place-1.rst
   bench-1      4aa92d1    RTL simulation   --        --        --        --        --     --          bench-1.rst
   route-1      c432e07    GDS              +77.2     0         -20.9     69        0      34,951      route-1.rst
   route-1      282e06e    GDS              +46.3     0         +11.5     69        0      34,951      route-1.rst
   signoff-1    18b8d23    sign-off         +50.7     0         -24.1     --        0      34,752      signoff-1.rst
   route-2      cd7d732    GDS              +30.6     0         +10.2     113       0      38,249      signoff-2.rst
   signoff-2    cd7d732    sign-off         +38.1     0         +9.9      --        0      38,252      signoff-2.rst
   route-3      9b8f833    GDS              +38.4     0         +10.3     68        0      38,205      signoff-3.rst
   signoff-3    9b8f833    sign-off, PASS   +46.1     0         +10.2     --        0      38,205      signoff-3.rst
   tb-3         1a32d1d    bench checks     --        --        --        --        --     --          see below
   signoff-4    4e6dfbe    sign-off, PASS   +46.1     0         +10.2     68        0      38,205      signoff-4.rst
   tb-4         7e79f91    bench checks     --        --        --        --        --     --          see below
   signoff-5    bb85d94    sign-off, PASS   +46.1     0         +10.2     68        0      38,205      signoff-5.rst
   signoff-6    ccbac4f    sign-off, PASS   +46.1     0         +10.2     68        0      38,205      signoff-6.rst
   tb-5         0704309    bench checks     --        --        --        --        --     --          see below
   tb-6         a7d460a    bench checks     --        --        --        --        --     --          see below
   route-4      see rec.   GDS              +58.1     0         +10.5     --        0      38,666      outline.rst
   route-5      see rec.   GDS, own FAIL    +30.8     0         +11.8     --        0      38,527      outline.rst
   route-6      see rec.   GDS              +30.8     0         +11.8     --        0      38,535      outline.rst
   route-7      a6d7a44    GDS              +33.6     0         +11.3     62        0      38,546      outline.rst
   signoff-7    9c33271    sign-off, PASS;  +30.1     0         +11.1     62        0      38,336      signoff-7.rst
                           make exit 1
   slack-1      416bad7    bench, FAIL      --        --        --        --        --     --          signoff-7.rst
   route-8      7216da9    GDS              +33.2     0         +10.6     --        0      38,434      signoff-8.rst
   quick-8      7216da9+   sign-off,        +42.0     0         +10.5     --        --     38,434      signoff-8.rst
                           --only, PASS
   signoff-8    39353ec    sign-off, PASS;  +42.0     0         +10.5     --        0      38,434      signoff-8.rst
                           make failed
   slack-2      39353ec    bench, one of    --        --        --        --        --     --          signoff-8.rst
                           two FAIL
   formal-1     3d409e3    proofs, PASS     --        --        --        --        --     --          tests/formal
   route-9      52924b0    GDS, own PASS    +52.0     0         +10.1     --        0      38,378      signoff-8.rst
   record-9     e47a081    sign-off,        +48.5     0         +9.7      --        --     38,378      see below
                           --only, PASS
   faults-1     6005012    bench, faults    --        --        --        --        --     --          see below
   release-1.0  bb2bae5    sign-off, PASS   +48.5     0         +9.7      --        0      38,378      release-1.0.rst
   eco-1        cc90b44    change, checks   +28.7     0         +9.7      0         0      38,379      eco-1.rst
   release-1.1  c908c84    own checks only  --        --        --        --        --     38,379      release-1.1.rst
                           --release; make
                           exit 0
   route-10     a53c625    GDS              +56.5     0         +10.6     --        0      38,569      record-11.rst
   own-10       6f90431    own checks,      --        --        --        --        --     38,569      record-11.rst
                           PASS
   faults-2     9834aee    simulator,       --        --        --        --        --     --          record-11.rst
                           faults
   record-10    9834aee    sign-off,        --        --        --        --        --     38,569      record-11.rst
                           stopped
   record-11    af211bd    sign-off, PASS   +60.8     0         +10.4     --        0      38,569      record-11.rst
   release-1.2  44075df    sign-off, PASS   +60.8     0         +10.4     --        0      38,569      release-1.2.rst
                           --release; make
                           exit 0
   route-11     d50f9f5    GDS              +23.9     0         +11.1     --        0      38,583      record-13.rst
   own-11       d50f9f5    own checks,      --        --        --        --        --     --          record-13.rst
                           offset table
                           FAIL
   record-12    d50f9f5    sign-off,        --        --        --        --        --     --          record-13.rst
                           stopped
   route-12     0985aa4    GDS              +15.4     0         +10.5     --        0      38,555      record-13.rst
   own-12       640031f    own checks,      --        --        --        --        --     38,555      record-13.rst
                           PASS
   record-13    2891cca    sign-off, PASS   +21.2     0         +10.1     --        0      38,555      record-13.rst
   release-1.3  a30c5ab    sign-off, PASS   +21.2     0         +10.1     --        0      38,555      release-1.3.rst
                           --release; make
                           exit 0
   route-13     6495185    GDS              +44.7     0         +10.1     --        0      38,769      record-14.rst
   own-13       6495185    own checks,      --        --        --        --        --     38,769      record-14.rst
                           PASS
   record-14    36d2482    sign-off,        --        --        -5.8      --        --     38,769      record-14.rst
                           slack FAIL,
                           stopped
   route-14     8d9917e    GDS              +44.7     0         +10.1     --        0      38,771      record-14.rst
   own-14       2947702    own checks,      --        --        --        --        --     38,771      record-14.rst
                           PASS
   record-15    2947702    sign-off, PASS   +49.0     0         +9.8      --        0      38,771      record-14.rst
   release-1.4  1002560    sign-off, PASS   +49.0     0         +9.8      --        0      38,771      release-1.4.rst
                           --release; make
                           exit 0
   ===========  =========  ===============  ========  ========  ========  ========  =====  ==========  ====================

The offset table of the last layout is in offsets.rst, generated from the
routed database by ``make offset-table``.

Run tb-3 repeated the sign-off command's bench, coverage, mutant and
gate-level checks (``--only bench,coverage,mutants,gatesim``) on the
testbench of commit 1a32d1d, whose layout is that of route-3. The RTL freeze
is recorded in freeze.rst. It passed: bench 17 of
17, coverage 3 of 3, gate-level 22 of 22, and mutants 29 of 30 over all
modules and 16 of 20 in control logic.

Run tb-4 repeated the sign-off command's bench, coverage and mutant checks
(``--only bench,coverage,mutants``) on the testbench of commit 7e79f91, with
the count-word monitor then still in the bench's file list; the monitor was
taken out of that list before the commit, because the bench must not reach
inside the design, and the mutant check was not repeated after that. It
passed: coverage 99.52% of lines and 99.04% of branches, and mutants 29 of 30
over all modules and 17 of 20 in control logic. ``make bench`` with the
monitor passed 11 of 11 runs in 29.2 s, and the targets bench-counts-bad,
bench-wait-bad and the rate_select unit bench's bad target failed as they
must.

On commit 7e79f91 the command's lock, design and bench checks
(``--only lock,design,bench``) passed on the bench of design.json, without the
monitor: lock 2 of 2, design 14 of 14, bench 17 of 17, 2.002 coefficients a
cycle.

Run signoff-5 is the first whole ``make signoff`` on the RTL changes after
the freeze (freeze.rst), which left the synthesis netlist and the layout
unchanged; its figures equal those of signoff-4. The check of the timing
views (``make views-check``) ran on its build at commit d85101c: six views
within 1.0 ps of the block at every judged port, and the spoiled comparison
failed, as it must.

Run tb-5 is ``make bench THREADS=4`` on commit 0704309, the first with the
reader monitor bound into coder_reader: 11 of 11 runs passed in 41.3 s (beside signoff-6; 41.7 s when
repeated alone on the idle machine), and
the monitor judged 1,496 precinct ends over the eleven runs (8 to 1,180 a
run), with none at which the request port was free and a word slot had
room. ``make bench-reader-bad`` (a reader without its two-word limit), run
on the same testbench and Makefile just before the commit, failed
the slack run at the monitor, as it must, and bench-counts-bad and
bench-wait-bad still failed as they must with the monitor built in. The
sign-off command's bench does not hold the monitor, and its mutant check was
not repeated for this commit: the survivor of the reader's word count stays
a survivor there.

Run tb-6 is ``make bench THREADS=4`` on commit a7d460a, whose testbench
build compiles at -O1 in four groups, as the sign-off command's bench does,
in place of Verilator's default -Os. On the idle machine the build took 12
minutes instead of about 20 and the eleven runs 33.5 s instead of 41.7 s,
all passing. The sign-off command measured 20.1 s for its own build of the
runs in signoff-6, which holds no monitor.

Runs route-4 to route-7 closed the layout inside the frozen outline, with
the layout tool's slack at the end of the flow; signoff-7 is the whole run
on route-7's layout (outline.rst and signoff-7.rst). Run slack-1 is the long
carried-slack run slack_long with its spoiled check, which fails on the
frozen RTL (finding RF-5).

Run route-8 is the layout of the RTL with the bounded reconstruction wait,
made in the working tree with ``make final THREADS=8``; signoff-8 is the whole
``make signoff`` from a clean clone, whose layout is byte for byte the same.
Run quick-8 is the sign-off command with ``--only`` for size, placement,
timing, clocks, power and IR drop on route-8's layout in the working tree of
commit 7216da9, whose RTL, constraints and layout are those of 39353ec.
Run slack-2 is the pair of long carried-slack runs of signoff-8: the run with
one late burst every fourth frame passes (finding RF-5 closed), and the run
with two late bursts in a row fails on a lost reconstruction fetch (finding
RF-6). Run formal-1 is ``make formal formal-bad formal-mutants`` on commit
3d409e3: four proofs passed, each failed on its spoiled copy and passed on
its mutant. Run route-9 is the layout of commit 52924b0, which fixes the
cause of RF-6, with the own checks and the equivalence run; both slack runs
and make bench passed on it, and no whole sign-off has run on it.

Run record-9 is the sign-off command with ``--only`` for design, bench,
size, placement, routing, power, slack, constrained and exceptions, and
``--record``, on route-9's layout in a working tree of commit e47a081 (RTL,
constraints and flow of 52924b0). Every check it ran passed, and it wrote
the figures of runs/signoff.csv that the release run compares: setup +48.5
ps at SS, hold +9.7 ps at FF, 79.0 mW, 62,544 cells at synthesis and
731,702 um of wire, each within 2% of signoff-8's except where the RTL
change of RF-6 moved it. It took 62 minutes at six jobs.

Run faults-1 built the testbench without the monitors on a copy of the
project with each patch of tests/faults applied, and ran the run that the
fault names, as the sign-off command's faults check will. Each run failed
with the expected messages, for example ``precinct 0 of frame 0 (case
resize_wide): band modes ffffff in the first frame after a reset, cut or
size change, which must be intra`` for sr2_flags_kept and ``valid or rready
while axi_aresetn is low`` for sr5_aresetn_ignored. A first fault for SR-4,
which took the buffer-full term out of the write-back store condition,
passed axi_faults and was replaced (design-review record, section 4).

Run release-1.0 is ``make signoff`` from a clean clone of commit bb2bae5,
with the sign-off command under ``--release``: SIGNOFF PASS with 31 checks,
the five planted faults caught and the record check within 2%, and every
part of ``make signoff`` passing (exit 0). Its layout is byte for byte that
of route-9. It is release 1.0 (release-1.0.rst).

Run eco-1 is the engineering change for RF-7 on release 1.0's routed
database (``make eco-final``), with the sign-off command's logic, timing,
layout and goals checks on signoff/venc_eco.toml: 25 cells added, 7 removed,
none moved, and every check passed but the throughput goal, which needs the
testbench (eco-1.rst). The area is release 1.0's plus 1.3 um2 of cells.

Run release-1.1 is ``make signoff`` (release 1.1) from a clean clone of
commit c908c84: every own step passed, the rebuilt release database is
byte for byte release 1.0's and the change's is eco-1's, and the sign-off
command had not ended when the work landed (release-1.1.rst).

Run route-10 is the layout of release 1.2's RTL inside release 1.0's
outline and pins, own-10 the own checks on it, and record-11 the sign-off
command with --record on it (SIGNOFF PASS, 29 checks, not a release run).
record-10, the same command before the testbench was split into one
process a run, was stopped when its testbench builds timed out
(record-11.rst). The route-10 slack is the flow's own timing; record-11's
is the sign-off command's.

Run release-1.2 is ``make signoff`` from a clean clone of commit 44075df,
with the sign-off command under ``--release``: SIGNOFF PASS with 31 checks,
the six planted faults caught and the record check within 2%, and every part
of ``make signoff`` passing (exit 0). It is release 1.2 (release-1.2.rst).

Run route-11 is the layout of the first mend of RF-15, own-11 the own
checks on it, whose offset table stopped on a group that bought nothing, and
record-12 the sign-off command on it, stopped when the run vin_reset_edge
showed a second fault of the same cause. Run route-12 is the layout of
release 1.3's RTL with the clock-tree rule that keeps such groups out of the
schedule, own-12 the own checks on it, and record-13 the sign-off command
with --record on it (SIGNOFF PASS, 29 checks, not a release run). The
route-11 area is the flow's design area, and route-11 and route-12 slacks are
the flow's own timing (record-13.rst).

Run release-1.3 is ``make signoff`` from a clean clone of commit a30c5ab,
with the sign-off command under ``--release``: SIGNOFF PASS with 31 checks,
the six planted faults caught and the record check within 2%, and every part
of ``make signoff`` passing (exit 0). Its layout is byte for byte that of
route-12. It is release 1.3 (release-1.3.rst).

Run route-13 is the layout of release 1.4's RTL (the mend of RF-18),
own-13 the own checks on it, and record-14 the sign-off command on it,
stopped after its slack check failed hold in shift at a scan input by 5.8
ps. Run route-14 is the same layout with the shift repair's margin at the
scan ports, own-14 its own checks and record-15 the sign-off command with
--record on it (SIGNOFF PASS, 29 checks, not a release run). Route-13 and
route-14 slacks are the flow's own timing, and the record-14 hold figure is
that of shift at SS (record-14.rst).

Run release-1.4 is ``make signoff`` from a clean clone of commit 1002560,
with the sign-off command under ``--release``: SIGNOFF PASS with 31 checks,
the six planted faults caught and the record check within 2%, and every part
of ``make signoff`` passing (exit 0). Its layout is byte for byte that of
route-14. It is release 1.4 (release-1.4.rst).
