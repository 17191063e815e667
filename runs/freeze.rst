.. ===========================================================================
.. freeze.rst    RTL freeze
.. ===========================================================================

=================
RTL freeze
=================

The RTL is frozen at commit 4dcc609. The last changes before the freeze were
each asked for by a run, as the following table gives.

.. table:: Last RTL changes before the freeze

   =========  ==================================  ===============================================
   Commit     Change                              Report line that asked for it
   =========  ==================================  ===============================================
   f439d77    read bursts issued only with room   full_rate: frame 1 stalls the coder, precinct 0
              for all beats; flush pass one line  over 8,133 cycles instead of about 7,680
              period after line H-1 starts        (testbench); RF-1 of the review record
   7e8fb71    reset test bypass drawn in kit      crossings, fail unlisted/func: 4712 crossings
              cells                               with no [[crossing]] entry: rst_core_n
                                                  (asynchronous) to ... (signoff-1)
   4dcc609    each precinct keeps its own         geometry: precinct 3 of frame 1 (case
              frame's configuration (RF-4)        resize_large): 6 words ... the model sends 24
                                                  words
   =========  ==================================  ===============================================

At the freeze the block has the following size, from the clean-checkout run
of commit 9b8f833 (``make signoff``).

.. table:: Size at the freeze

   ==========================================  ================================
   Figure                                      Value
   ==========================================  ================================
   Logic cells at synthesis                    61,524 (24,379 registers)
   CANDIDATES                                  8
   Cell area at synthesis                      34,746.0 um2 with the macros
   Cell area after scan                        13,017 um2
   Taps placed                                 210 um2
   Macro area                                  23,892 um2
   Core at 53% starting utilisation, 2.1 : 1   383.51 x 182.79 um, 70,101 um2
   ==========================================  ================================

The outline at the freeze was first sized with an allowance of 10% of the
cells for the clock tree and repair (390.96 x 186.30 um, 72,836 um2, a
starting utilisation of 50.9%). The specification (section 13.1) counts the
starting utilisation from the cells that placement starts from, the taps and
the macros, with no such allowance, so the outline was made smaller to
383.51 x 182.79 um. The floorplan finds it in two passes, the first of which
counts the taps that it places. The netlist and the RTL did not change.

Later RTL changes need a reason from a report, a review or a failing test,
named in the commit and in this record.

The changes after the freeze are listed in the following table, each with
the report that asked for it; the synthesis and lint messages themselves are
quoted in the tool notes (tools/README.rst, section 3). The first three
changes left the synthesis netlist the same byte for byte. The last
two change the function and the netlist, so the netlist is proved equal to
the new RTL again and the layout closed again inside the same rules for the
outline.

.. table:: RTL changes after the freeze

   ======================  ==================================  ===============================================
   Files                   Change                              Report that asked for it
   ======================  ==================================  ===============================================
   rtl/regs.v              configuration reads are processes,  synthesis warning on rtl/regs.v, lines 196 to
                           no longer a function that reads     205: ten registers read inside a function, not
                           the registers from outside its      through its argument, which the netlist
                           arguments                           follows at once and a simulator may not
   rtl/rate_select.v       the precinct configuration moved    synthesis warning on rtl/rate_select.v, lines
                           ahead of its first reader           256 and 258: two wires used ahead of their
                                                               declaration
   rtl/pbuf.v,             each clocked block has its own      lint list of code that a simulator runs
   rtl/cs_out.v            loop index                          otherwise than synthesis builds it: three loop
                                                               indexes assigned in one clocked block and read
                                                               in another
   rtl/coder_queue.v,      the coder's waits for               the long carried-slack run (make slack-run) of
   rtl/coder_writeback.v   reconstruction beats in one         the design review record, finding RF-5: 57 of
   rtl/coder.v,            precinct are bounded by the         5,121,600 windows of precincts over the bound
   rtl/venc.v              schedule margin D = 4 LC - W - 64   of the specification (section 12.5), by up to
                           - LATENCY, after which the band     64 bytes, after a reconstruction burst at the
                           is given up at once (specification  bridge's 512-cycle limit; and finding RF-6, a
                           5.3 and 7.2)                        precinct lost after two such bursts
   rtl/axi_master.v,       a reconstruction fetch that finds   the second run of make slack-run (two late
   rtl/coder_queue.v,      both fetch slots taken is refused,  bursts in a row) in signoff-8: the fetch of a
   rtl/coder_writeback.v,  and the coder gives that            precinct two behind the stalled one was lost,
   rtl/coder.v,            precinct's bands up without         so the coder's count of beats to drop stayed
   rtl/venc.v              counting beats to drop              32 ahead and 18 bands stayed intra in every
                           (specification 5.3)                 later frame (finding RF-6)
   ======================  ==================================  ===============================================
