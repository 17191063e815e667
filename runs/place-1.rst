.. ===========================================================================
.. place-1.rst    First placement of the full-size netlist
.. ===========================================================================

==================================
Run record: place-1, trial netlist
==================================

The full RTL at CANDIDATES = 8 (commit 4aa92d1) was synthesised at SS with
clock gates, floorplanned, swapped to scan flops, stitched into 16 chains by
location after global placement, and placed with timing repair (``make
place``, 8 threads). The figures are at SS in the func mode, with estimated
wires and ideal clocks, 5% OCV and the setup uncertainty of the limits.

.. table:: place-1 figures

   ==============================  ==========================================
   Figure                          Value
   ==============================  ==========================================
   Cells at synthesis              51,354 (17,992 flops, 1,048 clock gates)
   Outline                         373.9 x 178.2 um (2.10 : 1), 660 rows
   Utilisation after placement     52% (design area 34,543 um2)
   Instances placed                56,521 cells and 6,825 taps
   Worst setup slack, clk_core     +23.9 ps (TNS 0)
   Rate-table loop                 +170 ps into the table address
   Bank select                     +452 ps
   SLVT share                      6.3% of cells (3,555)
   Scan chains                     14 on clk_core of 1,252 to 1,253 flops,
                                   one of 299 on clk_reg, one of 100 on clk_vin
   Logic corridor                  94.2 um
   Placed-design check             22 of 22 items passed
   ==============================  ==========================================

The worst paths all lie in the horizontal transform's lifting levels (the
s-sum of spec section 3.1 after the operand muxes):

.. code-block:: text

   u_dwt_horz.lane_gen[0].level_gen[4]...stream_gen[0].low[15]/D   821.69  797.79   23.90
   u_dwt_horz.lane_gen[0].level_gen[2]...stream_gen[0].low[15]/D   821.71  792.92   28.79
   u_dwt_horz.lane_gen[0].level_gen[4]...stream_gen[0].high[14]/D  819.93  790.10   29.83

The placed slack meets the trial goal of no worse than -44 ps (5% of the
period), so no RTL change was needed for timing at this stage. A first run
with the reset ports bounded to one period missed by 3.15 ps, because
synthesis merges the test_mode bypass of the reset synchronisers into logic;
a last repair pass closed it. Before the clock tree there are hold misses of
about -5 ps at macro inputs, which hold repair after the tree must mend. Three
reruns of the same inputs gave identical DEFs; one run made while another job
loaded the machine gave +29.9 ps, so results depend on machine load.

Not run here: clock tree, hold repair, routing, IR drop and repair in shift.
