.. ===========================================================================
.. spec.rst    Ravenna-VENC specification
.. ===========================================================================

==============================
Ravenna-VENC specification
==============================

1. Design
=========

Ravenna-VENC is a line-based wavelet video encoder for one 4K60 4:2:2 10-bit
input. Pixels arrive on the west port on clk_vin, cross into clk_core through a
two-clock FIFO and pass one vertical and five horizontal 5/3 lifting levels.
Each band is then coded either intra or as a residual against the previous
frame's reconstruction, which is read from the frame store over AXI4 on the
north port. Every candidate truncation of a precinct is costed while the
precinct fills its buffer, the finest one that fits the budget plus the carried
slack is chosen, and the precinct is coded into 128-bit words on the east port.
The reconstruction is written back to the frame store. The south port carries
the register interface on clk_reg.

The block is hardened flat as the level ``venc`` in the ASAP7 kit. Its ports and
registers are given in the interface description (Ravenna-VENC interface,
sections 2 and 3). This document defines the function bit-exactly, the timing
rules that the function depends on, and the floorplan and clocking.

1.1 Parameters
--------------

The design has one parameter. Every other size follows from the maximum line
and frame given below.

.. table:: Design parameters

   =============  =========  =======  ==============================================
   Name           Range      Value    Meaning
   =============  =========  =======  ==============================================
   CANDIDATES     8 to 16    8        candidate truncations costed for each precinct
   =============  =========  =======  ==============================================

1.2 Terms
---------

The following terms are used throughout.

.. table:: Terms

   ============  ================================================================
   Term          Meaning
   ============  ================================================================
   W             line width in pixels (register LINE_WIDTH)
   H             frame height in lines (register FRAME_HEIGHT)
   LC            clk_core cycles from one line start to the next (LINE_CYCLES)
   pair n        input lines 2n and 2n+1 of a frame, n = 0 to H/2-1
   precinct n    the coefficients of pair n after both transforms
   K             CANDIDATES
   group         four consecutive coefficients of one band
   position      index of a coefficient in the precinct's canonical order
   ============  ================================================================

2. Video input
==============

2.1 Samples and lanes
---------------------

Each west word (vin_data, 80 bits) carries four pixels of a line in 4:2:2 as
eight 10-bit samples. The sample order in the word is given in the following
table.

.. table:: West word layout

   ==========  =======  ==========  =======
   Bits        Sample   Bits        Sample
   ==========  =======  ==========  =======
   9:0         Cb0      49:40       Cb1
   19:10       Y0       59:50       Y2
   29:20       Cr0      69:60       Cr1
   39:30       Y1       79:70       Y3
   ==========  =======  ==========  =======

A line is W/4 words. vin_line_start is 1 with the first word of every line, and
vin_frame_start is 1 with the first word of every frame (together with
vin_line_start). Both are read only when vin_valid is 1.

The FIFO read side emits one column per clk_core cycle in which a column is
available. Column c (c = 0 to W-1) carries one luma sample Y[c] and one chroma
sample: Cb[c/2] for even c and Cr[(c-1)/2] for odd c. So the four columns of one
word carry (Y0, Cb0), (Y1, Cr0), (Y2, Cb1) and (Y3, Cr1). Every sample is level
shifted on the read side: x = s - 512, so x lies in -512 to 511.

2.2 Line and frame tracking
---------------------------

The core counts words and lines against the active W and H. The rules are:

* A frame begins at a word with vin_frame_start. Configuration that was
  written since the previous frame start takes effect there (section 9.1).
* Words of a line beyond W/4 are dropped. Lines of a frame beyond H are
  dropped until the next frame start.
* A frame is cut when vin_frame_start or vin_line_start arrives before the
  current frame or line is complete, when a line start is early, when the
  FIFO overflows, or when either FIFO side is reset. Precincts whose rows had
  left the transform completely (the horizontal levels included) before the
  cut are still coded. They stay decodable, but every group that reaches
  temporal prediction after the cut takes a zero reference, those of the
  previous frame's last precinct included (section 5.2, STATUS.ZERO_REF,
  and z[b] of the header), so they can differ from the precincts of an uncut
  frame.
  The precinct whose rows are leaving is aborted, and it and the rest of the frame are
  dropped, the reference becomes invalid (section 5.3), STATUS.CUT_FRAME is
  set, and the core starts again at the next frame start, with zero slack
  (section 6.5). The slack is cleared at the next search of a precinct 0. A
  cut that comes after pair 0 of its frame has left the transform and before
  that precinct is searched (an early start of line 3 can do so) leaves the
  zero slack to that precinct instead (Ravenna-VENC design review record,
  finding RF-9).
* A line start is early when its first column leaves the FIFO LC - 7 cycles
  or fewer after the first column of the line before it. A frame start that
  is early in the same sense after line H-1 of a complete frame cuts that
  frame. Its last
  precinct, whose rows wait in the line memories for the flush pass (section
  3.2), is dropped, and the new frame is encoded. The tolerance of six cycles
  covers the phase of the two clocks at the FIFO, so an input that keeps the
  line period is never cut.
* A frame is not encoded (it is skipped, with no output) while ENABLE is 0, or
  while the active LATENCY lies outside its legal range (section 7.2), in which
  case STATUS.LATENCY_REJECTED is set. A frame whose LINE_CYCLES or LATENCY is
  lower than that of the last encoded frame is skipped, and
  STATUS.LATENCY_REJECTED is set, while a precinct is still queued for its
  start time or being coded, because its starts would overtake that precinct
  (section 7.1). The first frame start after that precinct has been coded is
  encoded. A frame start that cuts the frame in progress is judged after that
  cut, so the precincts that the cut drops no longer count. A frame cut
  before its first precinct has left the vertical level codes nothing and is
  not an encoded frame. A frame that starts before the flush pass of the
  previous frame (section 3.2) has ended and that changes LINE_WIDTH is
  skipped too, with no status bit, because its line 1 would meet the flush
  pass in the line memories. Only back-to-back frames that change width lose a frame, and such
  a change makes the reference invalid anyway.

W must be a multiple of 64 from 64 to 3,840, and H must be even from 8 to
2,160. Other values give undefined output.

3. Wavelet transform
====================

3.1 Lifting
-----------

Both transforms use the reversible 5/3 lifting steps with symmetric extension.
For a sequence x[0] to x[N-1] with N even, the high and low outputs are

.. code-block:: text

   d[i] = x[2i+1] - floor((x[2i] + x[2i+2]) / 2)      with x[N] = x[N-2]
   s[i] = x[2i]   + floor((d[i-1] + d[i] + 2) / 4)    with d[-1] = d[0]

for i = 0 to N/2-1. All values are signed integers and floor rounds towards
minus infinity (an arithmetic right shift).

3.2 Vertical level
------------------

dwt_vert applies the lifting to every column of both lanes, over the lines of
a frame (N = H). Pair n gives the low row l[n] and the high row h[n]. The line
memories hold two partial sums for each of the 2W sample positions of a line:
2x[2n+1] - x[2n] (12 bits) and 4x[2n] + h[n-1] + 2 (13 bits, within plus or
minus 3,069 because the samples are level shifted). Ten positions (250 bits)
fill one 256-bit word, so a 3,840-pixel line needs exactly the 768 words of the
three line memories.

Rows l[n] and h[n] of every pair but the last leave during input line 2n+2, one
column a cycle as its samples arrive. The rows of the last pair are computed
with the mirrored line x[H] = x[H-2] during the last line and kept in the line
memories. They leave in a flush pass of W columns, which starts LC cycles after
the first column of line H-1, where line H would start, or at the next frame
start if that comes first. The flush pass runs at one column a cycle and does
not wait for input, so it finishes inside the slot of the line that would have
followed.

The last pair therefore reaches the costing at the same distance from t0 as
every other pair, which the LATENCY range of section 7.2 relies on. If it left
as soon as line H-1 ends, the costing of the last precinct would read bitplane
counts that the coder has not yet written for precinct H/2-2, and during line
H-1 itself the precinct buffer would overflow. A next frame start ends the wait
early because line 0 of the new frame writes the words that hold the stored
rows. Each of those writes trails the flush read of the same word, and while
the input keeps its line period the frame start comes no earlier than line H
would have. A frame start that comes up to six cycles earlier starts the flush pass
early by as much. One that comes earlier still cuts the frame (section 2.2),
and the flush pass does not run.

3.3 Horizontal levels
---------------------

dwt_horz splits each emitted row into six streams: Y low, Y high, Cb low, Cb
high, Cr low and Cr high (the low and high rows of each component). The Y
streams have W samples and the Cb and Cr streams W/2. The high-row streams get
one horizontal level. The low-row streams get five, each level after the first
taking the previous level's low output s as its input.

Each component has eight bands. The band index b is 8 times the component
(Y 0, Cb 1, Cr 2) plus the index i below.

.. table:: Bands of one component (component width M: W for Y, W/2 for Cb and Cr)

   ===  ==============================  ========
   i    Band                            Length
   ===  ==============================  ========
   0    low row, level 5 low            M/32
   1    low row, level 5 high           M/32
   2    low row, level 4 high           M/16
   3    low row, level 3 high           M/8
   4    low row, level 2 high           M/4
   5    low row, level 1 high           M/2
   6    high row, level 1 low           M/2
   7    high row, level 1 high          M/2
   ===  ==============================  ========

A precinct has 4W coefficients (15,360 at W = 3,840).

3.4 Emission steps and canonical order
--------------------------------------

The order in which coefficients leave the transform, and so the order of the
precinct buffer, the frame store and the coded stream, is defined by emission
steps, and does not depend on when the columns arrive.

* The columns of one emitted pair are steps 0 to W-1. Eight drain steps, W to
  W+7, follow the last column.
* Level-1 inputs: the Y streams take x[c] at step c. The Cb streams take
  Cb[j] at step 2j and the Cr streams take Cr[j] at step 2j+1.
* A level whose input x[t] arrives at step s(t) emits d[i] and s[i] at step
  s(2i+2) + 1 for i < N/2-1, and d[N/2-1] and s[N/2-1] at step s(N-1) + 1.
  The s outputs of a low-row level at steps s' are the next level's inputs at
  those steps.
* A band coefficient is emitted when its d or s value is emitted (level-5 s
  for band i = 0, the high-row s for i = 6).

Groups are formed per band from its coefficients in order. A group is complete
at the step at which its fourth coefficient is emitted. The last group of a
band whose length is not a multiple of four is complete when the band's last
coefficient is emitted, and its missing coefficients are 0. The canonical order
of groups is by completion step, and by band index within one step. Position
p = 4g + q is coefficient q (0 to 3) of the g-th group in that order. G is the
number of groups of the precinct, and 4G the number of positions (4W where W is
a multiple of 256).

4. Coefficient format
=====================

Coefficients in the precinct buffer, the frame store and the reconstruction are
16-bit sign-magnitude values: bit 15 is the sign (1 for negative) and bits 14:0
the magnitude. Zero is always coded with sign 0. A transform output never
exceeds 15 bits of magnitude (its worst case is about 7,800), and residuals and
reconstructions are saturated to plus or minus 32,767.

5. Temporal prediction
======================

5.1 Band mode
-------------

Each band of a precinct is coded intra or inter. Band b of precinct n is inter
when BAND_MODE bit b is 1, PRED_EN is 1 and the reference-valid flag of band b
is 1 at the moment the precinct's first group reaches tpred. The modes are
fixed for the whole precinct and travel with it to the coder.

5.2 Reference and residual
--------------------------

The reference of precinct n, position p, is the 16-bit reconstruction stored at
byte address FS_BASE + 32768 n + 2p (section 8). For an inter band the residual
is e = sat(c - r), where c is the coefficient and r the reference. For an intra
band e = c.

tpred reads the reference from the prediction stream. If the reference of a
group has not arrived when the group reaches tpred, or arrived with a non-OKAY
response, the group and every later group of that band in the precinct take a
zero reference, and STATUS.ZERO_REF is set. The band-relative index of the first
such group is the band's zero-reference start z[b], which the precinct header
carries. A band with no late group has z[b] equal to its number of groups. The
beats that arrive after their groups have passed tpred are dropped.

5.3 Reference validity
----------------------

Each band has one reference-valid flag. The flags are cleared by a core reset,
by a bridge reset (section 10.2), by a cut frame, by a frame start that applies
a changed LINE_WIDTH, FRAME_HEIGHT or FS_BASE, by a frame start with PRED_EN 0,
and by the reference errors below. At each other frame start they are set to the clean flags of the
previous frame.

A second set of flags, the clean flags, follows the write-back. At each frame
start, after the valid flags have taken their value, they are set to PRED_EN,
because a frame without prediction writes nothing back. A
reference error clears the valid flags and the clean flags of the bands that it
touches. The reference errors are:

* a non-OKAY read or write response (all bands; it also sets
  STATUS.AXI_ERROR);
* a reconstruction beat that has not arrived after RECON_WAIT cycles of
  waiting, or after the coder's waits in the precinct have reached its
  schedule margin D (section 7.2), whichever comes first (the bands of the
  two groups that the beat serves);
* a precinct whose reconstruction stream could not be queued, because the
  streams of two earlier precincts were still being requested after late
  bursts (the band of each of its groups);
* a write-back beat that was discarded because the write-back buffer was full
  (all bands).

The frame start here is the moment at which the first group of precinct 0
reaches tpred. A changed LINE_WIDTH, FRAME_HEIGHT or FS_BASE applied by a frame
start that is then skipped clears the flags at the next frame that is encoded.
The frame store region of a precinct is read for frame f+1 only after frame f
has written it (section 8.3), so the flags only need to follow whole frames.
Note that the valid flags for frame f+1 are taken before the write-back of
frame f's last precincts has ended. This is safe because an error in that write-back clears
the valid flags before the precinct that reads the region is costed. An error
in the write-back of frame f+1 itself also clears the valid flags of frame f+1,
which only makes its later precincts intra.

6. Rate control
===============

6.1 Group bitplane count and truncation
---------------------------------------

The bitplane count of a group, gcli, is the bit length of the largest residual
magnitude of its four coefficients (0 when all four are 0, at most 15).

Candidate k (0 finest to K-1 coarsest) truncates band b by

.. code-block:: text

   T(k, b) = min(15, max(0, k - gain[b]) + (k > priority[b] ? 1 : 0))

where gain[b] and priority[b] (4 bits each) are the band's entries of the
band table. A group keeps m = max(gcli - T, 0) bitplanes.

6.2 Bitplane-count prediction
-----------------------------

The kept count m is coded as a difference from the prediction
mp = max(gprev - T, 0), where gprev is the bitplane count that the coder
wrote for the group at the same canonical index g in the previous precinct of
the frame (0 in precinct 0 of every frame). The coder writes a group's gcli if
the group kept at least one bitplane (m > 0) and 0 otherwise, because a decoder
knows gcli only for the groups whose bits it received. The difference delta = m - mp is mapped to z = 2 delta for
delta >= 0 and z = -2 delta - 1 otherwise, and coded as z one bits followed by
one zero bit.

6.3 Cost
--------

A group coded at candidate k takes

.. code-block:: text

   B(k, g) = (z + 1) + (m > 0 ? 4 (m + 1) : 0)     bits

The cost of precinct n at candidate k is the header (280 bits, section 8.1)
plus the sum of B over its groups, rounded up to whole 128-bit words and given
in bytes: cost[k] = 16 ceil(bits / 128), saturated at 65,535. The east port has
no byte count, so every precinct takes whole words, and the rounding makes the
cost equal to the bytes that the coder sends.

6.4 Rate table
--------------

When the last group of precinct n reaches the buffer, the K costs are written
into the rate table as their running maximum from the coarsest end:
e[K-1] = cost[K-1] and e[k] = max(cost[k], e[k+1]). The table is then sorted,
and any entry that fits the budget guarantees a cost that fits. Entries K to 15
read as 0.

6.5 Budget, slack and choice
----------------------------

The remaining budget of precinct n is

.. code-block:: text

   R[n] = clamp(slack + profile[min(n >> PROFILE_SHIFT, 63)], 0, 65535)

The chosen candidate is the smallest k with e[k] <= R[n]. When no k below K
fits, the coarsest candidate K-1 is taken. The search is a binary search of
four steps:

.. code-block:: text

   low = 0
   for step in 8, 4, 2, 1:
       if e[low + step - 1] > R[n]: low = low + step
   k = min(low, K - 1)

Each step reads one table entry, compares it (16 bits) with the registered
R[n], and selects the next address, which goes back into the table macro in the
same cycle.

After precinct n is coded, with bytes[n] the bytes that the coder sent, the
slack becomes

.. code-block:: text

   slack = clamp(slack + profile[min(n >> PROFILE_SHIFT, 63)] - bytes[n],
                 -SLACK_LIMIT, SLACK_LIMIT)

The slack is 0 after a core reset and at the first frame after a cut frame
(section 2.2 gives the exception), and otherwise carries across frames.

6.6 Fallback
------------

The coder starts precinct n at its fixed start time (section 7.1). If no
candidate has been chosen by then, the precinct is coded at K-1 and
STATUS.FALLBACK is set.

7. Timing of a precinct
=======================

7.1 Start time
--------------

Let t0[n] be the cycle in which the first column of line 2n leaves the FIFO.
The coder starts precinct n at t0[n] + LATENCY. cs_out holds the start times of
the two precincts in flight in a queue of two entries. The coder starts a
precinct only when it is free and every count word of the precinct before
has been written (section 6.2). If either comes after the start time, it
starts as soon as both hold and STATUS.LATE_START is set. Under the rules of
section 2.2 every start is on time (section 7.2).

7.2 Legal LATENCY range
-----------------------

The costs of precinct n are complete when its last group has been costed.
Line 2n+2 starts at t0[n] + 2 LC and its columns leave by t0[n] + 3 LC, after
which the pipeline, the table write and the search need fewer than 64 cycles.
The last pair's flush pass takes the slot of line 2n+2 (section 3.2) and lasts
W cycles, so it ends by then too. So

.. code-block:: text

   LATENCY >= 3 LC + 64

The coder of precinct n must stay ahead, position for position, of the costing
of precinct n+1, which reads the bitplane counts that the coder writes. Costing
of precinct n+1 starts at t0[n] + 4 LC, for the last precinct of a frame as
well because its flush pass waits for that time, and reaches position p no
earlier than p/4 cycles later. The coder reaches it at LATENCY + p/2. For the
last position of a precinct of 4G positions this gives LATENCY <= 4 LC - G. G
equals W when W is a multiple of 256, and exceeds it by at most 5 otherwise
(the zero-padded groups of the short bands), which the margin covers, so the
check is

.. code-block:: text

   LATENCY <= 4 LC - W - 64

The bound takes lines 2n+1 and 2n+2 to come LC apart and the columns of line
2n+2 to leave by t0[n] + 3 LC. A line start up to 6 cycles late moves those
columns by up to 12 cycles, which a line blanking of at least 12 clk_core
cycles covers. Later line starts within a frame give undefined output
(interface description, section 2.2). At the bottom of the range, with
LC = W + 128, W = 64 and lines exactly LC apart, the choice was ready 123
to 125 cycles before the start time in the testbench run pred_order.

The precinct buffer condition is 512 cycles weaker, because the buffer holds
16,384 positions and a precinct at most 15,360. At the full input rate
(LC = 4,400, W = 3,840) the legal range is 13,264 to 13,696. At 4K60
(LC = 8,333) it is 25,063 to 29,428. A frame start with LATENCY outside the
range is not encoded (section 2.2).

The order of count writes and reads holds while the coder starts at t0 +
LATENCY and keeps two positions a cycle, and while line starts, the first line
of a frame included, come at least LC cycles apart. A coder that waits for
reconstruction beats falls behind that pace by the sum of its waits. The waits
of one precinct are therefore bounded by the margin that the range leaves,

.. code-block:: text

   D = 4 LC - W - 64 - LATENCY      (saturated at 65,535)

which LC, W and LATENCY of the precinct's own frame give. Once the coder has
waited D cycles in a precinct, a group whose reconstruction beat is not yet
stored in the coder's buffer gives its band up at once (section 5.3), and the
coder goes on at two positions a cycle. A beat that arrives later is dropped,
as after RECON_WAIT. A beat that is already stored is still taken, which
costs at most one round of the buffer's four access slots. At the top of the
range D is 0, and the coder waits only for stored beats.

The same bound keeps the coder's starts on time. Since LATENCY >= 3 LC + 64,
D is at most LC - W - 128, which is less than the 2 LC - 2 W - 28 cycles that
a precinct leaves free in its period of 2 LC (section 7.3). A precinct that
spends D therefore still ends before the next precinct's start time, so no
start is late and the start queue of cs_out never holds more than its two
entries.

Line starts that are accepted come at most six cycles early (section 2.2),
which is 24 cycles over the four line periods of the bound on LATENCY and 12
cycles over the period of a precinct. Both margins above cover that. An
earlier line start cuts the frame, so no encoded precinct rests on lines
that come closer. The coder also starts a precinct only once the count
writes of the one before are complete (section 7.1). Its queue of two count
writes therefore starts every precinct empty and never holds more than the
last full word and the short last word of one precinct, whatever the
spacing of the starts (Ravenna-VENC design review record, finding RF-7).

7.3 Least line blanking
-----------------------

The coder takes 2W cycles per line pair at two coefficients a cycle. Before
the next start it needs about 10 cycles from its last group to the byte count
(the pipeline and the flush of the packer), and the budget loop then needs at
most 8 cycles to update the slack and search the next precinct's table. With a
margin for the start decision, the least line blanking at the full input rate
is 24 clk_core cycles per line pair. 4K60 has 1,120 at the full rate. The
next precinct also waits until the count words of the one before are written,
about 42 cycles after its last group, which the legal LATENCY range covers,
since it needs LC >= W + 128.

8. Coded stream and frame store
===============================

8.1 Precinct bitstream
----------------------

A precinct is one bit string packed most significant bit first into 128-bit
words: its first bit is cs_data[127] of its first word. The last word is padded
with zeros. The header comes first.

.. table:: Precinct header (280 bits, in order)

   ======  ===========================================================
   Bits    Field
   ======  ===========================================================
   12      precinct index n within the frame
   4       chosen candidate k
   24      band modes, band 0 first (1 for inter)
   240     z[b] for b = 0 to 23, 10 bits each (section 5.2)
   ======  ===========================================================

The groups follow in canonical order. Each group is the code of its z (section
6.2), and then, if m > 0, for each of its four coefficients in position order
the sign bit and the magnitude bits gcli-1 down to T, most significant first.

8.2 Reconstruction
------------------

For a coefficient with residual magnitude a and sign s, at truncation T, the
decoder forms q = a >> T and

.. code-block:: text

   rq = 0                                   if q = 0
   rq = (q << T) + (T > 0 ? 1 << (T-1) : 0) otherwise
   er = s ? -rq : rq

The reconstruction is rc = sat(r' + er) for an inter band and rc = er for an
intra band, where r' is the reference that tpred used (0 from the group z[b]
on). The coder forms rc from the reconstruction stream, which reads the
reference a second time.

8.3 Frame store layout
----------------------

Precinct n of a frame takes 32 KiB of the frame store from FS_BASE + 32768 n,
which holds its 4G reconstructed coefficients in canonical order, two bytes
each. Beat i of the region (128 bits) holds positions 8i to 8i+7, position 8i in
bits 15:0. Both read streams and the write-back move whole 16-beat bursts
(128 positions). Beats beyond position 4G-1 are dropped on reads and written
with axi_wstrb 0. The region is written in place: the write of a group always
follows both reads of it. The prediction stream of the next frame reads a
region only after every write burst of that region has had its response.

9. Configuration and control
============================

9.1 Register access
-------------------

The register file is in clk_reg. Configuration registers reach clk_core through
a request and acknowledge handshake into pending copies, which become active at
the next frame start. No clk_reg register is read directly in clk_core. Status,
counters and the tables are read and written through the same handshake. After
a core reset or a register reset, the register unit sends every configuration
register to the core again, and the core starts no frame until that has ended.

The values that become active at a frame start belong to the frame that begins
there. Every precinct is transformed, predicted, costed, chosen, coded and
written back with the configuration of its own frame, even when a later frame
start has made other values active before the precinct has been coded. This
happens to the last precincts of a frame whenever the next frame starts before
they have been coded, and always to the last precinct when the next frame
starts during its flush pass (section 3.2). A frame start that is skipped
(section 2.2) still makes its values active, and they must not reach the frame
before it either. The units after the vertical level therefore take the active
values when precinct 0 of a frame reaches them and hold them for that frame, or
copy them at the t0 of each precinct (section 9.2), and the width travels with
each pair from the vertical level.

9.2 Per-precinct copies
-----------------------

The band gains and priorities of precinct n are copied into flops at t0[n] and
travel with the precinct to the coder. PROFILE_SHIFT and SLACK_LIMIT are copied
with them, and the chosen candidate keeps its SLACK_LIMIT until the slack has
been updated. Successive t0 copy into two slots in turn, across frame starts.
After a cut, the next t0 takes the slot other than that of the last precinct the
cut keeps. Precinct n is costed, queued, searched and its slack updated with the
slot of its own t0[n], for odd and even H/2, even while a precinct of the same
index from the next frame is in flight. No precinct reads a slot while it is
being copied. A write of a band entry acknowledged before t0[n] applies to
precinct n, one acknowledged more than 128 clk_core cycles after t0[n] applies
from precinct n+1, and one in between to either. The budget profile entry is
read when the precinct's candidate is chosen.

10. Resets
==========

10.1 Reset structure
--------------------

Each clock domain has its own active-low reset port. Assertion is asynchronous.
A reset synchroniser of two flip-flops with asynchronous clear releases it on
the domain's clock, and two further flip-flops without clear delay it. Every
other register takes only that last output as a synchronous reset, so all of
them see reset begin and end on the same clock edge. The synchronous reset
rises on the second edge of the domain's clock after the port falls, so the
registers are cleared on the third edge, and it falls on the fourth edge after
the port rises. In test_mode the synchroniser output
follows the port.

The AXI manager keeps its outstanding-burst state in a domain of its own, reset
by axi_aresetn, which the bridge asserts with its own reset and at power-up.

10.2 What each reset does
-------------------------

The following table gives the effect of each reset alone.

.. table:: Effect of each reset

   ============  ===============================================================
   Reset         Effect
   ============  ===============================================================
   rst_core_n    Every clk_core register is cleared, except the AXI drain state.
                 The AXI manager completes every accepted write burst with
                 axi_wstrb 0, accepts and drops every outstanding read beat and
                 write response, and then holds its valid and ready outputs low.
                 Both FIFO sides are flushed. The reference becomes invalid and
                 the slack 0. Table contents are kept. The core waits for the
                 configuration to be sent again and for the next frame start.
   rst_vin_n     The west port drops words. Both FIFO sides are flushed and stay
                 flushed until each side has seen the other out of reset. The
                 frame in progress is cut when the flush reaches the core, after
                 the rows of the words that had left the FIFO before it. A frame
                 whose last word had left the FIFO is not cut.
   rst_reg_n     The register file returns to its reset values, reg_ack stays
                 low, and the handshake is cleared on both sides. After the
                 reset, the reset values are sent to the core, and become active
                 at the next frame start.
   axi_aresetn   Clears the AXI drain state and holds every AXI valid output and
                 axi_rready low. Bursts and beats owed to the bridge are dropped,
                 and so are the write-back and reconstruction beats that the coder
                 holds. Every reference-valid and clean flag is cleared, so the
                 next frame is coded intra (section 5.3) and prediction works
                 again from the frame after. The write-back and the
                 reconstruction stream start again with the precincts queued
                 after the reset, and the prediction stream at the next frame
                 start. The slack is kept.
   ============  ===============================================================

10.3 Minimum reset length
-------------------------

A reset must be held long enough for every register, pipeline, drain and
handshake that it clears. The minimum lengths are given in the following table.

.. table:: Minimum reset lengths

   ============  ================================  =================================
   Reset         Minimum                           Limited by
   ============  ================================  =================================
   rst_core_n    1,024 clk_core cycles             AXI drain with 2 write bursts of
                                                   16 beats and a bridge response
                                                   within 512 cycles
   rst_vin_n     16 clk_vin cycles                 flush seen by the other FIFO side
   rst_reg_n     16 clk_reg cycles                 handshake flush in clk_core
   axi_aresetn   4 clk_core cycles                 port register and clear
   ============  ================================  =================================

Every length also covers the four flip-flops of the reset path.

11. Unit interfaces
===================

The units exchange the following streams. Every signal is in clk_core unless a
clock is named.

.. table:: Streams between units

   =================  =================  ======================================================
   From               To                 Content
   =================  =================  ======================================================
   vin_capture        vin_fifo           82-bit word (80 data, line start, frame start), clk_vin
   vin_fifo           dwt_vert           one column a cycle: Y and C samples (10-bit signed),
                                         line start, frame start; overflow flag
   dwt_vert           dwt_horz           one column a step: l and h of Y and C (16-bit signed),
                                         step enable, first and last column, precinct index,
                                         first and last precinct of the frame; drain steps
   dwt_vert           cs_out             t0 pulse with the precinct index
   dwt_horz           tpred              groups: band, band-relative group index, four
                                         coefficients, first and last group of the precinct;
                                         at most one group a cycle
   tpred              rate_cost          groups of residuals (sign-magnitude) in canonical order,
                                         with the precinct's band modes; z[b] at the last group
   rate_cost          pbuf               one group a cycle at the next buffer position
   rate_cost          rate_select        K costs at the last group; gains and priorities copy
   rate_select        coder              chosen k, ready flag
   pbuf               coder              words of 16 positions, in order
   cs_out             coder              start of precinct n
   coder              cs_out             128-bit words, precinct start, byte count
   axi_master         tpred              prediction stream beats with response flag
   axi_master         coder              reconstruction stream beats with response flag
   coder              axi_master         write-back beats with their strobes
   regs               every core unit    active configuration; status and counter events back
   =================  =================  ======================================================

12. Sizes and budgets
=====================

12.1 Memories
-------------

Each memory is sized from the largest line (3,840 pixels, 7,680 samples in two
lanes) and frame (2,160 lines). The following table derives the fit.

.. table:: Memory sizes

   ==================  ========================  =====================================
   Memory              Macros                    Fit
   ==================  ========================  =====================================
   FIFO                2 x 64x64 register file   64 words of 83 bits (82 and an error
                                                 flag) in 128; 256 clk_core cycles of
                                                 columns at the full input rate
   Line memories       3 x 256x256               7,680 positions x 25 bits = 768 words
                                                 of 250 bits, exactly full at W = 3,840
   Precinct buffer     4 x 256x256               16,384 positions of 16 bits; a
                                                 precinct takes at most 15,360, so the
                                                 overwrite margin is 1,024 positions
   Prefetch            1 x 256x128               256 beats (2,048 positions) of the
                                                 prediction stream
   Write-back          1 x 256x128               128 beats of the reconstruction stream
                                                 and 128 of the write-back
   Bitplane counts     1 x 256x64                4,096 counts of 4 bits; a precinct has
                                                 at most 3,840 groups
   Rate and band       1 x 128x64                64 profile entries, 24 band entries,
   table                                         two rate tables of 16 entries
   ==================  ========================  =====================================

12.2 Access budget per cycle
----------------------------

Every single-port macro takes at most one access a cycle. The following table
gives the peak accesses per clk_core cycle at the full input rate, when the
transform emits four coefficients a cycle and the coder takes two.

.. table:: Peak macro accesses per cycle

   ==================  ===================================================  =======
   Memory              Accesses                                             Total
   ==================  ===================================================  =======
   Line memory         1 read and 1 write per 5 columns; 0.8 while the      0.8
                       flush pass overlaps the next frame's line 0
   Precinct buffer     0.25 word writes, 0.125 word reads, in fixed         0.375
                       write and read slots
   Prefetch            0.5 beat writes and 0.5 beat reads in alternating    1.0
                       slots during even lines
   Write-back          0.25 each for the reconstruction stream in and out   1.0
                       and the write-back in and out, in a fixed
                       four-cycle rotation
   Bitplane counts     1/16 costing reads, 1/32 coder reads, 1/32 coder     0.125
                       writes
   Rate table          5 reads per precinct for the search, 16 writes, 24   < 0.01
                       reads for the gains copy, register accesses
   FIFO                one write per clk_vin cycle; one read per four       0.25
                       clk_core cycles                                      (read)
   ==================  ===================================================  =======

The prefetch and write-back macros are fully booked, so their slots are fixed
and a late or early beat waits in a flop skid buffer instead.

12.3 North load
---------------

At the full input rate the prediction stream reads 0.5 beats a cycle during
even lines (four positions a cycle) and nothing during odd lines, the
reconstruction stream reads 0.25 beats a cycle and the write-back writes 0.25.
The read channel therefore carries at most 0.75 beats a cycle (13.5 GB/s at
1.125 GHz) and 0.5 on average, and the write channel 0.25 (4.5 GB/s).

The bridge may return the bursts of the two read IDs in the order in which it
took them. A burst that it has begun then holds the read channel until its
last beat is accepted, so a stream that could refuse beats would hold up the
other stream too. A reconstruction burst taken at the 0.25 beats a cycle of
its slots would occupy the channel for 64 cycles.

12.4 Read skid buffers
----------------------

Each read stream has a skid buffer of flops between the port registers and its
consumer. tpred takes a prediction beat every second cycle and the write-back
buffer a reconstruction beat every fourth cycle, in their fixed slots (section
12.2). The AXI manager issues a read burst only when the skid of its stream has
room for all 16 beats, counting the beats of its bursts still in flight. Every
beat is then accepted in the cycle in which it arrives, axi_rready stays 1
outside a reset and its drain, and neither stream can hold up the other in
either return order.

A stream with a skid of S beats issues its next burst once at most S - 16 of
its beats are held or in flight. In the worst phase all of them are held, and
they keep the consumer busy for (S - 16) / r cycles, where r is the stream's
rate in beats a cycle. The first beat of the new burst is ready for the
consumer L + 4 cycles after the issue, where L is the bridge's read latency
from the address handshake to the first beat, and the address register, the
handshake, the port register and the skid's output register take a cycle
each. On an in-order channel it can also wait 16 cycles behind a burst of the
other stream that was issued just before it. The stream keeps its rate when

.. code-block:: text

   (S - 16) / r >= L + 20

The full input rate assumes L of at most 12 cycles (integration notes, section
2), which gives the depths in the following table. A beat takes 129 flops (the
data and the response flag), and the depths include the skid's output
register.

.. table:: Read skid depths for L = 12

   ================  ========  ===============  =====  =======
   Stream            r         S at least       S      Flops
   ================  ========  ===============  =====  =======
   Prediction        0.5       16 + 0.5 x 32    32     4,128
   Reconstruction    0.25      16 + 0.25 x 32   24     3,096
   ================  ========  ===============  =====  =======

The reconstruction skid has room for one burst in flight only, so a prediction
burst waits behind at most one reconstruction burst. The prediction stream has
two bursts in flight only when its skid is empty. A reconstruction burst can
then wait behind two, which delays it by at most 16 cycles more, and the 128
beats of the reconstruction stream in the write-back buffer cover that. A
longer latency only lowers the rate of the read channel, which the prefetch and
write-back buffers absorb for a while. Late beats are handled as in sections
5.2 and 5.3.

12.5 Slack limit
----------------

The paired decoder starts to decode precinct n a fixed time after its input,
which LATENCY sets, so its buffer must hold what arrives in that time beyond
what it consumes. With a constant budget P bytes per precinct, the coded bytes
up to precinct n never exceed the budget sum by more than SLACK_LIMIT plus one
word while every precinct fits R[n] at some candidate, because the slack is
clamped. The decoder buffer must therefore hold

.. code-block:: text

   B >= ceil(LATENCY / (2 LC)) P + SLACK_LIMIT + 16

bytes, and SLACK_LIMIT is set from the decoder's buffer by
SLACK_LIMIT = B - ceil(LATENCY / (2 LC)) P - 16. The slack register has 18 bits,
so slack plus a profile entry (at most 2 x 65,535) never overflows it.

13. Floorplan
=============

13.1 Outline
------------

The outline is a rectangle of 2.1 to 1, long side west to east, at a starting
utilisation of 53%. The starting utilisation is the area of the cells that
placement starts from (the synthesis netlist with scan flops), the taps and
the macros, over the core. The clock tree, repair and hold buffers come on top
of it, and the outline carries no allowance for them. At the estimate of
50,000 instances the core was about 60,700 um2, or 357 um by 170 um. The
outline is computed from the netlist that placement starts from. For the
RTL after the changes named in the freeze record, its 13,136 um2 of cells
after scan, 210 um2 of taps and 23,892 um2 of macros give a core of 384.156
um by 183.06 um (70,324 um2, 678 rows of 7,114 sites) at a starting
utilisation of 52.95%, the rounding to whole sites and rows taking the rest
(run route-9). That outline and its signal pins are frozen: later releases
keep the 678 rows of 7,114 sites and place each pin where release 1.0 has it
(flow/pins_1.0.txt), so the die and the pins stay the same for the chip.
Release 1.4 starts at 53.13%, from 37,360 um2 of cells after scan, taps and
macros (run own-13).
The figures of each run are in the run records. The cells come in the LVT, RVT and SLVT flavours,
and SLVT cells are at most 25% of the instances.

13.2 Macro placement
--------------------

The macros are placed from the data flow, unrotated (N, FN, S or FS), because
their pins are on one side edge on M4. No two macros on opposite edges share
an x range, so the logic corridor between the rows is never less than 84 um
tall. The positions below are for the 357 um by 170 um estimate.

.. table:: Macro groups

   ====================  ==============================  ==================================================
   Group                 Macros                          Place
   ====================  ==============================  ==================================================
   FIFO                  2 x 64x64                       west edge, beside the vin_* pins, north of the
                                                         line memories
   Line memories         3 x 256x256 (33 by 84 um)       south edge, x from 0 to about 125 um, pin edges
                                                         facing channels
   Prefetch, write-back  2 x 256x128 (17 by 84 um)       north edge, x from about 143 to 177 um, over the
                                                         gap between the two south groups
   Precinct buffer       4 x 256x256                     south edge, from about x = 196 um to the east
                                                         edge, two pairs whose pin edges face a shared
                                                         channel of about 14 um
   Bitplane counts,      256x64, 128x64                  north edge over the precinct buffer's west pair,
   rate table                                            beside rate_cost and rate_select
   ====================  ==============================  ==================================================

The logic lies between the macro rows and flows west to east. The 4-to-1 bank
select is done as a 2-to-1 in each pair channel and a last 2-to-1 into one
register centred over the two pairs. The reg_*, test and clk_core pins are on
the south edge in the gap between the line memories and the precinct buffer,
the vin_* pins on the west edge, the cs_* pins on the east edge and the axi_*
pins on the north edge.

13.3 Power grid
---------------

The grid uses M1 and M2 followpins and M5 and M6 straps, with M5 straps over
the macros to their M4 supply pins. The block's supply pins are M7 straps,
which the chip grid on M8 and M9 joins. Signals and clocks use M2 to M7. The
static IR drop is judged with the chip grid's feed points as sources (the pitch
is given in the integration notes) and must stay within 2.5% on each rail.

14. Clocking
============

14.1 Trees
----------

The four clocks are mutually asynchronous. In the shift mode a clock
multiplexer at the root of each functional tree selects scan_clk. The clk_core
tree is built from its root near the core centre, with M5 and M6 wire
settings. Each macro clock pin and each register group of the rate-table loop
and the bank select gets its own leaf net, so that its offset can be set after
the tree. Clock gates are used on clk_core only, with their test enable tied
to scan_en.

14.2 Insertion, skew and offsets
--------------------------------

The following targets hold at SS with 5% OCV.

.. table:: Clock targets

   ==========================================  =======================================
   Target                                      Value
   ==========================================  =======================================
   insertion delay at every clk_core sink      350 ps or less, scheduled sinks included
   skew among unscheduled flops                80 ps or less in every domain
   port registers of each interface            within 25 ps of the clock's mean arrival
                                               at SS and FF
   scheduled offsets                           within 120 ps of nominal, clk_core only
   ==========================================  =======================================

The latest unscheduled arrival (derated) is measured on the first tree and
should be near 200 ps. A late offset may reach at most 350 ps less that
arrival. Early offsets are made by taking a sink from higher in the tree,
because buffering a leaf can only delay it. A later macro clock costs hold at
FF on each of its input pins, 266 on each wide macro, so early offsets are
preferred on the macros. A group is scheduled only where its offset buys
slack. A group that would need a late offset while the insertion limit leaves
none, whose offset would be under 5 ps, or that no tap of the tree brings to
the side of the nominal arrival that its offset asks for, stays at the
nominal arrival and counts as unscheduled. The offset table gives, for each scheduled group, the
setup slack at SS and the hold slack at FF with and without its offset, and
the side that it serves.

In the shift mode scan_clk drives all three trees through their
multiplexers. Delay cells ahead of the clk_vin and clk_reg multiplexers bring
those trees to the mean arrival of the clk_core tree within 8 ps. They are
chosen on the clock tree and resized on the extracted wires of the routed
layout.

14.3 Hold-buffer budget
-----------------------

Hold buffers may take at most 10% of the standard-cell area. The 13 macros
have 2,569 input pins (7 x 266, 2 x 138, 74, 73 and 2 x 142), and each needs
about 25 ps at FF with no offset (the fakeram views give 50 ps of hold at
every input and are typical only, so these figures are estimates). In BUFx2
cells that is about 4.5% of the standard-cell area, which leaves about 5.5%
for flop-to-flop paths and for the hold cost of scheduled offsets. Hold repair
may use the kit's HB delay cells.
