===========
Release 1.1
===========

Release 1.1 of Lohr-DOF is the layout of run full-3-eco: full-3's route with
the timing ECO and its Vt swaps. ``signoff`` passes on it, both in the whole
run and under the release bars. The block is still **not signed off**,
because one of the project's own targets, the starting utilization, is
missed (see Open).

We cloned commit 678ee66 into a new folder and ran ``make signoff`` at 8
threads into an empty build folder. Every stage ran in that one make run,
from synthesis through the ECO to the views, then ``signoff run -j 8
--record``, the floorplan check, the own checks and the scan shift
simulation. On the same checkout and build we then ran ``signoff run
signoff/lohr_dof.toml --release -j 6`` with its own output folder. The
stages up to the views took 3 hours 2 minutes, of which the first route
took 72 minutes and the ECO's route of every wire 68 minutes. The signoff
part of ``make signoff`` took 18 minutes.

The rebuild equals full-3-eco. The routed slack, the ECO's report ("changed
cells 440") and the 4 Vt swaps came out the same, and ``--record`` wrote
runs/signoff.csv with no figure changed. The three committed views were
byte-identical to the new build.

Verdicts
========

===============================  ===========================================================
Run                              Last line
===============================  ===========================================================
``make signoff``, signoff part   SIGNOFF PASS lohr_dof: 28 passed; not applicable: lock,
                                 frozen, antenna, levels, faults, record
``signoff run --release``        SIGNOFF PASS lohr_dof: 29 passed; not applicable: lock,
                                 frozen, antenna, levels, faults
floorplan check                  floorplan check passed
own checks                       6 passed, 1 failed (utilization 53.80%)
scan shift simulation            scan shift passed: 16 chains, 1598 shift cycles
===============================  ===========================================================

``make signoff`` exits with status 1, because the utilization check fails.
The lock check is not applicable in the clone, since no locked limits lie
beside it. ``signoff lock``, run in the project's own checkout against the
locked limits, printed ``LOCK PASS``, and signoff/ is the same there and in
the clone. The record check is not applicable in the ``make signoff`` run,
since that run writes the figures. The release run compared all 18 figures
and passed.

Figures against the targets
===========================

==================================  =====================  ==========================================
Target                              Limit                  Release 1.1 (full-3-eco)
==================================  =====================  ==========================================
setup at SS, both modes             0                      +0.2 ps
hold at SS, TT, FF, both modes      0                      +0.1 ps SS, +5.8 ps TT, +5.6 ps FF
slew at SS                          320 ps                 none over, worst 313.9 ps
clock slew at TT                    60 ps                  45.9 ps
port-register skew                  44.4 ps                24.1 ps (core_clk, SS)
router violations                   0                      0
frame time, 3840x2160               10.6 M cycles          10,454,400
latency                             constant               2,746 cycles on RTL and both netlists
static IR drop                      2.5% per rail          1.55% (10.9 mV)
power (TT, workload)                reported               79.0 mW, 41.7 mW of it in the SRAMs
SLVT share                          25%                    7.26% (5,492 of 75,698 cells)
register fanout                     24                     23
stage usage                         489 ps                 586.4 ps shortest
compositing depth                   20 cycles              17
clock trees (own)                   means within 30 ps     30.0 ps
die area                            51,561 um2             51,561 um2
utilization (own window)            53% +- 0.5             53.80%
==================================  =====================  ==========================================

Hand-off
========

``make views`` builds the views from the final database into
build/lohr_dof/views/. The LEF and the two timing models are committed
under views/. GDS, netlist and SPEF are built but never committed.

=====================  ============  ================================================================
View                   Bytes         SHA-256
=====================  ============  ================================================================
lohr_dof.gds           110,511,128   1404cba61cac290ea6c02491908d210bcaf5bb0341b260ece15a1f1fa67a6977
lohr_dof.lef           39,083        32f2c4ec4c23b66c8aaed07653c072d422ffb313ee7c481b5046d9e887675c79
lohr_dof_ss.lib        183,543       2d0d8f2c6d6f7b3d924cc8014d1f1553a1f485f5d32c7767fb169d407420ab54
lohr_dof_ff.lib        183,204       05c8078c1007f482fa9f6617cf2920a91ece5ae4d9c7464dc693d6bb067d19df
lohr_dof.v             9,287,129     b0a0c0293a78e85898b48679fac516dc8475a0350904e1d2bd0d9ffdf1634cec
lohr_dof_slow.spef     113,505,274   7cb93e98c18698d0cc7cbe64dd81fe72e23e6b5f0cd15bd72b1bc16180c27f8f
lohr_dof_fast.spef     113,505,274   7cb93e98c18698d0cc7cbe64dd81fe72e23e6b5f0cd15bd72b1bc16180c27f8f
lohr_dof_func.sdc      105,288       f22c921fcd66b022724e22d10924ccacd286c6fed09d27138f64af66ddc205f5
lohr_dof_shift.sdc     105,610       cb9fdecab1c072f0330d387e574aae42cd499a70d02869a592d4fb7fc1da1772
=====================  ============  ================================================================

The platform's extraction rules hold one corner, so both SPEF files come
from one extraction. The SPEF has a date line, so its hash changes with
every build. The specification, the integration notes, the Python
reference model and the measured latency go with the views.

Open
====

* Utilization at the frozen outline is 53.80%, against the own window of
  53% +- 0.5. The cause is the RTL flops that synthesis keeps for the
  netlist-to-RTL proof. Three syntheses missed the window, as recorded in
  the closure record. Han-Carlson adders reached 53.46% but were 80.8 ps
  short after the tree. The item stays in signoff/pending.
* The margins are thin: +0.2 ps of setup on the fill and +0.1 ps of hold
  at SS on the ctrl chain head. The own clock-tree check passes exactly at
  its 30 ps limit (means 30.0 ps apart).
* The drc deck ran on 111 of the die's 551 windows, as the check draws
  them. The other windows were not checked in this run.
* The SRAMs' timing and power come from their typical-only model and are
  estimates. The GDS carries the SRAMs as empty cells.
* Five mutants survive. None of them changes any output, and the reasons
  are given in the run record Timing ECO on the routed block.
