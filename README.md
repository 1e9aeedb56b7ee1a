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

Nothing is signed off. The last whole sign-off runs are F10a and F10b, on the
base revision routed by `make signoff` from a clean clone of commit df76ea3
(run F10's record, `runs/f10_trim_grid.rst`). F10 is the first routed run with
the SRAM clock trim at global route and the denser grid: setup at SS closes
after extraction (+17.8 ps in `func`), the DRC classes at the grid's stacks are
gone, and the ECO stage's repair fixed hold and slew on its estimates. Its
route of the repaired nets did not converge and was stopped, so F10's
detailed-route database went to sign-off without the ECO stage (F10a).
F10a's netlist held trim buffers and nets of one name, which sign-off's
netlist checks could not read, so F10b renamed the nets and ran fill, GDS
and the whole `signoff run` again. F10b ended in SIGNOFF FAIL with 22 checks
passed: ir and the setup row of slack failed only because their rows in
`signoff/pending`, written for F9, had no miss under them (IR drop is 1.50%
on VDD and 2.19% on VSS, setup +17.8 ps); hold at FF (-11.1 ps) and one clock
pin's slew at TT fail, and routing, drc, lvs and electrical are open under
their rows. The pending list is rewritten for F10b's figures, and F10b's
figures are in `runs/signoff.csv` (`--record`). The own checks all
pass on F10b, the skew check for the first time.

Since F10, the flow has changed where F10 showed a cause, each judged on a
trial and not yet routed: the rails join the M5 straps through one cut,
which removes the landings that took the 81 supply shorts' tracks (commit
afc1348); the trim buffers no longer share their names with their nets
(1de4634); VSS bumps
stand on the same strap pairs as VDD's, which took VSS from 1.46% to 1.15% in
OpenROAD's analysis of F10's database (5d42952); the clock-tree stage copies
the clock gates of more than 64 registers (skew 155 to 86 ps at SS in a tree
trial, 726b190) and leaves SRAM-input hold to global route after the trim
(b9df468). Run F11, a clean clone of these changes, reached detailed routing and was
stopped, because the halfway trim that it carried made SRAM-input hold fail
at global route (reverted in 2874ce7). Its global route was then run again
with the trim back at the pin (F11b): on the router's estimates setup is
-16.5 ps on a scheduler path and hold -19.1 ps at FF, after hold repair had
reached +10 ps with 712 buffers before the route's incremental update, so
leaving SRAM-input hold to this stage needs a second repair round or more
margin. Its clock-tree figures are given below, and no other figure here is
from F11.

The ECO revision (the egress stream on the south edge, 555 ps budgets) has
its plan reviewed (design review, Section 4), its constraints and sign-off
configuration, the edit files and the make targets. Its edit stage ran on
F9's routed database (run F10's record, Section 8); it has not been routed
or signed off.

The following table gives the targets against the measured results.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty | 900 MHz | met: setup +17.8 ps in `func`, +317.7 ps in `scan` after extraction (sign-off `slack`) | F10b, df76ea3 |
| Ring clock | 250 MHz, asynchronous | met in both modes at every corner (sign-off `slack`) | F10b, df76ea3 |
| Hold | met at every corner | -11.1 ps at FF on 22 endpoints, SRAM address inputs of `u_queue.u_flow_tail` (-5.2 ps on 7 in F10a, whose trim nets had no parasitics); +2.2 ps at TT, +4.4 ps at SS (sign-off `slack`) | F10b, df76ea3 |
| Ingress throughput | 230 Gb/s at least | 230.4 Gb/s (`workload`) | F10b sign-off run |
| Egress throughput | 230 Gb/s at least | 230.4 Gb/s (`workload`); 230.4 from the pending set alone (`pending`) | F10b sign-off run |
| Idle-port latency | 11 cycles at most | 8 cycles | F10b sign-off run |
| Size | about 50,000 cells, NUM_FLOWS 192 to 256 | 60,370 synthesized at NUM_FLOWS 192 (specification, Section 5.4); 76,034 in the routed netlist, of them 7,531 hold buffers (tree report at global route) | F10b, df76ea3 |
| Vt mix | SLVT at most 35% of cells | 6.4% in the final database (own check) | F10b, df76ea3 |
| Outline | 1.2:1, set at RTL freeze from 56% | core 269.406 x 224.64 um, die 273.726 x 228.96 um (62,672 um2, 1.1955), 55.95% with scan; held by `CORE_SIZE` | F5, d2023d4; held from 99f54ee |
| Layers | signals M1 to M7, power M8 and M9 | routed on M2 to M7; global route without overflow | F10, df76ea3 |
| Scan | 8 chains, 100 MHz shift | 7 core chains of 1,593-1,594 flops, 1 ring chain of 206, restitched by clock leaf; shift and scan-through-reset simulations pass on the final netlist | F10b, df76ea3 |
| Power | at the signed-off period | 154.7 mW on the simulated workload, 7.3 mW of it in the clock (sign-off `power`) | F10b, df76ea3 |
| Static IR drop | 3% per rail | met: 1.50% VDD, 2.19% VSS at the south-west corner (sign-off `ir`); 1.20% and 1.15% with the bump map of 5d42952 in OpenROAD's analysis of F10's database | F10b, df76ea3 |
| DRC, LVS | clean | router: 181 after pass 3 (85 shorts, 81 of signals to VDD or VSS on M3); sign-off `routing` 153; DRC deck: M4.S.1 2; LVS: the shorted nets | F10b, df76ea3 |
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

The own checks cover what `signoff` does not measure. They ran on F10b's
final outputs after its sign-off run (28 minutes) and all passed, with the
following results.

| Check | Input | Result |
|---|---|---|
| Scan shift | F10b's final netlist, with its chain file | pass: 8 chains, 11,362 flops, exact length and inversion |
| Scan pattern through reset | the same netlist and chain file | pass: all 7,840 gated flops and 16 control output bits agree after reset for two patterns and their complements |
| Four-state reset (Icarus) | F10's synthesized netlist | pass: every control output and all 7,840 gated flops behind 455 clock gates known 263 cycles after reset |
| Vt mix | F10b's final database | pass: 6.4% SLVT (4,865 of 76,034 cells) |
| Utilization | F10b's final database | 58.9% (cells and macros over the core, 55.95% at the floorplan) |
| Skew and insertion delay | F10b's final database with its extracted parasitics | pass: core registers 448.2 to 594.0 ps at SS (skew 145.8 ps, limit 150) and 104.3 ps of skew at FF; SRAMs 45.0 ps ahead of the register mean at SS (limit 0 to 100) and 12.0 ps ahead at FF; ring registers 5.4 ps of skew |

Each check fails on its bad input in `make checks-faults` (CI), the ECO
revision's frozen-layout check included. The skew limits are those of the
specification, Section 14.2. No traffic is run after the scan-reset
simulation's reset. The ECO revision's own checks have not run, since it has
no routed database.

## Open items

Every miss of the last whole sign-off run stands in `signoff/pending` with its
figure and reason. The following are open, with the attempts made on each.

- ECO route on a routed database (post-route repair, and the base of the ECO
  revision). The repair half works: on F10's database it fixed hold (-5.2 to
  +5.1 ps) and slew with 41 cells, and on F9's it took setup from -158.3 to
  +5.5 ps. The route of the released nets has not converged in two attempts:
  F7's routed every net again, since every net kept its guides, and F10's
  kept the wires and cleared the guides of 77,273 nets, then ended pass 0 at
  4,946 and pass 1 at 3,097 violations, most of them metal spacing of kept
  clock nets under the tree's double-spacing rule against the rails, and
  stopped in pass 2 with DRT-1231 on a kept net (run F10's record, Section 5).
  The third attempt, a full detailed route from the ECO's placement with
  every guide kept, has not been run (about two and a half hours).
- Hold: -11.1 ps at FF on 22 SRAM address inputs (F10b), which the ECO
  stage's repair fixes on its estimates but cannot yet route.
- Routing and LVS: 181 router violations after pass 3 in F10, 85 of them
  shorts, 81 of signals to VDD or VSS on M3 at the rail-to-M5 stacks. The
  one-cut stacks of commit afc1348 take those landings away; not yet routed.
  The router now goes on to pass 8 (9d3afa8).
- DRC: M4.S.1 2 in the occupancy counters' hot spot (F10b). The grid's
  M6.W.2 and V7.M7.EN.1 are gone.
- Electrical: 41 slew pins at SS in F10b, the worst (0.377 ns) at the input
  of a trim buffer, which takes the whole branch from the SRAM's clock buffer
  in the central band to the pin at the macro's far end (up to about 250 um);
  one register clock pin at 97.7 ps of slew at TT. Placing the trim buffers
  halfway (c899a82) was tried in run F11 and reverted (2874ce7): legalization
  pushed them off the macros toward the band, and the last buffer's wire made
  the SRAMs late at FF (SRAM-input hold -70.4 ps at global route). Hanging
  each SRAM on a tree net near its pin, with the trim supplying the delay,
  has not been tried.
- Clock tree: insertion delay 448.2 to 594.0 ps at SS and 145.8 ps of
  register skew in F10b (own check, limit 150) are long for the block. The
  gate copies of 726b190 took skew from 155 to 86 ps in a tree trial and do
  not shorten the insertion delay; the clock pin
  at the south-west corner costs 65 to 98 ps, and a central clock pin has
  not been tried. The 192 occupancy-counter gates still drive three BUFx12
  each in the north-east hot spot.
- Hold buffers: 7,531 in F10 (SRAM inputs about half, scan inputs 1,769,
  register D pins 2,095; run F10's record, Section 9). The clock-tree stage
  no longer pads SRAM inputs (b9df468): in run F11 it inserted 3,654 hold
  buffers against F10's 7,117 (-13.0 ps setup, +6.7 ps hold on placement
  estimates), and global route then repairs the SRAM inputs after the trim;
  the count after global route is not yet read.
- The ECO revision has not been routed, so its sign-off, its views and the
  counts of cells added and moved are open (its edit stage on F9's database:
  76 added, 59 changed, 7 removed, 275 pins moved).
- The block has 76,034 cells in F10's routed netlist and 60,370 synthesized,
  against the requirements' figure of about 50,000 (specification, Section
  5.4). The locked limits set `cells = 100000`, and that figure is kept
  unchanged as the specification's.
- The two mutants that survive the bench are proved equivalent at the
  scheduler's ports, with the SCHED macro cut out (specification, Section
  16.4); the mutant check still counts them as survivors, within its bars.
