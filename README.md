# khadi-qm

khadi_qm is the per-flow queue manager of one 200G port of a 64-port fabric
switch, built from Verilog RTL toward GDS in ASAP7 at 900 MHz. Packets from
the crossbar are cut into 64-byte cells and kept in per-flow lists in a shared
buffer of 1,024 cells (16 macros of 256x128), with cell links, flow heads and
tails and the scheduler's ready list in seven 256x32 macros. A round-robin
scheduler sends one cell per two cycles toward the port MAC, from flows that
hold a cell and a credit from the downstream hop. Each flow's occupancy is
counted, and a programmable share keeps stalled flows from holding the whole
buffer. Limits, status and counters are reached through a register ring on its
own 250 MHz clock.

![Placed base revision](doc/images/khadi_qm_placed.png)

The picture is the placed base revision of run F5 (commit d2023d4). The cell
buffer stands in two rows of eight macros against the north and south edges
and the seven 256x32 macros in the west. Ingress pins are on the west edge,
egress and credit-return pins on the east edge, and the egress output stage
sits in the south-east corner. The logic fills the central band between the
macro rows, and the region east of the cell buffer holds little of it (run
F5's record, Section 5). The picture is written by `flow/report_place.tcl`
and scaled down. No routed picture exists yet.

The Murphi models, the reference model and the testbench are described in the
specification (`doc/specification.rst`, Section 16), the review findings and
their tests in `doc/design_review.rst`, and the run records in `runs/`.

## Status

The RTL is complete for the base revision, with the Murphi models' fixes and
the second review's occupancy count and buffer share. The testbench passes
all 12 runs, and mutants and coverage meet their bars, and CI now judges
coverage too. The flow inserts scan, builds the clock trees and routes
globally with no overflow, on the outline that 56% utilization gives for the
synthesized netlist with scan. Detailed routing has not converged: run F5's
router went from 29,588 violations after its first pass to 6,351 and 5,422
after the next two, at 80 to 90 minutes a pass. Trial F6 spreads the logic
with a lower placement density and meets hold at global route, and its setup
misses by 28.3 ps, worst on an SRAM write path behind a late SRAM clock pin.
There is therefore no routed database, no GDS and no whole `signoff run`,
and nothing is signed off. RTL freeze is not declared, since the whole
sign-off run has not been made.

The following table gives the targets against the measured results.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty | 900 MHz | WNS -28.3 ps, TNS -543 ps at global route after repair (F6); -27.1 ps, TNS -329 ps with the denser placement (F5) | F6, e1e4910; F5, d2023d4 |
| Ring clock | 250 MHz, asynchronous | ring paths met with over 1.8 ns at placement | N1, 61b36dc |
| Hold at FF | met | +1.9 ps at global route after repair (F6); -25.2 ps with the denser placement (F5) | F6, e1e4910; F5, d2023d4 |
| Ingress throughput | 230 Gb/s at least | 230.4 Gb/s (`workload`) | CI run of d2023d4 |
| Egress throughput | 230 Gb/s at least | 230.4 Gb/s (`workload`); 230.4 from the pending set alone (`pending`) | CI run of d2023d4 |
| Idle-port latency | 11 cycles at most | 8 cycles | CI run of d2023d4 |
| Size | about 50,000 cells, NUM_FLOWS 192 to 256 | 60,628 synthesized, 64,609 placed at NUM_FLOWS 192; 76,235 after the clock tree and repair at global route | F6, e1e4910 |
| Vt mix | SLVT at most 35% of cells | 6.7% after placement | F6, e1e4910 |
| Outline | 1.2:1, set at RTL freeze from 56% | core 269.406 x 224.64 um, die 273.726 x 228.96 um (62,672 um2), 55.95% with scan | F5, d2023d4 |
| Layers | signals M1 to M7, power M8 and M9 | global route on M2 to M7 without overflow | F5, d2023d4 |
| Scan | 8 chains, 100 MHz shift | 7 core chains of 1,594-1,595 flops, 1 ring chain of 206, restitched by clock leaf; shift simulation passes on the clock-tree netlist | F5, d2023d4 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | CI run of d2023d4 |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.3% of branches | CI run of d2023d4 |
| Static IR drop | 3% per rail | bump sources generated from the grid (`flow/power_sources.tcl`), not run | open |
| DRC, LVS | as a stock block | not run | open |
| ECO revision | south egress pins, 555 ps budgets | not started | open |

Figures before routing rest on placement parasitics and the typical-only
fakeram views, so they are estimates until the routed design is signed off.

## Tools

The project needs the `signoff` command installed on this machine, which is
its sign-off: only a run that ends in SIGNOFF PASS is signed off. It also uses
Yosys (with read_slang built in), OpenROAD, Verilator, Icarus Verilog 13,
KLayout and the ASAP7 platform in `$FLOW_HOME`, and Debian's `rumur` for the
Murphi models.

## Use

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs `signoff run signoff/khadi_qm.toml --only lock,design,bench,mutants,coverage`,
the flow through placement (`make place`), `signoff run --early` on the
placed database, the floorplan check (`make floorplan-check`) and the own
checks' fault cases (`make checks-faults`), side by side on 14 cores in about
28 minutes.

| Target | What it does |
|---|---|
| `make bench` | lock, design and bench checks of `signoff` |
| `make mutants` | the same with mutants |
| `make coverage` | line and branch coverage of the testbench runs |
| `make place` | synthesis, floorplan, scan replacement, power grid, placement and chain stitching in `build/flow/base` |
| `make power-sources` | the bump feed points on the grid's M9 straps, which must equal `signoff/khadi_qm.power.toml` |
| `make cts`, `make route`, `make final`, `make gds` | the clock trees, routing with its ECO stage, fill and views, and GDS |
| `make signoff` | every stage to GDS, then the whole `signoff run` (outside CI, hours) |
| `make early` | `signoff run --early` on the placed database |
| `make floorplan-check` | the placed design against the floorplan and scan targets; with `FLOORPLAN_CASE=tests/cases/floorplan_check_faults.tcl` it must fail (7 items) |
| `make checks` | the own checks on a flow output: scan shift simulation, scan pattern through reset, four-state reset simulation, Vt mix, utilization, clock skew and insertion delay |
| `make checks-faults` | each own check on its bad input from `tests/cases/`, where it must fail |
| `make model` | the Murphi models (outside CI, needs `rumur`) |

Each flow stage keeps a hash of its inputs and is redone only when their
content changes. `build/` may be a link to a cache folder. Another flow
output is named with `FLOW_OUT` (for example `make checks FLOW_OUT=...`).

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and Murphi models |
| `constraints/` | `func` and `scan` SDC |
| `flow/` | Yosys and OpenROAD scripts by stage, settings in `flow/config.mk` |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface and register guide, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | inputs written for the project's own checks |

## Own checks

The own checks cover what `signoff` does not measure. On the inputs that
exist so far they gave the following results.

| Check | Input | Result |
|---|---|---|
| Four-state reset (Icarus) | synthesized netlist of F5 | pass: every control output and all 7,840 gated flops known 263 cycles after reset |
| Scan shift | netlist written from F5's clock-tree database, with its chain file | pass: 8 chains, 11,366 flops, exact length and inversion |
| Scan pattern through reset | the same netlist and chain file | pass: all 7,840 gated flops and 17 control output bits agree after reset for two patterns and their complements |
| Vt mix | F5's globally routed database | 6.5% SLVT (4,840 of 74,403 cells) |
| Utilization | F5's globally routed database | 58.5% (cells and macros over the core, 55.95% at the floorplan) |
| Skew and insertion delay | F5's clock-tree database, placement parasitics | fail: core registers 530 to 676 ps at SS (skew 145 ps, limit 150), SRAMs 82.8 ps ahead of the register mean at SS but 2.8 ps behind at FF, where the limit is 0; ring registers 4 ps of skew |

Each check fails on its bad input in `make checks-faults` (CI run of
d2023d4). The skew limits are those of the specification, Section 14.2. The
scan shift and scan-reset simulations have not run on a routed netlist, and
no traffic is run after the scan-reset simulation's reset.

## Open items

`signoff/pending` is empty, because no whole sign-off run has been made that
could list misses. The following are open.

- Detailed routing has not converged. F5's router left 29,588 violations
  after its first pass, nearly the same kinds and counts as F1's (M2
  eolKeepOut 8,253), then 6,351 and 5,422, at 80 to 90 minutes a pass on 8
  threads. F5 packed the logic into the central band at the placer's target
  density; the flow now gives global placement the padding and a target of
  0.50 (trial F6: densest 10 um bin 0.58 against 0.74). F6's first router
  pass ran about 15% below F5's at each tenth (14,779 against 17,288 at
  90%) and was not run to its end.
- At global route, setup misses by 28.3 ps (F6). The worst path, and the
  fifth, are SRAM write paths that carry hold buffers, because an SRAM clock buffer stands at
  its tree net and drives up to 90 um of wire to the SRAM clock pin, which
  does not speed up at FF as the registers' tree does. A buffer at the pin
  was tried and taken back, since the long wires then loaded the register
  tree (F6's record, Section 3). A branch of its own for each SRAM is next.
- Register skew is 171.5 ps at SS on F6's tree, above the limit of 150 ps in
  the specification, Section 14.2. F5's tree, on the denser placement, had
  145.4 ps but clocked the SRAMs 2.8 ps after the registers at FF.
- The ECO stage, fill, GDS, IR drop with the bump sources, DRC, LVS and the
  whole `signoff run` in both modes at every corner have not run.
  `make signoff` has not yet run from a clean checkout to its end.
- RTL freeze is not declared. The outline is already sized from the
  synthesized netlist with scan (specification, Section 12.1).
- The block has 76,235 cells after the clock tree and repair (F6), against
  the requirements' figure of about 50,000. The locked limits set
  `cells = 100000`, and that figure is kept unchanged as the specification's.
- Two mutants survive the bench, both in the scheduler's front buffer: the
  reset value of an entry's limit, and an entry's flow loaded outside its
  enable. Both change only an entry that is not valid, whose value reaches
  nothing but idle SRAM pins, so no port test can kill them. This is an
  argument, not a proof.
- The reference model's bound on waiting applies only to flows with a limit
  of 5 or more, so flows at lower limits are judged only by the directed
  phases of `limits` and `pending`.
- The ingress skid buffer is never seen holding two beats in the testbench
  (the uncovered lines of `qm_ingress.v`).
