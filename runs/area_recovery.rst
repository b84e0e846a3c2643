===============================================
Area recovery: registers that serve no function
===============================================

Release 1.1 missed the own utilization window (53.80% at the frozen outline
against 53% +- 0.5). The cause was in the netlist. Since commit 3fcaaa9 the
synthesis keeps every RTL flop, so that the netlist-to-RTL check can pair
registers one for one, and the RTL held flops whose bits were constant,
copies of another register's bits, or never read. Each of them was a scan
flop, a clock-tree sink and a hold-repair endpoint, and none served the
function. We listed them, changed the RTL so that each register holds only
the bits that carry data, and laid the block out again at the frozen outline
(run full-4). The starting utilization is now inside its window and timing
closes, but the netlist-to-RTL check and the own clock-tree check fail on
that layout, so the block is not signed off.

The list
========

``make register-list`` (flow/register_list.tcl) takes the design as the
flow's synthesis leaves it before mapping, with every RTL flop and its
register name, and runs yosys's ordinary passes on it one at a time until
nothing changes: ``opt_dff`` (a constant flop), ``opt_merge`` (a flop equal
to another, whose debug log names the one that stays) and ``opt_clean`` (a
flop that nothing reads). It writes register_list.tsv and a summary by
register into the build's reports, and it fails if any flop goes. On the RTL
of release 1.1 (commit d52f75a, the script of commit 8cd4c33) it printed::

    flops after synthesis 11755, after the ordinary passes 11253, removed 502
    ERROR: ... register list: the ordinary passes remove 502 flops that the RTL holds

The table groups the 502 flops by RTL register. The synthesized netlist names
a register after the wire that it drives, so where that wire belongs to
another module the table gives the RTL register instead (the lanes of
``u_delay.lane_field`` appear as ``delay_req_wdata``, for example). A copy
names the register that stays. Bits are counted as in the RTL declaration.
No flop was removed as unread, because the flow's synthesis already drops a
flop that drives nothing before it names the registers.

===================================  ================================================================================  =====  =================================================================================================================================
Register (RTL)                       Reason                                                                            Flops  Bits
===================================  ================================================================================  =====  =================================================================================================================================
u_delay.lane_field, lanes 0-2        constant                                                                          28     49, 56-63, 116, 120-127, 179, 184-191, 244
u_delay.lane_field, lanes 0-2        copy, same register                                                               12     50-52, 113-115, 177, 178, 180, 241-243
u_stream_out.m_axis_tdata            constant                                                                          2      30, 31
u_level_select.out_frac              constant                                                                          1      2
u_level_select.out_frac              copy of u_level_select.out_frac[2]                                                2      0, 1
u_level_select.out_level             copy of u_level_select.out_frac[2]                                                1      2
u_stream_in.pixel_valid              copy of u_sequencer.stage_valid[1]                                                1      -
u_coarse1.macro_wdata                constant                                                                          34     94-127
u_coarse2.macro_wdata                constant                                                                          34     94-127
u_coarse3.macro_wdata                constant                                                                          34     94-127
composite.s2_pixel                   copy of composite.s2_uncovered[0]                                                 1      36
composite.s3_fill_high[3]            constant                                                                          1      16
composite.s3_fill_low[3]             constant                                                                          1      17
composite.s7_seed                    constant                                                                          1      9
composite.s8_seed                    constant                                                                          1      9
composite.s9_seed                    constant                                                                          1      9
u_sequencer.in_phase_x[0]            copy of u_sequencer.stage_col[1][0]                                               1      -
composite.u_sample1.s1_lower_weight  constant                                                                          1      1
composite.u_sample1.s1_lower_weight  copy of composite.u_sample3.s1_upper_weight[0]                                    1      0
composite.u_sample1.s1_upper_weight  copy of composite.u_sample3.s1_upper_weight[0]                                    1      0
composite.u_sample2.s1_lower_weight  constant                                                                          1      2
composite.u_sample2.s1_lower_weight  copy of composite.u_sample3.s1_lower_weight, composite.u_sample3.s1_upper_weight  2      0, 1
composite.u_sample2.s1_upper_weight  copy of composite.u_sample3.s1_upper_weight                                       2      0, 1
composite.u_sample3.s1_lower_weight  constant                                                                          1      3
composite.u_sample3.s1_lower_weight  copy of composite.u_sample3.s1_upper_weight[0]                                    1      0
u_delay_bank0.macro_wdata            constant                                                                          11     180, 191, 244, 248-255
u_delay_bank0.macro_wdata            copy, same register                                                               37     49-52, 56-63, 113-116, 120-127, 177-179, 184-190, 241-243
u_delay_bank1.macro_wdata            constant                                                                          11     180, 191, 244, 248-255
u_delay_bank1.macro_wdata            copy, same register                                                               37     49-52, 56-63, 113-116, 120-127, 177-179, 184-190, 241-243
u_delay_bank2.macro_wdata            constant                                                                          11     180, 191, 244, 248-255
u_delay_bank2.macro_wdata            copy, same register                                                               37     49-52, 56-63, 113-116, 120-127, 177-179, 184-190, 241-243
u_delay_bank3.macro_wdata            constant                                                                          11     180, 191, 244, 248-255
u_delay_bank3.macro_wdata            copy, same register                                                               37     49-52, 56-63, 113-116, 120-127, 177-179, 184-190, 241-243
u_level_select.s3_frac               constant                                                                          3      0-2
u_level_select.s3_level              constant                                                                          1      2
pyramid.bases_cur                    constant                                                                          26     2-4, 7, 10-12, 15, 18-20, 23, 67, 71, 74, 75, 78, 79, 106, 107, 110, 111, 115, 116, 123, 124
pyramid.bases_cur                    copy, same register                                                               41     0, 1, 8, 9, 16, 17, 25, 29, 33, 37, 40-42, 47-50, 55-58, 63-66, 72, 73, 81, 85, 89, 93, 97, 101, 104, 105, 112, 113, 119-121, 127
pyramid.bases_last                   constant                                                                          1      52
pyramid.bases_last                   copy, same register                                                               33     0-4, 7-10, 15-19, 23-27, 30, 31, 33, 37, 40-43, 46-49, 51, 55
pyramid.fr_source                    constant                                                                          1      1
pyramid.u_down_coarse.sum_even_l2    constant                                                                          5      15, 31, 47, 62, 63
pyramid.u_down_coarse.sum_even_l3    constant                                                                          5      15, 31, 47, 62, 63
pyramid.u_down_coarse.sum_odd_l2     constant                                                                          5      15, 31, 47, 62, 63
pyramid.u_down_coarse.sum_odd_l3     constant                                                                          5      15, 31, 47, 62, 63
pyramid.u_down_l0.horizontal_word    constant                                                                          10     15, 31, 47, 62, 63, 79, 95, 111, 126, 127
pyramid.u_fill.up                    constant                                                                          2      47, 95
pyramid.u_fill.weight                copy of pyramid.u_fill.own_1                                                      2      0, 11
u_weight.out_valid                   copy of u_level_select.out_valid                                                  1      -
u_weight.s1_valid                    copy of u_level_select.s1_valid                                                   1      -
u_weight.s2_valid                    copy of u_level_select.s2_valid                                                   1      -
u_weight.s3_valid                    copy of u_level_select.s3_valid                                                   1      -
===================================  ================================================================================  =====  =================================================================================================================================

Changes in the RTL
==================

Each listed register now holds only its informative bits. A constant bit is a
constant in the RTL, a copy reads the register that stays, and no pipeline
stage was removed, so the latency is still 2,746 cycles. The model did not
change.

=============================  ======================================================================
Registers                      Change
=============================  ======================================================================
level selector out_frac,       The fraction is 0, 16, 32 or 48 and the level at most 3 (specification,
out_level, s3_frac, s3_level   Level selection), so level bits 1:0 and fraction bits 5:4 are held from
                               the selector through the delay words to the compositor; the others are
                               constants at the ports of each unit
u_delay.lane_field             51 bits a lane instead of 64; the zeros go back in when the word is
                               written
SRAM wrappers                  a DATA_BITS mask: a bit that is always zero gets no write or capture
                               register and reads as 0 (delay lanes 63:56 and 53:49, coarse words
                               127:94, filter-row alpha bit 15 of each column)
sampler vertical weights       one set of phase registers in the compositor feeds all three
                               samplers, since the low k bits of 2^k - q are those of -q
weighting valid bits           the level selector's valid pipeline, which has the same four stages
u_stream_in.pixel_valid        stays; the sequencer's first slot valid reads it
u_sequencer.in_phase_x[0]      reads stage_col[1][0]
composite s2_uncovered[0]      reads alpha bit 0 of s2_pixel, since 1024 - alpha has alpha's bit 0
composite s3_fill_*[3]         alpha's products are sized for 11 bits
composite seed bit 9           every seed lies between 512 and 1023, so bit 9 is a constant 1
u_stream_out.m_axis_tdata      bits 31:30 are constant zero outputs
pyramid bases_cur, bases_last  a row base is the ring slot times 33, 17 or 9, which for these slot
                               counts is the slot written twice; only the slots are registered and
                               the region start is added with the word offset
pyramid fr_source              one bit, since it takes two values
down-sampler sums, write and   horizontal sums sized to 14 bits a color and 13 for alpha; the top bit
stored words                   of each alpha partial sum is written as zero and not registered
fill up and weight             the up-sampled pair is held in the 47-bit pixel format; weight bit 0
                               reads own_1's alpha bit 0
=============================  ======================================================================

Reading the RTL for the same causes found a few more bits that the passes do
not see, and they were changed in the same way: phase bit 0 of the row
(the inverse of ``stage_row[1][0]``, which opt_merge does not pair), the
level selector's low product bits 5:0, which reach neither the saturation
compare nor the level bits, color bit 14 and alpha bit 13 of the horizontal
sums, and bits 63 and 127 of the stored filter-row word. Three others were
left: ``c2_reading`` could be coded in fewer bits (a recoding, not a
constant or a copy), and the fill's alpha paths could be narrower if they
relied on alpha being at most 1024, which is a property of the weighting unit.

The bench passes on the new RTL with the slot assertions on (``signoff run
--only bench``: 14 of 14 items, all ten cases), against the locked bench and
cases.

Synthesis
=========

On the new RTL (commit 175c051) ``make register-list`` prints::

    flops after synthesis 11043, after the ordinary passes 11043, removed 0

We also ran the synthesis script from before commit 3fcaaa9 (``synth
-flatten`` with the ordinary passes, no keep settings) on the same RTL in a
build folder of its own. It maps 11,045 flops against the flow's 11,043. The
two extra flops come from its fsm pass, which recodes the two-bit mode
registers ``u_pyramid.l0_mode`` and ``u_pyramid.coarse_mode`` into three
bits each (and ``u_pyramid.c2_source`` within its two bits). They stay
because the flow runs no fsm pass. Every other flop pairs by name, apart
from the naming of register arrays. On release 1.1 the
same comparison gave 11,225 flops without the keep settings against 11,749
with them. One synthesis script stays, flow/synth.tcl, for the reason given
in the plan (Synthesis).

Cells and flops by unit come from ``make unit-area``, which synthesizes with
the same passes but keeps each module, so the totals lie above the flat ones
(see the plan, Size by unit). Areas are as Yosys prints them, to three or
four figures.

===================  =========  =========  =========  =========  =======  =======
Unit                 Flops 1.1  Flops 1.2  Cells 1.1  Cells 1.2  um2 1.1  um2 1.2
===================  =========  =========  =========  =========  =======  =======
u_stream_in          278        278        936        942        139      138
u_weight             208        204        3,056      2,975      377      371
u_level_select       76         66         850        853        111      110
u_sequencer          505        502        1,323      1,311      209      207
u_pyramid, all       5,445      5,241      31,446     30,445     4,180    4,020
u_delay              273        224        2,414      2,158      267      236
u_delay_bank0..3     2,092      1,676      6,248      5,004      912      730
u_filter_rows        267        263        537        530        90       89
u_coarse1..3         801        597        1,611      1,206      270      201
u_composite, all     1,794      1,754      20,836     19,584     2,680    2,480
u_regs               255        255        1,409      1,409      185      185
u_stream_out         35         33         75         71         12       11
total, hierarchical  12,029     11,093     70,743     66,490     9,430    8,780
===================  =========  =========  =========  =========  =======  =======

The columns 1.2 are the RTL of commit 175c051, which run full-4 laid out. The
unit-area run of each RTL also counts flops that the flat synthesis drops,
so its flop totals lie above the flat ones (11,749 and 11,043).

Surviving mutants
=================

The new RTL moves sign-off's draw. On commit 175c051 ``signoff run --only
mutants`` caught 29 of 30 (96.7%) and, in control logic, 17 of 20 (85%),
with one more proved equivalent and two set aside by its own rule. Four
mutants survive. Each was applied by hand to a copy of the RTL, matched to
the mutated cell of sign-off's netlist, and run through all ten bench cases
under Verilator with sign-off's build options. A module bound to
``lohr_dof`` in the scratch build (the bench itself is unchanged) recorded
every output port once a core cycle and on every change, TDATA while TVALID
is low included, and the records were compared with those of the unmutated
RTL. All four are identical on every port in every case, while probes
inside the block show each mutation taking effect (``write_sums`` differs
in 21,105 cycles of the workload case, for example). Only the fourth fails
the RTL's slot assertions, once for each extra read, and sign-off runs its
mutants on the netlist, which carries no assertions.

=========================================  =============================================================
Mutant                                     Why no output changes
=========================================  =============================================================
dof_down_coarse.sv:118, vertical_op_l2     the sums register loads every cycle, but the filter-row
stuck at 1 in the write_sums enable        memory takes it only in the cycle after a level-2 or level-3
                                           vertical step, when it still holds that step's sums
dof_down_coarse.sv:67, horizontal_op_l2    left_l2 loads in every cycle except a step; P_1's word
inverted for left_l2 (control)             changes only at the level-1 step just before each level-2
                                           step, so it holds the word the previous step took
dof_pyramid.sv:175, tl_col == 1 becomes    slots_last takes the previous row's slots one cycle early;
tl_col == 0 (control)                      it is read only for spilled accesses, decoded from column 3
                                           on and never in row 0
dof_pyramid.sv:363, !row[0] stuck at 1     extra P_1 reads in odd rows leave the memory unchanged, and
(control)                                  each level-1 fill step uses the word captured one cycle
                                           before it from its own read
=========================================  =============================================================

Each reason rests on the row timeline, which starts only at row 0, column 0
of a stripe or a restart and then steps one column a cycle through rows of
160 slots without a gap. No reset, register write, underrun or misplaced
TLAST or TUSER starts it in mid-row, and ``scan_out`` is tied low in the RTL,
so we know of no input at the ports that shows any of the four. No port
test is therefore listed for them in signoff/pending. What was run is the
ten bench cases under two-state Verilator with seed 1, compared cycle by
cycle, plus the argument for each mutant. No gate-level run, second
simulator or memory model with unknown read data was used for this.

Layout, run full-4
==================

Run full-4 is ``make signoff`` from a clean clone of commit 175c051 into an
empty build folder at 8 threads, with the timing ECO stage of that commit.
The floorplan, read before placing, holds 9,267 um2 of standard cells and
16,790 um2 of macros over the frozen core of 49,565 um2::

    PASS utilization: 52.57% (cells 9267 + macros 16790 over core 49565 um2), planned 53% +- 0.5

At global route the run had no overflow, setup at SS of -14.7 ps (TNS
-47.3 ps) and hold at FF of +4.7 ps after 186 setup repairs and 2,244 hold
buffers. The route reached 0 violations in five iterations (72 minutes), and
the routed block read +7.8 ps of setup, -0.3 ps of hold at SS, -6.2 ps at FF
and 62 slew pins over. The timing ECO changed 291 cells, its route of every
signal wire reached 0 violations in seven iterations (71 minutes), and the
result was +10.0 ps of setup and +20.5 ps of hold at SS, no slew pin over,
but -8.1 ps of hold at FF on two write-data registers of ``u_delay_bank3``.
Sign-off's slack check read the same -8.061 ps in both modes. Each of the two
paths is a NOR2 and an AO21 behind a ``u_delay.lane_field`` register whose
clock arrives 58 ps before the channel register's.

The Vt-swap step of the ECO (commit fbbcb91) now also takes the cells of each
path that misses hold to the next slower flavour, from the capture end back
to the launching flop, while the hold rises and setup at SS stays at 0 or
above. No wire moves. ``make signoff`` from a clean clone of fbbcb91, on a
copy of full-4's build, reran only the stages from that step on::

    after the timing ECO, slow setup 10.0 ps hold 20.5 ps, fast hold -8.1 ps, slew violators 0
    after 4 Vt swaps, slow setup 10.0 ps hold 24.4 ps, fast hold 1.4 ps, slew violators 0

``signoff run`` then printed ``SIGNOFF FAIL lohr_dof (not signed off): 26
passed; failed: rtl, rebuilt``. The rebuilt check fails because views/ still
holds release 1.1's LEF and timing models, which were left there since this
layout is not a release. The rtl check and one own check fail on the layout
itself:

* ``rtl``: "94 of 11518 registers' next states differ from the RTL:
  u_pyramid.u_fill.up[0] ...", while all 77 outputs are proved equal to the
  RTL, every register of the final netlist is proved equal to the
  synthesized one (``equiv``), and gate simulation of both netlists passes.
  The check notes that the final netlist's
  ``u_pyramid.fill_pair[0]_reg_clone1`` has no RTL partner, and that the
  differences come through it. That flop is the placement stage's fanout
  clone of ``u_pyramid.fill_pair[0]_reg`` and reads the same D net, and the
  other clones of the block are paired. On the floorplan's netlist of the
  same RTL the check proves 11,043 of 11,043 registers, and on the placed
  netlist (3_place.odb, after the clones) it fails exactly as on the final
  one, so the placement stage's cloning is where it starts. The same check
  passed on release 1.1. We have not found why this clone stays unpaired, so
  the item stays open with that figure.
* Own clock-tree check: "core_clk register 60.0 ps from the mean, over
  44.4". The latest sinks are the write-data registers of ``u_delay_bank2``
  in the bank2 and bank3 channel, up to 478.1 ps against a mean of 418.1 ps.
  The tree means are 27.6 ps apart (limit 30). The same registers are the
  latest in sign-off's port-skew item of the shift mode (57.5 ps at SS,
  limit 250 ps). At the tree stage the check already read 48.5 ps. A fix
  belongs in the tree stage, for example a leaf of their own for the
  channel's write-data registers, and needs a new layout.

Every other sign-off check passed on this layout: setup and hold in both
modes at SS, TT and FF (worst setup +6.7 ps at SS, worst hold +1.4 ps at
FF), slew and capacitance, port skew (26.1 ps at SS), clock slew (44.7 ps),
IR drop (1.46% on VSS, 1.16% on VDD), power (77.5 mW at TT, an estimate
with the SRAMs' typical model), drc (deck on 111 of 551 windows), LVS,
equivalence, gate simulation (20 of 20), bench, coverage and mutants. The
floorplan check, the scan shift simulation (16 chains of 719 and 720 flops,
1,504 shift cycles) and the other own checks passed.

Before and after
================

=======================================  ======================  ======================
Figure                                   Release 1.1             full-4 (fbbcb91)
=======================================  ======================  ======================
flops at synthesis                       11,749                  11,043
cells at synthesis                       65,349                  61,394
standard-cell area at synthesis (um2)    9,020.0                 8,462.2
starting utilization (own check)         53.80%                  52.57%
hold buffers, global route and ECO       1,876 and 116           2,244 and 158
final cells                              75,698                  72,021
SLVT share                               7.26%                   7.57%
setup at SS, worst                       +0.2 ps                 +6.7 ps
hold at SS and FF, worst                 +0.1 ps and +5.6 ps     +23.5 ps and +1.4 ps
power at TT (estimate)                   79.0 mW                 77.5 mW
IR drop, worse rail                      1.55%                   1.46%
clock trees, register from mean          37.2 ps                 60.0 ps (limit 44.4)
netlist-to-RTL registers                 proved                  94 not proved
=======================================  ======================  ======================

Open
====

* The block is not signed off and release 1.2 was not made. The rtl check's
  unpaired clone must be understood, and the clock tree of the delay
  write-data registers mended, which needs a new layout.
* Hold at FF closes with 1.4 ps to spare, and only through Vt swaps.
* Four mutants survive (above), none of them visible at the ports.
