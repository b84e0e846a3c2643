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

ROUTE_RESULT

Timing and sign-off
===================

SIGNOFF_RESULT

Before and after
================

BEFORE_AFTER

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

UNCHECKED
