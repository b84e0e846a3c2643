=======================================
Timing ECO on the routed block (full-3)
=======================================

Full-3 left three classes open at sign-off: setup 0.9 ps short on one
endpoint, hold up to 8.4 ps short on five port endpoints at FF, and 178 pins
over the slew limit at SS (see the run record of full-3). The timing ECO
that should mend them was switched off, because its incremental route had
stopped with DRT-1231 on full-2. This record covers the ECO as it now runs on
the routed database of full-3 (a repair and a route of every wire, then Vt
swaps that move no wire), the whole ``make signoff`` after each, and a second
repair pass that was tried and left out. Everything ran with ``make`` at 8
threads on the build of full-3, whose stages up to the route were kept, with
the flow files of commit 38e2b33 (the route part is that of commit c271011). A
later ``make signoff`` from a clean clone of commit 678ee66 rebuilt every
stage into an empty folder and gave the same figures (release 1.1).

First pass
==========

In full-3 the stage read the SPEF after the constraints, as every other
stage does, and its hold at FF came out 11 ps better than sign-off's
(+2.5 ps against -8.4 ps on ``s_axis_tlast``). The port budgets take the
register nearest the mean clock arrival when the SDC is read, and sign-off
makes that choice on extracted arrivals. With the SPEF read first the stage
agrees with sign-off::

    routed, slow setup -0.9 ps hold 3.4 ps, fast setup 104.5 ps hold -8.3 ps, slew violators 178
    reference pins, core_clk slow -0.0 ps, core_clk fast +0.0 ps, ctrl_clk slow -0.1 ps, ctrl_clk fast +0.0 ps

The worst slew pins were on nets that repair on global routes had left as
they were, for example the QN of ``delay_req_wdata[45]_reg`` (SDFHx1) driving six
loads over 103 um, at 392 ps. On the extracted wires 1,018 pins were above
256 ps, 402 above 288 ps and 130 above 320 ps. With 10 ps of setup and hold
and 10% of the slew limit in hand, the repair resized 40 cells and added 278
buffers on 163 nets for slew, resized 5 cells for setup and added 116 hold
buffers, 440 changed cells in all::

    repaired, on global routes for the changed nets, slow setup 10.1 ps hold 14.8 ps, fast setup 104.5 ps hold 10.0 ps, slew violators 8

The incremental route of only the changed nets had stopped with DRT-1231 on
full-2, on a register that the repair had not touched. Every signal wire is
now taken out (75,954 nets) and the router lays them again from the guides
that the database keeps. That took 69 minutes and five iterations (21,058,
2,445, 1,246, 11 and 0 markers), against 59 minutes and seven iterations for
the first route, with no antenna violation.

The whole ``make signoff`` on the first pass printed ``SIGNOFF OPEN lohr_dof
(not signed off): 26 passed; open: slack, electrical``. Every hold check
passed, but two misses were new::

    setup/func/SS -0.006771 ns (at least 0), s_axis_tuser to u_stream_in.tready_reg_reg/D
    slew/func/SS 3 pins over; worst _098789_/A1 0.3405 ns (at most 0.32), _062520_/Y 0.3404 ns (at most 0.32)

The setup miss is the hold repair's. It put two buffers in front of the fork
of ``s_axis_tuser``, whose one branch goes to the edge register
(``beat_user``, hold at FF) and the other through three gates to the TREADY
register (setup at SS). Hold repair only kept setup at zero on its own
estimate, and the new route then took 6.8 ps. The same edge register ended
20.9 ps above its hold limit at FF, so one buffer would have served. The
slew misses are the inverters from the delay-bank write registers to the
SRAM pins, on nets that the new route laid again. The worst hold at
SS, at the ctrl chain head, came out 14.7 ps below the repair's figure
(+0.14 ps), because the clock nets were routed again too.

Second pass, not kept
=====================

A second pass on the first pass's extraction repaired what was left, with
setup kept at 10 ps in the hold repair too and 4 ps of hold, since only its
changes were to be routed. It changed 50 cells (43 slew buffers on 23 nets,
2 resized, 5 resized and 3 pin swaps for setup, one hold buffer) and read
setup +10.2 ps, hold +13.5 ps at SS and no slew pin over on its estimate.
Its incremental route stopped both times in the third iteration::

    [INFO DRT-0199]   Number of violations = 1550.    (1,326 with the guides kept)
    [INFO DRT-0199]   Number of violations = 776.     (772)
    [ERROR DRT-1231] Pin u_pyramid.u_fill.p1_read\[13\]_reg/SI does not have access point

The first try cleared the guides of the kept nets, the second kept them, so
the guides are not the cause. The register and its SI net were not touched
by the repair. The script then meant to take that net's wire out and route
again, but it looked the instance up without the escapes in its name and
stopped. Each try took about 45 minutes to reach the error, so the pass was
left out of the flow.

Vt swaps on the routed block
============================

Both misses left after the route could be mended without moving a wire. The
Vt flavours of an ASAP7 cell have the same footprint and pins (their LEFs
differ only in the implant layers), so a swap keeps the routing and the
extraction of the routed block stays exact for timing. A new step extracts
the block after the route and swaps cells to the next faster flavour, first
the driver of each slew pin while that pin's slew falls, then the cells of
each path within 2 ps of failing setup at SS, from its start, while its
slack rises. A swap stays only if no hold check falls below where it started
or 2 ps, and clock tree cells are left alone. A first try of the step had
walked the launch clock paths too, where the hold floor turned back two
datapath clock buffers (SS hold -5.0 and -4.0 ps) but kept a third. The final
step made four swaps::

    _062520_ INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
    _064201_ INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
    hold28121 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L
    hold28121 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
    after the timing ECO, slow setup -6.7 ps hold 0.1 ps, fast hold 5.6 ps, slew violators 3
    after 4 Vt swaps, slow setup 0.2 ps hold 0.1 ps, fast hold 5.6 ps, slew violators 0

The worst setup path is now inside the fill (``u_pyramid.fill_level2_reg_clone9``
into ``u_pyramid.u_fill.up[59]_reg``, +0.2 ps), which was already there before
the swaps and where the step found no cell to swap.

Results
=======

=============================  ========================  ========================  ========================
Class                          full-3                    after the ECO's route     after the Vt swaps
=============================  ========================  ========================  ========================
setup at SS                    -0.9 ps, 1 endpoint       -6.8 ps, 1 endpoint       +0.2 ps
hold at SS                     +3.1 ps                   +0.1 ps                   +0.1 ps
hold at TT                     -0.2 ps, 1 endpoint       +5.8 ps                   +5.8 ps
hold at FF                     -8.4 ps, 5 endpoints      +5.6 ps                   +5.6 ps
slew at SS                     178 pins, worst 392 ps    3 pins, worst 340.5 ps    none, worst 313.9 ps
port-register skew at SS       25.3 ps                   24.1 ps                   24.1 ps (limit 44.4)
cells placed                   75,303                    75,698                    75,698
routing, drc, lvs              pass                      pass                      pass
signoff verdict                FAIL, 25 passed           OPEN, 26 passed           PASS
=============================  ========================  ========================  ========================

The whole ``make signoff`` after the Vt swaps printed ``SIGNOFF FAIL lohr_dof
(not signed off): 26 passed; failed: slack, electrical``, where both failures
were the pending rows of the earlier run (``nothing fails under the pending
row lohr_dof:slack: remove the row``). With those rows removed, ``signoff
run`` on the same build printed ``SIGNOFF PASS lohr_dof: 29 passed; not
applicable: lock, frozen, antenna, levels, faults``. Its drc check ran the
deck on 111 of the die's 551 windows, as that check draws them. The own
checks of that make run all pass except utilization (53.80% against the own window of
53% +- 0.5), which is unchanged by the ECO and stays pending.

What is left
============

Setup and hold close with almost nothing to spare: +0.2 ps of setup at SS
inside the fill and +0.1 ps of hold at SS on the ctrl chain head, because
the ECO's route of every wire moved the clock trees. A cleaner ECO would
keep the setup margin in its hold repair and route only its changes, which
needs the incremental route to get past DRT-1231. The mutant survivors below
need no new test, and the utilization window needs a synthesis that keeps
fewer flops for the netlist-to-RTL proof.

Surviving mutants
=================

Sign-off's mutant check passes (27 of 30, and 18 of 20 in control logic) but
leaves five survivors. Each was applied by hand to a copy of the RTL and run
through all ten bench cases under Verilator, and every output port was then
compared cycle by cycle with the unmutated RTL, TDATA while TVALID is low
included. All five match the unmutated RTL exactly, so no bench case can
catch them. Two of them do fail the RTL's slot assertions, but sign-off runs
its mutants without assertions.

=========================================  =============================================================
Mutant                                     Why no output changes
=========================================  =============================================================
dof_down_coarse.sv:43, bit 45 of the       adds 512 to alpha of P_2 and P_3 column 0 only; neither
zero left pixel                            column is ever written to its memory, as the fill uses
                                           level 2 columns 3 to 36 and level 3 columns 1 to 18
dof_pyramid.sv:878, last_row[12] stuck     three extra filter-row reads, whose data reaches only the
at 1                                       first vertical step of each level, which writes without
                                           reading
dof_composite.sv:179, upper sample bit 11  level 0 always comes with fraction 0, and the upper sample
at level 0                                 enters only as fraction x (upper - lower)
dof_down_coarse.sv:60, horizontal_op_l2    the left pixel changes only in the cycle after a step, where
inverted (control)                         nothing reads it
dof_pyramid.sv:350, !row[0] stuck at 1     extra P_1 reads in odd rows; each fill step captures its own
(control)                                  read one cycle before use, so they are overwritten first
=========================================  =============================================================

The slot assertions catch the second and the fifth on the first extra read
in every case. The bench reads only the block's ports, so that it runs
unchanged on the netlists, and it cannot see the memories' access schedule.
