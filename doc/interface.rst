==================
Lohr-DOF interface
==================

Lohr-DOF takes pixels on a 64-bit AXI4-Stream input in vertical stripes and
returns the blurred core pixels on a 32-bit AXI4-Stream output, a fixed 2,746
core cycles later. The output has no TREADY, and the input's TREADY falls only
while a stripe drains or after a stripe has ended early. Focus, gain, the
depth-weight curve and the frame geometry are written over AXI4-Lite between
frames. Edges are counted on ``core_clk``. A transfer happens at an edge where
VALID and READY are both high in the cycle that ends at it.


Ports
=====

=================  ===  =====  ==========  ==================================================
Port               Dir  Width  Clock       Use
=================  ===  =====  ==========  ==================================================
core_clk           in   1      \-          core clock, 1.125 GHz
ctrl_clk           in   1      \-          control clock, core_clk divided by 2, edge-aligned
core_rst_n         in   1      core_clk    synchronous reset of the core domain, active low
ctrl_rst_n         in   1      ctrl_clk    synchronous reset of the ctrl domain, active low
s_axis_tdata       in   64     core_clk    input pixel
s_axis_tvalid      in   1      core_clk    input valid
s_axis_tlast       in   1      core_clk    last beat of a stripe row
s_axis_tuser       in   1      core_clk    first beat of a frame
s_axis_tready      out  1      core_clk    input ready
m_axis_tdata       out  32     core_clk    output pixel
m_axis_tvalid      out  1      core_clk    output valid
m_axis_tlast       out  1      core_clk    last pixel of an output row
m_axis_tuser       out  1      core_clk    first pixel of a frame
s_axil_awaddr      in   8      ctrl_clk    write address
s_axil_awvalid     in   1      ctrl_clk    write address valid
s_axil_awready     out  1      ctrl_clk    write address ready
s_axil_wdata       in   32     ctrl_clk    write data
s_axil_wstrb       in   4      ctrl_clk    write byte strobes
s_axil_wvalid      in   1      ctrl_clk    write data valid
s_axil_wready      out  1      ctrl_clk    write data ready
s_axil_bresp       out  2      ctrl_clk    write response, always OKAY
s_axil_bvalid      out  1      ctrl_clk    write response valid
s_axil_bready      in   1      ctrl_clk    write response ready
s_axil_araddr      in   8      ctrl_clk    read address
s_axil_arvalid     in   1      ctrl_clk    read address valid
s_axil_arready     out  1      ctrl_clk    read address ready
s_axil_rdata       out  32     ctrl_clk    read data
s_axil_rresp       out  2      ctrl_clk    read response, always OKAY
s_axil_rvalid      out  1      ctrl_clk    read data valid
s_axil_rready      in   1      ctrl_clk    read data ready
scan_en            in   1      both        scan shift enable, 0 in functional mode
scan_in            in   16     both        scan chain inputs
scan_out           out  16     both        scan chain outputs, tied low in the RTL
=================  ===  =====  ==========  ==================================================


Stream format
=============

===========  ===========================================
Input bits   Field
===========  ===========================================
9:0          R
19:10        G
29:20        B
39:30        coverage C
51:40        inverse depth D
63:52        ignored
===========  ===========================================

============  ===========================================
Output bits   Field
============  ===========================================
9:0           R
19:10         G
29:20         B
31:30         0
============  ===========================================

A frame is ``stripes`` stripes of 128 core columns, so it is 128 x stripes
pixels wide and H = ``rows`` pixels tall. The stripes are sent from left to
right. Each stripe is H rows of 160 beats, from top to bottom: 16 apron
pixels, the 128 core pixels and 16 apron pixels. Stripe s therefore carries
frame columns 128s-16 to 128s+143. The apron pixels that lie outside the frame
(the left apron of stripe 0 and the right apron of the last stripe) may hold
any value, and their coverage is taken as 0.

TUSER is set on the first beat of a frame only (stripe 0, row 0, column 0).
TLAST is set on column 159 of every row, so a stripe holds H TLASTs. The beats
of a stripe must come without gaps. Between stripes and between frames the
source may pause.


Normal operation
================

The input side runs through five states:

=========  ========================  =========================================  ==============================================
State      TREADY                    Accepted beats                             Next state
=========  ========================  =========================================  ==============================================
IDLE       1                         discarded unless TUSER                     RUN on a TUSER beat
RUN        1 until the H-th TLAST    one slot per edge                          DRAIN or DISCARD after slot (159, H-1)
DISCARD    1                         discarded, TLASTs counted                  DRAIN, WAIT or IDLE on the H-th TLAST
DRAIN      0                         none                                       WAIT or IDLE after slot (159, H+17)
WAIT       1                         the first is slot (0, 0) of the stripe     RUN on the first accepted beat
=========  ========================  =========================================  ==============================================

The edge that accepts a stripe's first beat is its start edge s, and slot
(c, r) is edge s + 160 r + c. In RUN every edge is a slot, whether or not a
beat is accepted at it, and the slots run from (0, 0) to (159, H-1). The
drain continues the slots through row H+17.

TREADY is a register ANDed with ``core_rst_n``. Its register is 1 after reset
and changes as follows:

* In RUN it falls after the edge that accepts the stripe's H-th TLAST. In a
  clean stripe that is slot (159, H-1), and TREADY is low from the next cycle
  through the drain.
* At the edge of slot (159, H+17), the last drain slot, the state becomes
  WAIT if more stripes follow and IDLE after the last stripe, and TREADY rises.
  The next stripe's first beat can be accepted at edge s + 160 (H+18).
* In DISCARD, IDLE and WAIT it is 1.

A source that is always valid therefore sends one stripe every (H+18) x 160
cycles, and rows 160 cycles apart.

Output
------

Output pixel (x, y) of a stripe with start edge s is transferred at edge
s + 160 y + x + 2762. So the input beat of column c = x+16 in row y, accepted
at edge n, comes out at edge n + 2746, and every output row is 128
consecutive beats followed by 32 cycles with TVALID low.

``m_axis_tlast`` is high on x = 127 of every row. ``m_axis_tuser`` is high on
pixel (0, 0) of stripe 0 of a frame. Every slot of RUN produces its core
pixels, so a stripe always gives H x 128 output beats unless it is abandoned.
A pixel whose blended alpha is 0 comes out black. An uncovered pixel with
covered pixels near it is filled from the coarser levels. The sink must take
every beat.


Errors
======

The block never waits inside a stripe. It goes on by its own counters, and
after an underrun it realigns at the next stripe. After a TLAST error the
later stripes of the frame are shifted by whole rows, and the next TUSER beat
realigns.

=============================================  ==================================================================  ==========
Case                                           Behaviour                                                           Status bit
=============================================  ==================================================================  ==========
TVALID low at a RUN slot with TREADY high      underrun, the slot is uncovered and later beats shift by one        UNDERRUN
TLAST accepted at a column other than 159      counted as one of the H TLASTs                                      TLAST_ERR
beat at column 159 without TLAST               taken as the slot's pixel                                           TLAST_ERR
H-th TLAST before slot (159, H-1)              TREADY falls, the remaining slots are uncovered                     TLAST_ERR
slots end before the H-th TLAST                DISCARD, beats are accepted and discarded up to the H-th TLAST      none more
beat without TUSER in IDLE                     accepted and discarded                                              none
TUSER beat in RUN, DISCARD or WAIT             the frame is abandoned and a new frame starts at this beat          TUSER_ERR
=============================================  ==================================================================  ==========

DISCARD overlaps the drain. If the H-th TLAST comes before the last drain
slot, the state becomes DRAIN and TREADY falls after that edge. If it comes
later, the state becomes WAIT or IDLE at that edge and TREADY stays high.

Any accepted beat with TUSER high starts a new frame, in every state, and
this includes DISCARD. The beat is slot (0, 0) of stripe 0, and the
configuration is copied at that edge. If the state was not IDLE, the
unfinished frame is abandoned and its pipeline cleared. With n the edge of the
TUSER beat, old-frame output transfers can still happen at edges up to n+2
and never at n+3 or later. The new frame's first output is at n + 2762.


Registers
=========

The register bus is AXI4-Lite on ``ctrl_clk`` with an 8-bit byte address and
32-bit data. Every response is OKAY. Unused bits read 0, and other addresses
read 0 and ignore writes. An address that is not a multiple of 4 is such
another address. A byte whose strobe is 0 keeps its old value.

=======  ========  ==========  ======  ============  =====================================================
Address  Name      Bits        Access  Reset         Content
=======  ========  ==========  ======  ============  =====================================================
0x00     FOCUS     11:0        RW      0x00000800    inverse depth in focus
0x04     GAIN      11:0        RW      0x00000100    CoC gain, unsigned Q4.8
0x08     GEOMETRY  4:0, 27:16  RW      0x086F001D    stripes-1 in 4:0 (1 to 32), rows-1 in 27:16 (1 to 4096)
0x0C     STATUS    2:0, 8      W1C/RO  0x00000000    UNDERRUN 0, TLAST_ERR 1, TUSER_ERR 2, BUSY 8
0x10     WEIGHT0   31:0        RW      0xFFFFFFFF    weight entries 0 to 3, entry k in byte k
0x14     WEIGHT1   31:0        RW      0xFFFFFFFF    weight entries 4 to 7
0x18     WEIGHT2   31:0        RW      0xFFFFFFFF    weight entries 8 to 11
0x1C     WEIGHT3   31:0        RW      0xFFFFFFFF    weight entries 12 to 15
0x20     FRAMES    15:0        RO      0x00000000    frames started, modulo 65536 (added in release 1.3)
=======  ========  ==========  ======  ============  =====================================================

The reset geometry is 30 stripes of 2160 rows. The three error bits of STATUS
are sticky and cleared by writing 1. BUSY is read only and high while the
input side is not in IDLE, from the edge that accepts a frame's TUSER beat to
the end of its last stripe's drain or, when the last stripe is short of
TLASTs, until DISCARD ends. The status bits are core-domain registers read
directly on the ctrl side, since the clocks are synchronous.

A sticky bit is set at the core edge after the edge of its event: the slot's
edge for UNDERRUN and TLAST_ERR, and the edge that accepts the TUSER beat for
TUSER_ERR. For example, an underrun at slot edge e sets UNDERRUN at core edge
e+1, so a read whose AR handshake is at a ctrl edge of e+2 or later returns
it. A write of 1 clears the bit at the first core edge after the ctrl edge at
which the write lands. A bit that is set at that same core edge stays 1.

Every register is copied into the core at the edge that accepts a frame's
TUSER beat, with the values it held before that edge. A write during a frame
takes effect in the next frame.

FRAMES counts the TUSER beats that the input accepts, which are the frame
starts that copy the configuration, and this includes a TUSER beat that
abandons a frame. A beat that is not accepted is not counted. The count steps
at the core edge after the edge that accepts the beat and wraps from 65535 to
0. It is a core-domain register read directly on the ctrl side, like the
status bits. With core edges numbered so that the ctrl edge of a read's AR
handshake is core edge m, the read sees every TUSER beat accepted at core edge
m-2 or earlier and none accepted later. Release 1.2 reads 0 at 0x20. Only a
ctrl reset clears the count, so a driver that takes differences of two reads
modulo 65536 is not misled by a core reset between them.

To find the first frame that uses a write, a driver reads FRAMES before the
write (f0) and again after its response (f1). If both reads return f, frame
f+1 is the first to use the write. If they differ, it is one of frames f0+1 to
f1+1.

AWREADY, WREADY and ARREADY are registers ANDed with ``ctrl_rst_n``. They are
1 after reset and while idle. AW and W can be handshaken together or in
either order. The register takes its new value at the ctrl edge of the later
of the two handshakes, and BVALID is high after that edge until BREADY. A read
returns the value that the register held before the edge of its AR
handshake. RVALID is high from the ctrl cycle after the AR handshake until
RREADY. One write and one read can be in progress at once. AWREADY falls
after the AW handshake and WREADY after the W handshake, and both rise in the
ctrl cycle after the B handshake. ARREADY falls after the AR handshake and
rises in the ctrl cycle after the R handshake. So the next request of a kind
is accepted at the ctrl edge after the previous response handshake at the
earliest.


Resets
======

Each domain can be reset alone, and no port accepts a transfer while the
logic behind it is in reset.

A core reset (``core_rst_n`` sampled low at edge n) abandons the frame. Output
transfers at edges n+1 and later are dropped. TREADY is low in every cycle in
which ``core_rst_n`` is low. ``m_axis_tvalid`` is low from the cycle after
edge n until the reset ends, so the pixel due at edge n is still transferred.
The input side returns to IDLE and the sticky status bits clear. The registers
keep their values, FRAMES included (release 1.3). After the reset the block
waits for the next TUSER beat, and beats without TUSER are accepted and
discarded, as in IDLE. This also covers a source that carries on mid-frame
across the reset.

A ctrl reset returns every register to its reset value and holds AWREADY,
WREADY and ARREADY low. BVALID and RVALID are low from the cycle after the
first ctrl edge that samples ``ctrl_rst_n`` low. A B or R handshake can still
complete at that edge. A response still outstanding after it is
dropped, so the bus master must be reset together with ``ctrl_rst_n``. The
core goes on with its frame on the copied configuration, and the status bits
are kept. A frame that starts after a ctrl reset takes the reset values.

FRAMES (release 1.3) is cleared at every core edge that samples
``ctrl_rst_n`` low, and at every other core edge it steps if a TUSER beat was
accepted at the edge before. Since ``ctrl_rst_n`` changes 10% of a ctrl period
after a ctrl edge, the core sees it one core edge before the ctrl domain does,
at its start and at its end. A TUSER beat accepted at the core edge before the
first low sample is therefore not counted, and one accepted at the last low
sample is. A frame in progress goes on.


Where requests meet
===================

=====================================================  ===================================================================
Case                                                   Outcome
=====================================================  ===================================================================
register write at the edge that copies the registers   the frame gets the old value and the next frame the new one
ctrl reset at the edge that copies the registers       the frame gets the old values and the next frame the reset values
read and write of one register at the same edge        the read returns the old value
AW before W, W before AW, or both together             order is free, the write lands at the later handshake's edge
write and read in progress at once                     order is free, except a read of the register being written
beat offered in a cycle with ``core_rst_n`` low        not accepted, TREADY is low
beat offered in the first cycle after a core reset     accepted at the first edge that samples ``core_rst_n`` high
AXI4-Lite request in the first cycle after a reset     accepted at the first ctrl edge that samples ``ctrl_rst_n`` high
TUSER beat and core reset at the same edge             not accepted, the reset wins
TUSER beat in IDLE                                     a new frame starts, no status bit
TUSER beat in RUN, DISCARD or WAIT                     the frame is abandoned, a new frame starts, TUSER_ERR
TUSER beat offered in DRAIN                            held by the source and taken when TREADY rises, in WAIT or IDLE
TUSER beat with TLAST                                  a new frame starts, its TLAST counts at column 0, TLAST_ERR
core reset during a register write                     the write completes, the registers keep every value
TUSER beat accepted and FRAMES read at one ctrl edge   the read returns the old count, the next read the new one (1.3)
TUSER beat accepted at the core edge before a read     the read returns the old count (1.3)
TUSER beat offered in DRAIN or with core_rst_n low     FRAMES steps only after the edge that accepts it (1.3)
core reset between a register write and FRAMES read    the count is kept and goes on from its value (1.3)
ctrl reset in mid-frame                                FRAMES reads 0 until the next TUSER beat, the frame goes on (1.3)
TUSER beat accepted one core edge before a ctrl reset  the reset wins, the beat is not counted (1.3)
=====================================================  ===================================================================

For the TUSER beat held in DRAIN, the state after the drain decides. After
the frame's last stripe it is IDLE and the frame starts without a status bit.
Otherwise it is WAIT, and the remaining stripes of the old frame are
abandoned with TUSER_ERR.
