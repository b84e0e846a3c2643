========================
Lohr-DOF design review
========================

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it and recomputing its budgets. Every finding below
came with a failing case, was checked against the plan's own figures, and is
fixed in the plan. The last column says what the cover has shown so far.
Results that name run full-3-eco hold for release 1.1 as well, since the
``make signoff`` from a clean clone of commit 678ee66 rebuilt that layout
with the same figures. On release 1.2 (run full-5) every cover in the table
ran again in one ``make signoff`` and passed: the bench cases with the slot
assertions, gate simulation, the four-state reset simulation, the floorplan
check, stage usage, compositing depth and the stream ports' timing
(runs/release_1.2.rst). The figures quoted below are still those of the runs
that they name.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 28 22 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - Result
   * - DR-1
     - The fill computed F_2 rows 2j-1 and 2j and F_1 rows 4j-3 to 4j in the
       row time after P_3 row j, which is 198 accesses in 160 cycles on
       ``u_coarse3`` and 166 words for a one-word-a-cycle fill.
     - high
     - F_1 row r is filled during input row 2r+14 and F_2 row m during row
       4m+12, so a row time holds at most one of each.
     - schedule model model/schedule.py (worst row per memory), RTL slot
       assertions in every bench case
     - schedule model passes for 1 to 2,160 rows with the delay banks' table included, and is seen to fail on a
       broken table (test_delay_table_faults); no slot assertion fired in the ten bench cases on RTL
   * - DR-2
     - With LAG 16, output row 8m read F_1 row 4m+1 and F_2 row 2m+1 in the
       row time in which the fill wrote them.
     - medium
     - LAG = 17, and a tap of weight 0 is never read. The frame takes
       10,454,400 cycles.
     - RTL slot assertions and the throughput figure in the workload case
     - passes on RTL: no slot assertion fired, and the workload gives 160 cycles a row and 2,880 a stripe, so 10,454,400 cycles a frame
   * - DR-3
     - Counted from the read of a delay word, its fourth pixel reached
       ``m_axis_tdata`` at cycle 21, and a coarse word serves up to 23 pixels.
     - medium
     - Depth is counted per pixel from the last row-buffer word it needs, and
       each delay word is read once for each of its pixels. The plan uses 16
       cycles.
     - compositing-depth check, seen to fail on the output lengthened by five
       registers
     - passes on the RTL of run bad-inputs-1: 16 cycles from the delay banks
       and 17 from ``u_coarse2`` and ``u_coarse3``; fails at 21 and 22 on the
       output lengthened by five registers
   * - DR-4
     - Inverse depth 4,000 had no entry above 15 to interpolate toward, and
       CoC 10 gave level 3 with fraction 29, so the mux selected S_4.
     - medium
     - The weight is flat above entry 15, the level saturates at (3, 0), and
       the mux feeds S_3 to both inputs at level 3.
     - depth_extremes bench case (inverse depth 3,840 to 4,095, CoC
       saturated), four-state reset simulation
     - passes on RTL (depth_extremes), and the four-state simulation finds no
       unknown control output in 5,539 cycles after reset (trial-8)
   * - DR-5
     - At the top of a stripe the fill computed rows below 0, and the first
       vertical-filter update read a word not written since reset.
     - low
     - The fill skips rows below 0 and uses zero taps. The first update of
       each level writes without reading.
     - RTL slot assertions in every bench case, gate simulation from random
       memory contents
     - passes on RTL (slot assertions), and sign-off's gate simulation of the
       synthesized and routed netlists of full-3-eco passes (20 of 20 items); we
       did not check whether its SRAM models start from random contents
   * - DR-6
     - A one-cycle pause at row 100, column 50 of stripe 3 shifted every later
       beat, and every later stripe and frame, by one. A core reset in
       mid-frame did the same.
     - high
     - A frame starts only on a TUSER beat, and a stripe ends for the source
       with its H-th TLAST. Only the damaged stripe stays shifted.
     - errors case (underrun, short row, long row), resets case (core reset in
       mid-frame), each followed by a clean stripe
     - passes on RTL (errors, resets), each damaged stripe followed by clean ones that match the model
   * - DR-7
     - A core reset while a unit's clock was gated left its valid bits random,
       so ``m_axis_tvalid`` was X after reset. A TUSER beat could also come
       while the edge registers were gated.
     - high
     - Every gate's enable is forced on while its domain is in reset. The
       stream edge and copy registers are not gated.
     - four-state reset simulation, idle_reset case
     - passes on RTL (idle_reset) and in the four-state simulation (trial-8),
       which fails when one valid pipeline loses its reset. A gate enable
       without the reset term still passes, because the tail counter resets
       to all ones and opens the gate
   * - DR-8
     - A core reset in mid-stripe with TREADY high completed a handshake and
       dropped the beat. A write at the ctrl reset edge lost its BVALID.
       Gating outputs with a reset at 50% input delay cannot meet timing.
     - medium
     - Reset input delay is 10% of the period. TREADY, AWREADY, WREADY and
       ARREADY are ANDed with their reset. The master is reset with
       ``ctrl_rst_n``.
     - resets case (each reset alone in mid-traffic, transfers in the reset
       cycle and the first cycle after it)
     - passes on RTL (resets), including beats offered in the reset cycles and in the first cycle after
   * - DR-9
     - At 53% the core is 270.8 um wide, and eight macros with eight 9 um
       channels need 271.88 um.
     - high
     - The macros are mirrored in pairs across four shared channels of 12 to
       14 um, a row of 248 to 256 um with 5 um at each end.
     - floorplan check, seen to fail once on a core too narrow and once on a
       moved macro
     - passes on full-3 at the frozen outline: row 251.72 um with 14.90 and
       14.93 um at the ends
   * - DR-10
     - The level mux alone (310 to 410 ps) and a bare output register after
       rounding fell under the 489 ps floor.
     - medium
     - The mux shares a stage with B - A, the blend takes the next, and
       rounding feeds ``m_axis_tdata``. Register-only stages are exempt by
       name.
     - stage-usage check on placed timing at SS
     - passes on placed full-3: no stage below 489 ps, the shortest is
       level.s3 at 586.4 ps
   * - DR-11
     - The input stream's wire budget was given as 284 ps. After setup, the
       30 ps port-register offset and both port buffers about 120 ps is left,
       and about 65 ps for TREADY.
     - low
     - The plan states 120 ps and 65 ps, and the edge and TREADY registers are
       placed within about 50 um of their pins.
     - placed timing of the stream ports at SS, floorplan check of those
       registers' distance from their pins
     - passes in routed full-3-eco: every stream input meets setup and hold
       at every corner, the tightest being ``s_axis_tuser`` into the TREADY
       register with 5.1 ps at SS; the floorplan check finds all 56 edge
       registers within 50 um of their pins

Later review
============

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 18 12

   * - Failing case
     - Severity
     - Fix
     - Cover
     - Result
   * - After a source restart the block discarded the next frame's TUSER and
       lost that frame.
     - high
     - Any accepted TUSER beat starts a new frame and abandons an unfinished
       one, also while discarding.
     - errors case
     - passes on RTL (errors: a TUSER in mid-stripe and a TUSER while discarding, each followed by a clean frame)
   * - Under nearly full coverage, truncation residues of two pyramid levels
       carried a fill color to 4098 (F_2) and 4096 (F_1), and the fill kept
       12 bits, so red and green wrapped to between 1 and 1009 on 62 of 2,048
       outputs where 1023 was due.
     - high
     - The fill saturates its three colors at 4095, in the model and the RTL.
       The bound is derived in the plan.
     - fill_limit case, test_fill_bound in the model's self-tests
     - passes on RTL (fill_limit, 2,048 of 2,048 outputs); the model test
       derives the bound of 4098 and sees the width check fail without the
       saturation

Review of the FRAMES change (release 1.3)
=========================================

The change was reviewed in the same way before the patch was written. Its
covers ran on the patched copy and on the ECO's database.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 18 12

   * - Failing case
     - Severity
     - Fix
     - Cover
     - Result
   * - The count flops joined the nearest clock-tree leaf, which can sit
       behind the datapath gate. The gate closes 63 cycles after the last
       drain slot, so after a longer idle gap the start pulse came one edge
       before the gate opened and the frame was not counted.
     - high
     - The count flops are clocked from free ``core_clk`` leaves, like the
       framing registers, and the ECO joins them only to leaves that no clock
       gate feeds.
     - frames case (idle gaps of 300 to 602 cycles before TUSER beats), and
       the ECO's clock lines in its run record
     - passes on RTL, gate netlists and the ECO netlist (frames: starts after 300 to 602 idle cycles counted); the 16 count registers sit on free leaves clknet_leaf_83 to 87 of core_clk
   * - The incremental detailed route of this block had stopped with DRT-1231
       on untouched pins in two runs, and the timing ECO's workaround routes
       every wire again, which moves the clock trees where release 1.2 has
       +12.2 ps setup and +3.6 ps FF hold.
     - high
     - The ECO's route can run on the changed nets alone, and a stop on
       DRT-1231 puts the named pin's net on a list whose wires are taken out
       before the next try. That failed on this patch for a found cause, so
       the ECO routes every wire from its guides, and every path is signed
       off at both corners.
     - the ECO's run record (router lines, nets routed) and sign-off of the
       ECO configuration
     - the route of the changed nets alone stopped on DRT-1231 (delay_rd_data[154]_reg/SI, untouched); every wire routed from the guides, 0 violations; ECO sign-off passes setup (+5.7 ps) and hold (+20.3, +10.7, +2.8 ps) at SS, TT and FF. Later, with every other wire held (run eco-frame-count-held-4): 606 nets routed again, setup +10.6 ps and hold +20.0, +12.8, +3.3 ps, lvs clean, but 145 corner-spacing and end-of-line violations against held wires at sign-off, so the route of every wire stays and the held route is open in signoff/pending
   * - The flow's ECO repair works to 10 ps margins on every path, lets
       resized cells move in legalization and can remove buffers, so start
       cells would move or go.
     - medium
     - Start cells and nets away from the patch are dont_touch, repair keeps
       footprints and removes no buffer, and only the patch's cells are
       legalized.
     - sign-off's frozen placement item and its cells_moved figure
     - frozen placement and clock tree pass: 209 cells added, 81 removed (all listed), 0 resized, 0 moved
   * - A core reset alone cleared the count but kept the configuration, so a
       driver that read FRAMES = 1000 and then wrote GAIN saw 1 after the
       reset and waited about 64,500 frames.
     - medium
     - Only a ctrl reset clears the count. Its flops take ``ctrl_rst_n`` as a
       synchronous reset, a timed path since the clocks are synchronous.
     - frames case (core reset between a GAIN write and the read, ctrl reset
       in mid-frame)
     - passes on RTL, gate netlists and the ECO netlist (frames: count kept across the core reset, cleared by the ctrl reset while frame 8 completes)
   * - One new flop in each chain added two hops of 200 um or more on the
       eastern chains, each on an SDFH QN net that also drives logic.
     - medium
     - Each new flop joins a chain that passes within 30 um of it. The chains
       may then differ by up to 16 flops.
     - shift simulation through every chain on the ECO netlist, sign-off's
       slew items, chain lengths in the run record
     - shift simulation passes on the ECO netlist (16 chains, longest 731 flops, 1,526 cycles); hops 0.3 to 17.7 um; slew 0 pins over
