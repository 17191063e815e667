.. ===========================================================================
.. candidates.rst    Cell count against CANDIDATES
.. ===========================================================================

=====================================
Run record: cell count and CANDIDATES
=====================================

The plan sizes the block at about 50,000 instances and lets CANDIDATES take
any value from 8 to 16 to come nearest that figure. The full RTL was
synthesised at SS with the project's synthesis script at three settings, with
nothing else changed (commit of the RTL freeze candidate after the coder's
frame pulse, 24 December).

.. table:: Synthesised cells against CANDIDATES

   ==========  ======  =========  ===========  =========================
   CANDIDATES  Cells   Registers  Area (um2)   Estimated setup slack
   ==========  ======  =========  ===========  =========================
   8           51,368  17,989     32,252.6     0 ps
   12          52,101  18,109     32,349.9     2 ps
   16          52,930  18,229     32,453.8     1 ps
   ==========  ======  =========  ===========  =========================

The area includes the 13 macros (23,891 um2). Each candidate adds about 195
cells (one accumulator and the truncation of every band), so the setting moves
the block by only 3%. The block is 1,368 cells over the estimate at the
smallest setting, and CANDIDATES is set to 8, the value nearest 50,000. The
design is neither padded nor cut to reach the estimate. Most of the cells are
registers (35%): the horizontal transform's group stores (4,400 flops), the
AXI skid buffers and the coder's precinct queue.

The placed instance count is larger than the synthesised one because of taps,
port buffers and repair; it is given in the placement records.

After the read-channel fix of the design-review record (RF-2, commit
f439d77), the skid buffers hold 32 and 24 beats of 128 bits, and the block
synthesises to 61,733 cells with 24,210 registers at CANDIDATES = 8
(61,640 after the reset-select change of commit 7e8fb71)
(``make synth``). It is now 23% over the estimate of 50,000 instances, and
no setting of CANDIDATES brings it nearer; the smallest, 8, is kept. The
skids' size follows from the full-rate load and the read latency
(specification, section 12.4), so neither the design's function nor its
throughput is cut to meet the estimate.

