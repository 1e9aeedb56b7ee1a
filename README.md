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

The picture is the routed base revision of run F10 (commit df76ea3 routed,
its detailed-route database taken through fill as F10b), without the power
grid and fill, written by `flow/final.tcl` and scaled down. The cell buffer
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

Nothing is signed off. The last whole sign-off run is F11d (record
`runs/f11_held_eco.rst`): the detailed route of run F11c (global route and
detailed route of commit 986b4d8 on F11's clock-tree database) taken as it
stands through fill, GDS, `signoff run --record` and the own checks at
commit d89d25c. It ended in SIGNOFF FAIL with 22 checks passed.

Closed in F11d: the detailed router ended its pass 6 with no violation, and
sign-off's routing, LVS and DRC (129 of 644 windows) found nothing; they
failed only on their stale rows in `signoff/pending`, since removed. Setup
at SS is met after extraction in both modes (+14.8 ps in `func`, +197.1 ps
in `scan`), and every own check passes.

Open after F11d, each in `signoff/pending` with its figure:

- hold at FF, -10.9 ps on 86 endpoints, and slew on data pins (31 at SS,
  worst 0.338 ns): F11d had no ECO stage, and the ECO stage's repair round
  is what fixes them on the routed database;
- clocks: one of 576 port-path registers 72.5 ps from the mean arrival
  (limit 55.55 ps), and 61.8 ps of clock slew at TT on 6 pins (limit 60);
- static IR drop on VDD, 3.196% against 3%, on a rail that no strap's stack
  reaches at the top of the pocket under the scheduler's SRAM (VSS 3.00%).

Since F11d: the base revision's ECO stage runs in two rounds, the edits
(SRAM clock repeaters, leaf buffers beside trunk registers) routed and
extracted before the repair, and its route holds every kept net as a
special net and clears stored pin access (commits f528d78 to a757425). Run
F11e took it through the edit round (50 nets routed to 1 marker, setup
+15.0 ps, hold -6.8 ps extracted) and the repair round's repair (hold +5.0
ps on its estimates); its machine was shut down during the repair round's
route, so it has no sign-off figure. Commit 4595bb3 keeps cells off the
row stretches whose rail lies more than one strap pitch from a stack (8
stretches), the cause of the VDD miss. Two more edits of the base
revision's edit round answer the clock misses: a buffer beside the
registers of a clock net whose pins read over 55 ps of slew at SS (bd347e4),
and delay buffers at the clock pins of port registers more than 40 ps
ahead of the mean (2ce64f8). Run F12, a whole `make signoff-revision` from
a clean clone of 4595bb3, fast-forwarded to bd347e4 before the ECO stage,
is the first run of these changes together.

The ECO revision (the egress stream on the south edge, 555 ps budgets) has
its plan reviewed (design review, Section 4), its constraints and sign-off
configuration, the edit files and the make targets. Its edit stage ran on
F9's routed database (run F10's record, Section 8); it has not been routed
or signed off, since no base ECO stage has yet written a routed
`6_route.odb`.

The following table gives the targets against the measured results.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty | 900 MHz | met: setup +14.8 ps in `func`, +197.1 ps in `scan` after extraction (sign-off `slack`) | F11d, d89d25c |
| Ring clock | 250 MHz, asynchronous | met in both modes at every corner (sign-off `slack`) | F11d, d89d25c |
| Hold | met at every corner | -10.9 ps at FF on 86 endpoints (worst `sched_data[26]` to the SRAM `u_sched`); +6.7 ps at TT, +5.9 ps at SS (sign-off `slack`) | F11d, d89d25c |
| Ingress throughput | 230 Gb/s at least | 230.4 Gb/s (`workload`) | F10b sign-off run |
| Egress throughput | 230 Gb/s at least | 230.4 Gb/s (`workload`) | F10b sign-off run |
| Idle-port latency | 11 cycles at most | 8 cycles | F10b sign-off run |
| Size | about 50,000 cells, NUM_FLOWS 192 to 256 | 60,370 synthesized at NUM_FLOWS 192 (specification, Section 5.4); 73,476 in the routed netlist, of them 4,829 hold buffers | F11d, d89d25c |
| Vt mix | SLVT at most 35% of cells | 7.1% (5,218 of 73,476) in the final database (own check) | F11d, d89d25c |
| Outline | 1.2:1, set at RTL freeze from 56% | core 269.406 x 224.64 um, die 273.726 x 228.96 um (62,672 um2, 1.1955), 55.95% with scan; held by `CORE_SIZE` | F5, d2023d4; held from 99f54ee |
| Layers | signals M1 to M7, power M8 and M9 | routed on M2 to M7; global route without overflow | F11c, 986b4d8 |
| Scan | 8 chains, 100 MHz shift | 7 core chains and 1 ring chain, restitched by clock leaf; shift and scan-through-reset simulations pass on the final netlist | F11d, d89d25c |
| Power | at the signed-off period | 154.8 mW on the simulated workload, 7.63 mW of it in the clock (sign-off `power`) | F11d, d89d25c |
| Static IR drop | 3% per rail | 3.196% on VDD (fails), 3.00% on VSS (sign-off `ir`) | F11d, d89d25c |
| DRC, LVS | clean | met: router 0 violations, sign-off `routing`, `drc` and `lvs` find nothing | F11d, d89d25c |
| Electrical | slew, capacitance, fanout clean | slew over its limit on 31 data pins at SS, 25 at TT, 53 at FF | F11d, d89d25c |
| Clocks | tree slew at TT, port registers near the mean | 61.8 ps slew at TT on 6 pins (limit 60); 1 of 576 port registers 72.5 ps from the mean (limit 55.55) | F11d, d89d25c |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20; the two survivors proved equivalent (`make formal`) | F10b sign-off run; f63144f |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.3% of branches; 100% and 99.6% with the skid-buffer phase of f63144f (`signoff run --only ... coverage` on the RTL) | F10b sign-off run; f63144f |
| ECO revision | south egress pins, 555 ps budgets | plan reviewed, scripts written, edit stage trialled on F9's database; not routed | open |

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

The own checks cover what `signoff` does not measure. They ran on F11d's
final outputs after its sign-off run and all passed, with the following
results.

| Check | Input | Result |
|---|---|---|
| Scan shift | F11d's final netlist, with its chain file | pass: 8 chains, exact length and inversion |
| Scan pattern through reset | the same netlist and chain file | pass |
| Four-state reset (Icarus) | F11's synthesized netlist | pass |
| Vt mix | F11d's final database | pass: 7.1% SLVT (5,218 of 73,476 cells) |
| Utilization | F11d's final database | 58.6% (cells and macros over the core, 55.95% at the floorplan) |
| Skew and insertion delay | F11d's final database with its extracted parasitics | pass: core registers 492.2 to 623.9 ps at SS (skew 131.7 ps, limit 150) and 67.7 ps of skew at FF; SRAMs 56.7 ps ahead of the register mean at SS (limit 0 to 100) and 20.1 ps ahead at FF |

Each check fails on its bad input in `make checks-faults` (CI), the ECO
revision's frozen-layout check included. The skew limits are those of the
specification, Section 14.2. No traffic is run after the scan-reset
simulation's reset. The ECO revision's own checks have not run, since it has
no routed database.

## Open items

Every miss of the last whole sign-off run stands in `signoff/pending` with its
figure and reason. The following are open, with the attempts made on each.

- Post-route repair on the routed database (the ECO stage, also the base of
  the ECO revision). Attempts: F7's route of the released nets routed every
  net again; F10's kept the wires and cleared the guides of 77,273 nets and
  stopped in pass 2 with DRT-1231 (run F10's record, Section 5); F11c's
  first ECO stage held every kept net as a special net and took 772 M2
  shorts to 13 in 13.4 minutes, then crashed in the router's write-back, and
  padded 1,137 hold buffers on placement estimates of the repeated SRAM
  clocks. The two-round stage of a757425 routed its edit round in F11e (50
  nets, 1 marker left) and repaired hold to +5.0 ps on its estimates; its
  repair route was cut off by the machine's shutdown. Run F12 carries it.
- Hold at FF (-10.9 ps on 86 endpoints in F11d) and slew on data pins (31
  at SS, worst 0.338 ns): the repair round above.
- Clocks: in F11d one of 576 port-path registers
  (`u_egress.g_slot[1].data[295]_reg`) is 72.5 ps from the mean arrival
  against 55.55 ps, and 6 register clock pins (`u_ingress.high_data[71]_reg`
  the worst) have 61.8 ps of slew at TT against 60. Neither was diagnosed
  before F11d's database was lost; the leaf buffers beside trunk registers
  (d89d25c) answer the clock-slew class that F10 showed (97.7 ps on a
  register that the tree builder left on a trunk net).
- Static IR drop on VDD, 3.196% in F11d: the M5 straps over the pocket under
  the scheduler's SRAM stop on their last stack short of the macro's halo,
  and the top rail there runs 15 um from the nearest stack
  (`runs/f11_held_eco.rst`, Section 8). Commit 4595bb3 keeps cells off every row stretch whose
  rail lies more than 5.4 um from a stack; routed first in F12.
- Clock tree: insertion delay 492.2 to 623.9 ps at SS with 131.7 ps of
  register skew (F11d) is long for the block. The gate copies of 726b190
  took FF skew from 104.3 ps (F10b) to 67.7 ps and do not shorten the
  insertion delay; the clock pin at the south-west corner costs 65 to 98 ps,
  and a central clock pin has not been tried. The occupancy-counter gates
  still drive three BUFx12 each in the north-east hot spot.
- Hold buffers: 4,829 in F11d, against 7,531 in F10: scan inputs 1,731,
  register D pins 785, logic to a register D pin 1,402, logic to SRAM data
  inputs 603, SRAM data inputs 178, SRAM address inputs 30, and 100 on the
  remaining classes (`runs/f11_held_eco.rst`, Section 9). The fall is on the SRAM
  inputs, which the clock-tree stage no longer pads on placement estimates.
- The ECO revision has not been routed, so its sign-off, its views and the
  counts of cells added and moved are open (its edit stage on F9's database:
  76 added, 59 changed, 7 removed, 275 pins moved).
- The block has 73,476 cells in F11d's routed netlist and 60,370
  synthesized, against the requirements' figure of about 50,000
  (specification, Section 5.4). The locked limits set `cells = 100000`, and
  that figure is kept unchanged as the specification's.
- The two mutants that survive the bench are proved equivalent at the
  scheduler's ports, with the SCHED macro cut out (specification, Section
  16.4); the mutant check still counts them as survivors, within its bars.
