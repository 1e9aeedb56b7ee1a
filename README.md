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

The picture is the routed base revision of run F7 (flow of commit d72a0a7),
without the power grid and fill, written by `flow/final.tcl` and scaled
down. The cell buffer stands in two rows of eight macros against the north
and south edges and the seven 256x32 macros in the west. Ingress pins are on
the west edge, egress and credit-return pins on the east edge, and the
egress output stage sits in the south-east corner. The dense patch in the
north-east holds the per-flow occupancy counters with their 187 clock gates
and the trees below them, where most of the routing violations lie (run
F7's record, Section 2).

The Murphi models, the reference model and the testbench are described in the
specification (`doc/specification.rst`, Section 16), the review findings and
their tests in `doc/design_review.rst`, and the run records in `runs/`.

## Status

RTL freeze is declared for the base revision at the RTL of commit 9be9ec2.
The outline derived from its synthesized netlist with scan, core 269.406 x
224.64 um and die 273.726 x 228.96 um (62,672 um2), is held from then on
(specification, Section 12.1).

Run F7 took the base revision from F6's clock-tree database through
detailed routing, the ECO stage, fill, the final database and GDS, and
`make signoff` ran the whole `signoff run` in `func` and `scan` at SS, TT
and FF on it, then the own checks. That run showed that the ECO stage's
extraction had dropped the router's patch wires from the database; the
stage now extracts in a session of its own, and F7b is the same route
through the ECO stage, fill and GDS again (commit 74698a6). On F7b the
whole sign-off run passes 21 checks, and rtl, routing, ir, drc, lvs, slack,
clocks and electrical miss. Every miss stands in `signoff/pending` with its
figure, so nothing is signed off. F7b's figures are recorded in
`runs/signoff.csv` (`--record`), and a last whole run on the same outputs
with the narrowed list (commit 9fcd9f6) ended in SIGNOFF OPEN: 22 checks
pass, the record among them, and those eight are open.

The router left 66 violations after its pass 3, but the ECO stage's repair
had to be switched off: given the routed database after timing repair, the
router routed every net again over the wires in place. The final database is
therefore the route as it stands, with setup 13.9 ps and hold 24.2 ps short
after extraction. The rtl check fails on a naming effect of synthesis that
commit 99f54ee removes; that synthesis (run F8) is placed but not yet
routed, since its clock-tree stage was stopped.

The following table gives the targets against the measured results.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty | 900 MHz | WNS -13.9 ps on 1 endpoint after extraction (sign-off `slack`) | F7, d72a0a7 |
| Ring clock | 250 MHz, asynchronous | met in both modes at every corner (sign-off `slack`) | F7, d72a0a7 |
| Hold | met at every corner | -24.2 ps at FF on 17 endpoints, -1.3 ps at TT on 1 (sign-off `slack`) | F7, d72a0a7 |
| Ingress throughput | 230 Gb/s at least | 230.4 Gb/s (`workload`) | F7 sign-off run; CI run of 99f54ee |
| Egress throughput | 230 Gb/s at least | 230.4 Gb/s (`workload`); 230.4 from the pending set alone (`pending`) | F7 sign-off run; CI run of 99f54ee |
| Idle-port latency | 11 cycles at most | 8 cycles | F7 sign-off run; CI run of 99f54ee |
| Size | about 50,000 cells, NUM_FLOWS 192 to 256 | 60,605 synthesized (sign-off `size`), 76,147 in the final netlist at NUM_FLOWS 192, of them 7,750 hold buffers | F7, d72a0a7 |
| Vt mix | SLVT at most 35% of cells | 7.2% in the final database (own check) | F7, d72a0a7 |
| Outline | 1.2:1, set at RTL freeze from 56% | core 269.406 x 224.64 um, die 273.726 x 228.96 um (62,672 um2), 55.95% with scan; held by `CORE_SIZE` | F5, d2023d4; held from 99f54ee |
| Layers | signals M1 to M7, power M8 and M9 | routed on M2 to M7; global route without overflow | F7, d72a0a7 |
| Scan | 8 chains, 100 MHz shift | 7 core chains of 1,594-1,595 flops, 1 ring chain of 206, restitched by clock leaf; shift and scan-through-reset simulations pass on the final netlist | F7, d72a0a7 |
| Power | at the signed-off period | 154.3 mW on the simulated workload (sign-off `power`) | F7, d72a0a7 |
| Static IR drop | 3% per rail | 4.63% VDD, 8.81% VSS at the west SRAMs (fails) | F7, d72a0a7 |
| DRC, LVS | clean | router: 66 after pass 3; sign-off `routing`: 45 rule violations and 5 shorted nets; DRC deck: M6.W.2 250 and V7.M7.EN.1 31 at the grid's straps, M4.S.2 2; LVS: the 5 shorted nets (listed in `signoff/pending`) | F7b, 74698a6 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | CI run of 99f54ee |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.3% of branches | CI run of 99f54ee |
| ECO revision | south egress pins, 555 ps budgets | not started | open |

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
| `make cts`, `make route`, `make final`, `make gds` | the clock trees, routing with its ECO stage (repair off, `ECO_REPAIR`), fill and views, and GDS |
| `make signoff` | every stage to GDS, then the whole `signoff run` and the own checks (outside CI, hours); `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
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

The own checks cover what `signoff` does not measure. `make signoff` ran
them on F7's final outputs after the whole sign-off run, with the following
results.

| Check | Input | Result |
|---|---|---|
| Scan shift | F7's final netlist, with its chain file | pass: 8 chains, 11,366 flops, exact length and inversion |
| Scan pattern through reset | the same netlist and chain file | pass: all 7,840 gated flops and 16 control output bits agree after reset for two patterns and their complements |
| Four-state reset (Icarus) | F7's synthesized netlist | pass: every control output and all 7,840 gated flops behind 455 clock gates known 263 cycles after reset |
| Vt mix | F7's final database | pass: 7.2% SLVT (5,479 of 76,147 cells) |
| Utilization | F7's final database | 58.9% (cells and macros over the core, 55.95% at the floorplan) |
| Skew and insertion delay | F7's final database with its extracted parasitics | fail: core registers 472.6 to 609.9 ps at SS (skew 137.3 ps, limit 150) and 103.3 ps of skew at FF; SRAMs 158.6 ps ahead of the register mean at SS, where the limit is 100, and 63.8 ps ahead at FF; ring registers 5 ps of skew |

Each check fails on its bad input in `make checks-faults` (CI run of
99f54ee). The skew limits are those of the specification, Section 14.2. No
traffic is run after the scan-reset simulation's reset.

## Open items

Every miss of F7's whole sign-off run stands in `signoff/pending` with its
figure and reason. The following are open.

- The ECO stage's repair is off. Given F7's routed database after timing
  repair (37 hold buffers, 4 Vt swaps, 321 nets without wires), the router
  routed every net again over the wires in place (1,129,217 violations at
  30% of its first pass) and was stopped. So setup misses by 13.9 ps on one
  endpoint, hold by 24.2 ps at FF on 17, and slews are not repaired after
  routing. Why the router did not route only the 321 nets was not traced.
- Routing: the router left 66 violations after its pass 3, where it stops,
  and sign-off's routing check finds 45 rule violations and 5 shorted nets
  on F7b. Many lie in the clock-gate cluster of the occupancy counters east
  of the cell buffer's north row, whose 187 gates each got a two-level tree
  of three BUFx12. The DRC deck finds M6.W.2 (250) and V7.M7.EN.1 (31) at
  the power grid's straps, not yet traced. F7's first sign-off run had far
  more (24,315 minimum-area and 6,613 corner-spacing violations, 27,980
  V1.M2.EN.2), because the ECO stage's extraction had dropped the router's
  patch wires; the stage now extracts in a session of its own
  (`flow/extract.tcl`).
- Static IR drop is 4.63% on VDD and 8.81% on VSS at the west SRAMs, against
  3%, with the bump sources of `signoff/khadi_qm.power.toml`.
- The rtl check fails on F7's netlist, because synthesis merged two-word
  register arrays and recoded a state register under the RTL's names. The
  synthesis of commit 99f54ee passes the check on its own netlist, but has
  not been routed: F8's clock-tree stage was stopped after about 95 minutes in
  setup repair without a progress line (F7's record, Section 7).
- The SRAMs are clocked 158.6 ps ahead of the registers' mean at SS on F7's
  routed tree, above the 100 ps of the specification, Section 14.2. The
  clock-tree stage sets each SRAM's branch with M5's wire values, and the
  routed tree came out faster toward the SRAMs than that estimate. Register
  skew is 137.3 ps, within its limit of 150 ps, with the extracted
  parasitics (171.5 ps with placement parasitics).
- `make signoff` ran its stages to GDS, the whole sign-off run and the own
  checks on F6's build folder (run F7), not from a clean checkout. F7b's
  ECO stage, fill and GDS were run outside make in that folder, since the change
  of synthesis script in commit 99f54ee voids its stage hashes.
- The block has 76,147 cells in F7's final netlist, against the
  requirements' figure of about 50,000. The locked limits set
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
