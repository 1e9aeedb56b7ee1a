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

The picture is the routed base revision of run F15 (its final database,
the one that its sign-off ran on; pixel for pixel the same as F13b's),
without the power grid and fill, written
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

The base revision signs off from a clean checkout: run F15, `make signoff
NUM_CORES=14 SIGNOFF_ARGS=--record` on a fresh clone of bebe7e7 with an
empty build folder, rebuilt the base from synthesis to GDS and its sign-off
ended in SIGNOFF PASS for `khadi_qm` (29 checks passed; record
`runs/f14_clean_release.rst`, Section 5). Its results are those of F13 and
F13b, figure for figure (the detailed route's counts, the timing lines of
the edit, repair and last rounds, and every figure of the sign-off report,
so that `--record` left the base's rows of `runs/signoff.csv` unchanged;
the stages before the detailed route were not compared). F13b (record `runs/f13_marker_rounds.rst`,
Section 8) had taken F13's stages up to its second repair round's route and
run the last rounds again; F15 is the first whole run from a clean checkout
to sign off. Between them, the clean run F14 crashed in the base's last
rounds: the hold-mend script read a pin's setup slack between the path ends
of `find_timing_paths`, and OpenSTA deletes the path ends at the next
timing query (fixed at 7e6d9d0; F13 had one path end to read and never met
it). F14 also showed that `make signoff`'s sub-make for the ECO revision
took the base's folder and constraints from its environment (fixed at
0948849).

F13's own sign-off ended in SIGNOFF FAIL with 26 checks passed and three
small misses, each seen in the flow's own figures too, which F13b's last
rounds closed:

- electrical: 8 loads of one net (net20873, a BUFx10 with 49 loads over 36
  x 25 um) at 320.1 to 323.1 ps of slew at FF against 0.32 ns;
- slack: hold -2.3 ps at FF on one scan input
  (`u_egress.g_slot[0].data[39]_reg/SI`);
- routing: 3 end-of-line keep-out markers on M5 at one place (198.24,
  21.35 um) between two nets that the detailed route left without a
  marker.

F12's routing and DRC misses (violations between nets that an ECO round
laid and nets that it held) are closed by the rule check after each ECO
route and the marker rounds (F12c, F13, F13b).

The ECO revision (the egress stream on the south edge, 555 ps budgets)
signs off in the same run: F15's `make signoff` built it on F15's routed
base and its sign-off ended in SIGNOFF PASS for `khadi_qm_eco` (30 checks
passed, `frozen` and `equiv` among them; record
`runs/f14_clean_release.rst`, Section 5). Its edit round moved the 275
egress pins (setup -84.1 ps at SS after their route), its repair round met
setup with 120 Vt swaps, 10 size-ups and two hold buffers, and five marker
rounds followed, in which a net that stays at markers is laid again with
its partners of both rounds (the marker carry, Section 1 of that record).
Sign-off: setup +12.9 ps at SS in `func` at the 555 ps budgets, hold +3.8
ps at FF, worst slew 0.310 ns, IR drop 1.95%, routing, DRC and LVS clean,
`frozen` 11 items with 0 changes, `equiv` 6 items. Counts against the
base's 74,706 placed cells: 275 pins moved, 2 cells added (0.003%) and 117
cells resized or moved (0.16%), 119 in all (0.16%, limit 3%); no flop was
added (`equiv` proves the netlist equivalent to the base's synthesized
netlist, and `frozen` holds the clock tree and the logic). These are the
figures of F13f, the same ECO on F13b's base, whose sign-off had failed
only on stale pending rows.

**Release 1.0** is commit bebe7e7: run F15, `make signoff` from a clean
checkout of that commit, rebuilt and signed off both revisions (SIGNOFF
PASS for `khadi_qm` and for `khadi_qm_eco`) and ran the own checks of both,
which passed; `make views-all` then wrote the hand-off views of both from
F15's outputs. The commits after it change only the documents, the run
records and `runs/signoff.csv`. What is not signed off is listed under
Open items below; none of it is a miss of a sign-off check.

The following table gives the targets against the measured results.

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
| `make signoff` | both revisions, base then ECO (`make signoff-revision FLOW_VARIANT=...`): every stage to GDS, the whole `signoff run` with the revision's configuration and the own checks (outside CI, hours); the ECO revision's stages run beside the base's sign-off on `ECO_CORES` (8) threads; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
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

The own checks cover what `signoff` does not measure. They ran on F15's
base outputs after its sign-off run, in the same `make signoff`, and all
passed, with the following results (F13b's were the same).

| Check | Input | Result |
|---|---|---|
| Scan shift | F15's final netlist, with its chain file | pass: 8 chains (7 of 1,593-1,594 flops on `core_clk`, 1 of 206 on `ring_clk`), exact length and inversion |
| Scan pattern through reset | the same netlist and chain file | pass: all 7,840 gated flops and 17 control output bits agree after reset for two patterns and their complements |
| Four-state reset (Icarus) | F15's synthesized netlist | pass: every control output and all 7,840 gated flops known, core ready 263 cycles after reset |
| Vt mix | F15's final database | pass: 6.8% SLVT (5,047 of 74,706 cells) |
| Utilization | F15's final database | 58.7% (cells and macros over the core, 56% at the floorplan) |
| Skew and insertion delay | F15's final database with its extracted parasitics | pass: core registers 476.3 to 620.8 ps at SS (skew 144.5 ps, limit 150) and 95.7 ps of skew at FF; SRAMs 50.3 ps ahead of the register mean at SS (limit 0 to 100) and 25.4 ps ahead at FF; ring registers 3.7 ps of skew |

The ECO revision's own checks ran on F15's ECO outputs in the same make
and all passed: scan shift and scan through reset on all 8 chains,
four-state reset, Vt mix (6.9% SLVT, 5,163 cells), utilization (58.7%),
skew (144.5 ps at SS, SRAMs 50.3 ps ahead) and the frozen layout against
F15's base (23 macros, the grid below V7 and 3,211 clock nets unchanged).

Each check fails on its bad input in `make checks-faults` (CI), the ECO
revision's frozen-layout check included. The skew limits are those of the
specification, Section 14.2. No traffic is run after the scan-reset
simulation's reset.

## Open items

Every miss of the last whole sign-off run of each revision stands in
`signoff/pending` with its figure and reason: after F15 there are none, for
either revision. The following are open, with the attempts made on each.

- Repeatability across machines: F14, on a fresh clone at 076528c on a
  machine of the same kind, gave results that differ from F13's from the
  detailed route's first pass on (after its second repair round's route
  setup +5.7 ps, hold -3.5 ps and 13 slew violators, against +8.3 ps,
  -2.3 ps and 8), while F15 on another such machine gave F13's to the
  figure. Why was not read; the thread count (14) was the same in all
  three.
- Routing after the marker rounds: the flow's rule check reads the routed
  database directly (`drt::check_drc`), and over the whole die it reports
  markers between two nets that sign-off's routing check does not (81
  pairs on F12's database against sign-off's 4 places; 74 markers on F13's
  against sign-off's 3 at one place). On F12's databases every marker that
  it found around the nets that an ECO round had laid was at a place that
  sign-off found too. In F13b the last rounds therefore laid 136, 49, 12,
  11 and 7 nets over all five rounds and left 2 markers of the flow's check,
  none of sign-off's. Marker rounds that lay a pair again in the same
  surroundings can meet the same marker each time (F13e: one M2 corner
  spacing through four rounds). The marker carry (ECO revision only) lays a
  net that stays at markers with its partners of both rounds; in F13f it
  cleared such a pair, and the last rounds again left 2 markers of the
  flow's check that F13b's sign-off had not reported. The carry is off for
  the base, whose last rounds stay those that signed off.
- Post-route repair converges in two rounds, not one, and each round's
  hold on estimates (+5.1 ps) read -2.3 ps on one scan input after its
  route in F13; the hold-mend edit of the last rounds covers what is left.
  The cause of the step between the estimate and the extraction was not
  read.
- Clock tree: mean insertion delay 498.6 ps at SS (sign-off) is long for
  the block, and the register skew at SS grew from 114.6 ps (F12) to 144.5
  ps (F13b) against the limit of 150. The gate copies of 726b190 took FF
  skew from 104.3 ps (F10b) to 67.7 ps (F11d) and do not shorten the
  insertion delay; the clock pin at the south-west corner costs 65 to 98
  ps, and a central clock pin has not been tried. The occupancy-counter
  gates still drive three BUFx12 each in the north-east hot spot.
- SRAM clock repeaters: on routed wires they make most repeated SRAM clocks
  later, not earlier (F12's edit round), and the trim that follows them
  can only add delay, so the SRAMs land ahead of the register mean by
  various amounts instead of at the trim's target (50.2 ps on average at SS
  in F13); the slew that they were written for is closed.
- Hold buffers: 6,186 in F13b's final database (8.3% of its 74,706 cells;
  `make tree-report`, `6_final_tree.rpt`), against 4,829 in F11d and 7,531
  in F10. By the class of the endpoints behind them (a buffer that feeds
  two classes counts in both): scan inputs 1,780 (921 endpoints, every one
  a hop between flops on different clock leaf nets), logic to a register D
  pin 1,774, logic to SRAM data inputs 1,389, register D pins 852, SRAM
  data inputs 417, and 159 on the remaining classes. Chains of up to 7
  buffers stand ahead of SRAM data logic and of input ports' first cells
  with 28 to 81 ps of hold slack left at FF, so part of that padding is
  more than the endpoints need; it was not taken out.
- The block has 74,706 placed cells in F13b's final database and 60,370
  synthesized, against the requirements' figure of about 50,000
  (specification, Section 5.4). The locked limits set `cells = 100000`, and
  that figure is kept unchanged as the specification's.
- The two mutants that survive the bench are proved equivalent at the
  scheduler's ports, with the SCHED macro cut out (specification, Section
  16.4); the mutant check still counts them as survivors, within its bars.
