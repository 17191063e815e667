.. ===========================================================================
.. README.rst    Count write queue proof for the changed coder
.. ===========================================================================

==============================================
Ravenna-VENC count write queue for any spacing
==============================================

1. Design
=========

The change for finding RF-7 of the Ravenna-VENC design review record makes
the coder launch a precinct only when every count word of the precinct
before has been written. coder_counts gives this as ``counts_written``
(``gathered`` with an empty write queue), and the launch of coder.v takes it
as one more term. The run count_queue proves for all time, by k-induction,
that the queue of count writes then holds for any spacing of precinct
starts. It reads the changed RTL and keeps the released proof count_hold
(Ravenna-VENC formal proofs, section 3.4) as it is.

The units are those of count_hold: coder_counts, coder_datapath for the
count pipeline and take pacing, and rate_cost for the count memory port with
its costing reads. The properties are listed in the following table.

.. table:: Properties of count_queue

   ============  ==============================================================
   Label         Property
   ============  ==============================================================
   count_hold    no count read issues while the second write entry holds the
                 word at ``next_address``, as in count_hold
   queue_depth   no word completes into a full queue without a write retiring
                 in the same cycle, so the queue never holds more than two
   write_order   every write that retires carries the address of the oldest
                 completed word not yet written
   ============  ==============================================================

write_order is checked against a queue kept in the property file apart from
coder_counts, which takes every completed word in the order of completion.
Together with queue_depth it states that every word of every precinct is
written exactly once and in order. The invariants of count_hold carry over
unchanged, as the same include file that count_hold reads, and the property
file ties its own queue to the queue of coder_counts.

1.1 Files
---------

The files are listed in the following table. The clock gate and macro port
lists and the two include files of count_hold are read from tests/formal,
where the released proofs keep them.

.. table:: Files

   ====================  =======================================================
   File                  Content
   ====================  =======================================================
   count_queue.sv        properties, coder_counts, start rule, schedule and the
                         invariants of its own word queue
   count_units.svh       coder_datapath, rate_cost, coder-side counters and the
                         other assumptions of count_hold
   count_invariants.svh  probe wires, counters and invariants of count_hold
   count_queue.sby       tasks prove, close_start and released, and the script
   formal.mk             make targets
   ====================  =======================================================

1.2 Running
-----------

The targets in the following table run from the repository root with
``make -f eco/formal/formal.mk``. ``ECO_RTL`` names the RTL folder of a copy
of the project with the change applied (default build/eco/src/rtl), and
eco-formal stops if its coder_counts.v has no ``counts_written``. The runs
write to ``ECO_FORMAL_DIR`` (build/eco/formal).

.. table:: Make targets

   ====================  ======================================================
   Target                Passes when
   ====================  ======================================================
   eco-formal            prove is proved and close_start is reached on
                         ``ECO_RTL``
   eco-formal-released   released fails one of the three properties on rtl/
   ====================  ======================================================

2. Assumptions
==============

The coder is replaced by the rules in the following table, with their
sections of the Ravenna-VENC specification or its interface description.
They are those of count_hold, but the start of a precinct no longer needs 64
cycles since the last group of the one before.

.. table:: Assumptions of count_queue

   ================  ==============================================================
   Section           Assumption
   ================  ==============================================================
   10.2              reset in the first cycle
   2.2, 3.3, 3.4     W = 64 k, k from 1 to 60, and G groups of that width
   10.2              the first precinct after a reset opens a frame
   9.1               a later precinct of a frame has the width of the one before
   7.1               a start needs a descriptor at the head, every group of the
                     precinct before taken, and ``counts_written``
   6.2               a group is taken with its previous count, after its band
                     lookup
   12.2              costing reads at most once in 16 cycles
   7.1               a descriptor stays at the head until its precinct starts
   interface, 2.1    scan_en at 0
   ================  ==============================================================

The term ``counts_written`` in the launch of coder.v is read from the RTL and
not proved, because coder.v is not among the units. Every memory macro and
every register behind a clock gate is a free value, as in the released
proofs.

3. Runs on a schedule
=====================

Two tasks follow one schedule of the property file, from zeroed registers.
W is 64, the first precinct opens a frame, every later precinct starts as
soon as the rules allow and no earlier than SPACING cycles (8) after the
cycle that follows the last group of the one before, and every group is
taken as soon as it can be.

* close_start is a cover on the changed RTL. It reaches a start that follows
  the last group of the precinct before by fewer than 64 cycles, so the
  proof covers starts that count_hold left out. On this schedule the changed
  coder starts every precinct 28 or 29 cycles after that cycle.
* released is a bounded check of the three labelled properties alone on the
  released RTL, whose coder_counts has no ``counts_written`` and whose starts
  then come 8 cycles after that cycle. This is the case of RF-7.

4. Results
==========

The last run of both targets, one sby task at a time on one machine, gave
the results in the following table.

.. table:: Results of the last run

   ============  ================  ============  =====  =======================  ========
   Task          RTL               Engine        Depth  Result                   Time (s)
   ============  ================  ============  =====  =======================  ========
   prove         changed           smtbmc Z3     4      PASS                     33
   close_start   changed           smtbmc Yices  180    reached at step 169      25
   released      released          ABC bmc3      640    FAIL, queue_depth at     107
                                                        step 582
   ============  ================  ============  =====  =======================  ========

The trace of the released run starts precincts at steps 1, 148, 295 and
442. Each precinct ends with its last full word and its short last word
completing 10 cycles apart, and the next precinct starts while one or both
wait for the 32-cycle spacing of the count port. The delay grows from one
precinct to the next. The second precinct starts with word 4 of the first
queued, the third with words 3 and 4 of the second, and the fourth with
words 3 and 4 of the third, whose word 3 retires only 14 cycles later. In
the fourth precinct the writes trail the completions by one word, and at
step 582 its word 4 completes while words 2 and 3 still wait, which is the
third entry of RF-7.

5. Limits
=========

The proof holds only for the units named and under the rules of section 2,
with the launch term of coder.v taken as stated. It compares write addresses
and not the data written.

The released run shows one schedule that fails. A simulation of the same
units on the same schedule, which is not kept, overflowed the released queue
with SPACING from 2 to 10 (starts 3 to 11 cycles after the last group) and
not with SPACING from 11 to 18 within 12,000 cycles. The released run with
SPACING at 12 passed to a depth of 900. The spacing at which the queue
overflows depends on the pacing of the takes, and on this schedule differs
from the 9 to 17 cycles of RF-7, whose simulation was not kept either.
