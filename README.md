# khadi-qm

khadi_qm is the per-flow queue manager of one 200G port of a 64-port fabric
switch, taken from Verilog RTL to GDS in ASAP7 at 900 MHz. Packets from the
crossbar are cut into 64-byte cells and kept in per-flow lists in a shared
buffer of 1,024 cells (sixteen 256x128 macros), with the cell links, heads,
tails and ready list in seven 256x32 macros. A round-robin scheduler sends
one cell every two cycles toward the port MAC from flows that hold a cell
and a credit from the downstream hop, and a programmable share keeps stalled
flows from filling the buffer. Limits, status and counters are reached
through a register ring on its own 250 MHz clock.

![Routed base revision](doc/images/khadi_qm_routed.png)

The picture shows the routed base revision of run F15 without the power grid
and fill, with the cell buffer in two rows of macros against the north and
south edges and the occupancy counters in the dense north-east patch.

## 1 Targets and results

The following table gives the targets against the measured results. Paths
through the typical-only SRAM views are estimates at every corner. The own
checks' figures are in `runs/f14_clean_release.rst`, Section 5.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty | 900 MHz | met: setup +8.2 ps in `func`, +233.8 ps in `scan` after extraction (sign-off `slack`) | F15, bebe7e7 |
| Ring clock | 250 MHz, asynchronous | met in both modes at every corner (sign-off `slack`) | F15, bebe7e7 |
| Hold | met at every corner | met: +3.4 ps at FF, +11.4 ps at TT, +14.4 ps at SS (sign-off `slack`) | F15, bebe7e7 |
| Ingress throughput | 230 Gb/s at least | 230.4 Gb/s (`workload`) | F15 sign-off run |
| Egress throughput | 230 Gb/s at least | 230.4 Gb/s (`workload`); 230.4 from the pending set alone (`pending`) | F15 sign-off run |
| Idle-port latency | 11 cycles at most | 8 cycles | F15 sign-off run |
| Size | about 50,000 cells, NUM_FLOWS 192 to 256 | 60,370 synthesized at NUM_FLOWS 192 (specification, Section 5.4); 74,706 placed cells in the final database | F15, bebe7e7 |
| Vt mix | SLVT at most 35% of cells | 6.8% (5,047 of 74,706) in the final database (own check) | F15, bebe7e7 |
| Outline | 1.2:1, set at RTL freeze from 56% | core 269.406 x 224.64 um, die 273.726 x 228.96 um (62,672 um2, 1.1955), 55.95% with scan; held by `CORE_SIZE` | F5, d2023d4; held from 99f54ee |
| Layers | signals M1 to M7, power M8 and M9 | routed on M2 to M7; global route without overflow | F15, bebe7e7 |
| Scan | 8 chains, 100 MHz shift | 7 core chains of 1,593-1,594 flops, 1 ring chain of 206, restitched by clock leaf; shift and scan-through-reset simulations pass on the final netlist | F15, bebe7e7 |
| Power | at the signed-off period | 155.0 mW on the simulated workload, 7.66 mW of it in the clock (sign-off `power`) | F15, bebe7e7 |
| Static IR drop | 3% per rail | met: 1.72% on VDD, 1.95% on VSS (sign-off `ir`) | F15, bebe7e7 |
| Electrical | slew, capacitance, fanout clean | met at every corner; worst slew 0.310 ns at SS against 0.32 | F15, bebe7e7 |
| Clocks | tree slew at TT, port registers near the mean | met: 55.9 ps at TT (limit 60); port registers within 28.7 ps of the mean at every corner (limit 55.55) | F15, bebe7e7 |
| DRC, LVS | clean | met: sign-off `routing` and `drc` clean, LVS clean | F15, bebe7e7 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20; the two survivors proved equivalent (`make formal`) | F15 sign-off run; f63144f |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches (`coverage`) | F15 sign-off run |
| ECO revision | south egress pins, 555 ps budgets | SIGNOFF PASS: 275 pins moved, 2 cells added, 117 resized or moved (0.16%, limit 3%), no flop added; setup +12.9 ps at SS, hold +3.8 ps at FF; `frozen` and `equiv` pass | F15, bebe7e7 |

## 2 Releases

The releases are listed in the following table.

| Release | Commit | Run | Result | What changed |
|---|---|---|---|---|
| 1.0 | bebe7e7 | F15, `make signoff NUM_CORES=14 SIGNOFF_ARGS=--record` on a fresh clone with an empty build folder | SIGNOFF PASS for `khadi_qm` (29 checks) and `khadi_qm_eco` (30 checks), own checks of both pass, `make views-all` wrote the hand-off views of both | First signed-off release of both revisions |
| 1.1 | not yet released | none yet | none yet | In work: a rebuilt core clock tree (at SS, insertion delay at most 400 ps on every core register and register skew at most 100 ps, with at most 3,000 hold buffers and at most 1,000 clock buffers in the core tree, setup and hold slack no less and power and cell area no more than 1.0's), hold padding taken back at its causes, and a release run shown to close on two differently routed clean runs |

Release 1.0's sign-off was shown on the route of one machine only. Run R1,
a clean run of its stages on another machine of the same kind, differed
from the clock-tree stage on (`runs/r1_repeatability.rst`), because
`optimize_mirroring` and the floorplan's group order followed memory
addresses. Both are removed from 03fc805 on. Runs of record now keep the
CPU that `lscpu` prints, and each flow stage writes its wall time and peak
memory beside its log.

The commits from 9c550bf on carry release 1.1's core clock tree: every
clock gate drives its registers directly, the tree is built from a `clk`
pin at the middle of the east edge, buffers are sized by load, early leaves
are delayed to narrow the skew, each SRAM has a chain of clock buffers and
the scan hops are ordered by clock arrival (`runs/f16_clock_tree.rst`, with
trial runs F16 and F17).

Run F18, `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record` on a fresh clone
of b789291 (AMD EPYC, CPU family 25, model 1), is the first whole run of
that tree (`runs/f18_release_run.rst`). On 12 threads it repeated F17's
8-thread stages exactly through the edit round. Its base reached GDS in
2 hours 51 minutes, and the detailed route needed the most memory (33.4
GB). On the base's final database with extraction the core registers are
clocked 295.8 to 381.7 ps after the pin at SS (skew 85.9 ps), with 575 tree
buffers and 2,995 hold buffers, setup +18.2 ps, hold +2.6 ps at FF, 153.3
mW and 10,054.6 um2 of standard cells. The base's sign-off failed on one
check: `routing` found one M2 corner-spacing fault that the last marker
rounds had left after their limit of five. Commit 0dae29b lets them go on
to ten. The ECO revision, built on that base, signed off (SIGNOFF PASS for
`khadi_qm_eco`, 30 checks, setup +18.3 ps, hold +5.1 ps, 2 ECO cells), and
the own checks of both revisions passed. The whole `make signoff` took 4
hours 45 minutes on 12 threads. No second clean run exists, so release 1.1
is not released.

The commits from 865d362 on mend five defects at the ports, each with a
test in the testbench: a flow served twice between two services of
another, LIMIT and FLOW_STATE requests unanswered while the egress is full
and `out_ready` low, a lost egress cycle after an odd-length stall, FLOW_STATE
bit 8 out of step with its count, and a cell that misses its fresh operation
leaving late on an idle port. The scheduler, egress and register unit change
(specification, Sections 5.4, 7 and 8), the design grows to 62,657
synthesized cells, and `bench`, `mutants` and `coverage` pass on it (CI
of 28f22b3). Run F19 took this RTL only to global route, where its repair
left setup +10.0 ps and hold +10.0 ps, as in F18 (Section 6). Every other
layout figure in this README is of the RTL before these commits.

## 3 Tools

The project is signed off by the installed `signoff` command. It also needs
Yosys (with read_slang built in), OpenROAD, Verilator, Icarus Verilog 13,
KLayout, the ASAP7 platform in `$FLOW_HOME` and Debian's `rumur`.

## 4 Use

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs `signoff run signoff/khadi_qm.toml --only lock,design,bench,mutants,coverage`
and the mutant proofs (`make formal`), and beside them the flow through
placement (`make place`), `signoff run --early` on the placed database, the
floorplan check (`make floorplan-check`) and the own checks' fault cases
(`make checks-faults`), on 14 cores in about 25 minutes.

The other make targets are listed in the following table.

| Target | What it does |
|---|---|
| `make bench` | lock, design and bench checks of `signoff` |
| `make mutants` | the same with mutants |
| `make coverage` | line and branch coverage of the testbench runs |
| `make formal` | the equivalence proofs of the two surviving front-buffer mutants (Yosys and ABC `dprove`), and the same proof on a bad front buffer, which must fail |
| `make place` | synthesis, floorplan, scan replacement, power grid, placement and chain stitching in `build/flow/base` |
| `make power-sources` | the bump feed points on the grid's M9 straps, which must equal `signoff/khadi_qm.power.toml` |
| `make cts`, `make route`, `make final`, `make gds` | the clock trees, routing with its ECO stage (repair on the extracted routed database, `ECO_REPAIR`; edit files in `ECO_EDITS`), fill and views, and GDS |
| `make signoff` | both revisions, base then ECO (`make signoff-revision FLOW_VARIANT=...`): every stage to GDS, the whole `signoff run` with the revision's configuration and the own checks (outside CI, hours); the ECO revision's stages run beside the base's sign-off on `ECO_CORES` (8) threads; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make views`, `make views-all` | the hand-off views of a revision (or both) from its final outputs: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode and pin order, in `build/views/` |
| `make tree-report` | the clock tree level by level, the clock gates and the hold buffers by endpoint class of a stage database (`TREE_DB`, `TREE_SPEF`) |
| `make cell-breakdown` | the synthesized cells by unit (specification, Section 5.4) |
| `make early` | `signoff run --early` on the placed database |
| `make floorplan-check` | the placed design against the floorplan and scan targets; with `FLOORPLAN_CASE=tests/cases/floorplan_check_faults.tcl` it must fail (7 items) |
| `make checks` | the own checks on a flow output: scan shift simulation, scan pattern through reset, four-state reset simulation, Vt mix, utilization, clock skew and insertion delay, and for the ECO revision the frozen layout (macros, grid below V7 and clock wires against the base's DEF) |
| `make checks-faults` | each own check on its bad input from `tests/cases/`, where it must fail |
| `make model` | the Murphi models (outside CI, needs `rumur`) |

A stage is redone only when the hash of its inputs changes. Each stage
writes its log and its wall time and peak memory (`STAGE.time`) to
`build/flow/REVISION/logs/`. `build/` may be a link to a cache folder, and
`FLOW_OUT` names another flow output.

## 5 Contents

The repository holds the following folders.

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | self-checking top-level testbench, and the list of open sign-off items (`tb/pending`) |
| `model/` | reference model and Murphi models |
| `constraints/` | `func` and `scan` SDC of the base and the ECO revision |
| `flow/` | Yosys and OpenROAD scripts by stage, settings in `flow/config.mk` |
| `checks/` | the project's own checks |
| `eco/` | the ECO revision's edit files, sourced by the ECO stage |
| `formal/` | equivalence proofs of the surviving mutants |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface and register guide, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | inputs written for the project's own checks |

## 6 Open items

`tb/pending` holds each miss of the last whole sign-off run of record with
its figure and reason. It is empty, because F15, release 1.0's run of
record, left no miss in either revision; F18's miss is in the table below.
The following table lists what is open.

| Item | Figure | Run | Cause |
|---|---|---|---|
| Layout of the mended RTL | F19 to global route only: setup +11.3 ps at placement with ideal clocks (F18: -2.6), -17.8 ps after the tree's repair (F18: +6.6), +10.0 ps and hold +10.0 ps after the global route's repair (F18: +10.1 and +10.0); the five port mends from 865d362 add 2,287 synthesized cells and 285 flops | CI of 28f22b3, F19 | no detailed route or sign-off yet |
| Routing of the base | F18: one M2 corner-spacing fault at sign-off, 2 markers of the flow's check after the five last rounds (89, 35, 10, 12, 7, 2) | F18 | the rounds were still converging; up to ten rounds from 0dae29b, not yet run |
| Hold slack | F18: +2.6 ps at FF, against release 1.1's target of release 1.0's +3.4 ps (sign-off passes at 0) | F18 | the last rounds mend only endpoints under 0 ps, and the hold buffers stand at 2,995 of the 3,000 allowed |
| Clock tree | release 1.0: insertion delay 476.3 to 620.8 ps and skew 144.5 ps at SS; F18's base: 295.8 to 381.7 ps and 85.9 ps, with 575 tree buffers (release 1.1 targets: 400 ps, 100 ps, 1,000), not signed off | F15, F18 | release 1.0's gates each had a two-level subtree, padded by delay buffers on the ungated registers |
| Hold buffers | release 1.0: 6,186; F18's base: 2,995 (target 3,000) | F15, F18 | SRAM inputs and scan hops between leaves; SRAM chains and scan ordering from cbd67c0 and 889cd2f |
| Repeatability | F17 (8 threads) and F18 (12 threads) are equal through the edit round; no run yet on another machine | F17, F18 | memory-address order removed at 03fc805 |
| Second release run | release 1.1 needs two clean runs that sign off | \- | F18 is the first |
| Murphi pipeline model | `model/qm_pipeline.m` keeps the scheduler rules before the mends (specification, Section 16.3) | \- | not updated |
| Rule-check markers | 74 markers of the flow's check against sign-off's 3 | F13 | not known |
| Size | 62,657 synthesized cells against about 50,000 (locked limit 100,000); release 1.0: 60,370 synthesized, 74,706 placed | F15 | cell breakdown in specification, Section 5.4 |
| Surviving mutants | 2, still counted as survivors | CI | equivalent at the scheduler's ports with the SCHED macro cut out (specification, Section 16.4) |
