# khadi-qm

khadi_qm is the per-flow queue manager of one 200G port of a 64-port fabric
switch, built from Verilog RTL toward GDS in ASAP7 at 900 MHz. Packets from
the crossbar are cut into 64-byte cells and kept in per-flow lists in a shared
buffer of 1,024 cells (16 macros of 256x128), with cell links, flow heads and
tails and the scheduler's ready list in seven 256x32 macros. A round-robin
scheduler sends one cell per two cycles toward the port MAC, from flows that
hold a cell and a credit from the downstream hop. Limits, status and counters
are reached through a register ring on its own 250 MHz clock.

![Placed base revision](doc/images/khadi_qm_placed.png)

The picture is the placed base revision (run N1, commit 61b36dc, before the
pending search fix of run N2). The cell buffer stands in two rows of eight
macros against the north and south edges and the seven 256x32 macros in the
west. Ingress pins are on the west edge, egress and credit-return pins on the
east edge, and the egress output stage sits in the south-east corner. The
picture is written by `flow/report_place.tcl` and scaled down.

The Murphi models, the reference model and the testbench are described in the
specification (`doc/specification.rst`, Section 16), and the run records in
`runs/`.

## Status

The base revision is synthesized and placed. The clock tree, routing, GDS,
scan stitching, the ECO revision and a whole sign-off run are not done yet,
so nothing is signed off. `signoff` has judged only lock, design, bench and
mutants, and the constraints and taps of the placed database (`--early`).

The following table gives the targets against the measured results.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty | 900 MHz | placed WNS +22.2 ps, TNS 0, ideal clocks (estimate) | N2, bc49ad4 |
| Ring clock | 250 MHz, asynchronous | placed, ring paths met with over 1.8 ns | N1, 61b36dc |
| Ingress throughput | 230 Gb/s at least | 230.4 Gb/s (workload run) | signoff bench, ebe11a3 |
| Egress throughput | 230 Gb/s at least | 230.4 Gb/s (workload run), 230.4 with a slow-credit flow (parked run) | signoff bench, ebe11a3 |
| Idle-port latency | 11 cycles at most | 8 cycles | signoff bench, ebe11a3 |
| Size | about 50,000 cells, NUM_FLOWS 192 to 256 | 58,459 placed at NUM_FLOWS 192 (65,600 at 256) | N2, bc49ad4; B4 |
| Vt mix | SLVT at most 35% of cells | 5.3% after placement | N2, bc49ad4 |
| Outline | 1.2:1, set at RTL freeze from 56% | 262.28 x 218.70 um core at 56.0% (before freeze) | N2, bc49ad4 |
| Layers | signals M1 to M7, power M8 and M9 | grid and settings as required, not routed | N2, bc49ad4 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | CI run of bc49ad4 |
| Static IR drop | 3% per rail | not run | open |
| Scan | 8 chains, 100 MHz shift | flops mapped to scan-capable cells, not stitched | open |
| Hold at FF | met | not run | open |
| ECO revision | south egress pins, 555 ps budgets | not started | open |

Figures from placement rest on the typical-only fakeram views and ideal
clocks, so they are estimates until the routed design is signed off.

## Tools

The project needs the `signoff` command installed on this machine, which is
its sign-off: only a run that ends in SIGNOFF PASS is signed off. It also uses
Yosys (with read_slang built in), OpenROAD, Verilator, KLayout and the ASAP7
platform in `$FLOW_HOME`, and Debian's `rumur` for the Murphi models.

## Use

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs `signoff run signoff/khadi_qm.toml --only lock,design,bench,mutants`,
the flow through placement (`make place`), `signoff run --early` on the
placed database and the floorplan check (`make floorplan-check`), side by
side on 14 cores in about 20 minutes.

| Target | What it does |
|---|---|
| `make bench` | lock, design and bench checks of `signoff` |
| `make mutants` | the same with mutants |
| `make place` | synthesis, floorplan, power grid and placement in `build/flow/base` |
| `make early` | `signoff run --early` on the placed database |
| `make floorplan-check` | the placed design against the floorplan and scan targets; with `FLOORPLAN_CASE=tests/cases/floorplan_check_faults.tcl` it must fail (7 items) |
| `make model` | the Murphi models (outside CI, needs `rumur`) |

Each flow stage keeps a hash of its inputs and is redone only when their
content changes. `build/` may be a link to a cache folder.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and Murphi models |
| `constraints/` | `func` and `scan` SDC |
| `flow/` | Yosys and OpenROAD scripts by stage, settings in `flow/config.mk` |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface and register guide, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | inputs written for the project's own checks |

## Open items

Items that are not met stand in `signoff/pending` with their reasons. Beyond
those, the following are open.

- The Murphi models' counterexamples (specification, Section 16.3) are not
  yet testbench runs, and three of their RTL items are open: the ring node's
  acknowledge flop is not reset by the core reset (C3), a void fresh
  operation marks its flow served (P3), and the pending search can still
  lose a cell time at the end of a round's unserved set (P5).
- Three mutants survive the bench: the reset values of the scheduler's
  front-buffer limit and flow registers (`qm_scheduler.v`, the front buffer's
  reset branch) and the reset term of a clock gate's enable
  (`qm_clock_gate.v`). The bench starts from zero registers, where a lost
  reset value of 0 shows nothing. The four-state reset run below is the test
  that these need.
- The testbench's R5 check (a four-state run with no unknown control output
  after reset), scan insertion and the scan shift simulation are not written.
- Clock trees, routing, power analysis, GDS and a whole `signoff run` are not
  done, so timing, IR drop, DRC and LVS are unjudged.
- The locked limits set `cells = 100000`, while the requirements ask for
  about 50,000 cells. The looser figure is kept unchanged as the
  specification's.
