# Lohr-DOF

Lohr-DOF is the occlusion-aware depth-of-field engine of a video ISP. It takes
one pixel per core cycle in vertical stripes of 128 pixels with 16-pixel
aprons, builds a four-level binomial pyramid of premultiplied color and
coverage, fills the uncovered parts of each level from the next coarser one,
and writes every core pixel as a depth-selected blend of two levels divided by
its coverage. The latency is fixed at 2,746 core cycles. It is a flat hard
macro, `lohr_dof`, on ASAP7 at 1.125 GHz with eight single-port SRAMs.

The block is **not signed off**, though `signoff` itself passes. Run full-3
took the RTL (frozen, with the fill's color saturation added after a failing
model test) through the whole flow to GDS at commit acdfb4c. The timing ECO
of commit 38e2b33 then repaired that routed block on its extracted
parasitics, routed every signal wire again, and mended the last setup path
and slew pins by Vt swaps that move no wire (run full-3-eco). One `make
signoff` from a clean clone of commit 678ee66, into an empty build folder,
rebuilt that layout with the same figures and printed "SIGNOFF PASS", as did
`signoff run --release` on the same build. Every own check passes except the
utilization window (53.80% against 53% +- 0.5 at the frozen outline), which
stays in signoff/pending. Release 1.1 (runs/release_1.1.rst) is this layout,
and the hand-off views in views/ come from it. Release 1.0
(runs/release_1.0.rst) came from full-3 before the ECO.

![Final layout of run full-3-eco, cells coloured by unit](runs/full-3_eco_layout.png)

The picture shows run full-3-eco without its wiring. The eight SRAMs stand in
a row along the north edge, with their wrappers' registers in the channels.
Pixels come in from the west (input and weighting, then the pyramid in the
middle), and the compositor at the east end feeds the output pins.

## Targets and results

Figures come from run full-3-eco (layout of full-3 at commit acdfb4c, timing
ECO and sign-off configuration of commit 38e2b33), as rebuilt by `make
signoff` from a clean clone of commit 678ee66, unless the row says otherwise.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Bench on RTL, every output beat and latency | all cases pass | 10 of 10 runs, `signoff` bench 14 of 14 items | met |
| Bench on both netlists (gate simulation) | all runs pass from random and all-ones starts | `signoff` gatesim 20 of 20 items | met |
| Frame time, 3840x2160 | at most 10.6 M cycles | 30 x (2160 x 160 + 2880) = 10,454,400 | met |
| Latency | constant within a frame | 2,746 cycles on RTL and on the synthesized and routed netlists, every pixel checked | met |
| Mutants caught | 85%, 70% in control logic | 90% (27 of 30), 90% in control logic (18 of 20) | met |
| Coverage | 90% of lines and branches | 100% and 100% | met |
| Cells at synthesis | about 50,000 (ceiling 100,000) | 61,483 first; 65,349 and 9,020.0 um2 now, with every RTL flop kept | 31% over the estimate, LEVELS stays 4 |
| Starting utilization | 53% | 53.80% at the frozen outline (52.98% at freeze) | open (own window 53% +- 0.5) |
| Outline | 1.6:1, fixed at RTL freeze | core 281.556 x 176.04 um, die 285.876 x 180.36 um (51,561 um2) | frozen |
| Placed setup at SS | no worse than -44 ps | -18.3 ps, TNS -112.9 ps; -13.7 ps after global-route repair | met at placement |
| Routed setup at SS, both modes | 0 | +0.2 ps (inside the fill); -0.9 ps before the ECO | met |
| Routed hold at SS, TT and FF, both modes | 0 | SS +0.1 ps, TT +5.8 ps, FF +5.6 ps; FF -8.4 ps on 5 endpoints before the ECO | met |
| Slew | Liberty's limit (320 ps at SS) | none over, worst 313.9 ps at SS; 178 pins over before the ECO | met |
| Port buffers | a buffer at each port that switches | every input and every output | met |
| Port-register skew | 5% of the period (44.4 ps) | 24.1 ps at SS, none of 428 over | met |
| SLVT share | at most 25% of cells | 7.26% (5,492 of 75,698 cells) | met |
| Datapath register fanout | at most 24 | 23 at most, on the final database | met |
| Stage usage at SS | every arithmetic stage at least 489 ps | shortest level.s3 at 586.4 ps, placed | met |
| Compositing depth | at most 20 cycles | 16 from the delay banks, 17 from the coarse memories | met |
| Clock trees | own limits: tree means within 30 ps, every register within 5% of the period of its tree's mean | means 30.0 ps apart (late arrivals, extracted), core registers within 37.2 ps of the mean | met, at the limit |
| Scan | 16 balanced chains, shift simulation | 16 chains of 766 and 767 flops, one lockup latch; shift simulation passes on the routed netlist (1,598 shift cycles) | met |
| Four-state reset simulation | no control output unknown after reset | none in 5,539 cycles, 512 output beats known | met |
| Equivalence, netlist to synthesis | proved | proved by `signoff` equiv (6 of 6 items) | met |
| Netlist to RTL | proved | 12,441 of 12,759 registers proved, 318 of 38,968 compare points on random cycles only | met |
| Routing and DRC | clean | 0 router violations after the ECO's route (5 iterations); `signoff` drc (deck on 111 of the die's 551 windows) finds no class beyond a stock block's, routing check clean | met |
| LVS | no short or open | metal and vias traced to the cells' pins, GDS matches the database (no device deck for ASAP7) | met |
| Static IR drop | at most 2.5% per rail | 1.55% (10.9 mV) | met |
| Power | reported | 79.0 mW at TT, with the SRAMs' typical model (estimate) | reported |
| Hand-off views | built from the final database, committed ones equal to a fresh build | `signoff` rebuilt 3 of 3 | met |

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
| `bash .ci/run` | The test command: model self-tests, the committed cases against a fresh generation, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make place` | Synthesis, floorplan with scan flops and power grid, global placement, cloning, scan chains and repair into build/lohr_dof/ |
| `make cts route eco final` | Clock trees, routing, the timing ECO stage, the final database and the GDS |
| `make views` | Hand-off views in build/lohr_dof/views/: GDS, LEF, SS and FF Liberty, slow and fast SPEF, netlist, func and shift SDC |
| `make update-views` | Copies the LEF and the two timing models into views/, where they are committed |
| `make signoff` | Everything above, then `signoff run`, the floorplan check, the own checks and the scan shift simulation |
| `make check` | Floorplan, scan chain and outline check of the placed block |
| `make unit-area` | Cells and area by unit from a synthesis that keeps the hierarchy |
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
| views/ | The committed LEF and SS and FF timing models of the final layout |
| doc/ | Specification (plan.rst), interface, integration notes and design review |
| runs/ | Table of runs, run records and pictures |

## Known weaknesses

- Setup and hold close with almost nothing to spare: +0.2 ps of setup at SS
  and +0.1 ps of hold at SS on the ctrl chain head. The ECO routes every wire
  again after a repair made on estimates for its own new nets, and that route
  moved the clock trees (runs/timing_eco.rst). A second ECO pass that routes
  only its own changes stopped twice with DRT-1231 on an untouched register,
  and is not in the flow.
- Five mutants survive sign-off's draw. None of them changes any output for
  any input, which was checked cycle by cycle on every bench case
  (runs/timing_eco.rst, Surviving mutants), so no bench case can catch them.
- The ctrl tree ends 31.5 ps behind the core tree after routing, against
  12.5 ps on the tree stage's estimate, so the crossings and the ctrl chain
  head have less hold margin than the flow planned for.
- Global-route parasitics overrate the core tree's wires by about 65 ps and
  the ctrl tree's by 16 ps at SS, so the repair on global routes adds hold
  buffers on ctrl-to-core crossings that routing does not need.
- Sign-off adds the locked 2.0 mW to each SRAM's own power from its typical
  model, so the IR drop is computed with about 5.2 mW an SRAM. That is more
  than the specification's 2.0 mW, so the drop is pessimistic.
- The fakeram macros have no layout in the platform, so the GDS carries
  them as empty cells, and their power and timing are estimates.
- The timing models carry the latest clock-to-output only, and the fast SPEF
  is the slow one under its own name, because the platform's extraction
  rules hold one corner.
