.. ===========================================================================
.. interface.rst    Ravenna-VENC ports and registers
.. ===========================================================================

================================
Ravenna-VENC interface
================================

1. Overview
===========

The encoder has four data interfaces, one on each side of the block, and a
clock, reset and test group. Every port is registered next to its pin. The
function behind the ports is defined in the Ravenna-VENC specification, and
section numbers below that name the specification refer to it.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed in the following table.

.. table:: Clock, reset and test ports

   ===============  ====  =====  =============================================
   Port             Dir   Bits   Function
   ===============  ====  =====  =============================================
   clk_core         in    1      core clock, 1.125 GHz
   clk_vin          in    1      video clock, 148.5 MHz (281.25 MHz at most)
   clk_reg          in    1      register clock, 100 MHz
   scan_clk         in    1      scan shift clock, 100 MHz
   rst_core_n       in    1      core reset, active low, asynchronous assertion
   rst_vin_n        in    1      video reset, active low
   rst_reg_n        in    1      register reset, active low
   test_mode        in    1      1 in scan modes: resets follow the ports
   scan_en          in    1      1 selects the scan path of every flip-flop
   scan_in          in    16     chain inputs
   scan_out         out   16     chain outputs (0 until the chains are stitched)
   ===============  ====  =====  =============================================

test_mode is a static mode input. It selects scan_clk at the root of every
clock and the reset ports behind every reset synchroniser, and both selects
may give a short pulse while it changes. It therefore changes only while
rst_core_n, rst_vin_n and rst_reg_n are all low, and they stay low, with the
clocks running, for at least their minimum length (Ravenna-VENC
specification, section 10.3) after the change. What the registers held
before the change is lost.

2.2 West: video input (clk_vin)
-------------------------------

The west port takes one word a clk_vin cycle with no back-pressure. Words are
dropped while rst_vin_n or the FIFO flush is active.

Line starts, the first line of a frame included, must come at least
LINE_CYCLES clk_core cycles apart, as in any video timing whose lines share
one period. Within a frame, line starts come LINE_CYCLES apart and at most
6 cycles later, with the last word of a line at least 12 clk_core cycles
before the next line start (specification, section 7.2). Later line starts
give undefined output. The gap before a frame start may be longer. A receiver can still send closer lines, after a lost line, a
change of source or a glitch on vin_valid. The block then behaves as
follows (Ravenna-VENC specification, section 2.2).

* A line start that leaves the FIFO LINE_CYCLES - 7 clk_core cycles or fewer
  after the line start before it cuts the frame, in any line of the frame.
  The precincts whose rows had left the transform are still coded, the rest
  of the frame is dropped, and STATUS.CUT_FRAME is set. The core starts
  again at the next frame start.
* A frame start that comes that early after the last line of a frame cuts
  that frame. Its last precinct is dropped, STATUS.CUT_FRAME is set, and the
  new frame is encoded.
* From the first frame start after the cut (the early frame start itself in
  the second case), the coded stream and the write-back are those of a core
  whose reference is invalid and whose slack is zero. Every band of that
  frame is coded intra, and the frames that follow are coded as usual. No
  reset is needed.

The FIFO crossing moves a line start by up to two cycles, so line starts
between LINE_CYCLES - 9 and LINE_CYCLES - 4 cycles apart at the west port
can go either way. An input that keeps LINE_CYCLES is never cut. A cut by an
early start of line 3, after the first precinct of the frame has left the
transform, can leave the zero slack to that precinct, and the next frame then starts from
the slack that it leaves (specification, section 2.2).

A frame start that lowers LINE_CYCLES or LATENCY below the values of the last
encoded frame is skipped, and STATUS.LATENCY_REJECTED is set, while a precinct
still waits for its start time or is being coded. The first frame start after
that precinct has been coded is encoded. A frame start that cuts the frame in
progress is judged after that cut, so the precincts that the cut drops do not
wait. A frame cut before its first precinct has left the transform, a few
cycles after the end of its line 2, codes nothing and is not an encoded
frame. A frame that is skipped for a change
of width during the flush pass (specification, section 2.2) does not set the
bit.

.. table:: West ports

   ================  ====  =====  =============================================
   Port              Dir   Bits   Function
   ================  ====  =====  =============================================
   vin_data          in    80     four 4:2:2 pixels (specification, 2.1)
   vin_valid         in    1      vin_data holds a word
   vin_line_start    in    1      first word of a line
   vin_frame_start   in    1      first word of a frame
   ================  ====  =====  =============================================

2.3 East: coded stream (clk_core)
---------------------------------

The east port sends each 128-bit word in one cycle with cs_valid 1. It has no
back-pressure. cs_precinct_start is 1 with the first word of each precinct.
The words of one precinct are sent in order, and the precincts in order.

.. table:: East ports

   ===================  ====  =====  ==========================================
   Port                 Dir   Bits   Function
   ===================  ====  =====  ==========================================
   cs_data              out   128    coded word, first bit in bit 127
   cs_valid             out   1      cs_data holds a word
   cs_precinct_start    out   1      first word of a precinct
   ===================  ====  =====  ==========================================

2.4 North: frame store, AXI4 manager (clk_core)
-----------------------------------------------

The north port is an AXI4 manager with 128-bit data and 32-bit addresses. Every
burst is INCR, 16 beats of 16 bytes, aligned to 256 bytes. Reads use ID 0 for
the prediction stream and ID 1 for the reconstruction stream. The bridge may
return the two IDs in any order, but each ID in order. Writes use no ID.

.. table:: North ports

   ==============  ====  =====  ==============================================
   Port            Dir   Bits   Function
   ==============  ====  =====  ==============================================
   axi_aresetn     in    1      bridge reset, active low, synchronous to clk_core
   axi_awvalid     out   1      write address valid
   axi_awready     in    1      write address ready
   axi_awaddr      out   32     write burst address
   axi_awlen       out   8      15 (16 beats)
   axi_awsize      out   3      4 (16 bytes)
   axi_awburst     out   2      1 (INCR)
   axi_wvalid      out   1      write data valid
   axi_wready      in    1      write data ready
   axi_wdata       out   128    write data
   axi_wstrb       out   16     byte strobes (all 1, or all 0 past the region)
   axi_wlast       out   1      last beat of a burst
   axi_bvalid      in    1      write response valid
   axi_bready      out   1      write response ready
   axi_bresp       in    2      write response
   axi_arvalid     out   1      read address valid
   axi_arready     in    1      read address ready
   axi_araddr      out   32     read burst address
   axi_arlen       out   8      15 (16 beats)
   axi_arsize      out   3      4 (16 bytes)
   axi_arburst     out   2      1 (INCR)
   axi_arid        out   2      0 prediction, 1 reconstruction
   axi_rvalid      in    1      read data valid
   axi_rready      out   1      read data ready
   axi_rdata       in    128    read data
   axi_rresp       in    2      read response
   axi_rlast       in    1      last beat of a burst
   axi_rid         in    2      read ID
   ==============  ====  =====  ==============================================

axi_rready is registered and is 1 except in a reset and its drain. A read
burst is issued only when the skid buffer of its stream has room for all of its
beats (specification, section 12.4), so every beat is accepted when it arrives,
whichever order the bridge returns the two IDs in. At most two write bursts and
four read bursts (two of each ID) are outstanding.

axi_aresetn alone in traffic drops the bursts and beats owed to the bridge
and clears every reference-valid flag. The next frame is coded intra, and
prediction works again from the frame after (specification, section 10.2).

2.5 South: register port (clk_reg)
----------------------------------

The register port is a request and acknowledge handshake. A transfer starts in
a cycle in which reg_req is 1 and no transfer is in progress. reg_we, reg_addr
and reg_wdata are sampled in that cycle and are then ignored until the
acknowledge. The block sets reg_ack to 1 for exactly one cycle when the
transfer ends, with reg_rdata valid in that cycle (0 for a write). The
requester must hold reg_req low in the cycle after reg_ack. The register
logic is cleared on the third clk_reg edge after rst_reg_n falls (the reset
path of the specification, section 10.1), and from then until the reset has
been released reg_ack stays 0. A transfer that is still in progress when
rst_reg_n falls may therefore complete on one of the first two edges.

.. table:: South ports

   ============  ====  =====  ================================================
   Port          Dir   Bits   Function
   ============  ====  =====  ================================================
   reg_req       in    1      request
   reg_we        in    1      1 for a write
   reg_addr      in    16     byte address, bits 1:0 ignored
   reg_wdata     in    32     write data
   reg_ack       out   1      transfer done
   reg_rdata     out   32     read data, valid with reg_ack
   ============  ====  =====  ================================================

3. Registers
============

3.1 Register map
----------------

The registers are listed in the following table. Configuration registers (C)
are held in clk_reg, read back from there, and become active in the core at
the next frame start. Core registers (K) and the tables (T) are reached through
the handshake into clk_core. An access to an unmapped address completes with
read data 0 and no effect.

.. table:: Register map

   ========  ===============  ====  ======  ========  ====================================
   Address   Name             Kind  Access  Reset     Fields
   ========  ===============  ====  ======  ========  ====================================
   0x0000    CTRL             C     rw      0         0 ENABLE, 1 PRED_EN
   0x0004    STATUS           K     r/w1c   0         see 3.2
   0x0008    LINE_WIDTH       C     rw      3840      11:0 pixels
   0x000C    FRAME_HEIGHT     C     rw      2160      11:0 lines
   0x0010    LINE_CYCLES      C     rw      8333      15:0 clk_core cycles a line
   0x0014    LATENCY          C     rw      26000     15:0 clk_core cycles
   0x0018    FS_BASE          C     rw      0         31:15 frame-store base (14:0 read 0)
   0x001C    RECON_WAIT       C     rw      256       11:0 clk_core cycles
   0x0020    SLACK_LIMIT      C     rw      4096      15:0 bytes
   0x0024    PROFILE_SHIFT    C     rw      5         3:0
   0x0028    BAND_MODE        C     rw      0         23:0 one bit a band, 1 inter
   0x002C    VALID            K     r       0         23:0 reference-valid flags
   0x0030    FRAMES           K     r       0         15:0 frames, last precinct coded
   0x0034    COEFFICIENTS     K     r       0         31:0 coefficients coded
   0x0038    CODER_CYCLES     K     r       0         31:0 cycles from first to last group
   0x003C    SLACK            K     r       0         17:0 slack, two's complement
   0x0040    BYTES            K     r       0         31:0 bytes sent on the east port
   0x0100    PROFILE[0..63]   T     rw      --        15:0 bytes, at 0x0100 + 4 i
   0x0200    BAND[0..23]      T     rw      --        3:0 gain, 7:4 priority, at 0x0200 + 4 b
   ========  ===============  ====  ======  ========  ====================================

The table entries are kept in the rate and band table macro, which is not
reset. FRAMES counts the frames whose last precinct was coded, so a cut
frame is not counted. COEFFICIENTS and CODER_CYCLES count, for every precinct, its 4G
positions and the cycles from the cycle in which the coder takes its first
group to the cycle in which it takes its last group, inclusive. Their ratio is
the coder's throughput in coefficients a cycle.

3.2 STATUS bits
---------------

Each STATUS bit is sticky and is cleared by writing 1 to it.

.. table:: STATUS bits

   ====  ==================  ====================================================
   Bit   Name                Set when
   ====  ==================  ====================================================
   0     FIFO_OVERFLOW       a west word found the FIFO full
   1     FALLBACK            a precinct was coded at K-1 because no choice was ready
   2     LATE_RECON          a band was given up for a late reconstruction beat
   3     AXI_ERROR           a read or write response was not OKAY
   4     LATENCY_REJECTED    a frame was skipped for its LATENCY or LINE_CYCLES
   5     WB_DROPPED          write-back data was discarded because the buffer was full
   6     LATE_START          the coder started a precinct after its start time
   7     ZERO_REF            a group took a zero reference
   8     CUT_FRAME           a frame was cut (section 2.2)
   9     CORE_IN_RESET       an access that needs clk_core found the core in reset
   ====  ==================  ====================================================

Bit 9 lives in clk_reg. The others live in clk_core.

4. Requests that meet
=====================

The outcome where two requests can meet on one address or resource is given
below.

.. table:: Outcomes of meeting requests

   ==========================================  ==================================================
   Requests                                    Outcome
   ==========================================  ==================================================
   register access to a table, and the rate    The access waits for a cycle in which the search,
   search or the gains copy in clk_core        the rate-table write and the gains copy leave the
                                               macro free. They leave it free in at least one
                                               cycle of every 32, so the access ends within 32
                                               clk_core cycles of its request reaching the core.
   table write during encoding                 Applies to the first precinct whose gains are
                                               copied, or whose profile entry is read, after
                                               its acknowledge (specification, 9.2).
   configuration write during encoding         Takes effect at the next frame start. A second
                                               write to the same register before that frame
                                               start wins.
   read of a configuration register after a    Returns the new value at once, although the core
   write                                       uses it only from the next frame start.
   register access while clk_core is in reset  Completes with read data 0, writes nothing in the
                                               core, and sets STATUS.CORE_IN_RESET.
   two read streams on the read channel        The order of bursts on the read address channel
                                               is free. Beats are sorted by axi_rid.
   reconstruction read and write-back of the   The write of a group is issued only after the
   same region                                 group's reconstruction beat has been used, so
                                               reads always see the previous frame.
   prediction read and write-back              The prediction read of a region is issued only
                                               after every write burst of the previous frame's
                                               write-back of that region has had its response.
                                               A read delayed past its groups is handled as a
                                               late reference (specification, 5.2). Such a read
                                               can still be owed when the same frame writes the
                                               region back, and its beats are then dropped.
   west word and a reset of either FIFO side   The word is dropped while either side is in reset
                                               or flushed. Words that have not left the FIFO when
                                               the flush reaches its read side are discarded.
   west word and a full FIFO                   The word is dropped, STATUS.FIFO_OVERFLOW is set
                                               and the frame is cut.
   ==========================================  ==================================================
