===========
Release 1.2
===========

Release 1.2 of Lohr-DOF is the layout of run full-5 (runs/full-5.rst): the
RTL of commit 175c051, in which every register holds only the bits that
carry data (runs/area_recovery.rst), laid out at the frozen outline with
the tree stage's late-subtree step, ``fill_pair[0]`` kept out of cloning,
and the mended Vt-swap step. The views are committed in commit 16ea234,
which is tagged v1.2.

How it was run
==============

The layout was built by ``make signoff`` at 8 threads from clean clones,
into a build folder that started empty, as the run record describes: every
stage from synthesis to the Vt-swap step ran for commit bb0a3f2, and the
stages from the Vt-swap step on ran again for commit 3b6117d, whose sign-off
failed only ``rebuilt``, since views/ still held release 1.1's views. Commit
16ea234 adds those views, the recorded figures in runs/signoff.csv, and
documents. It was cloned into a new folder with a copy of that build folder.
``make signoff`` there reran no stage, because no stage's inputs had
changed, and ran the whole of ``signoff run`` with ``--record``, the
floorplan check, the own checks and the scan shift simulation. ``signoff
run signoff/lohr_dof.toml --release -j 6`` ran on the same checkout and
build with its own output folder.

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
own checks                       7 passed (stage usage, compositing depth, SLVT share,
                                 register fanout, utilization, clock trees, four-state)
scan shift simulation            scan shift passed: 16 chains, 1504 shift cycles
===============================  ===========================================================

``make signoff`` exits with status 0. The record check is not applicable in
the ``make signoff`` run, since that run writes the figures, and it wrote
runs/signoff.csv unchanged. The release run compared all 18 figures and
passed.
``rebuilt`` passed in both runs: the committed LEF and timing models equal
the build.

The lock check is not applicable in the clone, since no locked limits lie
beside it. ``signoff lock``, run in the project's own checkout against the
locked limits, printed ``LOCK PASS``.

Figures against the targets
===========================

==================================  =====================  ==========================================
Target                              Limit                  Release 1.2 (full-5)
==================================  =====================  ==========================================
setup at SS, both modes             0                      +12.2 ps
hold at SS, TT, FF, both modes      0                      +21.0 ps SS, +13.3 ps TT, +3.6 ps FF
slew at SS                          320 ps                 none over, worst 312.0 ps
clock slew at TT                    60 ps                  42.9 ps
port-register skew                  44.4 ps                26.5 ps (core_clk, SS)
router violations                   0                      0
frame time, 3840x2160               10.6 M cycles          10,454,400
latency                             constant               2,746 cycles on RTL and both netlists
static IR drop                      2.5% per rail          1.46% (10.2 mV, VSS)
power (TT, workload)                reported               77.5 mW, 41.6 mW of it in the SRAMs
SLVT share                          25%                    7.81% (5,607 of 71,812 cells)
register fanout                     24                     24
stage usage                         489 ps                 615.5 ps shortest
compositing depth                   20 cycles              17
clock trees (own)                   means within 30 ps,    means 4.0 ps apart, registers up to
                                    registers within       31.8 ps from the core mean
                                    44.4 ps of the mean
utilization (own window)            53% +- 0.5             52.57%
die area                            51,561 um2             51,561 um2
==================================  =====================  ==========================================

Before and after
================

=======================================  ======================  ======================
Figure                                   Release 1.1             Release 1.2
=======================================  ======================  ======================
flops at synthesis                       11,749                  11,043
cells at synthesis                       65,349                  61,394
standard-cell area at synthesis (um2)    9,020.0                 8,462.2
starting utilization (own check)         53.80%                  52.57%
hold buffers, global route and ECO       1,876 and 116           2,243 and 147
final cells                              75,698                  71,812
setup at SS, worst                       +0.2 ps                 +12.2 ps
hold at SS and FF, worst                 +0.1 ps and +5.6 ps     +21.0 ps and +3.6 ps
power at TT (estimate)                   79.0 mW                 77.5 mW
IR drop, worse rail                      1.55%                   1.46%
clock trees, means apart                 30.0 ps                 4.0 ps
=======================================  ======================  ======================

Hand-off
========

``make views`` builds the views from the final database into
build/lohr_dof/views/. The LEF and the two timing models are committed
under views/. GDS, netlist and SPEF are built but never committed.

===============================  ============  ================================================================
View                             Bytes         SHA-256
===============================  ============  ================================================================
lohr_dof.gds                     105,419,614   381896139e889a3f4ec5aedfcef0993e74a3d1f9c41d1cdca40ba702d4aa10b6
lohr_dof.lef                     39,043        1a5a7bf0ee59b5e15c68485c628c5a3c4715490a20f7f2cda5ed2bd12fc5925e
lohr_dof_ss.lib                  181,534       0a63ee3bc3e0ca4efc117c79d8cb7a8ca1668c0abe2b0a41a31520ebecf0bfcf
lohr_dof_ff.lib                  181,204       3b34fb52c6f3dd49224fd08977d866cbc95812855845778476ecd0a4f9175976
lohr_dof.v                       8,784,262     dc8e5336a671c1c1fdb330349348a26a6f4932609b56528b5f74b763069d7a68
lohr_dof_nominal.spef            106,991,625   c2e6e712ac38243ac2d8a1624e9537a69dce4dbf88e150f8fe1ee556219b971f
lohr_dof_func.sdc                102,568       9cdc61dc6c1068d821f7d960d1e00e59554eecb12d8f0564635132d4c7803096
lohr_dof_shift.sdc               102,870       7b2eb7bd062648688ec83aa1c72334ed7385d5d023abbcc9da45c2e55f59fd0d
lohr_dof_clock_to_output_ss.txt  762           6b1b66fc47bee36d5b17bf761b3469996a79fa5904872254818aa838a93db999
lohr_dof_clock_to_output_ff.txt  762           72310e32f5e71ba1591b2150641e2622aae54a3d9ce01c952bdac286eafc5e17
===============================  ============  ================================================================

The SPEF has a date line, so its hash changes with every build. The
specification, the integration notes, the Python reference model and the
measured latency go with the views.

Open
====

* FF hold has 3.6 ps to spare, on a write-data path into
  ``u_delay_bank3``.
* Placement puts the write-data registers of the delay banks outside their
  channels: those of banks 1 to 3 mostly in the strip east of
  ``u_delay_bank3``, and those of bank 0 spread over the west half. The
  plan wants each channel to hold its pair's capture and driver registers.
  Timing is met, but the late-subtree step exists because of this, and it
  clocks ``u_delay_bank2`` and ``u_delay_bank3`` 59.9 ps ahead of the core
  mean (sign-off's timing of their pins passes).
* The drc deck ran on the windows that the check draws, not on the whole
  die.
* The SRAMs' timing and power come from their typical-only model and are
  estimates. The GDS carries the SRAMs as empty cells.
* Four mutants survive sign-off's draw, with the analysis given in the
  area-recovery record.
