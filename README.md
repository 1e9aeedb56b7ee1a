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

The picture shows the routed base revision of run F20 without the power grid
and fill (written by `flow/final.tcl`, scaled to 640 pixels wide), with the
cell buffer in two rows of macros against the north and south edges and the
occupancy counters in the dense north-east patch.

## 1 Targets and results

The following table gives the targets against the measured results of the
present RTL, with the five port mends from 865d362. Its layout is run F20,
`make signoff NUM_CORES=14 SIGNOFF_ARGS=--record` on a fresh clone of
db9619d, which built both revisions to GDS. Run F20t is the same command on
a fresh clone of 73c646f with a copy of F20's build folder: the last rounds
of both revisions ran again under the whole-die rule check of 95cc284, the
base's databases came out byte for byte equal to F20's, and both revisions
were signed off at 73c646f with their own checks (Section 2). Paths through
the typical-only SRAM views are estimates at every corner. The records are
`runs/f20_mended_layout.rst` and `runs/f20t_whole_die_check.rst`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty | 900 MHz | met: setup +13.5 ps in `func`, +394.0 ps in `scan` after extraction (sign-off `slack`) | F20t |
| Ring clock | 250 MHz, asynchronous | met in both modes at every corner (sign-off `slack`) | F20t |
| Hold | met at every corner | met: +5.0 ps at FF, +8.5 ps at TT, +6.7 ps at SS (sign-off `slack`) | F20t |
| Ingress throughput | 230 Gb/s at least | 230.4 Gb/s (`workload`) | F20t |
| Egress throughput | 230 Gb/s at least | 230.4 Gb/s (`workload`); 230.4 from the pending set alone (`pending`) | F20t |
| Idle-port latency | 11 cycles at most | 8 cycles | F20t |
| Size | about 50,000 cells, NUM_FLOWS 192 to 256 | 62,657 synthesized at NUM_FLOWS 192 (specification, Section 5.4); 71,938 placed cells in the final database | F20t |
| Vt mix | SLVT at most 35% of cells | 6.8% (4,883 of 71,938) in the final database (own check) | F20t |
| Outline | 1.2:1, set at RTL freeze from 56% | core 269.406 x 224.64 um, die 273.726 x 228.96 um (62,672 um2, 1.1955), 55.95% with scan; held by `CORE_SIZE` | F5, d2023d4; held from 99f54ee |
| Layers | signals M1 to M7, power M8 and M9 | routed on M2 to M7; global route without overflow | F20 |
| Scan | 8 chains, 100 MHz shift | 7 core chains of 1,634-1,635 flops, 1 ring chain of 206, restitched by clock leaf; shift and scan-through-reset simulations pass on the final netlist (own checks) | F20t |
| Power | at the signed-off period | 153.9 mW on the simulated workload, 6.48 mW of it in the clock (sign-off `power`) | F20t |
| Static IR drop | 3% per rail | met: 1.37% on VDD, 1.62% on VSS (sign-off `ir`) | F20t |
| Electrical | slew, capacitance, fanout clean | met at every corner; worst slew 0.314 ns at SS against 0.32 | F20t |
| Clocks | tree slew at TT, port registers near the mean | met: 37.0 ps at TT (limit 60); port registers within 42.3 ps of the mean at SS (limit 55.55) | F20t |
| DRC, LVS | clean | met: sign-off `routing` and `drc` clean, LVS clean | F20t |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20; the two survivors proved equivalent (`make formal`) | F20t |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches (`coverage`) | F20t |
| ECO revision | south egress pins, 555 ps budgets | SIGNOFF PASS (30 checks): 275 pins moved, 1 cell added, 61 resized and 6 moved (sign-off count; flow count 62 resized or moved, 0.09%, limit 3%), no flop added; setup +10.8 ps at SS, hold +4.9 ps at FF; `frozen` and `equiv` pass; own checks pass | F20, F20t |

## 2 Releases

The releases are listed in the following table.

| Release | Commit | Run | Result | What changed |
|---|---|---|---|---|
| 1.0 | bebe7e7 | F15, `make signoff NUM_CORES=14 SIGNOFF_ARGS=--record` on a fresh clone with an empty build folder | SIGNOFF PASS for `khadi_qm` (29 checks) and `khadi_qm_eco` (30 checks), own checks of both pass, `make views-all` wrote the hand-off views of both | First signed-off release of both revisions |
| 1.1 | not released | F18 | F18's base failed sign-off on one routing fault; no second clean run | A rebuilt core clock tree, hold padding taken back at its causes, and a release run shown to close on two differently routed clean runs |

Release 1.0's sign-off was shown on the route of one machine only. Run R1,
a clean run of its stages on another machine of the same kind, differed
from the clock-tree stage on (`runs/r1_repeatability.rst`), because
`optimize_mirroring` and the floorplan's group order followed memory
addresses. Both are removed from 03fc805 on. Runs of record keep the CPU
that `lscpu` prints, and each flow stage writes its wall time and peak
memory beside its log. From 9c550bf on, the core clock tree is built from a
`clk` pin at the middle of the east edge, every clock gate drives its
registers directly, buffers are sized by load, early leaves are delayed,
each SRAM has a chain of clock buffers and the scan hops are ordered by
clock arrival (`runs/f16_clock_tree.rst`). Run F18 is the first whole run
of that tree (`runs/f18_release_run.rst`).

The commits from 865d362 on mend five defects at the ports, each with a
test in the testbench: a flow served twice between two services of
another, LIMIT and FLOW_STATE requests unanswered while the egress is full
and `out_ready` low, a lost egress cycle after an odd-length stall, FLOW_STATE
bit 8 out of step with its count, and a cell that misses its fresh operation
leaving late on an idle port. The scheduler, egress and register unit change
(specification, Sections 5.4, 7 and 8), and the design grows to 62,657
synthesized cells.

Run F20 laid out that RTL from a clean checkout of db9619d on 14 threads
(AMD EPYC, CPU family 25, model 1). Its base reached GDS after 3 hours 5
minutes with no marker left after five of the ten last rounds, and the ECO
revision's stages followed on 8 threads. The base's sign-off failed only
`gatesim`: `drain` with seed 2 read FLOW_STATE one count of cells in flight
above the reference model's range, a fault of the model, which lowered its
count at a return's own cycle while the block applies it four cycles later
(mended in 84d0961, Interface Guide 3.4). The ECO revision's route of its
repair round read setup -20.6 ps, which the last rounds did not look at
(mended in 44d0e8f and 76e9f74). F20s then ran the sign-off on F20's outputs:
the base at 84d0961, where every stage hash equalled F20's, and the ECO
revision at 76e9f74, where only its last rounds ran again. The base signed off (SIGNOFF PASS for `khadi_qm`, 29 checks) and its own checks passed. The ECO revision's last rounds repaired setup by sizing (55 cells, `flow/setup_mend.tcl` from 76e9f74, after 44d0e8f's first form stopped on RSZ-0074) and cleared 24 and then 2 markers; its sign-off passed timing (+10.3 ps, +4.9 ps) and 29 checks but failed `routing` on one M4 corner spacing that the flow's rule check had not reported, so `khadi_qm_eco` is not signed off. Its own checks passed. `make views-all` wrote the views of both revisions (the ECO revision's again after its last rounds).

The flow's rule check in each last round covers only the tiles of the nets
that the round laid. Rechecked over the whole die, the database of the ECO
revision's first last round, which had resized 55 cells, held the corner
spacing, between two nets that the round had not laid. From 95cc284 the
last rounds end only after a check of the whole die finds no marker
(`runs/f20t_whole_die_check.rst`). Run F21, `make signoff` on a fresh clone
of 4397e6f stopped after placement, gave databases equal byte for byte to
F20's. Run F20t ran the last rounds of both revisions again on a copy of
F20's build folder: the base's repeated F20's and its whole-die check found
nothing, so its databases equal F20's and no later base stage ran; the ECO
revision's found the corner spacing after its third round, and a fourth
round cleared it. At 73c646f, where `tb/pending` is empty, F20t's `make
signoff` ran with every stage hash equal and ended in SIGNOFF PASS for `khadi_qm` (29 checks) and `khadi_qm_eco` (30 checks); own
checks of both passed, and `make views-all` wrote the views of both.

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
its figure and reason. It is empty at F20t. The following table lists what
is open.

| Item | Figure | Run | Cause |
|---|---|---|---|
| Clean run of one commit | F20 laid out db9619d from an empty build folder; F20t's `make signoff` at 73c646f ran the last rounds again and took every earlier stage from F20 by equal hashes; F21 (4397e6f, stopped after placement) repeated F20 byte for byte | F20, F21, F20t | no `make signoff` of one commit from an empty build folder to sign-off yet (about 5 hours) |
| Hold slack | F20t: +5.0 ps at FF, against release 1.1's target of release 1.0's +3.4 ps (met); F18: +2.6 ps | F18, F20t | the last rounds mend only endpoints under 0 ps |
| Clock tree | release 1.0: insertion delay 476.3 to 620.8 ps and skew 144.5 ps at SS; F20t's base: 301.5 to 389.7 ps and 88.2 ps (own check) (release 1.1 targets: 400 ps, 100 ps) | F15, F20t | release 1.0's gates each had a two-level subtree, padded by delay buffers on the ungated registers |
| Hold and tree buffers | release 1.0: 6,186 hold buffers; F18's base: 2,995 hold and 575 tree buffers; F20t's base: 3,394 hold buffers (target 3,000, missed) and 680 core tree buffers (target 1,000) (`make tree-report`) | F15, F18, F20t | SRAM inputs and scan hops between leaves; SRAM chains and scan ordering from cbd67c0 and 889cd2f |
| Repeatability | F17 (8 threads) and F18 (12 threads) are equal through the edit round; F21 equals F20 through placement (14 threads); no run yet on another machine | F17, F18, F21 | memory-address order removed at 03fc805 |
| Second release run | release 1.1 needs two clean runs that sign off | \- | none yet |
| Murphi pipeline model | `model/qm_pipeline.m` keeps the scheduler rules before the mends (specification, Section 16.3) | \- | not updated |
| Rule-check markers | 85 markers of the flow's whole-die check on F20's base before its last rounds, none at sign-off | F20 | not known |
| Size | 62,657 synthesized cells against about 50,000 (locked limit 100,000); 71,938 placed | F20t | cell breakdown in specification, Section 5.4 |
| Surviving mutants | 2, still counted as survivors | F20t | equivalent at the scheduler's ports with the SCHED macro cut out (specification, Section 16.4) |
