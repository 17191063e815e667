.. ===========================================================================
.. bench-1.rst    First runs of the top-level testbench
.. ===========================================================================

==============================
Run record: bench-1, testbench
==============================

The testbench's eleven runs were built and judged by the sign-off command
(``signoff run signoff/venc.toml --only lock,design,bench``) on commit
4aa92d1 with the testbench of the same day. The first build of the testbench
produced a 46 MB C++ file and did not compile in 30 minutes; its decoder was
moved into a class and its loops were kept rolled, after which the build takes
about 4 minutes and all runs take about 11 s of processor time together.

.. table:: Runs before and after the coder fix

   ============  ======================  ==================================
   Run           Before                  After
   ============  ======================  ==================================
   workload      pass, 1.954 a cycle     pass, 2.002 coefficients a cycle
   full_rate     fail, 8,600 cycles      fail, frame 1 stalls 448 cycles
   reset_core    pass                    pass
   reset_vin     pass                    pass
   reset_reg     fail                    pass
   resets_min    fail                    pass (after the testbench fixes)
   registers     pass                    pass
   axi_faults    fail                    pass (after the testbench fixes)
   geometry      pass                    pass
   overflow      fail                    pass
   slack         pass                    pass
   ============  ======================  ==================================

Causes found:

* The coder asked for the next precinct-buffer word one cycle after freeing the
  old one, so one word in four came a cycle late, and it fetched the
  reconstruction stream for all-intra precincts, which held the read channel.
  Both were fixed in the RTL (stall cycles per precinct 26 to 1 in the
  workload, 915 to 1 in the first full-rate frame).
* The full-rate inter frame needs more read-channel capacity than a bridge
  that returns bursts in order gives (design-review record, RF-2). Open.
* resets_min kept the video position of a stopped stream, so a sweep waited
  for a line that had already passed and reset the FIFO on the new frame's
  first word, where the specification drops the precinct. The testbench now
  forgets the position when a stream starts, and the run passes.
* axi_faults armed its fault traps a frame early (a counter ran on across
  segments), and expected ZERO_REF from a prediction error on a small frame
  whose prediction data is fetched a whole frame ahead, so the error clears
  the flags before any group uses the beat. The prediction-error and the
  reconstruction-and-write cases now run apart, and the run passes.
* The band modes in the header were read in the reverse order by the
  testbench, and reg_ack was flagged in the two clk_reg edges before the
  register reset takes effect. Both were testbench faults.
