.. ===========================================================================
.. index.rst    Table of runs
.. ===========================================================================

============
Run table
============

Each run that decided something is listed below, with its record where it has
one. Slack figures are at SS in the func mode with ideal clocks, before the
clock tree; hold, overflow and DRC figures need a routed layout and are not
measured yet.

.. table:: Runs

   =========  ==========  ===============  =========  ========  ======  ========  =====  ==========  ====================
   Run        Commit      Stage reached    WNS (ps)   TNS (ps)  Hold    Overflow  DRC    Area (um2)  Record
   =========  ==========  ===============  =========  ========  ======  ========  =====  ==========  ====================
   synth-1    see record  synthesis        0 (est.)   --        --      --        --     32,253      candidates.rst
   place-1    see record  placement        +29.9      0         --      --        --     34,555      place-1.rst
   bench-1    see record  RTL simulation   --         --        --      --        --     --          bench-1.rst
   =========  ==========  ===============  =========  ========  ======  ========  =====  ==========  ====================
