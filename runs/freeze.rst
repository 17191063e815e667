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
   Cell area after scan, grown 10% for tree    14,319 um2 (13,017 after scan)
   and repair
   Macro area                                  23,892 um2
   Core at 53% utilisation and 2.1 : 1         390.96 x 186.30 um, 72,836 um2
   ==========================================  ================================

Later RTL changes need a reason from a report, a review or a failing test,
named in the commit and in this record.
