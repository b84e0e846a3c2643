==========================================================
Supply connection of the placed block (run clean-eco-2)
==========================================================

The flow ran ``global_connect`` in the power-grid stage and again in the
clock-tree stage. OpenROAD does not connect an instance made after that
command, so the cells that global placement and placement make (port
buffers, register clones, tie cells, scan buffers, the lockup latch and the
resizer's buffers) sat in the placed database with their VDD and VSS pins on
no net until the clock-tree stage. The landing check never looked at supply
pins, so a flow that lost the clock-tree stage's ``global_connect`` would
still have passed it.

Fix
===

Global placement and placement now run ``global_connect`` before they write
their databases (commit 61b11d6). The floorplan check, which CI runs on the
placed database, counts every power and ground pin of every instance, macros
and tap cells included, and fails when one is not on a net of its own kind.

We placed the block twice at 8 threads into empty build folders, once with
the flow of commit 3006e68 and once with that of 61b11d6. Synthesis netlist
and floorplan database came out byte for byte the same.

======================================  ====================  ===============
Placed database                         flow of 3006e68       flow of 61b11d6
======================================  ====================  ===============
supply pins                             145,518               145,518
supply pins without a supply net        10,060 (5,030 cells)  0
pins on VDD, and on VSS                 67,729                72,759
instances (master, place, orientation)  72,759                the same
signal nets with their pins             68,096                the same
floorplan check                         FAILED                passed
======================================  ====================  ===============

The 5,030 cells are 4,088 buffers (the resizer's and the scan-out buffers),
481 register clones, 325 tie cells, 135 port buffers and the lockup latch.
The check's lines on the old database::

    supply pins: 145518, without a supply net 10060
    MISS 10060 supply pins without a supply net, first pixel_depth\[10\]_reg_clone1/VDD, ...
    floorplan check FAILED: 1 misses

On a copy of the new placed database with one VDD pin taken off its net
(the open-supply script run by hand, then ``make check FLOORPLAN_ODB=...``)::

    supply pins: 145518, without a supply net 1
    MISS 1 supply pins without a supply net, first port_buffer_core_rst_n/VDD
    floorplan check FAILED: 1 misses

The change connects pins only, and the placement shows it: no cell and no
signal net differ. From the clock-tree stage on, the old flow connected the
same pins, so the later stages see the same design.

Clean sign-off
==============

``make signoff`` ran at 8 threads in a clean clone of commit 61b11d6, into
an empty build folder on a machine with no earlier build. The base stages to
the views took 209 minutes: global route 32, detailed route 64 (7 passes,
19,454 to 0 violations) and the timing ECO's route of every wire 78 (7 passes,
19,992 to 0). The sign-off part took 22 minutes.

The result is release 1.2's layout again. The LEF and both timing models that
the run wrote are byte for byte the committed ones in views/, and
``signoff``'s rebuilt item passed. ``--record`` wrote runs/signoff.csv with
the 16 figures it already held. Global route read -15.7 ps and TNS -51.9 ps
at SS, as in run full-5. The floorplan check on the final database counts
419,404 supply pins, fill and decaps included, none without a net.

=============================  ===========================================================
Run                            Last line
=============================  ===========================================================
``signoff run``, release 1.2   SIGNOFF PASS lohr_dof: 28 passed; not applicable: lock,
                               frozen, antenna, levels, faults, record
floorplan check                floorplan check passed
own checks                     7 passed (stage usage, compositing depth, SLVT share,
                               register fanout, utilization, clock trees, four-state)
scan shift simulation          scan shift passed: 16 chains, 1504 shift cycles, longest
                               chain 720
=============================  ===========================================================

=====================================  ==================  ==================
Figure (SS unless named)               run full-5          run clean-eco-2
=====================================  ==================  ==================
setup slack                            +12.2 ps            +12.2 ps
hold slack, FF                         +3.6 ps             +3.6 ps
cell area                              10,521.8 um2        10,521.8 um2
wire length                            571,452 um          571,452 um
power, TT                              77.5 mW             77.5 mW
SLVT share                             7.81%               7.81%
clock trees, core registers from mean  31.8 ps             31.8 ps
=====================================  ==================  ==================

The same ``make signoff`` then built release 1.3 on that database. The
ECO's stages took about 110 minutes, 95 of them in the route of every wire from
its guides (72,865 nets, 7 passes, 20,118 to 0 violations). The LEF and both
timing models in views/frame_count are again byte for byte the build's.

=============================  ===========================================================
Run                            Last line
=============================  ===========================================================
``signoff run``, release 1.3   SIGNOFF PASS lohr_dof_frame_count: 29 passed; not
                               applicable: lock, antenna, levels, faults, record
floorplan check (ECO)          floorplan check passed
own checks (ECO)               own checks: 4 passed, 3 failed
scan shift simulation (ECO)    not run
=============================  ===========================================================

``--record`` wrote the patched copy's runs/signoff.csv with the figures that
runs/signoff.csv already held for release 1.3 (setup +5.7 ps, FF hold +2.8 ps,
10,538 um2). ``make signoff`` exited with status 2, from the ECO's checks.

The three failures were the SLVT, register-fanout and clock-tree checks::

    FAIL slvt_share: input not found: 'build/lohr_dof/6_final.odb'

Under ``make signoff`` the main Makefile exports the own checks' default
inputs, which are paths in the checkout, and the ECO's checks run in the
patched copy, where those paths lead nowhere. The ECO's recipe named only
the stage and utilization inputs, and it stopped at the first failing part,
so the shift simulation never ran. Release 1.3's earlier checks had been run
by ``make -f flow/eco.mk eco-checks`` alone, without those exports. Commit
e581560 names every input and runs each part. The ECO's checks then ran again
on the same build, with the base's paths set in the environment as ``make
signoff`` sets them:

=============================  ===========================================================
Check (ECO, rerun)             Last line
=============================  ===========================================================
floorplan check                floorplan check passed (419,594 supply pins, none without
                               a net)
own checks                     own checks: 7 passed, 0 failed (SLVT 7.80%, fanout 24,
                               clock trees 31.5 ps from the mean, 4 FRAMES reads known)
scan shift simulation          scan shift passed: 16 chains, 1526 shift cycles, longest
                               chain 731
=============================  ===========================================================

Whole sign-off again (run clean-eco-3)
======================================

``make signoff`` then ran once more in the same clone, pulled forward to
commit 8a7dd64, on the build folder of run clean-eco-2. make's content stamps
found every base stage's inputs unchanged, so no stage ran again except the
ECO's synthesis and generic netlist (37 s each), whose outputs left the later
ECO stages standing. The run took 63 minutes and exited 0.

=============================  ===========================================================
Run (clean-eco-3)              Last line
=============================  ===========================================================
``signoff run``, release 1.2   SIGNOFF PASS lohr_dof: 28 passed
floorplan check                floorplan check passed
own checks                     own checks: 7 passed, 0 failed
scan shift simulation          scan shift passed: 16 chains, 1504 shift cycles, longest
                               chain 720
``signoff run``, release 1.3   SIGNOFF PASS lohr_dof_frame_count: 29 passed
floorplan check (ECO)          floorplan check passed (419,594 supply pins, none without
                               a net)
own checks (ECO)               own checks: 7 passed, 0 failed
scan shift simulation (ECO)    scan shift passed: 16 chains, 1526 shift cycles, longest
                               chain 731
=============================  ===========================================================

The LEF and timing models of both levels are byte for byte the committed
ones, and ``--record`` left runs/signoff.csv unchanged at both levels. So one
``make signoff`` now passes at both levels with every own check, on stages
that run clean-eco-2 built from an empty folder, and the item left
signoff/pending.

The lock check is not applicable in a clone, since no locked limits lie
beside it. ``signoff lock`` in the project's own checkout printed
``LOCK PASS``.

What was not checked
====================

The routed databases of releases 1.2 and 1.3 were not on this machine, so the
new ones were not compared with them object by object. The comparison rests
on the placed databases above, the views and the recorded figures.
