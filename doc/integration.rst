.. ===========================================================================
.. integration.rst    Ravenna-VENC integration notes
.. ===========================================================================

===============================
Ravenna-VENC integration notes
===============================

1. Placement in the gateway
===========================

Four encoders sit in the AV-over-IP matrix gateway, one per 4K60 input,
between the receive mux (west) and the packetizer (east). Each is one flat hard
block, ``venc``, with its own outline, supply pins and timing views. The port
sides follow the data flow: video in on the west edge, the coded stream on the
east edge, the frame-store bridge on the north edge, and registers, clocks,
resets and test on the south edge.

2. Assumptions at the ports
===========================

The block's constraints rest on the assumptions in the following table. A
chip that breaks one of them must re-time the block.

.. table:: Port assumptions

   ======================  ================================================================
   Item                    Assumption
   ======================  ================================================================
   Drivers                 BUFx2_ASAP7_75t_R on every input
   Loads                   4 fF west and south, 3 fF east (the packetizer abuts), 10 fF
                           north (across the channel)
   West budget             input delay 3.0 ns max, 0.3 ns min, from clk_vin
   East budget             output delay 311.1 ps max (35% of the period), 0 min
   North budget            490 ps in and out (55% of the period)
   South budget            4.5 ns in and out, from clk_reg
   Budget reference        the mean clock arrival at the block's port registers; the
                           block's timing views give that arrival
   Bridge                  returns every read beat and write response within 512
                           clk_core cycles of its request, and asserts axi_aresetn at
                           power-up and with its own reset, synchronously to clk_core
   Read latency            at the full input rate, the first beat of a read burst within
                           12 clk_core cycles of its address handshake and the beats of a
                           burst in consecutive cycles; a longer latency lowers the
                           throughput, not the function
   clk_vin                 at most 281.25 MHz, so the FIFO never overflows at the full
                           input rate of one column a clk_core cycle
   ======================  ================================================================

3. Resets and start-up
======================

The resets are independent. At power-up the chip holds rst_core_n for at
least 1,024 clk_core cycles, rst_vin_n for 16 clk_vin cycles, rst_reg_n for
16 clk_reg cycles and axi_aresetn for 4 clk_core cycles, with every clock
running. axi_aresetn must be asserted at power-up, because only it clears the
AXI manager's record of outstanding bursts. Software then writes the tables
(PROFILE, BAND), the configuration registers and CTRL.ENABLE. The first frame
after a core reset is coded intra.

4. Power
========

The block's supply pins are M7 straps of VDD and VSS. The chip grid on M8 and
M9 joins them. The chip's M8 straps cross the block's M7 straps at a pitch of
40 um for each rail, and the crossings are the feed points that the block's
IR-drop analysis takes as sources. The block's share of the static drop is
2.5% of each rail.

5. Clocks
=========

clk_core enters on the south edge and its tree root lies near the core centre.
Its insertion delay at every sink is at most 350 ps at SS, which matches the
packetizer and the bridge. The timing views give the arrival at the port
registers, which lie within 25 ps of the clock's mean arrival at SS and FF.

6. Hand-off views
=================

``make views`` writes the views of the final layout into build/views. They
are listed in the following table.

.. table:: Hand-off views

   ===========================  ====================================================
   File                         Content
   ===========================  ====================================================
   venc.gds                     the merged layout, macros as empty cells
   venc.lef                     abstract: outline 383.51 x 182.79 um, signal pins on
                                M4 and M5, VDD and VSS on M7 straps, every layer in
                                use blocked over the die
   venc.v                       final netlist, without taps and fill
   venc.spef                    parasitics of the final layout
   venc_func.sdc,               the constraints of each mode as timed on the final
   venc_shift.sdc               layout, with the port budgets at the tree's arrival
   venc_MODE_CORNER.lib         timing view for each mode (func, shift) and corner
                                (SS, TT, FF)
   ===========================  ====================================================

Each timing view is written in a session with only its own corner loaded,
because a session with two corners gives the fast view the slow corner's
clock-to-output. The views are written from the constraints without their
input drivers (BUFx2_ASAP7_75t_R), so that the chip's own drivers are not
counted twice. The views hold the block's 5% derate in their setup and hold
checks, but not in their clock-to-output delays: the chip applies its own
derate to the block's cell as to any other cell. With the block's derate
(-early 0.95, -late 1.05 on every cell delay) applied to it, each view gives
every port's setup and hold slack within 1.0 ps of the block's own timing at
its corner and mode (``make views-check``, section 6.1). Left out of the
chip's derate, the block's outputs read 17 to 26 ps early for setup and
late for hold at SS in the func mode, which would hide misses at the chip.
The hold checks at the inputs depend
on the driver: undriven, scan_in[13] has -0.27 ps of hold slack at FF in the
shift mode, and +9.2 ps behind the BUFx2_ASAP7_75t_R of the port assumptions.
Path exceptions with
``-through`` or ``-to`` are not carried into the views, which makes them
tighter than the block's own timing.

The block budgets some ports with set_max_delay -ignore_clock_latency: in
the func mode the three reset ports, scan_in and scan_out, and in the shift
mode every port but the scan ports. A view cannot hold such a budget,
because its arcs include the block's clock latency: timed against the view,
a path from such an input reads up to that latency (about 300 ps at SS)
more slack than inside the block, and a path to such an output up to that
latency less. Judge these paths from the block's constraints, or flat with
the final netlist and parasitics.

6.1 Check of the timing views
-----------------------------

``make views-check`` holds each timing view to the routed block. Probe
constraints, made from the hand-off constraints of the mode, set every port
delay to 0, so that a port's slack measures the block's own delay to or from
it. The block, with its parasitics, and its view, as the one cell of a top
with the same ports, are timed with them, one corner a session, and each
port's setup and hold slack must agree within 1.0 ps. The ports budgeted
without clock latency are not judged, and their spread is printed.
``make views-check-bad`` holds the FF view to the SS block and must fail.
The check reads only the ports: a path inside the block is not in the views.

The SRAM views are typical only, so the timing views rest on an estimate for
every path through a macro.
