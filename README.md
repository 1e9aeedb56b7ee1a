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

![Routed base revision](doc/images/khadi_qm_routed.png)

The picture is the routed base revision of run F12 (its final database,
the one that its sign-off ran on), without the power grid and fill, written
by `flow/final.tcl` and scaled to 640 pixels wide with ImageMagick. The cell buffer
stands in two rows of eight macros against the north and south edges and
the seven 256x32 macros in the west. Ingress pins are on the west edge,
egress and credit-return pins on the east edge, and the egress output stage
sits in the south-east corner. The dense patch in the north-east holds the
per-flow occupancy counters with their 192 clock gates and the trees below
them.

The Murphi models, the reference model, the testbench and the mutant proofs
are described in the specification (`doc/specification.rst`, Section 16), the
review findings and their tests in `doc/design_review.rst`, the chip
integration of both revisions in `doc/integration.rst`, and the run records in
`runs/`.

## Status

RTL freeze is declared for the base revision at the RTL of commit 9be9ec2.
The outline derived from its synthesized netlist with scan, core 269.406 x
224.64 um and die 273.726 x 228.96 um (62,672 um2, width over height
1.1955), is held from then on (specification, Section 12.1), and the locked
limits hold it as goals.

Nothing is signed off. The last whole run is F12 (record
`runs/f12_clean_rebuild.rst`): `make signoff-revision FLOW_VARIANT=base`
on a fresh clone, which rebuilt the base revision from synthesis to GDS,
the whole `signoff run --record` and the own checks. The clone was
fast-forwarded from commit 4595bb3 to 2f8ff79 on the way, as the record
says, and its last flow change in the base's stages is the second repair
round (2f8ff79). Two later commits change the ECO stage for the ECO
revision (setup repair without buffer removal, 568abd5; the input's guides
cleared first, 11d7b1d); F12's base rounds ran before them and found no
setup violation to repair, and no rebuild at the present commit has been
run. Its sign-off ended in SIGNOFF FAIL with 22 checks
passed; five of the six failing checks failed only on their rows in
`signoff/pending`, written for F11d, with nothing failing under them. The
same sign-off run again on the same outputs with the pending list rewritten
(F12b, `--record`, figures in `runs/signoff.csv`) ended in SIGNOFF OPEN: 26
checks passed, routing and drc open under their rows.

Closed in F12, every figure from sign-off: setup at SS in both modes (+11.1
ps in `func`, +230.9 ps in `scan`); hold at every corner (+2.1 ps at FF);
slew and capacitance at every corner; clock slew at TT (45.4 ps, limit 60)
and every port register within 30.2 ps of the mean arrival (limit 55.55);
static IR drop (1.73% on VDD, 1.94% on VSS, limit 3%); LVS.

Open after F12, each in `signoff/pending` with its figure and cause:

- routing: 10 rule violations at 4 places that the router did not report,
  end-of-line and spacing on M5 and corner spacing on M4, each between a net
  that an ECO round routed and a net that it held as a special net (3 of
  the 4 at SRAM clock nets that the edit round rebuilt); no short;
- DRC: 2 markers of M5.S.2 (M5 end-to-end spacing, 40 nm) at the first of
  those places.

The ECO revision (the egress stream on the south edge, 555 ps budgets) ran
on F12's routed base for the first time. Its edit round moved the 275
egress pins and routed their nets to no marker (setup -60.1 ps at SS at the
555 ps budgets before repair, hold +2.1 ps), and its setup repair then
crashed in OpenROAD in each of three attempts (a segmentation fault in the
resizer's calls into the global router; `runs/f12_clean_rebuild.rst`,
Section 10). It has no routed database of record, no sign-off and no
views, and release 1.0 is not made.

The base revision's hand-off views were written from F12's final outputs
(`make views FLOW_VARIANT=base`, 4 minutes).

The following table gives the targets against the measured results.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty | 900 MHz | met: setup +11.1 ps in `func`, +230.9 ps in `scan` after extraction (sign-off `slack`) | F12, 2f8ff79 |
| Ring clock | 250 MHz, asynchronous | met in both modes at every corner (sign-off `slack`) | F12, 2f8ff79 |
| Hold | met at every corner | met: +2.1 ps at FF, +8.2 ps at TT, +11.4 ps at SS (sign-off `slack`) | F12, 2f8ff79 |
| Ingress throughput | 230 Gb/s at least | 230.4 Gb/s (`workload`) | F12 sign-off run |
| Egress throughput | 230 Gb/s at least | 230.4 Gb/s (`workload`); 230.4 from the pending set alone (`pending`) | F12 sign-off run |
| Idle-port latency | 11 cycles at most | 8 cycles | F12 sign-off run |
| Size | about 50,000 cells, NUM_FLOWS 192 to 256 | 60,370 synthesized at NUM_FLOWS 192 (specification, Section 5.4); 74,788 placed cells in the final database | F12, 2f8ff79 |
| Vt mix | SLVT at most 35% of cells | 6.7% (5,027 of 74,788) in the final database (own check) | F12, 2f8ff79 |
| Outline | 1.2:1, set at RTL freeze from 56% | core 269.406 x 224.64 um, die 273.726 x 228.96 um (62,672 um2, 1.1955), 55.95% with scan; held by `CORE_SIZE` | F5, d2023d4; held from 99f54ee |
| Layers | signals M1 to M7, power M8 and M9 | routed on M2 to M7; global route without overflow | F12, 2f8ff79 |
| Scan | 8 chains, 100 MHz shift | 7 core chains of 1,593-1,594 flops, 1 ring chain of 206, restitched by clock leaf; shift and scan-through-reset simulations pass on the final netlist | F12, 2f8ff79 |
| Power | at the signed-off period | 155.0 mW on the simulated workload, 7.66 mW of it in the clock (sign-off `power`) | F12, 2f8ff79 |
| Static IR drop | 3% per rail | met: 1.73% on VDD, 1.94% on VSS (sign-off `ir`) | F12, 2f8ff79 |
| Electrical | slew, capacitance, fanout clean | met at every corner; worst slew 0.314 ns at SS against 0.32 | F12, 2f8ff79 |
| Clocks | tree slew at TT, port registers near the mean | met: 45.4 ps at TT (limit 60); port registers within 30.2 ps (limit 55.55) | F12, 2f8ff79 |
| DRC, LVS | clean | LVS clean; sign-off `routing` 10 rule violations (no short), DRC deck M5.S.2 2 | F12, 2f8ff79 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20; the two survivors proved equivalent (`make formal`) | F12 sign-off run; f63144f |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches (`coverage`) | F12 sign-off run |
| ECO revision | south egress pins, 555 ps budgets | edit round routed on F12's base (275 pins moved, 0 cells added, setup -60.1 ps before repair); setup repair crashes in OpenROAD | F12, 11d7b1d; open |

The SRAM views are typical only, so paths through the macros are estimates
at every corner (a note of the sign-off run).

## Tools

The project needs the `signoff` command installed on this machine, which is
its sign-off: only a run that ends in SIGNOFF PASS is signed off. It also uses
Yosys (with read_slang built in), OpenROAD, Verilator, Icarus Verilog 13,
KLayout and the ASAP7 platform in `$FLOW_HOME`, and Debian's `rumur` for the
Murphi models.

## Use

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs `signoff run signoff/khadi_qm.toml --only lock,design,bench,mutants,coverage`
and the mutant proofs (`make formal`), and beside them the flow through
placement (`make place`), `signoff run --early` on the placed database, the
floorplan check (`make floorplan-check`) and the own checks' fault cases
(`make checks-faults`), on 14 cores in about 25 minutes.

| Target | What it does |
|---|---|
| `make bench` | lock, design and bench checks of `signoff` |
| `make mutants` | the same with mutants |
| `make coverage` | line and branch coverage of the testbench runs |
| `make formal` | the equivalence proofs of the two surviving front-buffer mutants (Yosys and ABC `dprove`), and the same proof on a bad front buffer, which must fail |
| `make place` | synthesis, floorplan, scan replacement, power grid, placement and chain stitching in `build/flow/base` |
| `make power-sources` | the bump feed points on the grid's M9 straps, which must equal `signoff/khadi_qm.power.toml` |
| `make cts`, `make route`, `make final`, `make gds` | the clock trees, routing with its ECO stage (repair on the extracted routed database, `ECO_REPAIR`; edit files in `ECO_EDITS`), fill and views, and GDS |
| `make signoff` | both revisions, base then ECO (`make signoff-revision FLOW_VARIANT=...`): every stage to GDS, the whole `signoff run` with the revision's configuration and the own checks (outside CI, hours); `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make views`, `make views-all` | the hand-off views of a revision (or both) from its final outputs: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode and pin order, in `build/views/` |
| `make tree-report` | the clock tree level by level, the clock gates and the hold buffers by endpoint class of a stage database (`TREE_DB`, `TREE_SPEF`) |
| `make cell-breakdown` | the synthesized cells by unit (specification, Section 5.4) |
| `make early` | `signoff run --early` on the placed database |
| `make floorplan-check` | the placed design against the floorplan and scan targets; with `FLOORPLAN_CASE=tests/cases/floorplan_check_faults.tcl` it must fail (7 items) |
| `make checks` | the own checks on a flow output: scan shift simulation, scan pattern through reset, four-state reset simulation, Vt mix, utilization, clock skew and insertion delay, and for the ECO revision the frozen layout (macros, grid below V7 and clock wires against the base's DEF) |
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
| `constraints/` | `func` and `scan` SDC of the base and the ECO revision |
| `flow/` | Yosys and OpenROAD scripts by stage, settings in `flow/config.mk` |
| `checks/` | the project's own checks |
| `eco/` | the ECO revision's edit files, sourced by the ECO stage |
| `formal/` | equivalence proofs of the surviving mutants |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface and register guide, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | inputs written for the project's own checks |

## Own checks

The own checks cover what `signoff` does not measure. They ran on F12's
final outputs after its sign-off run, as the last step of `make
signoff-revision`, and all passed, with the following results.

| Check | Input | Result |
|---|---|---|
| Scan shift | F12's final netlist, with its chain file | pass: 8 chains (7 of 1,593-1,594 flops on `core_clk`, 1 of 206 on `ring_clk`), exact length and inversion |
| Scan pattern through reset | the same netlist and chain file | pass: all 7,840 gated flops and 17 control output bits agree after reset for two patterns and their complements |
| Four-state reset (Icarus) | F12's synthesized netlist | pass: every control output and all 7,840 gated flops known, core ready 263 cycles after reset |
| Vt mix | F12's final database | pass: 6.7% SLVT (5,027 of 74,788 cells) |
| Utilization | F12's final database | 58.8% (cells and macros over the core, 56% at the floorplan) |
| Skew and insertion delay | F12's final database with its extracted parasitics | pass: core registers 477.1 to 591.7 ps at SS (skew 114.6 ps, limit 150) and 75.6 ps of skew at FF; SRAMs 51.3 ps ahead of the register mean at SS (limit 0 to 100) and 26.7 ps ahead at FF; ring registers 3.5 ps of skew |

Each check fails on its bad input in `make checks-faults` (CI), the ECO
revision's frozen-layout check included. The skew limits are those of the
specification, Section 14.2. No traffic is run after the scan-reset
simulation's reset. The ECO revision's own checks have not run, since it has
no routed database.

## Open items

Every miss of the last whole sign-off run stands in `signoff/pending` with its
figure and reason. The following are open, with the attempts made on each.

- Routing and DRC after the ECO rounds (F12): 10 rule violations that the
  router did not report and 2 M5.S.2 markers, between nets routed by an
  ECO round and nets that it held as special nets (`runs/f12_clean_rebuild.rst`,
  Section 9). The router itself ended the full route with no violation in
  F11c and F12, and every ECO route of F12 with no marker. Not yet tried: a
  DRC check of the whole routed database with the held nets restored, whose
  markers release their nets to one more ECO round.
- The ECO revision: setup repair on its routed edit crashes in OpenROAD
  (signal 11 in `grt::GlobalRouter::getPinGridPositions` from the unbuffer
  move, the stack of OpenROAD issue 8188, and in
  `grt::GlobalRouter::addDirtyNet` from a Vt swap). Three attempts in F12:
  repair in the session that moved the pins (2f8ff79, 568abd5), repair in a
  session of its own on the routed and extracted edit (f84b900), and the
  input's guides cleared first (11d7b1d). Its setup miss before repair is
  -60.1 ps at SS on 83 endpoints at the 555 ps budgets, the worst
  `u_egress.out_data[22]_reg/D`. Its sign-off, views, counts of cells added
  and moved, and release 1.0 wait on it. Not tried: repair before the pins
  move, with the new budgets and the pins' estimated positions.
- Post-route repair converges in two rounds, not one: in F12 the first
  round's route read -19.6 ps of hold at FF after +5.2 ps on estimates, and
  the second round took it to +2.1 ps. The cause of the step between the
  estimate and the extraction of the first round's nets was not read.
- Clock tree: mean insertion delay 499.8 ps at SS (sign-off) is long for
  the block. The gate copies of 726b190 took FF skew from 104.3 ps (F10b)
  to 67.7 ps (F11d) and do not shorten the insertion delay; the clock pin
  at the south-west corner costs 65 to 98 ps, and a central clock pin has
  not been tried. The occupancy-counter gates still drive three BUFx12
  each in the north-east hot spot.
- SRAM clock repeaters: on routed wires they make 19 of 20 repeated SRAM
  clocks later, not earlier (F12's edit round), and the trim that follows
  them can only add delay, so the SRAMs land 3.6 to 124.3 ps ahead of the
  register mean instead of at the trim's target; the slew that they were
  written for is closed.
- Hold buffers: 4,829 in F11d's final database against 7,531 in F10 (scan
  inputs 1,731, register D pins 785, logic to a register D pin 1,402, logic
  to SRAM data inputs 603, SRAM data inputs 178, SRAM address inputs 30,
  and 100 on the remaining classes; `runs/f11_held_eco.rst`, Section 9).
  F12 inserted 3,743 at its clock trees, 534 at global route and 32 after
  routing; its tree report has not been run.
- The block has 74,788 placed cells in F12's final database and 60,370
  synthesized, against the requirements' figure of about 50,000
  (specification, Section 5.4). The locked limits set `cells = 100000`, and
  that figure is kept unchanged as the specification's.
- The two mutants that survive the bench are proved equivalent at the
  scheduler's ports, with the SCHED macro cut out (specification, Section
  16.4); the mutant check still counts them as survivors, within its bars.
- The F12 clone had no lock beside it, so its sign-off skipped the lock
  check (N/A); CI runs that check.
