======
full-5
======

Run full-5 lays out the same RTL as full-4 (commit 175c051) with two changes
to the flow, one for each check that failed on full-4-vt. It is the layout of
release 1.2 (runs/release_1.2.rst).

Netlist to RTL
==============

On full-4-vt the netlist-to-RTL check left 94 registers of
``u_pyramid.u_fill.up`` unproved, and noted that the placement clone
``u_pyramid.fill_pair[0]_reg_clone1`` had no RTL partner. The clone reads the
same D net as its original, and the other 468 copies of the block are
paired, but the register is a two-bit code with one value that never occurs,
like the two mode registers that the placement stage already keeps out of
cloning for the same failure. The placement stage now keeps ``fill_pair[0]``
out too, and the electrical repair buffers its load. On the new placed
netlist (3_place.odb) the check proved all registers in 77 s::

    PASS  rtl          6 of 6 items passed, 77 s
    "11518 of 11518 registers' next states proved equal to the RTL"

Clock trees
===========

The own clock-tree check read the write-data registers of
``u_delay_bank2`` 60.0 ps after the core tree's mean on full-4-vt, against
44.4 ps. The tree stage's estimate had them at 48.5 ps. Placement puts the
write-data registers of banks 1 to 3 in the strip east of ``u_delay_bank3``
(x from 273 to 282 um, y from 130 to 174 um), the corner farthest from the
clock pin, and 17 leaf buffers there came out 40 to 48 ps late on the
estimate, all under two level-4 buffers of the same branch.

The tree stage now looks for the latest register after the branch balance,
takes the highest buffer above it whose registers are all later than the
mean, and feeds it from the net one level up. A move stays only if the
register farthest from the mean, early or late, comes closer. Two moves
took the estimate from 45.1 to 23.0 ps (4_cts_subtrees.txt)::

    worst register 45.1 ps from the core mean
    clkbuf_3_7_0_core_clk_regs moved to clknet_1_1_0_core_clk_regs: worst 45.1 ps, now 42.0
    clkbuf_1_1_0_core_clk_regs moved to core_clk_regs: worst 42.0 ps, now 23.0
    2 subtrees moved, worst register 23.0 ps from the core mean

The second move feeds the east half of the register tree from the root net,
so that half now has one buffer fewer than the west half.

Vt-swap step
============

The first pass of full-5 stopped in the Vt-swap step with ``invalid command
name "NULL"``. Its slew pass looked cells up by their timing names, which
lose the escapes of a register's brackets, and the two pins over the slew
limit after the ECO were both driven by a register
(``u_coarse3.macro_addr[0]`` and ``u_coarse2.macro_addr[0]``, 327.8 and
322.9 ps against 320). With the lookup mended (commit 90be3e8) the step ran
but could not swap them, because scan flops are on the don't-use list, and
sign-off failed its slew items on those two pins. Commit 3b6117d lets the
step move a scan flop to a faster flavour, which keeps its footprint, and
the two swaps cleared both pins::

    after the timing ECO, slow setup 12.2 ps hold 21.0 ps, fast hold 3.6 ps, slew violators 2
    after 2 Vt swaps, slow setup 12.2 ps hold 21.0 ps, fast hold 3.6 ps, slew violators 0

The setup pass had the same lookup fault and skipped every cell that it
could not find, so register-named cells on paths within its margin were
never tried. This did not matter here, since setup was met without it.

How it was run
==============

Commit bb0a3f2 was cloned into a new folder and ``make signoff`` ran at 8
threads into an empty build folder, from synthesis to the Vt-swap step,
where it stopped. The clone was then fast-forwarded to 90be3e8, and ``make
signoff`` reran only the stages whose inputs had changed, from the Vt-swap
step on. For 3b6117d the clone was made anew and given a copy of that build
folder, and ``make signoff`` again reran the stages from the Vt-swap step
on, then the whole of ``signoff run``, the floorplan check, the own checks
and the scan shift simulation. The stage times were 33 s for synthesis,
274 s for global placement, 221 s for placement, 318 s for the trees,
1,150 s for global route, 3,873 s for the route, 137 s for the ECO and
3,559 s for the ECO's route.

Results
=======

Sign-off on 3b6117d failed only ``rebuilt`` (views/ still held release
1.1's), and every own check, the floorplan check and the scan shift
simulation passed. The release record gives the final verdicts.

=======================================  ======================  ======================
Figure                                   full-4-vt               full-5
=======================================  ======================  ======================
worst register from the core mean, tree  48.5 ps (estimate)      23.0 ps (estimate)
worst register from the core mean, final 60.0 ps                 31.8 ps (limit 44.4)
tree means apart (core less ctrl)        -27.6 ps                -4.0 ps
setup at SS after placement              -19.8 ps                -19.8 ps
setup at SS after the tree               -12.8 ps                -37.7 ps
setup at SS, global route                -14.7 ps                -15.7 ps
hold at FF, global route                 +4.7 ps                 -13.4 ps
hold buffers, tree, route and ECO        1,548, 2,244 and 158    1,418, 2,243 and 147
global-route overflow                    0                       0
router violations, route and ECO route   0 and 0                 0 and 0
setup at SS, final                       +6.7 ps                 +12.2 ps
hold at SS, TT and FF, final             +23.5, +11.8, +1.4 ps   +21.0, +13.3, +3.6 ps
Vt swaps                                 4 (hold)                2 (slew)
final cells                              72,021                  71,812
SLVT share                               7.57%                   7.81%
port-register skew at SS                 26.1 ps                 26.5 ps
IR drop, worse rail                      1.46%                   1.46%
power at TT (estimate)                   77.5 mW                 77.5 mW
netlist-to-RTL registers                 94 not proved           11,518 of 11,518
=======================================  ======================  ======================

After the tree, setup at SS read -37.7 ps on the stream inputs, against
-12.8 ps in full-4. Those paths carry the hold buffers of the edge
registers, and these came out slower at SS after this tree stage. Repair on
global routes brought setup back to -15.7 ps, but left hold at FF at -13.4
ps on ``s_axis_tdata[34]``, although its last pass had ended at +11.2 ps,
with the legalization and the incremental global route after it. The
timing ECO on the routed block repaired it with 147 hold buffers. We have
not found what moved that path between the repair and the report.

