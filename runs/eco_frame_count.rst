===============
eco-frame-count
===============

Run eco-frame-count is the functional ECO of release 1.3. It adds the FRAMES
register (interface, Registers) to the final database of release 1.2 (run
full-5) without a new implementation. The change is eco/frame_count/
frame_count.patch, and flow/eco.mk runs it from ``make``. Everything ran at 8
threads on a copy of full-5's build folder, whose base stages did not rerun.

Patch
=====

The synthesis of the patched RTL maps the whole design again, and ABC gives
unchanged logic a different structure, so the mapped netlists of the two
releases cannot be compared cone by cone. A first comparison found 3,937
endpoints with a different structure, and a sat miter of every such cone was
1.3 GB of Verilog. The registers to patch are therefore found on the
generic netlists (before technology mapping), where only 36 registers
differ in structure. Sat then proved the next state of 20 of them equal
(``u_pyramid.c2_read_kind[2:0]``, ``c2_req_ce`` and
``s_axil_rdata[31:16]``), and found the 16 others changed::

    registers and output ports, old 11061 new 11077
    differing in structure 36, equal in function 20
    changed 16, added 16, gone 0, missing from the mapped netlist 0
    endpoints to patch 32, gates to copy 177

A sat option that ignores unknown values in the old design
(``-ignore_gold_x``) first proved even ``s_axil_rdata[0]`` equal. It was
dropped, and the proof now fails on those bits as it must.

The patch stage copies the 177 gates and 16 count registers into the final
database, removes the 81 cells of the old read-data cones that then drive
nothing, and places the new cells with every start cell locked (farthest
move 6.0 um). The count registers land at the south end of the middle, near
the read-data registers that load them, not at the west end beside the
framing state as the plan expected, because their loads are there. Each
joined a free ``core_clk`` leaf 2.3 to 10.7 um away, four at most on a leaf,
and a scan chain with hops of 0.3 to 17.7 um (chains 8 and 9, 731 and 723
flops against 719 and 720).

Repair on placement estimates of the whole block first inserted 512
buffers, because the routed block's own paths read up to -122.7 ps there.
The stage now times the unchanged nets on release 1.2's extracted
parasitics and only the 405 rewired nets on estimates, and keeps every start
cell and net away from the patch dont_touch::

    patched, unchanged nets extracted, the rest on placement estimates, slow setup -1.5 ps hold 12.1 ps, fast setup 91.2 ps hold -7.0 ps, slew violators 0
    repaired, unchanged nets extracted, the rest on placement estimates, slow setup -1.5 ps hold 21.0 ps, fast setup 91.2 ps hold 3.6 ps, slew violators 0
    repair buffers 16, new cells resized 4

The resizer cannot buffer in front of a dont_touch pin (RSZ-3006 on a scan
enable net), so the start cells on rewired nets stay free, and footprint
matching leaves them only Vt swaps. The four resized new cells were not
legalized at first, and check_placement found one overlap (DPL-0033).

Route
=====

The incremental route was tried twice. The first try, before the repair on
estimates, was stopped after iteration 0 (2,226 violations). The second
routed the 405 changed nets with every other wire kept. The router found
access points for only the 6,393 pins of those nets, and stopped in its third
pass on a register that the patch never touched, 38 um from the nearest new
cell::

    [INFO DRT-0199]   Number of violations = 2099.
    [INFO DRT-0199]   Number of violations = 1033.
    [ERROR DRT-1231] Pin delay_rd_data\[154\]_reg/SI does not have access point

Each pass took 22 minutes, as long as a pass of a full route, because every
pass covers the whole die. The cause is that an untouched net that a later
pass rips up in a window with violations has no access points. The stage's
retry (take out that pin's net and route again) would cost at least 50
minutes a try, with more such nets likely, so the ECO routes every signal wire
again from its guides, as the timing ECO of release 1.1 does
(``ECO_ROUTE_INCREMENTAL = 0``). The retry stays in the stage for an
incremental run.

The route from the guides laid 72,865 nets in 75 minutes and 7 passes
(20,118, 2,106 and then fewer violations, 0 at the end)::

    nets routed 72865, wires taken out 72460, router violations 0

The extraction then showed why the SPEF of the first views missed the new
registers: the patch had created them with plain brackets in their names,
where the database escapes them, so the SPEF reader found no instance
``frame_count\[15\]_reg``. A names stage after the route now escapes them.
The Vt-swap step found nothing to mend::

    after the timing ECO, slow setup 5.7 ps hold 19.8 ps, fast hold 2.8 ps, slew violators 0
    after 0 Vt swaps, slow setup 5.7 ps hold 19.8 ps, fast hold 2.8 ps, slew violators 0

Timing and sign-off
===================

``signoff run signoff/lohr_dof_frame_count.toml --record`` in the patched
copy gave ``SIGNOFF PASS lohr_dof_frame_count: 29 passed``, with lock,
antenna, levels, faults and record not applicable, and the ``--release``
run that followed gave ``SIGNOFF PASS lohr_dof_frame_count: 30 passed``
(runs/release_1.3.rst). The frozen check keeps
ports, pins, pin order, outline, placement and clock tree::

    frozen: ports, pins, pin_order, outline, placement, clock_tree 0 changes; 0 except names that match no change
    cells_added 209, cells_removed 81, cells_resized 0, cells_moved 0, nets_rerouted 28235

The 209 added cells are the patch's 177 gates and 16 registers and 16
repair buffers. The 81 removed cells are the old read-data cones, each
listed. No start cell moved. Because every wire was routed again, 28,235
nets changed their routes, against the 405 nets whose pins changed (of
73,064 in release 1.2). The worst paths did not move::

    setup/func/SS 0.00569 ns, u_pyramid.l2_vertical_reg/QN to u_pyramid.p2_word[46]_reg/D
    hold/func/SS 0.0203 ns, taps1[126]_reg/QN to delay_rd_data[356]_reg/SI
    hold/func/TT 0.010738 ns, u_coarse3.macro_addr[4]_reg/QN to u_sequencer.weight_pixel[5]_reg/SI

Mutants on the patched RTL caught 29 of 30 (96.7%) and 18 of 20 in control
logic (90%). The three survivors are three of the four mutants of release 1.2
in unchanged pyramid logic, each shown there to change no output
(runs/area_recovery.rst). The floorplan check, the seven own checks and the
shift simulation (16 chains, 1,526 cycles) pass on the ECO's database and
netlist.

Before and after
================

=============================  =====================  =====================
Figure                         Release 1.2 (full-5)   Release 1.3
=============================  =====================  =====================
registers at synthesis         11,043                 11,059
cells, final                   71,812                 71,940
cell area (um2)                10,521.8               10,538.0
nets routed again              \-                     28,235 (405 changed)
setup at SS                    +12.2 ps               +5.7 ps
hold at SS, TT, FF             +21.0, +13.3, +3.6 ps  +20.3, +10.7, +2.8 ps
worst slew at SS               312.0 ps               305.9 ps
port-register skew (SS)        26.5 ps                26.2 ps func, 31.9 shift
clock slew at TT               42.9 ps                42.8 ps
power (TT, estimate)           77.5 mW                77.5 mW
IR drop                        1.46%                  1.46%
SLVT share                     7.81%                  7.80%
scan chains (flops)            7 of 720, 9 of 719     7 of 720, 7 of 719,
                                                      723, 731
shift cycles                   1,504                  1,526
=============================  =====================  =====================

The setup figure at SS fell by 6.5 ps on a pyramid path that the patch does
not touch, because routing every wire again moved its wires. That is the
cost the plan's review named for a route of every wire.

Metal-only version
==================

The base has no spare cells, so this change moved no start cell but needed
new cells on every layer. A metal-only version would need spare cells placed
in release 1.2's base: for this patch about 180 gates and 16 flops (AND, OR,
NAND, AOI, OAI and OA cells, inverters and SDFH flops) near the register bus
at the south end of the middle, plus tie cells, all tied off and
dont_touch, with spare flops left free so that the tree builder can clock
them. The patch would then only rewire them on the upper metals.

Unchecked
=========

* The route of the changed nets alone was not made to work. Its retry after
  DRT-1231 is in the stage but was not run to the end on this patch, so
  whether it converges is open.
* ``make signoff`` was not run from a clean checkout for this release. The
  figures come from the ECO's own stages and sign-off on a copy of full-5's
  build, and the release record says which runs gave them.
* The drc deck covers only the windows that the check draws (111 of 551).
* SRAM timing and power are estimates from the typical-only model.
