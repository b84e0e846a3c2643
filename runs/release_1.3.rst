===========
Release 1.3
===========

Release 1.3 of Lohr-DOF is the functional ECO of release 1.2 that adds the
read-only FRAMES register (interface, Registers), run eco-frame-count
(runs/eco_frame_count.rst). Its views are committed in views/frame_count,
and release 1.2 is still what ``make`` builds and what views/ holds.

How it was run
==============

The base stages were not rebuilt. A copy of run full-5's build folder, whose
stages were all up to date for this checkout, gave release 1.2's final
database. ``make frame-count`` laid out the patched copy and ran the ECO's
stages at 8 threads, with the route of every wire from its guides (the route
of the changed nets alone stopped on DRT-1231, see the run record). Then:

* ``signoff run signoff/lohr_dof.toml --release -j 6`` in the checkout, on
  release 1.2's build,
* ``signoff run signoff/lohr_dof_frame_count.toml --record`` and then, with
  its own output folder, ``--release`` in the patched copy, with ``-D eco``
  and ``-D base`` set as ``make frame-count-signoff`` sets them,
* ``make -f flow/eco.mk eco-checks``: the floorplan check, the own checks and
  the shift simulation on the ECO's database and netlist.

This is what ``make signoff`` runs after its stages, but it was not run as
one ``make signoff`` from a clean checkout, which would take the whole base
flow (about three hours) and the ECO's route again.

Verdicts
========

===================================  ===========================================================
Run                                  Last line
===================================  ===========================================================
release 1.2, ``--release``           SIGNOFF PASS lohr_dof: 30 passed; not applicable: frozen,
                                     antenna, levels, faults
release 1.3, ``--record``            SIGNOFF PASS lohr_dof_frame_count: 29 passed; not applicable:
                                     lock, antenna, levels, faults, record
release 1.3, ``--release``           SIGNOFF PASS lohr_dof_frame_count: 30 passed; not applicable:
                                     lock, antenna, levels, faults
floorplan check (ECO database)       floorplan check passed
own checks (ECO)                     7 passed (stage usage, compositing depth, SLVT share,
                                     register fanout, utilization, clock trees, four-state with
                                     4 FRAMES reads known and right)
scan shift simulation (ECO netlist)  scan shift passed: 16 chains, 1526 shift cycles, longest
                                     chain 731
===================================  ===========================================================

The release run compared the figures that the ``--record`` run had just
written, and passed. The lock check is not applicable in the patched copy, since no locked
limits lie beside it, and passed in the checkout's release 1.2 run. The
ECO's configuration includes the same locked limits.

Figures against the targets
===========================

==================================  =====================  =====================  =====================
Target                              Limit                  Release 1.2 (full-5)   Release 1.3
==================================  =====================  =====================  =====================
setup at SS, both modes             0                      +12.2 ps               +5.7 ps
hold at SS, TT, FF, both modes      0                      +21.0, +13.3, +3.6 ps  +20.3, +10.7, +2.8 ps
slew at SS                          320 ps                 312.0 ps worst         305.9 ps worst
clock slew at TT                    60 ps                  42.9 ps                42.8 ps
port-register skew, func SS         44.4 ps                26.5 ps                26.2 ps
router violations                   0                      0                      0
cells moved (frozen)                0 beyond the listed    \-                     0
cells added, removed (frozen)       the patch's own        \-                     209, 81 (all listed)
nets routed again                   reported               \-                     28,235 of 73,064
frame time, 3840x2160               10.6 M cycles          10,454,400             10,454,400
latency                             constant               2,746 cycles           2,746 cycles
static IR drop                      2.5% per rail          1.46%                  1.46%
power (TT, estimate)                reported               77.5 mW                77.5 mW
SLVT share                          25%                    7.81%                  7.80%
register fanout                     24                     24                     24
stage usage                         489 ps                 615.5 ps shortest      623.1 ps shortest
compositing depth                   20 cycles              17                     17
mutants                             85%, 70% control       96.7%, 85%             96.7%, 90%
coverage                            90% lines, branches    100%, 100%             100%, 100%
==================================  =====================  =====================  =====================

Views
=====

===============================  ============  ================================================================
View                             Bytes         SHA-256
===============================  ============  ================================================================
lohr_dof.gds                     105972852     0e3c267bcfca1d7a7f5665c905910c758f3c576bbb641101725a9cc9c66dbf91
lohr_dof.lef                     39043         1a5a7bf0ee59b5e15c68485c628c5a3c4715490a20f7f2cda5ed2bd12fc5925e
lohr_dof_ss.lib                  182041        b14057ff977063f25c5a762168458d72401ab7b70c6f4a69bcd18671d411349d
lohr_dof_ff.lib                  181711        4820ae7ded5b41d12ab9d722da086d13361b89d60dda356794cac7c47b36f244
lohr_dof.v                       8809842       f6965b2a0b4d9d45bcabad50c49078ec4ea23ba69588d924fd363dd1df417263
lohr_dof_nominal.spef            107751260     8d783ba5abd12d84932f1217cafec0433fed0a86e18a43f2ccac14df0b242de2
lohr_dof_func.sdc                105288        c2122e43e80e2c7caf7aea7de3cc9db41bdd5bca775eef8bf813d1ac0fa89502
lohr_dof_shift.sdc               105610        12fec3b329b7a709fc3803dc2c83d4ac8d97b6503206af88651e0200626c155e
lohr_dof_clock_to_output_ss.txt  762           38d69c9c1faff6b8745daa3557fe9916308e79fd2f2d67c2cea1503c66feb0e7
lohr_dof_clock_to_output_ff.txt  762           0650c0e7d4e72e4499de723ffa208a44985d004ed8d845c09cb304d412dee6f7
===============================  ============  ================================================================

The LEF equals release 1.2's byte for byte, since the pins, outline and
obstructions did not change.
