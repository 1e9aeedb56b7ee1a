.. ============================================================================
.. f13_marker_rounds.rst : the rule check after each ECO route, marker
.. rounds, the ECO revision's repair, and the clean rebuild F13
.. ============================================================================

===================================================================
F12c, F12d and F13: Marker Rounds, ECO Repair and the Clean Rebuild
===================================================================

1 Result
========

F12c and F12d are trials on run F12's databases at the commits named below;
F13 is the clean rebuild of record (Section 6).

- F12c: F12's routed base through one marker round of the new ECO stages
  (b282381), then fill, GDS and ``signoff run --only routing,drc``. Both
  checks passed every item but the pending rows of F12's misses, under
  which nothing failed any more, and the rows were removed (e23f3db).
- F12d: the ECO revision on F12's base, its repair round and route at
  b282381 on F12's edit-round database, with three marker rounds, fill, GDS
  and the first sign-off run of the ECO revision, stopped after ten checks
  had passed (Section 5).

2 Cause of F12's routing and DRC rows
=====================================

Each ECO route holds the wires of every net that it does not lay as
special wires (``flow/eco_route.tcl``), since the router rips up and lays
again every regular net that its workers see. F12's sign-off found 10 rule
violations at 4 places (``routing``) and 2 M5.S.2 markers at the first of
them (``drc``), each between a net that an ECO round laid and a net that it
held, while the router reported 0 after each route. The router judges
end-of-line keep-out, end-of-line spacing and corner spacing between its
own wires and special wires otherwise than between two regular wires.

The router's rule check, run on a written database where every net is
regular again (``drt::check_drc -box``), sees them. On F12's edit-round
route, over the tile rows that the 59 laid nets cross, it found 9 markers
at the three places of sign-off's list that the edit round made (the SRAM
clock repeater net of ``u_queue.u_flow_head`` against net29363 on M5, the
clock net of ``u_cell_buffer.g_slice[2].g_bank[3]`` against net18771 on
M5, the clock net of ``u_queue.g_link[1]`` against net24038 on M4), in 6
minutes 26 seconds on 4 threads. On the first repair round's route (405
laid nets) it found 2 in 4 minutes 34 seconds at 17.6 GB: net29356 against
net31547 on M4, the fourth place of the list, and one that the router had
also reported and the second round had laid again. The check also reports about 300 to 600
markers of one net alone in each database, which sign-off's routing check
does not report; it counts them and passes them over.

3 The check and the marker rounds
=================================

``flow/route_check.tcl`` runs after each ECO route in a session of its own
(``flow/eco_route.sh``) and writes the markers between a laid net and
another signal net into the route's marker report, which the next round
reads: both nets of each marker are released and laid again.
``flow/eco_clean.sh`` adds marker rounds after the second repair round, a
round without edits or repair each, while any marker is left (at most
``ECO_CLEAN_ROUNDS``), and writes the last database as ``6_route.odb``. In
the ECO revision, whose clock tree is frozen, a clock net at a marker keeps
its wires and only the other net is laid again (``ECO_FROZEN_CLOCK``).

F12c gave F12's ``6_route.odb`` a marker report of the 11 markers that the
check had found on the edit route and the first repair route. Its marker
round released the 10 nets at them and laid them again: the router ended
with 0 violations, the check over the 8 tile rows that the 10 nets cross
found no marker between two signal nets, and after extraction setup stayed
at +11.1 ps at SS and hold at +2.2 ps at FF. The round took 16
minutes on 6 threads (repair session 8, route 6, check 1.5). Sign-off on
the result, with F12's pending rows still in place:

::

    FAIL  routing      6 of 7 items passed, 638 s
            fail pending/rules/*: nothing fails under the pending row khadi_qm:routing:rules/*: remove the row
    FAIL  drc          3 of 4 items passed, 1178 s
            fail pending/rule/M5.S.2: nothing fails under the pending row khadi_qm:drc:rule/M5.S.2: remove the row

4 The ECO revision's repair crash
=================================

F12's three attempts at the ECO revision's setup repair crashed in the
resizer's calls into the global router (``runs/f12_clean_rebuild.rst``,
Section 10). A session of a few commands on F12's routed base (read the
database and the ECO revision's constraints, clear the guides, estimate,
hold the frozen clock, ``repair_timing -setup``) crashed in the same way
(signal 11 in ``grt::GlobalRouter::addDirtyNet`` from
``dbInst::swapMaster``) with placement estimates alone, with the extracted
parasitics read over them, with the parasitic source set to placement
(``est::set_parasitics_src``), with sizing alone (``-sequence sizeup``),
without the dont_touch of the clock nets, and with the egress pins not
moved, the last at -57.7 ps of setup from the 555 ps budgets alone. Setup
at the ECO's budgets is therefore the cause of the repair's first move,
not the pins' new places. With ``global_route -start_incremental`` before
repair the same session repaired -67.3 ps to +7.2 ps (17 cells resized, 2
pin swaps), and with hold repair and ``global_route -end_incremental``
after it, and a full global route after that, it ended without error.
``flow/eco.tcl`` opens and closes the mode around repair (b282381).

5 ECO revision trial on F12's base (F12d)
=========================================

F12's edit round had moved the 275 egress pins to the south edge (0 cells
added or changed) and routed their nets to no marker, at -60.1 ps of setup
at SS on 83 endpoints at the 555 ps budgets (worst
``u_egress.out_data[22]_reg/D``, from ``out_ready`` through two hold
buffers, an OR2, an AND2 and a BUFx2 with 33 loads). The repair round at
b282381 repaired setup to +11.1 ps in repair's own timing (+9.5 ps in the
stage's summary on estimates) by 46 resizes, 45 of them Vt swaps, and
repaired 4 hold endpoints with 1 buffer. It released 150 nets, which the
route laid to no router marker; after extraction setup was +0.7 ps and
hold +2.1 ps, and the rule check found 7 markers. The marker rounds laid
12, 2 and 4 nets again and left 1, 3 and then 0 markers, at +0.4 ps of
setup and +2.1 ps of hold.

Counts of the trial (``6_3_eco_cells.rpt``, ``6_5_eco2_cells.rpt``): 275
pins moved, 1 cell added and 44 cells resized or moved, against the base's
74,788 cells.

Its sign-off run (``make signoff-revision FLOW_VARIANT=eco``, 4 threads)
passed lock, rebuilt, size, structure, placement, design, crossings, equiv
(6 of 6), frozen (11 of 11) and grid (7 of 7), and was stopped there, since
F13's detailed route had started beside it and the machine had 9 GB left.
Its other checks did not run.

The margin of setup after the route, 0.4 ps, comes from the route of the
changed cells' nets (9.5 ps on estimates, 0.7 ps routed). The ECO revision's
repair therefore repairs setup to a margin of 15 ps (``ECO_SETUP_MARGIN_PS``,
993bdc4); the base keeps 5 ps. Marker rounds may take up to five rounds
(9c6ccbe), since the trial took three.

6 Clean rebuild F13
===================

F13 is ``make`` on a fresh clone with its build folder empty. The clone
was made at 3fa83e6 and ran synthesis to the detailed route
(``make build/flow/base/6_2_droute.odb FLOW_VARIANT=base NUM_CORES=14``);
it was fast-forwarded to 993bdc4 during its clock-tree stage, and the
stages up to the detailed route have the same scripts and settings at both
commits. ``make signoff-revision FLOW_VARIANT=base NUM_CORES=14
SIGNOFF_ARGS=--record`` then ran the ECO stages at 993bdc4 (edit round,
two repair rounds, each route followed by the rule check, and marker
rounds), fill, GDS, the whole sign-off run and the own checks.

=========================  ========  =============================================
Stage                      Minutes   Note
=========================  ========  =============================================
Synthesis to power grid    2         15 rail blockages
Placement and repair       15
Clock trees and repair     28
Global route and repair    35
Detailed route             86        1 violation after pass 8, 37.4 GB peak
Edit round, route, check   12        33 cells, 60 nets; check 7 markers
First repair round         10        176 cells added, 351 nets; check 15 markers
Second repair round        8         26 cells added, 61 nets; check 5 markers
Marker round               6         6 nets, then no marker
Fill and GDS               1
=========================  ========  =============================================

The detailed route's counts after its passes were 22,177, 2,474, 1,488,
54, 4, 4, 1, 1 and 1 (F12: 21,296, 2,417, 1,394, 41, 4, 4, 0), the last a
metal spacing of ``_027795_`` against the SRAM ``u_queue.u_flow_tail``,
which the edit round laid again. The edit round placed 25 SRAM clock
repeaters and one trim buffer, 3 clock-leaf buffers for 19 register clock
pins (worst 70.5 ps at SS) and 4 port-register delay buffers (means 531.9
and 539.1 ps).

Timing by stage, setup at SS in ``func`` and hold at FF (the stage's own
figures; estimates up to global routing, extracted after):

=============================================  ==========  =========
Stage                                          Setup (ps)  Hold (ps)
=============================================  ==========  =========
Edit round, as routed                          +1.8        -32.7
Edit round, routed and extracted               +1.8        -12.3
First repair round, on its estimates           +8.4        +5.1
First repair round, routed and extracted       +8.3        -2.3
Second repair round, on its estimates          +8.3        +5.1
Second repair round, routed and extracted      +8.3        -2.3
Marker round, routed and extracted             +8.3        -2.3
=============================================  ==========  =========

F13's sign-off run ended in SIGNOFF FAIL, 26 checks passed. The three that
failed:

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/FF: 8 pins over; worst _092117_/B 0.323 ns (at most 0.32), _092130_/A1 0.3229 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.0023 ns (at least 0), u_egress.high_data[19]_reg/QN to u_egress.g_slot[0].data[39]_reg/SI; 1 of 25634 endpoints miss
    FAIL  routing      5 of 6 items passed
            fail rules/Lef58EolKeepOut/M5: 3 in violations.txt: _015658_ and net22243 at 198.240 21.345 um, ...

The slew miss is net20873, a BUFx10 driving 49 loads over 36 x 25 um; 8
of its loads read 320.1 to 323.1 ps at FF after the route. Both repair
rounds found it (``RSZ-0034``) and left it, since repair judges the net on
its estimate. The hold miss is a scan input one flop from its neighbour
that both repair rounds took to +5.1 ps on estimates and their routes left
at -2.3 ps. The routing miss lies between two nets that no ECO round laid:
the detailed route left it without a marker, and the rule check around the
laid nets did not cover it. The flow saw the first two in its own figures
(FLW-0097: 8 slew violators, hold -2.3 ps).

Passed, among others: setup (+8.3 ps in ``func`` at SS, +234.0 ps in
``scan``), drc (no marker), LVS, IR drop (1.95%), clocks (clock slew 55.8
ps at TT, port registers within 28.6 ps of the mean), power (155.0 mW).

7 ECO revision on F13's base (F13e)
===================================

F13e is ``make signoff-revision FLOW_VARIANT=eco NUM_CORES=8`` in F13's
clone at dffd0ba, started once F13's base had its final outputs, on a copy
of F13's ``6_route.odb``. Its sign-off ran without ``--record``.

=========================  ========  =============================================
Stage                      Minutes   Note
=========================  ========  =============================================
Edit round                 5         275 pins moved to the south edge, 0 cells
Edit route and check       7         275 nets; check 3 markers
Repair round               4         1 cell added, 110 resized or moved, 343 nets
Repair route and check     10        check 23 markers
Marker rounds              37        five rounds, 1 marker left
Fill and GDS               1
=========================  ========  =============================================

With the constraints read again on the extraction (``ECO_REREAD_SDC``), the
edit round read -78.0 ps of setup at SS as routed and -84.0 ps after its
route, at the 555 ps budgets (F12's trial read -60.1 ps with the reference
register taken before the parasitics). The repair round, at a setup margin
of 15 ps, resized 121 cells (112 Vt swaps, 9 size-ups) and added one hold
buffer, to +21.9 ps on its estimates; its route read +12.9 ps. Hold stayed
at -2.1 to -2.3 ps on the base's scan input, and the base's 8 loads over
the slew limit stayed, since this revision's marker rounds ran at dffd0ba,
before the load-split and hold-mend edits. The marker rounds went from 23
markers to 1 and then laid the same two nets four times to the same
marker; one clock net at a marker kept its wires (FLW-0118).

Its sign-off ended in SIGNOFF FAIL with 27 checks passed, among them
``frozen`` (11 of 11; the except list allows the 275 pin changes and 276
order changes), ``equiv`` (6 of 6, compared with ``scan_en`` at 0),
``goals`` (7 of 7), lvs, drc, ir (1.95%) and clocks. Setup at SS was +12.9
ps in ``func`` and +234.2 ps in ``scan``. The failures:

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/FF: 8 pins over; worst _092117_/B 0.323 ns (at most 0.32), _092130_/A1 0.3229 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.002154 ns (at least 0), u_egress.high_data[19]_reg/QN to u_egress.g_slot[0].data[39]_reg/SI
    FAIL  routing      5 of 6 items passed
            fail rules/Corner_Spacing/M2: 1 in violations.txt: _018965_ and net20100 at 256.765 50.121 um
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for khadi_qm_eco: run once with --record, and commit it

The same sign-off run again on F13e's outputs with ``--record`` (14
threads) ended alike, with 27 checks passed and the same three failures,
and wrote its 25 figures to ``runs/signoff.csv``; ``record`` was then not
applicable.

Counts against F13's base (74,703 placed cells): 275 pins moved, 1 cell
added (0.001%) and 110 cells resized or moved (0.15%), 111 in all (0.15%,
limit 3%). No flop was added: ``equiv`` proves the netlist equivalent to
the base's, and ``frozen`` holds the clock tree with its sinks.

F13e's own checks (``make signoff-revision FLOW_VARIANT=eco``, after its
sign-off) all passed: scan shift on all 8 chains, scan through reset,
four-state reset (core ready 263 cycles after reset), Vt mix (6.9% SLVT,
5,156 cells), utilization (58.7%), skew (core registers 477.2 to 621.6 ps
at SS, 144.4 ps; SRAMs 50.3 ps ahead) and the frozen layout against F13's
base (23 macros, the grid's 2 nets below V7 and 3,211 clock nets
unchanged). Its hand-off views were written from its final outputs by
``make views FLOW_VARIANT=eco`` (all 13 files).

8 Last rounds on F13's base (F13b): SIGNOFF PASS
================================================

F13b is F13's base revision taken from its second repair round's route to
GDS again, with the last rounds of a9b41ac: a copy of F13's build folder in
a fresh clone at a9b41ac, and ``make -o build/flow/base/6_6_eco2_route.odb
signoff-revision FLOW_VARIANT=base NUM_CORES=14 SIGNOFF_ARGS=--record``.
The ``-o`` keeps F13's stages up to ``6_6_eco2_route`` as they were built
at 993bdc4: their scripts changed after 993bdc4 only by the ECO
revision's setting ``ECO_REREAD_SDC`` (off for the base) and by the rule
check's whole-die option (``CHECK_NETS=all``), which only the last rounds
use, so make would otherwise have built them again for a changed hash. Only ``6_route`` (the last rounds), fill, GDS, sign-off and
the own checks ran. A first attempt of the same stage was stopped by the
machine's memory (the rule check of its fourth round was killed while
F13e's sign-off and a CI run ran beside it) and was run again from the
start; the figures here are of the second.

The last rounds started with the rule check over the whole die (74
markers, of which sign-off had found 3), so the first round laid 136 nets
again, gave net20873's 19 far loads a buffer (323.0 ps before, 68.3 ps on
the estimate after) and gave the scan input at -2.3 ps a buffer. Its route
left 48 markers and 14 loads of net20644 at up to 344.0 ps, which the
second round split (29 loads, 81.2 ps on the estimate after). The markers
went 80, 48, 6, 8, 7 and 2 over the five rounds, which laid 136, 49, 12, 11
and 7 nets and added 3 cells; the last route's timing was +8.2 ps of setup
at SS, +3.4 ps of hold at FF and no slew violator. The flow's check left 2
markers after the fifth round; sign-off's routing check found none.
The whole-die check finds more than sign-off on F12's database too, with
81 pairs of nets at markers where sign-off's routing check found 4 places.

Sign-off ended in SIGNOFF PASS, 29 checks passed (frozen, antenna, levels,
faults and record not applicable):

======================  ==================================================
Item                    F13b (sign-off)
======================  ==================================================
Setup at SS             +8.2 ps in ``func``, +233.8 ps in ``scan``
Hold                    +3.4 ps at FF, +11.4 ps at TT, +14.4 ps at SS
Slew                    worst 0.310 ns at SS (limit 0.32), 0.277 ns at FF
IR drop                 1.72% on VDD, 1.95% on VSS (limit 3%)
Clocks                  tree slew 55.9 ps at TT (limit 60); port registers
                        within 28.7 ps of the mean (limit 55.55)
Routing, DRC, LVS       no violation, no marker, pass
Power                   155.0 mW, 7.66 mW of it in the clock
Cells                   74,706 placed, 59.3% utilization
======================  ==================================================

F13b's own checks all passed: scan shift on all 8 chains, scan through
reset, four-state reset (core ready 263 cycles after reset), Vt mix (6.8%
SLVT, 5,047 of 74,706 cells), utilization (58.7%) and skew (core registers
476.3 to 620.8 ps at SS, 144.5 ps against 150; 95.7 ps at FF; SRAMs 50.3
ps ahead at SS and 25.4 ps at FF).

The tree report on F13b's final database (``make tree-report
TREE_DB=6_final.odb TREE_SPEF=build/flow/base/6_final.spef``) counts 6,186
hold buffers, all BUFx2. By the class of the endpoints behind them (a
buffer that feeds two classes counts in both): scan inputs 1,780 on 921
endpoints, all hops between flops on different clock leaf nets; logic to a
register D pin 1,774 on 562; logic to SRAM data inputs 1,389 on 732;
register D pins 852 on 407; SRAM data inputs 417 on 427; SRAM address 13,
SRAM enable 5, scan enable 5, and 136 behind logic to the remaining
classes. The longest chains (7 buffers) stand ahead of SRAM data logic and
input ports' first cells, with 28 to 81 ps of hold slack left at FF.
