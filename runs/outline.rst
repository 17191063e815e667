.. ===========================================================================
.. outline.rst    Closure inside the frozen outline
.. ===========================================================================

=================================
Closure inside the frozen outline
=================================

1. Outline
==========

Up to signoff-6 the core was sized for the cells after scan grown by 10% for
the clock tree and repair, which gave 390.96 x 186.30 um (72,836 um2) and a
starting utilisation of 50.9%. The specification (section 13.1) counts the
starting utilisation from the cells that placement starts from, the taps and
the macros, with no allowance, and the limits hold the die at 70,500 um2 or
less. The four runs below closed the layout at the smaller outline. Each was
``make final`` with THREADS=8 from the synthesis netlist of the freeze, which
did not change, followed by ``make signoff-checks``.

.. table:: Runs at the new outline

   ========  ===================  ============================================  ====================================
   Run       Outline (um)         Change                                        Decided
   ========  ===================  ============================================  ====================================
   route-4   384.26 x 183.06      no growth allowance, taps estimated           the tap estimate was 146 um2 high
   route-5   383.51 x 182.79      taps counted by a first floorplan pass        scan_clk skew 94.1 ps, over 80 ps
   route-6   383.51 x 182.79      scan clock balanced again on extracted wires  scan_clk skew 42.4 ps
   route-7   383.51 x 182.79      groups whose offset buys nothing unscheduled  the layout of signoff-7
   ========  ===================  ============================================  ====================================

2. Starting utilisation
=======================

The floorplan estimated the taps from the rows and the tap distance (356
um2), but the rows that the macros cut and the taps on every second row gave
210 um2, so route-4 started at 52.77%. The floorplan now runs twice: the
first pass places the taps on an estimated outline and writes their area,
and the second sizes the outline for it.

.. code-block:: text

   outline: taps placed 210.3 um2, sized for 355.9 um2, start utilisation 52.77%
   outline: core 383.508 x 182.790 um, 677 rows of 7102 sites
   outline: taps placed 210.1 um2, sized for 210.3 um2, start utilisation 52.95%

The rest to 53.00% is the rounding up to whole rows and sites. The own check
now measures this figure on the floorplan's DEF and fails outside 53.0% +/-
0.3 points; it reports the final utilisation, 54.99% in route-7, as a figure.

3. Scan clock skew
==================

route-5 failed the own skew check in the shift mode.

.. code-block:: text

   FAIL  skew:scan_clk:SS:shift     94.1 ps over 23577 flops, 462.0 ps at u_pbuf.bank_address[24]$_DFF_P_/CLK
         to 556.1 ps at u_regs.word_port[2]$_DFF_P_/CLK, limit 80 ps

In the shift mode scan_clk drives the three trees through their muxes, and
delay cells ahead of the clk_vin and clk_reg muxes bring those trees to the
clk_core tree's mean arrival. The cells are chosen at the clock-tree stage
on estimated wires. Timed on the routed layout, the clk_reg tree's mean was
70 ps later than the clk_core tree's (scan_clk reaches the clk_core mux
through the port buffer and two inverters of placement repair, 235 ps at SS,
and the clk_reg mux through three HB4 cells). The shift-mode ECO stage now
times the three trees on extracted wires and resizes the delay cells of each
later mux until its mean is within SCAN_CLOCK_TOLERANCE (8 ps) of the
clk_core tree's. The resized cells' nets are routed again.

.. code-block:: text

   scan clock: u_vin_clock_mux.u_cell     from  -10.2 to  -10.2 ps against u_core_clock_mux.u_cell (HB2xp67_ASAP7_75t_R)
   scan clock: u_reg_clock_mux.u_cell     from  +70.3 to   +1.9 ps against u_core_clock_mux.u_cell
               (BUFx2_ASAP7_75t_R, HB4xp67_ASAP7_75t_R, HB4xp67_ASAP7_75t_R)

4. Offsets that bought nothing
==============================

At the clock-tree stage of route-5 the latest unscheduled arrival was
344.4 ps (estimated), above INSERTION_MAX (340 ps), so no late offset was
left. The rate-table loop and the three bank-select gates wanted late
offsets (+66 to +213 ps by their slacks) and were clamped to -4.4 ps, which
the taps made -0.3 to -16.4 ps. Such offsets cost setup on the side that
wanted the late clock and bought no more than 3 ps of hold. The schedule now
takes a group whose wanted offset is late while no late offset is left, or
whose offset is under OFFSET_MIN (5 ps), out of the schedule: it hangs at
the nominal arrival on its leaf and its sinks count as unscheduled. In
route-7 this applied to the rate-table loop, the bank select and the rate
table macro. Every macro of the other twelve keeps an early offset, which
serves hold at its inputs (offsets.rst). The rate-table loop's leaf landed
18 ps early on the nearest tap, which raised the clk_core skew from 42.4 to
57.8 ps.

5. Figures
==========

The following table compares the runs with signoff-6, the last layout at the
old outline. Slack is from the layout tool at the end of the flow, the clock
figures from the own checks at SS, both on extracted wires. The figures of
the sign-off command are in signoff-7.rst.

.. table:: Before and after

   ==================================  ==============  ==========  ==========  ==========  ==========
   Figure                              signoff-6       route-4     route-5     route-6     route-7
   ==================================  ==============  ==========  ==========  ==========  ==========
   Core (um2)                          72,836          70,343      70,101      70,101      70,101
   Starting utilisation                50.9%           52.76%      52.95%      52.95%      52.95%
   Final utilisation                   52.75%          54.97%      54.96%      54.96%      54.99%
   Setup slack, SS func (ps)           +46.1 (sign-    +58.1       +30.8       +30.8       +33.6
                                       off command)
   Hold slack, FF (ps)                 +10.2           +10.5       +11.75      +11.75      +11.33
   Global-route overflow               68              --          --          --          62
   Router DRC markers                  0               0           0           0           0
   clk_core insertion, worst (ps)      337.3           337.0       323.8       323.8       324.5
   clk_core skew, unscheduled (ps)     52.1            43.2        42.4        42.4        57.8
   scan_clk skew, shift (ps)           61.4            75.4        94.1 FAIL   42.4        57.8
   Hold-buffer share of cell area      4.57%           5.35%       4.61%       --          4.75%
   SLVT share of instances             5.21%           8.28%       --          --          7.43%
   Scheduled groups                    17              17          17          17          12
   ==================================  ==============  ==========  ==========  ==========  ==========

route-4's figures were not all kept (overflow), and route-6 was not checked
for hold-buffer and SLVT shares, which the ECO's delay-cell change does not
move beyond a cell.

6. Not done
===========

The clk_core skew grew by 15 ps because the unscheduled rate-table loop
stays on its own leaf, which the nearest tap puts 18 ps early. Taking such a
group back onto the tree net that it left would restore the tree's own
balance; it was not tried.
