# Lohr-DOF

Lohr-DOF is the occlusion-aware depth-of-field engine of a video ISP. It takes
one pixel per core cycle in vertical stripes of 128 pixels with 16-pixel
aprons, builds a four-level binomial pyramid of premultiplied color and
coverage, fills the uncovered parts of each level from the next coarser one,
and writes every core pixel as a depth-selected blend of two levels divided by
its coverage. The latency is fixed at 2,746 core cycles. It is a flat hard
macro, `lohr_dof`, on ASAP7 at 1.125 GHz with eight single-port SRAMs.

The block is **signed off** as release 1.2 (runs/release_1.2.rst, tag
v1.2). The layout is run full-5 (runs/full-5.rst), which lays out the RTL
of commit 175c051, in which every register holds only the bits that carry
data (runs/area_recovery.rst), at the frozen outline. The views in views/
come from it. `make signoff` from a clean clone of commit 61b11d6 (run
clean-eco-2, runs/supply_connect.rst) built it again into an empty build
folder, and the LEF and timing models it wrote equal the committed ones
byte for byte. On that build, `make signoff` of commit 8a7dd64 (run
clean-eco-3) gives SIGNOFF PASS at both levels, and every own check, the
floorplan check and the scan shift simulation pass at both. Release 1.1
(runs/release_1.1.rst, run full-3-eco) and release 1.0 (runs/release_1.0.rst)
came before it.

Release 1.3 adds the read-only FRAMES register (doc/interface.rst,
Registers) as a functional ECO on release 1.2's final database: run
eco-frame-count (runs/eco_frame_count.rst, runs/release_1.3.rst, tag v1.3).
`make` still builds release 1.2, and `make frame-count` applies
eco/frame_count to a copy of the project and runs the ECO's own stages on
that database. Release 1.3 is signed off by `signoff run` of
signoff/lohr_dof_frame_count.toml (SIGNOFF PASS, 30 passed with `--release`),
and its own checks and shift simulation pass, with the flow of commit 40eee11.
The `make signoff` of run clean-eco-2 (commit 61b11d6) rebuilt it after
release 1.2 from the same clean checkout, with SIGNOFF PASS and
views/frame_count equal to the build, and run clean-eco-3 passed its own
checks and shift simulation as well. A route of the changed nets alone,
with every other wire held where release 1.2 laid it, is in the ECO's route stage
(`ECO_ROUTE_METHOD = held`) but does not pass sign-off yet, so release 1.3's
route of every wire stays (runs/eco_frame_count.rst, Route with held
wires).

![Final layout of run full-5, cells coloured by unit](runs/full-5_layout.png)

The picture shows run full-5 without its wiring. The eight SRAMs stand in
a row along the north edge. Their wrappers' registers stand in the channels
and, for most of the delay banks' write data, in the strip east of the last
SRAM.
Pixels come in from the west (input and weighting, then the pyramid in the
middle), and the compositor at the east end feeds the output pins.

## Targets and results

Figures come from run full-5 and the sign-off of release 1.2 on it
(commit 16ea234). Runs clean-eco-2 (commit 61b11d6) and clean-eco-3 (commit
8a7dd64) gave the same figures.
The release 1.1 figures are in runs/release_1.1.rst.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Bench on RTL, every output beat and latency | all cases pass | 10 of 10 runs, `signoff` bench 14 of 14 items | met |
| Bench on both netlists (gate simulation) | all runs pass from random and all-ones starts | `signoff` gatesim 20 of 20 items | met |
| Frame time, 3840x2160 | at most 10.6 M cycles | 30 x (2160 x 160 + 2880) = 10,454,400 | met |
| Latency | constant within a frame | 2,746 cycles on RTL and on the synthesized and routed netlists, every pixel checked | met |
| Mutants caught | 85%, 70% in control logic | 96.7% (29 of 30), 85% in control logic (17 of 20) | met |
| Coverage | 90% of lines and branches | 100% (1,188 lines) and 100% (332 branches) | met |
| Cells at synthesis | about 50,000 (ceiling 100,000) | 61,483 first; 61,394 and 8,462.2 um2 now, 11,043 flops | 23% over the estimate, LEVELS stays 4 |
| Starting utilization | 53% | 52.57% at the frozen outline (52.98% at freeze) | met (own window 53% +- 0.5) |
| Outline | 1.6:1, fixed at RTL freeze | core 281.556 x 176.04 um, die 285.876 x 180.36 um (51,561 um2) | frozen |
| Placed setup at SS | no worse than -44 ps | -19.8 ps, TNS -562.6 ps; -15.7 ps after global-route repair | met at placement |
| Routed setup at SS, both modes | 0 | +12.2 ps (u_pyramid.l3_vertical copy to u_pyramid.p2_word) | met |
| Routed hold at SS, TT and FF, both modes | 0 | SS +21.0 ps, TT +13.3 ps, FF +3.6 ps | met |
| Slew | Liberty's limit (320 ps at SS) | none over, worst 312.0 ps at SS; 2 pins over before the Vt-swap step | met |
| Port buffers | a buffer at each port that switches | every input and every output | met |
| Port-register skew | 5% of the period (44.4 ps) | 26.5 ps at SS, none of 426 over | met |
| SLVT share | at most 25% of cells | 7.81% (5,607 of 71,812 cells) | met |
| Datapath register fanout | at most 24 | 24 at most, on the final database | met |
| Stage usage at SS | every arithmetic stage at least 489 ps | shortest composite.s9 at 615.5 ps, placed | met |
| Compositing depth | at most 20 cycles | 16 from the delay banks, 17 from the coarse memories | met |
| Clock trees | own limits: tree means within 30 ps, every register within 5% of the period (44.4 ps) of its tree's mean | means 4.0 ps apart, core registers up to 31.8 ps from the mean | met |
| Scan | 16 balanced chains, shift simulation | 16 chains of 719 and 720 flops, one lockup latch; shift simulation passes on the routed netlist (1,504 shift cycles) | met |
| Four-state reset simulation | no control output unknown after reset | none in 5,539 cycles, 512 output beats known | met |
| Equivalence, netlist to synthesis | proved | proved by `signoff` equiv (6 of 6 items, 11,521 registers) | met |
| Netlist to RTL | proved | 11,518 of 11,518 registers proved by `signoff` rtl | met |
| Routing and DRC | clean | 0 router violations after the ECO's route; `signoff` drc finds no class beyond a stock block's, routing check clean | met |
| LVS | no short or open | metal and vias traced to the cells' pins, GDS matches the database (no device deck for ASAP7) | met |
| Static IR drop | at most 2.5% per rail | 1.46% on VSS, 1.16% on VDD | met |
| Power | reported | 77.5 mW at TT, with the SRAMs' typical model (estimate) | reported |
| Hand-off views | built from the final database, committed ones equal to a fresh build | `signoff` rebuilt passes on commit 16ea234 | met |

### Release 1.3 (ECO eco-frame-count)

| Target | Limit | Measured | Status |
|---|---|---|---|
| Bench on patched RTL and both netlists | all runs pass | 12 of 12 runs (two new for FRAMES), gatesim 20 of 20 items | met |
| Cells moved | 0 beyond the listed | 0; 209 added (the patch's 193 and 16 repair buffers), 81 removed (all listed) | met |
| Nets routed again | reported | 28,235 of 73,064 (every wire from its guides; 405 changed nets) | reported |
| Route of the changed nets only | at most 2,000 nets routed again, 0 violations, sign-off passes | incremental: stopped on DRT-1231 at an untouched SI pin; held wires (run eco-frame-count-held-4): 606 nets routed again, 0 router violations, lvs clean, but 145 corner-spacing and end-of-line violations at sign-off | missed, route of every wire used |
| Setup at SS | 0 | +5.7 ps | met |
| Hold at SS, TT, FF | 0 | +20.3, +10.7, +2.8 ps | met |
| Slew, port skew, clock slew | 320 ps, 44.4 ps, 60 ps | 305.9, 26.2, 42.8 ps | met |
| IR drop, power | 2.5%, reported | 1.46%, 77.5 mW (estimate) | met |
| Mutants, coverage on patched RTL | 85%, 70%; 90% | 96.7%, 90%; 100%, 100% | met |
| Scan | 16 chains, hops at most about 30 um | 16 chains of 719 to 731 flops, hops 0.3 to 17.7 um, 1,526 shift cycles | met |
| Own checks, floorplan check, four-state | pass | 7 of 7 (4 FRAMES reads known after resets), floorplan passed | met |

The clock-tree figures come from the own check (checks/clock_trees.tcl) on
the final database, extracted as sign-off extracts it and timed at SS. A
tree's mean is the mean latest clock arrival over its registers, and the
SRAM clock pins are reported but not counted.

signoff/pending lists every open item with its figure and cause. The block
is flat, with no hardened partition, so flat timing across a hierarchy does
not apply.

## Using it

The tools that the project needs are Yosys (with `read_slang`), OpenROAD,
KLayout with its Python module, Verilator, Icarus Verilog, Python 3 with
NumPy, make, and the installed `signoff` command, which is the project's
sign-off. Only `SIGNOFF PASS` from it counts as signed off. The ASAP7 platform
is read where it lies under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: model self-tests, the committed cases against a fresh generation, `signoff run --only lock,design,bench,coverage,mutants`, the same model, cases and `lock,design,bench` for the ECO's patched copy, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make place` | Synthesis, floorplan with scan flops and power grid, global placement, cloning, scan chains and repair into build/lohr_dof/ |
| `make cts route eco final` | Clock trees, routing, the timing ECO stage, the final database and the GDS |
| `make views` | Hand-off views in build/lohr_dof/views/: GDS, LEF, SS and FF Liberty, one SPEF (`lohr_dof_nominal.spef`, read at both corners), netlist, func and shift SDC, and the SS and FF clock-to-output reports |
| `make update-views` | Copies the LEF and the two timing models into views/, where they are committed |
| `make signoff` | Everything above, then `signoff run`, the floorplan check, the own checks and the scan shift simulation, and the same for the ECO of release 1.3 |
| `make frame-count` | Release 1.3: applies eco/frame_count to a copy of the project in build/lohr_dof_frame_count/project and runs the ECO's stages on release 1.2's final database, to the final database, GDS and views in build/lohr_dof_frame_count/ |
| `make frame-count-signoff` | `make frame-count`, then `signoff run` of signoff/lohr_dof_frame_count.toml in the patched copy, and the floorplan check, own checks and shift simulation on the ECO's database and netlist |
| `make update-frame-count-views` | Copies the ECO's LEF and timing models into views/frame_count/ |
| `make check` | Floorplan, scan chain, outline and supply-pin check of the placed block |
| `make unit-area` | Cells and area by unit from a synthesis that keeps the hierarchy |
| `make register-list` | Flops that the ordinary constant, merge and unused-logic passes would remove; fails if there is any |
| `make own-checks` | Stage usage, compositing depth, SLVT share, register fanout, utilization, clock trees, four-state reset simulation |
| `make scan-check SCAN_NETLIST=...` | Shift simulation through all 16 chains |
| `python3 tests/gen_cases.py` | Regenerates the bench cases from the reference model |

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `lohr_dof` |
| tb/ | Self-checking bench |
| model/ | Bit-exact reference model and the memory slot schedule |
| tests/ | Case generator, the generated cases in tests/cases/, and the bad inputs of the own checks |
| constraints/ | SDC for the modes `func` and `shift`, and for the timing views |
| flow/ | Tcl flow: synthesis, floorplan, power grid, placement, scan, clock tree, routing, finish, views |
| checks/, scan/ | The project's own checks and the scan shift simulation |
| signoff/ | Sign-off configuration, locked limits, IR feed points and the pending list |
| views/ | The committed LEF and SS and FF timing models of the final layout, and of release 1.3 in views/frame_count/ |
| eco/ | Functional ECOs as patches to the project: frame_count is release 1.3 |
| doc/ | Specification (plan.rst), interface, integration notes and design review |
| runs/ | Table of runs, run records and pictures |

## Known weaknesses

- The ECO routes every wire again (28,235 nets changed routes), which moved
  setup at SS from +12.2 to +5.7 ps and FF hold from +3.6 to +2.8 ps on paths
  the patch does not touch. The route of the changed nets alone stopped with
  DRT-1231 when incremental. With every other wire held it routes 606 nets
  and brings those paths back (setup at SS +10.6 ps, the pyramid path +13.1
  ps), but the router does not check corner spacing and end-of-line rules
  against held wires, and sign-off found 145 such violations. Both stay in
  signoff/pending (runs/eco_frame_count.rst).
- CI does not run `make bad-inputs`, so a bad input of the own checks that
  stops applying after an RTL change is seen only when the target is next run
  (runs/bad_inputs.rst).
- Hold at FF closes with 3.6 ps to spare in full-5, on a write-data path
  into `u_delay_bank3`.
- Placement puts the delay banks' write-data registers outside their
  channels, mostly in the strip east of `u_delay_bank3`, where the plan
  wants each channel to hold its pair's registers. The tree stage's
  late-subtree step makes up for the clock there, and clocks banks 2 and 3
  59.9 ps ahead of the core mean (runs/full-5.rst).
- The register-by-register check against the RTL gives no partner to
  placement copies of three two-bit step registers with an unused code, so
  the placement stage does not clone them (plan, Compositing stages).
- Four mutants survive sign-off's draw. What was run is the ten bench cases
  under Verilator with each mutant applied by hand, every output port compared
  cycle by cycle with the unmutated RTL, and all four matched. Each has an
  argument why no input at the ports can show it (runs/area_recovery.rst,
  Surviving mutants). Only the RTL's slot assertions catch one of them.
- Global-route parasitics overrate the core tree's wires at SS, so the repair
  on global routes adds hold buffers that routing does not need.
- Sign-off adds the locked 2.0 mW to each SRAM's own power from its typical
  model, so the IR drop is computed with about 5.2 mW an SRAM. That is more
  than the specification's 2.0 mW, so the drop is pessimistic.
- The fakeram macros have no layout in the platform, so the GDS carries
  them as empty cells, and their power and timing are estimates.
- The timing models carry the latest clock-to-output only. `make views` also
  writes the earliest and latest of each output group at SS and FF, which the
  chip's hold check must allow for (integration notes, Clock to output). The
  platform's extraction rules hold one corner, so one SPEF serves SS and FF.
