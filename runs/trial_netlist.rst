=====================
Trial netlist, placed
=====================

The full-size RTL (LEVELS = 4) was synthesized flat at 888.889 ps and taken
through floorplan, scan flop replacement and timing-driven global placement
with ``make place``. Timing is at SS with 5% derates and the locked
uncertainty, ideal clocks, from placement parasitics. Nothing was routed.

First synthesis
===============

Yosys gave 61,483 cells and 8,421.8 um2 of standard cells, of which 10,372 are
flip-flops and 6,054 inverters. That is 23% over the 50,000-cell estimate.
LEVELS stays at 4, the only value that the memory plan supports (see the
plan, section Pyramid depth), so the count is reported and not adjusted.
ABC mapped every cell to LVT, so the SLVT share is 0%.

The floorplan then sized the core at 53%:

=============================  ===================================
Figure                         Value
=============================  ===================================
die                            284.31 x 179.55 um
core                           279.99 x 175.23 um (49,063 um2)
cells and macros at floorplan  25,968 um2 (53%)
macro row                      251.72 um, 14.15 um from each end
utilization after placement    55% (repair buffers included)
=============================  ===================================

Run trial-1
===========

::

    worst slack max -565.3
    tns max -185301.7
    u_delay_bank0.read_pending_reg/QN  fanout 10
    fanout19082/Y (HB3xp67_ASAP7_75t_L)  217.5 ps
    delay_rd_data[38]_reg/D  slack -565.3

The worst paths ran from each SRAM wrapper's read flag to every bit of its
capture register. The flag was the load enable of 128 or 256 flops, so
``repair_design`` built a buffer tree for it, partly of the slow HB3xp67 hold
buffers, because the flow's cell exclusions reached synthesis only.

Fix: the capture register is now clocked through a ``dof_clock_gate`` whose
enable is the read flag, so the flag drives one gate instead of every data
bit, and the excluded cells are set dont_use before repair.

Run trial-2
===========

::

    worst slack max -266.1
    tns max -69685.4
    worst slack min -6.8
    Startpoint: s_axis_tvalid (input port clocked by core_clk)
    Endpoint: u_stream_in.tlast_count[12]_reg
    largest register fanout 24

===========  =========  =========
Figure       trial-1    trial-2
===========  =========  =========
WNS (ps)     -565.3     -266.1
TNS (ps)     -185,302   -69,685
hold (ps)    -6.8       -6.8
===========  =========  =========

The ten worst paths now start at ``s_axis_tvalid`` and ``s_axis_tuser``. The
framing counters and state take TVALID, TUSER and TLAST straight from the
pins, behind the 578 ps input delay, so they get about 280 ps of logic and
wire. The next change is in the RTL: only the TREADY register may depend on
the incoming beat, and every other framing register must work from the edge
registers one cycle later. After that the datapath paths become visible.

Not checked in these runs: register-to-register paths below the port paths
were not listed, the clock tree is ideal, scan chains are not stitched, and
the fanout limit is met by buffering in ``repair_design`` rather than by
cloning registers. The target (no worse than -44 ps at placement) is missed.

Mutants
=======

``signoff run --only mutants`` caught 24 of 30 mutants over all modules on
commit 9675c73 and passed the control group. A bench run that writes with W
ahead of AW and reads with RREADY held low then caught 25 of 30 (bar 26).
The survivors left, with what each needs:

=========  ==============================================  ===========================================
Survivor   Mutant                                          Test it needs
=========  ==============================================  ===========================================
1, 96      clock-gate tail count of the sequencer          not yet shown to reach a port
12, 91     zero left pixel and the level-2 horizontal op   real content in the left apron of stripe 1
21         weight entry 15, bit 0                          W[15] = 0 at depths 3,840 and above
27         bit 12 of the fill's row register               rows of 4,096 and more, beyond a short run
28         top bit of a level-1 sample channel             bright pixels blended from level 0 into 1
105        read data reloaded while RVALID waits           a new ARADDR while RREADY is low
=========  ==============================================  ===========================================

Run trial-3
===========

With the TREADY register found through its inverter and placed beside its
pin, the floorplan check passes (56 edge registers within reach, row ends
13.55 and 13.58 um), but setup got worse:

::

    worst slack max -385.8
    tns max -94613.8
    Startpoint: s_axis_tvalid (input port clocked by core_clk)
    Endpoint: shadow_weight[53]_reg

Pinning the register west stretched the framing logic that still reads the
pins, up to the enable of the configuration shadow copy. This confirms the
cause found in trial-2. The fix is the RTL change named there, and it is the
next run.
