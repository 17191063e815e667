.. ===========================================================================
.. integration.rst    Ravenna-VENC integration notes
.. ===========================================================================

===============================
Ravenna-VENC integration notes
===============================

1. Block and pins
=================

1.1 Placement in the gateway
----------------------------

Four encoders sit in the AV-over-IP matrix gateway, one per 4K60 input,
between the receive mux (west) and the packetizer (east). Each is one flat hard
block, ``venc``, with its own outline, supply pins and timing views. The port
sides follow the data flow: video in on the west edge, the coded stream on the
east edge, the frame-store bridge on the north edge, and registers, clocks,
resets and test on the south edge.

Every figure below names the run that made it. Sections 1 to 6 describe
release 1.0, commit bb2bae5, signed off by run release-1.0. Release 1.4 is a
new layout of the mended RTL inside release 1.0's outline, with every signal
pin where release 1.0 has it (flow/pins_1.0.txt, read by the floorplan), and
section 7 gives what it changes for the chip. Releases 1.1 (an engineering
change on release 1.0's layout that was not signed off), 1.2 and 1.3 are
replaced by release 1.4.

1.2 Outline
-----------

The block is a rectangle of 384.156 um by 183.06 um (70,324 um2) with its
origin at the south-west corner, and the core fills the die. The outline was
set from the netlist at a starting utilisation of 52.95% (release-1.0). The 13 SRAM macros are placed as the specification's floorplan
gives (section 13.2), and the logic lies between them.

1.3 Signal pins
---------------

Each signal pin is one shape, 0.024 um along the edge and 0.084 um deep from
it, on M4 on the west and east edges and on M5 on the north and south edges.
The closest pins are 0.096 um apart. No signal pin lies outside the die. The
following table gives the pins of release-1.0 in order along each edge, the x
coordinate on the north and south edges and the y coordinate on the west and
east edges, both from the south-west corner. Within one row the pins of the
listed ports are interleaved, and the abstract gives each pin's exact place.

.. table:: Signal pins of release-1.0

   =====  =============================================================  =====  =========  =========
   Edge   Ports, in order along the edge                                 Layer  From (um)  To (um)
   =====  =============================================================  =====  =========  =========
   West   clk_vin                                                        M4      98.400     98.424
   West   rst_vin_n, vin_valid, vin_line_start, vin_frame_start,         M4     102.624    104.472
          vin_data[79:64]
   West   vin_data[18:0]                                                 M4     132.672    134.424
   West   vin_data[63:19]                                                M4     162.624    166.872
   North  axi_arburst[0], axi_arlen[3:0], axi_arsize[2]                  M5      99.552    100.440
   North  axi_rdata, axi_rresp, axi_arburst[1], axi_arlen[7:4],          M5     128.544    147.384
          axi_arsize[1:0], axi_arid[1]
   North  axi_araddr[5:0]                                                M5     148.896    150.456
   North  axi_arvalid, axi_arready, axi_arid[0], axi_araddr[31:6],       M5     151.680    154.968
          axi_rvalid, axi_rready, axi_rlast, axi_rid, axi_aresetn
   North  axi_awvalid, axi_awready, axi_awburst, axi_awlen, axi_awsize,  M5     223.200    249.528
          axi_wdata, axi_wstrb, axi_wvalid, axi_wready, axi_wlast,
          axi_bvalid, axi_bready, axi_bresp, axi_awaddr[31:26],
          axi_awaddr[11], axi_awaddr[9], axi_awaddr[7:0]
   North  axi_awaddr[25:12], axi_awaddr[10], axi_awaddr[8], in three     M5     250.752    255.768
          groups
   East   cs_data, cs_valid, cs_precinct_start                           M4     112.128    125.016
   South  reg_addr[1:0], scan_in[15:0]                                   M5     115.776    117.432
   South  scan_clk                                                       M5     123.072    123.096
   South  test_mode                                                      M5     135.744    135.768
   South  clk_core                                                       M5     173.760    173.784
   South  scan_en                                                        M5     176.448    176.472
   South  clk_reg                                                        M5     181.152    181.176
   South  scan_out[15:0]                                                 M5     188.736    196.152
   South  reg_addr[15:2], reg_wdata, reg_rdata, reg_req, reg_we,         M5     212.928    221.112
          reg_ack, rst_core_n, rst_reg_n
   =====  =============================================================  =====  =========  =========

The pins that lie apart from their bus carry constant or unused bits. The
burst type, length and size outputs and axi_arid[1] are constant, and
reg_addr[1:0] is not decoded (interface description, sections 2.4 and 2.5).

1.4 Supply pins
---------------

VDD and VSS are each one pin whose main shapes are M7 straps over the full
height of the block. The straps are given in the following table (release-1.0).

.. table:: Supply straps on M7

   =====  ======  ==========  ======================================  ========================
   Rail   Straps  Width (um)  Strap centres, x (um)                   Extent in y (um)
   =====  ======  ==========  ======================================  ========================
   VDD    36      0.544       1.672 to 379.672, every 10.8            -0.009 to 183.069
   VSS    36      0.544       1.000 to 379.000, every 10.8            -0.009 to 183.069
   =====  ======  ==========  ======================================  ========================

Each supply pin also holds the ends of the block's grid where it meets the
die edge: 245 M1 and 245 M2 followpin ends and 68 M6 strap ends on the west
and east edges, and M5 strap ends on the south edge (42 for VDD, 40 for VSS).
The chip grid joins the block on the M7 straps (specification, section
13.3), and the IR-drop analysis feeds the block there alone (section 4).

2. Ports and budgets
====================

2.1 Assumptions at the ports
----------------------------

The block's constraints rest on the assumptions in the following table. A
chip that breaks one of them must time the block again.

.. table:: Port assumptions

   ======================  ================================================================
   Item                    Assumption
   ======================  ================================================================
   Drivers                 BUFx2_ASAP7_75t_R on every input, in both modes
   Loads                   4 fF west and south, 3 fF east (the packetizer abuts), 10 fF
                           north (across the channel)
   Clocks                  clk_core 888.8 ps (1.125 GHz), clk_vin 6,734 ps (148.5 MHz),
                           clk_reg 10,000 ps (100 MHz) in the func mode, and scan_clk
                           10,000 ps (100 MHz) in the shift mode
   Uncertainty             setup 26.7 ps on clk_core, 202.1 ps on clk_vin and 300 ps on
                           clk_reg and scan_clk, hold 8 ps on every clock
   Derate                  0.95 early and 1.05 late on every cell and net delay, 0.90 and
                           1.10 on the SRAM and register-file cells
   Budget reference        the clock's mean arrival over all of its registers (macros and
                           clock gates left out), taken at the register whose arrival lies
                           nearest that mean at every corner, with the port registers
                           within 25 ps of it (section 2.3)
   Bridge                  returns every read beat and write response within 512
                           clk_core cycles of its request, and asserts axi_aresetn at
                           power-up and with its own reset, synchronously to clk_core.
                           While a precinct is coded it accepts each write beat by the
                           third cycle in which it is offered (axi_wready low for at
                           most two cycles of each beat), and each write address and
                           write response within 32 cycles. Longer stalls fill the
                           128-beat write-back buffer and then discard write-back data
                           (STATUS.WB_DROPPED)
   Read latency            at the full input rate, the first beat of a read burst within
                           12 clk_core cycles of its address handshake and the beats of a
                           burst in consecutive cycles (a longer latency lowers the
                           throughput, not the function)
   clk_vin                 at most 281.25 MHz, so the FIFO never overflows at the full
                           input rate of one column a clk_core cycle, but the block is
                           timed at 148.5 MHz alone and a faster clk_vin must be timed
                           again
   ======================  ================================================================

2.2 Budgets by port group
-------------------------

An input delay is the chip's share of the path before the pin, and an output
delay its share after the pin. Both count from the clock edge at the budget
reference of section 2.1, so the chip's own registers are assumed to see the
edge when the block's registers see it on average. The budgets of each mode
are given in the following table. Times are in ps.

.. table:: Port budgets

   ========================================  =====  ========  =================  ===========  ==========================
   Ports                                     Mode   Clock     Max                Min          Reference
   ========================================  =====  ========  =================  ===========  ==========================
   vin_data, vin_valid, vin_line_start,      func   clk_vin   input 3,000        input 300    mean clk_vin arrival
   vin_frame_start
   cs_data, cs_valid, cs_precinct_start      func   clk_core  output 311.1       output 0     mean clk_core arrival
   axi_* inputs, axi_aresetn included        func   clk_core  input 490          input 0      mean clk_core arrival
   axi_* outputs                             func   clk_core  output 490         output 0     mean clk_core arrival
   reg_req, reg_we, reg_addr, reg_wdata      func   clk_reg   input 4,500        input 0      mean clk_reg arrival
   reg_ack, reg_rdata                        func   clk_reg   output 4,500       output 0     mean clk_reg arrival
   rst_core_n                                func   none      max delay 888.8    no hold      no clock latency
   rst_vin_n                                 func   none      max delay 6,734    no hold      no clock latency
   rst_reg_n                                 func   none      max delay 10,000   no hold      no clock latency
   scan_in, scan_out                         func   none      max delay 10,000   no hold      no clock latency
   scan_in                                   shift  scan_clk  input 3,000        input 0      mean scan_clk arrival
   scan_out                                  shift  scan_clk  output 3,000       output 0     mean scan_clk arrival
   every other data, AXI, register and       shift  none      max delay 10,000   no hold      no clock latency
   reset port
   test_mode, scan_en                        both   none      constant           constant     not timed
   ========================================  =====  ========  =================  ===========  ==========================

The east budget is 35% of the clk_core period and the north budget 55%. A
max delay marked "no clock latency" is set with set_max_delay
-ignore_clock_latency and bounds the path from the pin to the first register,
or from the last register to the pin, without the block's clock tree. In the
shift mode scan_clk drives every tree, and clk_core, clk_vin and clk_reg are
not used.

2.3 Reference arrivals
----------------------

The mean arrivals that the budgets count from are given in the following
table (release-1.0, func mode, extracted wires, the own clock check). Each is the midpoint of the early
and late arrival, averaged over every flop of the clock. The last columns give
the port register furthest from that mean. The specification's limit is 25
ps.

.. table:: Mean clock arrivals and port registers (release-1.0)

   ========  ===========  ===========  ==============  ===============  ===============
   Clock     Mean SS      Mean FF      Port group      Worst SS (ps)    Worst FF (ps)
             (ps)         (ps)
   ========  ===========  ===========  ==============  ===============  ===============
   clk_core  286.4        179.7        cs              +8.6             +9.8
   clk_core  286.4        179.7        axi             -13.6            +6.4
   clk_vin   226.8        145.4        vin             -2.5             -3.6
   clk_reg   179.1        111.3        reg             -3.8             -2.8
   ========  ===========  ===========  ==============  ===============  ===============

The mean arrivals at TT, and that of scan_clk in the shift mode, were not
measured. The timing views hold the clock latency in their arcs, so a chip
timed with them needs none of these figures. They serve to plan the chip's
tree and to read the budgets.

3. Clocks
=========

3.1 Insertion delay and skew
----------------------------

clk_core enters on the south edge, and its tree root lies near the core
centre. The chip's tree must reach the block's clk_core pin early by the
block's insertion delay, so that the block's registers see the edge with the
packetizer's and the bridge's registers. The figures are given in the
following table, at SS in the func mode with extracted wires unless the row
says otherwise. Late arrivals carry the 1.05 derate, and skew is taken among
unscheduled flops on late arrivals.

.. table:: Insertion delay and skew

   ==========================================  ==================  ==========  ==========
   Figure                                      release-1.0, own    signoff-8   Limit
   ==========================================  ==================  ==========  ==========
   clk_core insertion, worst sink (ps)         334.2               328.0       350
   clk_core mean late arrival of the           311.4               not given   none
   unscheduled flops (ps)
   clk_core mean arrival, midpoint (ps)        286.4               not given   none
   clk_core mean arrival, midpoint, FF (ps)    179.7               not given   none
   clk_core insertion, worst sink, FF (ps)     not measured        not given   none
   clk_core skew (ps)                          61.8, 24,042 flops  53.1        80
   clk_vin skew (ps)                           6.4, 120 flops      not given   80
   clk_reg skew (ps)                           6.5, 307 flops      not given   80
   scan_clk skew, shift mode (ps)              61.8, 24,469 flops  53.1        80
   ==========================================  ==================  ==========  ==========

The first column is the own clock check of release-1.0; the signoff-8
column, an older layout, is given for comparison. The sign-off command's
clocks check of release-1.0 read a skew of 56.5 ps and a port-register skew
of 17.4 ps. The worst clk_core sink of release-1.0 is u_axi_master.pred_store[28][124], which is also
the latest unscheduled flop. Late arrivals range from 272.4 to 334.2 ps over
the unscheduled clk_core flops, from 240.3 to 246.7 ps on clk_vin and from
189.4 to 195.9 ps on clk_reg. In the shift mode the scan_clk arrivals at
the unscheduled flops range from 409.5 to 471.3 ps.

3.2 Scheduled offsets
---------------------

Twelve clk_core sinks are scheduled away from the tree's nominal arrival, each
the clock pin of one SRAM macro. An offset is the late arrival at the group's
clock pin less the mean late arrival of the unscheduled clk_core flops (311.4
ps at SS in release-1.0), at SS and at FF. A negative offset is an early clock,
and every offset of release-1.0 is early. A gain is the slack with the offset less
the slack without it, setup at SS and hold at FF, so a positive gain is what
the offset buys on that side and a negative gain what it costs. An offset
serves the side on which it gains. An early macro clock serves hold at the
macro's inputs and costs setup on them, which is why most groups serve hold
alone. The offsets of release-1.0 are summarised in the following table. The
hand-off package carries the full table (offsets.rst, Scheduled clock
offsets), with the slack with and without each offset and the hold buffers in
each group's fan-in.

.. table:: Scheduled offsets (release-1.0, func mode, ps)

   ==================================  =======  =========  =========  ==========  =========  ==============
   Group                               Planned  Offset SS  Offset FF  Setup gain  Hold gain  Serves
   ==================================  =======  =========  =========  ==========  =========  ==============
   u_coder_u_writeback_u_macro_clk     -44.7    -61.7      -45.6      -61.7       +45.6      hold
   u_dwt_vert_u_line0_u_macro_clk      -100.0   -60.2      -28.6      -60.2       +28.6      hold
   u_dwt_vert_u_line1_u_macro_clk      -100.0   -59.3      -27.7      -59.3       +27.7      hold
   u_dwt_vert_u_line2_u_macro_clk      -100.0   -93.1      -65.3      -42.7       +65.3      hold
   u_pbuf_u_bank0_u_macro_clk          -100.0   -86.8      -56.8      +71.0       +56.8      setup and hold
   u_pbuf_u_bank1_u_macro_clk          -100.0   -86.8      -57.1      +86.8       +57.1      setup and hold
   u_pbuf_u_bank2_u_macro_clk          -100.0   -81.8      -51.8      +34.6       +51.8      setup and hold
   u_pbuf_u_bank3_u_macro_clk          -100.0   -81.5      -51.5      +51.7       +51.5      setup and hold
   u_rate_cost_u_counts_u_macro_clk    -100.0   -94.0      -60.5      -50.1       +60.5      hold
   u_tpred_u_prefetch_u_macro_clk      -100.0   -96.6      -68.9      -49.4       +68.9      hold
   u_vin_fifo_u_word_hi_u_macro_rclk   -100.0   -61.0      -29.5      -61.0       +29.5      hold
   u_vin_fifo_u_word_lo_u_macro_rclk   -100.0   -60.1      -28.6      -60.1       +28.6      hold
   ==================================  =======  =========  =========  ==========  =========  ==============

Every offset lies within the specification's 120 ps of nominal. The offsets
are built into the block's tree and only move paths inside the block. The
timing views hold them in their arcs, so the chip needs the table only to
read those arcs and has nothing to balance for them. The groups differ from
those of the older layout signoff-8, which scheduled the rate-table macro and
not the write-back macro.

4. Power
========

4.1 Power and IR drop
---------------------

The block's power and static IR drop are given in the following table
(release-1.0, measured by the sign-off command on the workload in the func
mode at TT).

.. table:: Power and IR drop (release-1.0)

   ===============================  ===============  ===============
   Figure                           Value            Limit
   ===============================  ===============  ===============
   Power on the workload, TT        79.0 mW          none
   Static IR drop                   2.14% (15.0 mV)  2.5% of each rail
   ===============================  ===============  ===============

The 2.5% is the block's own share, measured from the feed points of section
4.2 to its cells. Whatever the chip grid drops between the supply bumps and
those feed points comes on top of it. The sign-off limits add a fixed power
of 0.4 to 2.0 mW to each SRAM macro, by its size.

4.2 Feed points
---------------

The IR-drop analysis assumes that the chip's M8 straps cross the block's M7
straps every 40 um on each rail, with the two rails half a pitch apart and the
first VDD crossing 10 um (a quarter pitch) above the die's south edge. Each
crossing is an ideal source on the M7 strap at that place. The chip grid's own resistance
above M7 is not modelled. The script flow/feed_points.py writes the points
from the M7 straps of the final DEF (``make final``, FEED_PITCH of 40 um) into
signoff/feed_points.toml, and the sign-off command holds that file to the one
rebuilt from the layout. The points of release-1.0 equal the committed ones, and
are given in the following table.

.. table:: Feed points (release-1.0)

   =====  =========================  =============================  ======
   Rail   x, at the M7 strap         y of the assumed M8 straps      Points
          centres (um)               (um)
   =====  =========================  =============================  ======
   VDD    1.672 to 379.672, every    10, 50, 90, 130, 170            180
          10.8
   VSS    1.000 to 379.000, every    30, 70, 110, 150                144
          10.8
   =====  =========================  =============================  ======

A chip grid with a coarser M8 pitch, another offset or fewer crossings than
these must have the block's drop analysed again with its own points.

5. Resets and test
==================

5.1 Resets and start-up
-----------------------

The resets are independent. Each reset port asserts asynchronously, and a
reset synchroniser releases it on its domain's clock. The registers are
cleared on the third edge of the domain's clock after the port falls, and are
released on the fourth edge after it rises (Ravenna-VENC specification,
section 10.1). At power-up the chip holds each reset for at least the
length in the following table, with every clock running.

.. table:: Minimum reset lengths

   ============  ==========================  ==============================================
   Reset         Minimum                     Timing of the port
   ============  ==========================  ==============================================
   rst_core_n    1,024 clk_core cycles       asynchronous, max delay 888.8 ps
   rst_vin_n     16 clk_vin cycles           asynchronous, max delay 6,734 ps
   rst_reg_n     16 clk_reg cycles           asynchronous, max delay 10,000 ps
   axi_aresetn   4 clk_core cycles           synchronous to clk_core, input budget 490 ps
   ============  ==========================  ==============================================

axi_aresetn must be asserted at power-up, because only it clears the AXI
manager's record of outstanding bursts. Software then writes the tables
(PROFILE, BAND), the configuration registers and CTRL.ENABLE. The first frame
after a core reset is coded intra.

5.2 Test modes
--------------

The modes are set by test_mode and scan_en as given in the following table.
Only func and shift are signed off.

.. table:: Modes

   =======  =========  =======  =======================================  ===================
   Mode     test_mode  scan_en  Clocks                                   Timed
   =======  =========  =======  =======================================  ===================
   func     0          0        clk_core, clk_vin, clk_reg               SS, TT and FF
   shift    1          1        scan_clk on every tree, 100 MHz          SS, TT and FF
   capture  1          0        scan_clk on every tree                   not timed
   =======  =========  =======  =======================================  ===================

test_mode is static. It selects scan_clk at the root of every clock tree and
lets the reset ports bypass the reset synchronisers, and either select may
give a short pulse while it changes. It may change only while rst_core_n,
rst_vin_n and rst_reg_n are all low, and they stay low, with the clocks
running, for at least their minimum length after the change (interface
description, section 2.1). scan_en opens every clock gate through its test
enable. The shift was simulated on the block's netlist with the reset ports at
1 and the functional clocks at 0 (scan flush of release-1.0, 16 chains). The
capture mode was neither timed nor simulated, and the flow makes no ATPG
patterns.

5.3 Scan chains
---------------

The block has 16 chains of 24,417 scan flops in all. Chain i runs from
scan_in[i] to scan_out[i] and shifts on scan_clk, which reaches each chain
through the tree of the functional clock whose flops it holds. The chains of
release-1.0 are given in the following table, with their lengths from the chain
list written at placement and their polarity traced through the final
netlist. Every scan flop has only an inverted output, and repair added
inverter pairs on some links, so the polarity is that of the netlist and not
of the length.

.. table:: Scan chains (release-1.0)

   =====  ========  ======  ==============================
   Chain  Domain    Flops   scan_out against scan_in
   =====  ========  ======  ==============================
   0      clk_vin   100     same
   1      clk_core  1,716   same
   2      clk_core  1,715   inverted
   3      clk_core  1,716   same
   4      clk_reg   299     inverted
   5      clk_core  1,715   inverted
   6      clk_core  1,716   same
   7      clk_core  1,715   inverted
   8      clk_core  1,716   same
   9      clk_core  1,716   same
   10     clk_core  1,715   inverted
   11     clk_core  1,716   same
   12     clk_core  1,715   inverted
   13     clk_core  1,716   same
   14     clk_core  1,715   inverted
   15     clk_core  1,716   same
   =====  ========  ======  ==============================

The chains are stitched again by location in every layout. In the older
layout signoff-8 three clk_core chains held 1,716 flops and eleven 1,715, so
the lengths and polarities above hold for release-1.0 alone. The DEF has no
SCANCHAINS section, and the chip's test tools take the chains from venc.stil
of the hand-off package, which gives every cell in order (section 6.6).

A chain never mixes clocks or edges, and every scan flop captures on the
rising edge. In the shift mode delay cells ahead of the clk_vin and clk_reg
multiplexers bring those trees to the mean arrival of the clk_core tree
(specification, section 14.2), and no chain crosses from one tree to another,
so the block needs no lockup latches and has none. The synchroniser stages
stay out of the chains altogether. The 46 flops named as synchroniser stages
and the 6 flops with asynchronous clear of the reset synchronisers are plain
flops (release-1.0), so no chain starts or ends on a synchroniser. Hold in the
shift mode is +9.7 ps at FF (release-1.0).

6. Hand-off views
=================

6.1 Files
---------

``make views`` writes the views of the final layout, and ``make handoff``
gathers them with the offset table, the scan chains in STIL, the package notes
and a manifest of checksums, commit and run. The views are listed in the
following table. release-1.0 recorded the package of release 1.0, which had
no STIL file and the abstract without pin windows (section 6.3).

.. table:: Hand-off views

   ===========================  ====================================================
   File                         Content
   ===========================  ====================================================
   venc.gds                     the merged layout, macros as empty cells
   venc.lef                     abstract of the die's size, signal pins on M4 and
                                M5, VDD and VSS with the shapes of section 1.4,
                                every layer in use blocked over the die but for a
                                window at each signal pin
   venc.v                       final netlist, without tap, fill and decap cells
   venc.spef                    parasitics of the final layout, for every corner
   venc_func.sdc,               the constraints of each mode as timed on the final
   venc_shift.sdc               layout, with the port budgets at the tree's arrival
   venc_MODE_CORNER.lib         timing view for each mode (func, shift) and corner
                                (SS, TT, FF)
   offsets.rst                  the scheduled clock offsets (section 3.2)
   venc.stil                    the 16 scan chains with the signals, timing and
                                procedures of the shift mode, STIL (section 6.6)
   ===========================  ====================================================

6.2 Timing views
----------------

Each timing view is written in a session with only its own corner loaded,
because a session with two corners gives the fast view the slow corner's
clock-to-output. The views are written from the constraints without their
input drivers (BUFx2_ASAP7_75t_R), so that the chip's own drivers are not
counted twice. The views hold the block's 5% derate in their setup and hold
checks, but not in their clock-to-output delays, so the chip must apply its
own derate to the block's cell as to any other cell. With the block's derate
(-early 0.95, -late 1.05 on every cell delay) applied to it, each view gives
every port's setup and hold slack within 1.0 ps of the block's own timing at
its corner and mode (release-1.0, 1,300 port checks in each func view with a
worst difference of 0.5 ps, and 64 in each shift view with 0.4 to 0.7 ps).
How early the outputs read at the chip without that derate was not measured
on this layout. The hold checks at the inputs depend on the chip's driver,
because the views were written undriven, and their margin behind the driver
of the port assumptions was not measured on this layout. Path exceptions with
``-through`` or ``-to`` are not carried into the views, which makes them
tighter than the block's own timing.

The block budgets some ports with set_max_delay -ignore_clock_latency: in
the func mode the three reset ports, scan_in and scan_out, and in the shift
mode every data, AXI, register and reset port. A view cannot hold such a budget,
because its arcs include the block's clock latency. Timed against the view,
a path from such an input reads up to that latency more slack than inside
the block, and a path to such an output up to that latency less. In
release-1.0 the view less the block ranged from -280.1 to +311.8 ps at these
ports at SS in the func mode, and from -426.5 to +366.4 ps in the shift
mode. Judge these paths from the block's constraints, or flat with the final
netlist and parasitics.

The hand-off constraints refer their port budgets to clock pins of registers
inside the block (-reference_pin), so they serve to time the netlist with the
parasitics, and not the timing views, which have no internal pins. The SRAM
views are typical only, so the timing views rest on an estimate for every
path through a macro, which the block covers with a 10% derate on the macros.

6.3 Abstract
------------

The abstract is a CLASS BLOCK macro of 384.156 um by 183.06 um. It obstructs
each layer that the block uses (the six threshold-voltage implant layers and
M1 to M7) over the whole block, from y = -0.023 um to 183.083 um, except for
a window at each signal pin. A window runs from 0.072 um inward of the pin's
inner end out to the end of the obstruction past the block edge, and is
0.072 um wider than the pin on each side. That is the spacing that M4 and M5
ask next to metal wider than 0.024 um, and a router takes an obstruction for
such metal. The block's own shapes inside the windows are written as
obstructions of their true size, less the pins, so that a top wire keeps the
narrow spacing to a block wire on the track between two pins. In the routed
layout of release-1.0 that gives 720 windows and 778 such shapes, 896
obstruction rectangles in all. The supply pins stay under the M7
obstruction.

The abstract was tried in a test top in the layout tool (``make
abstract-route-check``). The block is placed as a macro in a die 17.28 um
larger on each side, a multiple of every track pitch so that the block's
tracks lie on the top's, and each of the 720 signal pins is joined to a top
pin on the facing die edge, 1 um further along it, by global and detailed
routing on M2 to M7. The check passes only if every net reaches its block pin
in metal, the router reports no violation and no obstruction lies over a pin
or in front of it. The results on the routed layout of release-1.0 are given
in the following table.

.. table:: Abstract in a routed test top (release-1.0 layout)

   ==============================  ========  ======================  ======================
   Abstract                        Nets      Router violations       Pins under an
                                                                     obstruction
   ==============================  ========  ======================  ======================
   whole-layer obstructions        720       505 shorts on M5        720
   (package of release-1.0)
   with pin windows                720       0                       0
   ==============================  ========  ======================  ======================

With the whole-layer obstructions every north and south pin ended in a short
with the obstruction's 0.023 um reach past the die. The 215 M4 pins were
routed without a violation because this router accepts a wire that overlaps
an obstruction within a pin, which another router need not do. The test top
does not try access to the supply pins from M8, nor any router but the layout
tool's.

The block's shapes reach past the die. In the DEF and GDS of release-1.0 the M5
straps of the power grid run from y = -0.023 um to 183.083 um, 0.023 um past
both the south and the north edge. The M3 fill reaches 0.017 um past them,
M4 0.012 um, and the M1 and M2 followpins and the M7 straps 0.009 um. The
GDS's bounding box reaches 0.046 um past the south edge and 0.040 um past the
north edge, through standard-cell shapes on GDS layer 3, datatype 251. A
neighbour that abuts the north or south edge must keep clear of these
shapes, and the chip's merge must accept a cell whose layout is larger than
its abstract.

6.4 Parasitics
--------------

The kit's extraction rules hold one model and no process corners, so
venc.spef is extracted once and serves SS, TT and FF alike. Wire resistance
and capacitance do not change with the corner, and the corners differ in
cell delays alone. ``make handoff`` stops if the rules hold more than one
model, because one SPEF a corner is needed then.

6.5 Checks of the views
-----------------------

Four checks hold the views to the routed block. What each holds and what it
leaves out is given in the following table.

.. table:: Checks of the views

   =========================  ================================================  ================================================
   Check                      Holds                                             Leaves out
   =========================  ================================================  ================================================
   make views-check           each of the six timing views, timed as the one    paths inside the block, the ports budgeted
                              cell of a top with the block's ports, against     without clock latency (their spread is printed),
                              the routed block with its parasitics, one         the real port budgets and their reference pins,
                              corner a session, under probe constraints that    the chip's drivers, exceptions with -through or
                              set every port delay to 0, and requires every     -to, and the sign-off command's timing, because
                              port's setup and hold slack to agree within 1.0   it compares with the layout tool's timing of the
                              ps (the FF view against the SS block must fail)   block
   make abstract-check        the abstract against the routed DEF, namely its   the GDS, spacing to a neighbour, antenna data
                              size, class and origin against the die, every     (the kit has no antenna rules) and the layers
                              pin's direction, use, layer and shapes (722       that are not routing layers, and it reports how
                              pins, 720 signal and 2 supply, with 1,990         far the layout reaches past the die without
                              shapes), and every shape of a routing layer in    failing on it
                              use inside the obstructions and pins of its
                              layer (M1 to M7, release-1.0), and a spoiled
                              abstract must fail on its size, a moved pin and
                              a missing obstruction
   make abstract-route-check  the abstract in a test top (section 6.3): every   the supply pins, other routers, and a top whose
                              signal pin routed from the die edge in metal,     wires cross the block above M7
                              no router violation and no obstruction over a
                              pin or in front of it, and a copy with one M4
                              and one M5 pin covered must fail on both
   make stil-check            venc.stil against the chains traced through the   the capture mode, ATPG patterns, and the timing
                              routed database, chain by chain: scan-in,         of the shift on a tester
                              scan-out, length, polarity, scan enable, clock
                              and every cell in order, and the shift period,
                              and a copy with two cells of a chain swapped
                              must fail
   =========================  ================================================  ================================================

The obstruction rule of make abstract-check takes a layout shape as covered
where the obstructions and pins of its layer cover it together, because the
windows leave each signal pin, and the end of the wire that reaches it from
inside, outside every obstruction.

6.6 Scan chains
---------------

venc.stil (IEEE 1450, with the scan enable of IEEE 1450.1) holds the
signals of the shift mode, one ScanChain a chain with its scan-in, scan-out,
length, polarity (ScanInversion), scan enable, clock (scan_clk) and cells, a
waveform table, the test setup and the load_unload procedure with its Shift
vector. The cell names are the instance names of venc.v. A cell after "!"
receives the inverse of what the element before it holds, which is every
cell but the first of each chain in release-1.0, because the scan flops have
only an inverted output. The chains are traced through the routed database
from each scan_in to its scan_out, across the buffers and inverters that
repair put on the links, and the file is written only if that order is the
order of the chain list written at placement.

The test setup holds the reset ports low while test_mode rises, as the
interface description requires (section 2.1), and then for 1,024 scan_clk
cycles, the longest minimum reset length (specification, section 10.3). scan_en
stays low meanwhile, because the resets act through the D path. The shift holds the resets at 1, the functional clocks at 0 and
test_mode and scan_en at 1. Its timing is derived in the following table from
the shift constraints (period 10,000 ps, 3,000 ps at scan_in after the edge
and 3,000 ps at scan_out before it).

.. table:: Shift timing in venc.stil

   ==============================  ==========  ============================================
   Event                           Time (ps)   Derivation
   ==============================  ==========  ============================================
   scan_in and the held inputs     0           start of the period
   applied
   scan_out strobed                7,000       half the output window before the edge
   scan_clk rises                  8,500       half the input window before the end of
                                               the period
   scan_clk falls                  10,000      start of the next period
   ==============================  ==========  ============================================

scan_in thus changes 1,500 ps after the edge before, and scan_out is read
1,500 ps ahead of the edge, both in the middle of the tester's window. Both
hold for any mean arrival of scan_clk at the flops up to 1,500 ps, which was
not measured (section 2.3). The file has no capture procedure and no
patterns, because the capture mode was not timed (section 5.2).

7. Release 1.4
==============

Release 1.4 mends eight faults of the RTL of releases 1.0 to 1.3 (Ravenna-VENC
design review record, sections 6 to 8) and carries the change of release 1.1
for finding RF-7. It is a new layout inside release 1.0's outline, with every
signal pin where release 1.0 has it. The chip sees the differences in the
following table.

.. table:: What release 1.4 changes for the chip

   ======================  ==================================================
   Item                    Release 1.4 against release 1.0
   ======================  ==================================================
   Outline and pins        the same die (384.156 x 183.06 um) and the same
                           place, layer and shape for each of the 720 signal
                           pins (flow/pins_1.0.txt)
   Supply pins, feed       the same M7 straps and feed points
   points
   Behaviour               lines or frame starts closer than LINE_CYCLES - 7
                           cycles cut the frame (CUT_FRAME); a frame start
                           that lowers LINE_CYCLES or LATENCY while a
                           precinct of the frame before is pending is
                           skipped (LATENCY_REJECTED), judged after the cut
                           that the frame start itself makes; a clk_vin
                           reset cuts the frame at once, and one at a
                           frame's first word cuts that frame alone;
                           axi_aresetn alone makes the next frame intra, and
                           prediction works again from the frame after
                           (interface description, sections 2.2 and 2.4,
                           specification 10.2)
   Bridge                  write acceptance while a precinct is coded, as
                           section 2.1 gives it (row Bridge)
   Configuration rules     none beyond the interface description; the rules
                           for RF-8 and RF-10 are gone
   Timing, offsets,        new figures of the new layout (run release-1.4);
   scan chains, power      the chains keep their ports and number but not
                           their cells
   ======================  ==================================================
