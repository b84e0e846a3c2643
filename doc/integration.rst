============================
Lohr-DOF integration notes
============================

Lohr-DOF sits between depth fusion and tone mapping in the video ISP, as one
flat hard macro, ``lohr_dof``, on ASAP7 at 1.125 GHz. The die is 285.876 x
180.36 um and the core 281.556 x 176.04 um with a 2.16 um margin. The eight
SRAMs stand in a row along the north edge of the core, and the logic fills
the band below them. These notes give what the chip must provide and what it
gets. The port behaviour itself is specified in the interface document
(Lohr-DOF interface).

The timing-model arcs of the stream ports and the clock-to-output table come
from release 1.2, the layout of run full-5 (runs/release_1.2.rst), whose
views are committed. Every other figure below comes from run full-3-eco (the
routed layout of full-3, commit acdfb4c, repaired and routed again by the
timing ECO, with its Vt swaps, of commit 38e2b33) and its sign-off, which was
release 1.1, except the pin order, which was read from the database of run
full-2 (the same floorplan script and settings). Those figures were not read
again on full-5. The floorplan, pins and budgets did not change.


Pins
====

The input stream is on the west edge and the output stream on the east edge.
AXI4-Lite, the clocks, the resets and scan are on the south edge, with
``core_rst_n`` at its west end, next to the input stream. The west and east
pins are on M4 and the south pins on M5. Each pin is 0.024 um wide and
reaches 0.084 um into the block.

The floorplan script gives each group of pins a stretch of its edge and
leaves the positions inside it to OpenROAD's pin placer (``place_pins``),
with at least two routing tracks (0.096 um) between pins. The placer runs
before the standard cells are placed, and the script sets no order. The
stretches and the result in full-2 are:

=====  ====================  =====  ========================  ====================
Edge   Pins                  Layer  Stretch allowed (um)      Placed in full-2 (um)
=====  ====================  =====  ========================  ====================
west   ``s_axis_*``, 68      M4     y 4.16 to 93.12           y 86.652 to 93.084
east   ``m_axis_*``, 35      M4     y 4.16 to 93.12           y 88.572 to 91.836
south  ``core_rst_n``        M5     x 3.16 to 8.16            x 8.124
south  all others, 134       M5     x 12.16 to 273.716        x 12.252 to 146.556
=====  ====================  =====  ========================  ====================

Positions are pin centres from the die's lower left corner. On the west and
east edges the stretch ends at the top of the logic band (y = 93.12 um, the
core top less the 84 um SRAM height and the 1.08 um halo). The placer packed
every group into contiguous runs at 0.096 um, so each pin sits 0.096 um from
its neighbour. The order inside a run follows no bit order. The LEF gives
every position, and the tables below give the order of full-2.

West edge, from south to north (``s_axis_`` left out):

=======  ===================================================================
y (um)   Pins
=======  ===================================================================
86.652   tdata 53 55 56 61 52 63 58 60 54 0 23 30 9 37 1 12 51 42 33 27
         22 18 13
88.860   tvalid
88.956   tdata 44 5 49 45 41 38 34
89.628   tready
89.724   tdata 43 50 46 16 4 10 11 32 14 15 17 40 19 20 21 39 24 25 26 28
         29 2 31 47 35 36 3
92.316   tuser
92.412   tdata 6 48
92.604   tlast
92.700   tdata 7 8 59 62 57
=======  ===================================================================

East edge, from south to north (``m_axis_`` left out):

=======  ===================================================================
y (um)   Pins
=======  ===================================================================
88.572   tvalid
88.668   tdata 4 2 27 26 24 23 22 20 1 19 28 9
89.820   tlast
89.916   tdata 16 15 11 10 14 5 13 25 29 3 7 6 12 17 21 30
91.452   tuser
91.548   tdata 18 8 31 0
=======  ===================================================================

South edge, from west to east (``s_axil_`` left out):

=======  ===================================================================
x (um)   Pins
=======  ===================================================================
8.124    ``core_rst_n``
12.252   scan_in 0 10 11 12 13 14 15 1 2 3 4 5 6 7 8 9
33.852   ``core_clk``
135.420  bresp 0, scan_en, wstrb 3 2 1, wready, wdata 9 8 6 5 31 2 28 27 26
         24 23 22 20 1 19 17 16 15 13 11 0, rvalid, rdata 8 6 3 31 29 26 24
         22 21 20 19 18 17 15 14 13 11 10 0, bready, awvalid, awready,
         rdata 25, awaddr 5 4 2, rdata 28, awaddr 0, arready, araddr 7,
         rdata 2, araddr 4 3 2 0, ctrl_rst_n, ctrl_clk, rdata 4, scan_out 7
         6 4, rdata 7, scan_out 2, wdata 30, scan_out 14, rready, scan_out
         11 10 0, rresp 0, bresp 1, wdata 12, scan_out 12 1 5 9, wdata 4,
         araddr 5, arvalid, awaddr 3 7, scan_out 15, rdata 12 16 1 23 27 30
         5 9, wdata 10 14 18 21 25 29 3 7, wstrb 0, wvalid, rresp 1,
         scan_out 13 3 8, araddr 1 6, awaddr 1 6, bvalid
=======  ===================================================================

So ``scan_en`` is at x = 135.516 um, and ``ctrl_rst_n`` and ``ctrl_clk`` at
141.468 and 141.564 um. The order was read from the final database of full-2.
A new layout can change it, so the LEF of the release is the reference.


Supply pins
===========

The block's supply pins are its M8 straps. They run across the whole core
(x 2.16 to 283.716 um) in eight pairs, each a VSS strap and a VDD strap 0.8 um
above it:

=====  ======  ==========  ============  =====  ================================
Net    Layer   Width (um)  Pitch (um)    Count  Centres (um)
=====  ======  ==========  ============  =====  ================================
VSS    M8      1.6         21.6          8      y = 7.56 + 21.6 k, k = 0 to 7
VDD    M8      1.6         21.6          8      y = 9.96 + 21.6 k, k = 0 to 7
=====  ======  ==========  ============  =====  ================================

Under them the grid has M1 and M2 rails, M5 and M6 straps over the whole
core, M5 and M6 straps over the SRAMs' M4 supply pins, and M7 straps. The LEF
blocks every layer that the block uses (M1 to M8) over the whole block, which
leaves M9 to the chip, and the chip's M9 grid is dropped onto the straps.

For IR analysis we assume an M9 grid in which each rail has straps at a
50 um pitch, VDD and VSS interleaved 25 um apart, with VDD at x = 12.5 + 50 k
and VSS at x = 37.5 + 50 k um. Each rail is fed only where its own M9 straps
cross its own M8 straps. That gives 48 VDD feed points (six on each strap)
and 40 VSS feed points (five on each). The block's static drop is held to
2.5% per rail under this assumption, which is the block's whole budget
because it is flat. A chip grid that is coarser, or offset from these points,
changes the block's drop and must be analysed again. The chip's own drop down
to the crossings comes on top and belongs to the chip's budget.


Clocks
======

========  ============  ===================================  =====  =====  =====
Clock     Period        Source                               SS     TT     FF
========  ============  ===================================  =====  =====  =====
core_clk  888.889 ps    chip clock controller                389.9  292.4  238.6
ctrl_clk  1,777.778 ps  the same, ``core_clk`` divided by 2  421.4  309.9  244.3
========  ============  ===================================  =====  =====  =====

The last three columns are the insertion delay in ps, the mean clock arrival
over each clock's registers, measured from the clock pin on the extracted
layout in the full-3-eco sign-off.

``ctrl_clk`` runs at 562.5 MHz. It is ``core_clk`` divided by two in the chip's
clock controller, edge-aligned and synchronous. At the
block's clock pins, ``ctrl_clk`` must rise together with every second rising
edge of ``core_clk``. There are no synchronizers, and every crossing inside
the block is a timed single-cycle path (888.9 ps at worst). Sign-off takes
the two edges as coincident at the pins, with 27 ps (core) and 53 ps (ctrl)
of setup uncertainty and 8 ps of hold uncertainty, so any skew that the chip
leaves between the two pins adds directly to those paths.

The port budgets below count from the mean arrival of the port's own clock.
A chip register that talks to the block must therefore be clocked that much
later than the block's clock pin. The timing models are written with
propagated clocks, so their arcs already include the insertion delay.

The ctrl tree is meant to be balanced to the core tree. In full-3-eco, the
layout of the views, the mean clock arrival at the ctrl registers is 30.0 ps
later than at the core registers, read by the own clock-tree check at SS on
the final database with its extraction (26.2 ps on the tree stage's wire
estimate). In run full-4-vt it is 27.6 ps.

In scan shift both clocks run at 5 ns (200 MHz) from the tester, through the
clock controller, with their edges aligned at the pins.


Resets
======

``core_rst_n`` and ``ctrl_rst_n`` are synchronous and active low, one per
domain. Each must be driven by the chip's reset controller in step with its
own clock, arriving at 10% of its period (88.9 ps for core, 177.8 ps for
ctrl), and the clocks must run while a reset is low. Either reset can be
asserted alone. ``s_axis_tready`` is its register ANDed with ``core_rst_n``,
and AWREADY, WREADY and ARREADY are ANDed with ``ctrl_rst_n``, so no input
stream, AW, W or AR handshake completes at an edge where its reset is sampled
low. What each reset does is specified in the interface document (Lohr-DOF
interface, sections Resets and Where requests meet):

=============  =======================================  ========================================
Reset          Effect                                   First access after it
=============  =======================================  ========================================
core alone     The frame is abandoned. Output           A beat offered in the first cycle after
               transfers after the first reset edge     the reset is accepted at the first edge
               are dropped. TREADY is low while the     that samples ``core_rst_n`` high. It is
               reset is, and ``m_axis_tvalid`` from     discarded unless it carries TUSER, and a
               the cycle after the first reset edge.    TUSER beat starts a frame whose first
               The input side returns to IDLE and the   output comes 2,762 edges later.
               sticky status bits clear. The registers
               keep their values, and a register write
               in progress completes.
ctrl alone     Every register returns to its reset      An AXI4-Lite request in the first cycle
               value, and AWREADY, WREADY and ARREADY   after the reset is accepted at the first
               stay low. BVALID and RVALID are low      ctrl edge that samples ``ctrl_rst_n``
               from the cycle after the first reset     high.
               edge. An outstanding response is
               dropped. The core finishes its frame on
               its copy of the configuration and keeps
               the status bits.
both           The frame is abandoned, the registers    Each port as above. A frame that starts
               return to their reset values and the     before the registers are written runs on
               status bits clear.                       the reset values.
=============  =======================================  ========================================

Because a dropped response would leave the AXI4-Lite master waiting forever,
the master must be reset with ``ctrl_rst_n``. The two resets can be released
in either order. To run the first frame with its own configuration, the chip
releases ``ctrl_rst_n``, writes the registers, and lets the source send the
frame's TUSER beat only after the last write response.

The testbench applies both resets together at the start of every run, and
its resets case asserts each alone in mid-traffic and offers a transfer in
the first cycle after each. In the full-3-eco sign-off the resets and idle_reset
cases pass on the RTL and in gate simulation of both netlists.


Port budgets
============

Delays are in ps and count from the clock at the port register nearest the
mean arrival (see Clocks). Every input is timed as driven by
BUFx4_ASAP7_75t_R and every output as loaded with 4 fF. The minimum delay is
0 on every port, which lets an input change at the clock edge.

=======================================================  =====  ===================  ===================
Ports                                                    Clock  func mode            shift mode
=======================================================  =====  ===================  ===================
``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,   core   578 input            578 input
``s_axis_tuser``
``s_axis_tready``                                        core   578 output           578 output
``m_axis_*``                                             core   400 output           400 output
``s_axil_*``                                             ctrl   800 input, output    800 input, output
``core_rst_n``                                           core   88.9 input           88.9 input
``ctrl_rst_n``                                           ctrl   177.8 input          177.8 input
``scan_in``, ``scan_out``                                core   444 input, output    2,000 input, output
``scan_en``                                              core   held at 0            2,000 input
=======================================================  =====  ===================  ===================

The stream inputs land in edge registers with no logic ahead of them, and
every input that reaches logic has a BUFx2 at its pin inside the block, as
do the four ready outputs (``s_axis_tready``, ``s_axil_awready``,
``s_axil_wready`` and ``s_axil_arready``) behind their AND gates. In
full-3-eco every stream input meets its setup and hold budgets at every
corner. The tightest is ``s_axis_tuser`` into the TREADY register, with 5.1 ps
of setup slack at SS.

TREADY has two paths to its pin, one from its register and one from
``core_rst_n`` through the AND gate. The reset arrives 88.9 ps after the edge
and must still reach the source within the same cycle. In full-3-eco this
path from ``core_rst_n`` is the block's worst output path, with 58.7 ps of
setup slack at SS against the 578 ps output budget (88.4 ps at TT and
104.7 ps at FF). At chip level it runs from the reset controller through the block to the
source within one core cycle.

The port registers are meant to lie within 5% of the period (44.4 ps) of
their clock's mean arrival. In full-3-eco none of the 428 core port
registers lies more than 24.1 ps from it at SS, and none of the 258 ctrl port
registers more than 2.4 ps. Sign-off times every port path with
the real arrivals, so this costs the block's slack and not the chip's budget.


Input stream
============

The source sits across the ISP behind a stream switch with no register
slice. It must keep to the following:

* Every beat of a stripe comes without a gap, one per cycle while TREADY is
  high. A missing beat is an underrun, and the rest of that stripe comes out
  shifted.
* Each stripe row is 160 beats and ends with TLAST, so a stripe of H rows
  carries exactly H TLASTs.
* TUSER is set on the first beat of the frame and on no other beat.
* The configuration is written between frames. A write during a frame is
  taken by the next one.
* After a restart, or after ``core_rst_n``, the source starts again with a
  TUSER beat. Beats before it are discarded.

TREADY is low only during a core reset, while a stripe drains, and after a
stripe ends early. With a source that is always valid, rows are 160 cycles
apart and stripes start (H+18) x 160 cycles apart.

The testbench's sustained workload (two stripes, the source always valid)
printed these figures in the full-3-eco sign-off:

==================================  ============
Figure                              Value
==================================  ============
``FIGURE row_cycles``               160
``FIGURE stripe_overhead_cycles``   2,880
==================================  ============

A 3840x2160 frame therefore takes 30 x (2160 x 160 + 2880) = 10,454,400
cycles (9.29 ms at 1.125 GHz), against the limit of 10.6 million cycles.


Output stream
=============

The output has no TREADY, and the sink must take every beat. Each output
pixel is transferred exactly 2,746 core cycles after its input beat was
accepted, counted from the edge that accepts the beat to the edge at which
the sink takes the pixel, in every frame. Output rows are 128 consecutive
beats, 160 cycles apart, with TLAST on the last beat of each row and TUSER on
the first pixel of the frame. Tone mapping can realign its sideband by that
fixed delay.

The testbench checks the edge of every accepted beat and of every output
transfer against the reference model, so the latency is checked on every
pixel. In the full-3-eco sign-off it passes on the RTL (bench check, the
workload case and the nine other cases) and in gate simulation of the
synthesized and the final routed netlists (gatesim, all 20 items of
synth/case=* and final/case=*, each from three random starts and one
all-ones start).


Scan
====

The block has full scan over 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``, with ``scan_en`` as the shift enable. The chains are
inserted after synthesis, so the RTL ties ``scan_out`` low and only the
netlist carries them. In full-3-eco they hold 12,260 scan flops, 258 on
``ctrl_clk`` and 12,002 on ``core_clk``:

===========  ======  ==============================================  ===========
Chains       Flops   Content                                         At scan_out
===========  ======  ==============================================  ===========
0 to 3       767     core flops                                      inverted
4 to 8       766     core flops                                      true
9            766     258 ctrl flops, the lockup latch, 508 core      true
                     flops
10 to 15     766     core flops                                      true
===========  ======  ==============================================  ===========

Each SI takes the previous flop's QN (the SDFH flops have only QN). Every
flop therefore inverts the shifted data, and the chains of odd length return
it inverted. The lockup latch (``scan_lockup_9``, a DLLx1 on the clock of the
last ctrl flop) holds that flop's old bit through the edge at which the first
core flop captures, which gives half a shift period of hold margin against
skew between the two trees. A chain can therefore be shifted with both clocks
running together. The shift simulation through all 16 chains passes on the
final netlist of full-3-eco (1,598 shift cycles).

Shift runs at 200 MHz on both clocks. In shift mode ``scan_en`` and
``scan_in`` get 2.0 ns of input delay and ``scan_out`` 2.0 ns of output delay,
and the functional ports keep their budgets. Because ``scan_en`` is timed only at 5 ns, shift and slow
capture are both timed but capture at speed is not, so the tester must
switch ``scan_en`` only with both clocks at 200 MHz. In functional mode the
chip must hold ``scan_en`` at 0 and keep ``scan_in`` static. The flops' SI
checks carry no condition on SE that the timer honours, so the paths from
``scan_in`` to the chain heads are timed in func mode too, and ``scan_in``
and ``scan_out`` get half a core period each way (444 ps) there.

Chain 9 begins with a ctrl flop, but its ``scan_in`` budget counts from the
core clock, so its hold depends on the balance of the two trees. In
full-3-eco it passes with 0.1 ps at SS, its worst corner.


Power and IR drop
=================

Power is taken at TT (0.7 V) in func mode, with the activity of the
testbench's sustained workload. The activity comes from a simulation without
cell delays, so glitch power is left out.

=========================================  ==============================
Figure (full-3-eco)                        Value
=========================================  ==============================
total power                                79.0 mW
SRAMs, eight (estimate)                    41.6 mW
clock network                              9.1 mW
leakage                                    1.2 mW
static IR drop, VDD                        1.16% (8.1 mV), at ``u_filter_rows``
static IR drop, VSS                        1.55% (10.9 mV), at the north-west
                                           corner of the core
=========================================  ==============================

The IR limit is 2.5% per rail, with the feed points given under Supply pins.


Estimates
=========

The fakeram macros have only a typical view, and the platform has no layout
for them. These figures rest on that view and are estimates:

* Timing of every path that starts or ends at an SRAM (the wrapper's request
  registers into the macro, and the read data into the capture registers),
  which sign-off marks as estimates. Those paths carry twice the standard
  cells' derate (10%) at SS and FF. No port path passes through an SRAM, so
  the port budgets and the timing models' port arcs do not rest on that view.
* The SRAMs' power, and with it the IR drop. Sign-off adds the 2.0 mW that
  the specification takes for each SRAM to the power that the typical model
  gives at the workload, so each SRAM counts as about 5.2 mW in full-3-eco
  (41.6 mW for the eight).
* The SRAMs in the GDS, which stream as empty cells. The chip fills them with
  the memory compiler's layout, and DRC and LVS inside them are left to the
  chip.


Timing views
============

The block is handed over as these views, with the specification (the plan
and the interface document), the Python reference model and the measured
latency:

=======  ================================================  ===========================================
View     File in build/lohr_dof/views/                     How it is made
=======  ================================================  ===========================================
GDS      ``lohr_dof.gds``                                  the final DEF streamed by KLayout with the
                                                           platform's cell layouts, SRAMs as empty
                                                           cells
LEF      ``lohr_dof.lef``                                  ``write_abstract_lef`` on the final
                                                           database, with pins, M8 supply straps and
                                                           every used layer blocked
Liberty  ``lohr_dof_ss.lib``, ``lohr_dof_ff.lib``          ``write_timing_model`` on the final
                                                           database and the SPEF, in a session that
                                                           loads only that corner's libraries
netlist  ``lohr_dof.v``                                    Verilog of the final database with the
                                                           scan chains, tap, fill and decap cells
                                                           left out
SPEF     ``lohr_dof_nominal.spef``                         OpenROAD's extraction with the platform's
                                                           rules, read at both corners
SDC      ``lohr_dof_func.sdc``, ``lohr_dof_shift.sdc``     each mode's sign-off constraints, read on
                                                           the routed block at SS and FF and written
                                                           out resolved into ports and leaf pins
report   ``lohr_dof_clock_to_output_ss.txt``,              earliest and latest clock-to-output of
         ``lohr_dof_clock_to_output_ff.txt``               each output group, timed like the model
                                                           of that corner (see Clock to output)
=======  ================================================  ===========================================

``make views`` builds them all from the final database, and ``make final
views`` does the same from a clean checkout. Each view is rebuilt only when
the database or one of its own inputs changes. ``make update-views`` copies
the LEF and the two timing models into views/ of the checkout.

Note the following about the views:

* There is one SPEF, ``lohr_dof_nominal.spef``. The platform's extraction
  rules carry a single model of the interconnect with no corner of its own,
  and the platform uses it with the libraries of every corner. The SS and FF
  timing models and both corners of each mode's SDC are therefore built on
  this SPEF, and a chip that times the block flat must read it at SS and at
  FF alike. Only the cells differ between the corners.
* Each timing model is written in a session that loads only its own corner,
  because with both corners loaded the fast model would get the slow
  clock-to-output.
* The models are written from constraints that hold only the clocks and the
  func mode's case analysis, with no driving cell, port delay, load or
  derate, because the chip's timer adds its own driver. ``scan_en`` is held
  at 0 there, so it has no arcs. ``scan_in`` keeps its setup and hold and
  ``scan_out`` its clock-to-output, as the func mode times them. Shift-mode
  timing at chip level uses the netlist, the SPEF and the shift SDC.
* The clock-to-output arcs are the latest path's only, so a hold check at
  the chip on the block's outputs reads the latest clock-to-output, not the
  earliest (see Clock to output).
* The models carry combinational arcs from ``core_rst_n`` to
  ``s_axis_tready`` and from ``ctrl_rst_n`` to the three AXI4-Lite ready
  outputs, from the reset ANDs.
* The SDC of each mode refers its port budgets to the register pins nearest
  the mean clock arrival at SS and at FF alike.

The timing models of release 1.2 (run full-5) give these stream-port arcs,
in ps and with 4 fF on the outputs (``flow/view_figures.py``):

========================================================  =======  =======
Figure (ps)                                                    SS       FF
========================================================  =======  =======
setup, s_axis_tdata (worst of 52 bits)                     -156.9   -138.0
setup, s_axis_tvalid                                       -180.2   -146.2
clock to output, s_axis_tready at 4 fF                      544.6    332.9
clock to output, m_axis_tdata (worst of 30 bits) at 4 fF    571.0    334.5
hold, s_axis_tdata (worst of 52 bits)                       242.3    182.0
hold, s_axis_tvalid                                         246.2    180.4
hold, s_axis_tlast                                          226.4    171.2
hold, s_axis_tuser                                          246.6    178.2
========================================================  =======  =======


Clock to output
===============

Each output of a timing model has one clock-to-output arc, from the latest
path to that pin. The earliest path of a group can be much shorter, and the
chip must allow for the difference in its hold check on the block's outputs,
for example by taking the earliest figure below as the minimum
clock-to-output. The figures come from the make view step ``make
clock_to_output``, which writes ``lohr_dof_clock_to_output_ss.txt`` and
``lohr_dof_clock_to_output_ff.txt`` into the views folder. Each is timed in
a session of its own, with only its corner's libraries, on the final
database and the SPEF, under the models' constraints (propagated clocks,
``scan_en`` held at 0) and with 4 fF on every output. A figure runs from the
clock's rising edge at its port to the output pin, and the earliest and
latest are taken over the group's bits. ``s_axil_bresp`` and
``s_axil_rresp`` are tied to OKAY, and bits 31:30 of ``m_axis_tdata`` are
always zero (constant outputs since commit 175c051), so the report leaves
them out. The paths from
the resets through the ready ANDs start at no clock and stay with the models'
combinational arcs.

Release 1.2 (run full-5, the layout of the views) gives, in ps:

========================================  ========  ====  ========  ========  ========  ========
Outputs                                   Clock     Bits  SS early  SS late   FF early  FF late
========================================  ========  ====  ========  ========  ========  ========
``m_axis_tdata`` 29:0                     core_clk  30    438.8     574.4     273.6     336.2
``m_axis_tvalid``, ``tlast``, ``tuser``   core_clk  3     456.5     479.5     285.6     295.0
``s_axis_tready``                         core_clk  1     515.8     547.3     318.3     334.8
``s_axil_*`` outputs                      ctrl_clk  37    471.3     552.0     271.9     311.8
``scan_out``                              core_clk  16    478.8     667.9     294.2     444.1
========================================  ========  ====  ========  ========  ========  ========

The models index each arc by the whole load on the driver inside the block,
and give that driver's own wire as the pin's capacitance, which a timer such
as OpenSTA adds to the 4 fF. The arcs of the earlier table are read at 4 fF
of whole load, so they lie a few ps below the latest figures here.


Release 1.3
===========

Release 1.3 adds the read-only FRAMES register at 0x20 (interface,
Registers) as a functional ECO on release 1.2's final database (run
eco-frame-count, runs/eco_frame_count.rst). For the chip it changes the
following, and nothing else:

* The register map gains FRAMES. Release 1.2 reads 0 at that address.
* Ports, pins, outline, macro places and supply pins are those of release
  1.2, and the LEF is the same file. The timing models of release 1.3 are
  committed in views/frame_count.
* Chains 8 and 9 hold 731 and 723 flops, the others 719 or 720, so a shift
  takes 1,526 cycles instead of 1,504.
* Every wire was routed again, so the timing moved a little. The earliest
  and latest clock-to-output stay within 15.1 ps of release 1.2's (the
  latest ``s_axil_*`` output at SS moved most, from 552.0 to 567.1 ps), and
  hold at FF inside the block is +2.8 ps.

Release 1.2 is still built by ``make``, and its views stay in views/.
