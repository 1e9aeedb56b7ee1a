.. ============================================================================
.. f18_release_run.rst : first clean run of the rebuilt clock tree
.. ============================================================================

==============================================================
Run Record: Run F18, First Clean Run of the Rebuilt Clock Tree
==============================================================

1 Run
=====

F18 is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` on a fresh clone
of b789291 with an empty build folder, the first whole run of the core
clock tree rebuilt for release 1.1 (``runs/f16_clock_tree.rst``) with the
determinism changes of 03fc805 and the constraints read again after the
extraction (e8f3ee1). The machine is an AMD EPYC of CPU family 25, model 1,
15 cores and 47 GB, with AVX2 and FMA and no AVX-512 (``lscpu``).

The base revision's stages took the times in the following table (wall
clock from ``logs/STAGE.time`` and the outputs' times, peak memory of
the stage or of its router, 12 threads).

=========================  ========  ========  ==============================
Stage                      Minutes   Peak GB   Note
=========================  ========  ========  ==============================
Synthesis to power grid    2.3       1.7
Placement and repair       10.1      1.4
Clock trees and repair     16.9      2.1
Global route and repair    8.8       3.1       323 hold buffers added
Detailed route             32.6      33.4      18,999, 2,216, 1,185, 31, 0
Edit round, route, check   4.8       6.1
Repair rounds, two         22.7      12.2
Last rounds, five          72.3      23.8      89, 35, 10, 12, 7 and 2 markers
Fill and GDS               0.7       1.8
Sign-off run (4 jobs)      46        \-        beside the ECO revision
=========================  ========  ========  ==============================

The detailed route is the stage that needs the most memory (33.4 GB of
the machine's 47). The base reached GDS 2 hours 51 minutes after the
start (F15: 4 hours 1 minute on 14 threads).

2 Repeatability
===============

F18 on 12 threads repeats F17 on 8 threads (cbd67c0, whose stage inputs
up to the detailed route are F18's) through the edit round: the detailed
route's counts are equal pass by pass (18,999, 2,216, 1,185, 31, 0), and
the edit round prints F17's line, as routed setup +4.7 ps, hold -9.4 ps and
12 slew violators. The stage hashes hold no thread count, so each stage
after the floorplan gave the same database at 8 and 12 threads, unlike
F14's two starts and R1 before 03fc805 (``runs/r1_repeatability.rst``).

3 Base revision
===============

The repair rounds read setup +18.8 ps and hold +5.1 ps on their estimates
and the last rounds ended at setup +18.2 ps and hold +2.6 ps after
extraction. The last rounds used all five of ``ECO_CLEAN_ROUNDS``: the
flow's rule check found 89, 35, 10, 12, 7 and then 2 markers between two
signal nets, and the two of the last check stood for sign-off to judge.

The base's sign-off (4 jobs, beside the ECO revision's stages) ended in
SIGNOFF FAIL for ``khadi_qm``: 28 checks passed, and ``routing`` failed on
one of those two markers.

::

    FAIL  routing      5 of 6 items passed, 1986 s
            fail rules/Corner_Spacing/M2: 1 ... _023273_ and net24300 at 52.709 99.495 um

The other marker (M3 corner spacing between ``_021595_`` and ``net15878``)
is not reported by sign-off. Commit 0dae29b lets the last rounds go on to
ten, since they were still converging. Sign-off's ``slack`` check passed in
both modes at every corner, so F16's hold misses on 9 ingress input ports
(-10.8 ps at FF) did not recur with the constraints read again after the
extraction (e8f3ee1). Every other check passed, with the
figures in the following table against release 1.0 (F15) and the targets
of release 1.1.

========================================  =============  =============  ================
Figure (base revision)                    F15 (1.0)      F18            Target of 1.1
========================================  =============  =============  ================
Setup at SS, ``func``                     +8.2 ps        +18.2 ps       at least +8.2
Hold at FF                                +3.4 ps        +2.6 ps        at least +3.4
Core register insertion delay at SS       476.3-620.8    295.8-381.7    at most 400 ps
Core register skew at SS (FF)             144.5 (95.7)   85.9 (73.8)    at most 100 ps
Tree buffers                              2,691          575            at most 1,000
Dummy loads                               1,098          250            \-
Tree depth to registers (cells)           16 to 18       6 to 8         \-
Hold buffers                              6,186          2,995          at most 3,000
Clock power, tree report (default act.)   15.65 mW       8.71 mW        \-
Clock power, sign-off workload            7.66 mW        6.10 mW        \-
Power, sign-off workload                  155.0 mW       153.3 mW       at most 155.0
Standard-cell area                        10,621.4 um2   10,054.6 um2   at most 10,621.4
Placed cells                              74,706         69,302         \-
Mean clock arrival at SS (sign-off)       498.6 ps       305.4 ps       \-
Port registers from the mean (sign-off)   28.7 ps        30.8 ps        limit 55.55
Tree slew at TT (sign-off)                55.9 ps        36.0 ps        limit 60
IR drop                                   1.95%          1.68%          limit 3%
========================================  =============  =============  ================

The insertion delay, skew, tree buffers and hold buffers are from
``make tree-report`` on ``6_final.odb`` with its extraction at SS and FF.
The SRAMs are clocked 9.0 to 61.1 ps ahead of the register mean at SS.
The hold buffers are 2,995, of which 818 pad scan inputs (810 of them
between flops on different leaf nets) and 1,319 pad logic ahead of a
register input. Hold at FF is 0.8 ps short of release 1.0's: the last
rounds mend only endpoints under 0 ps.

The base's own checks passed: scan shift through the 8 chains, the scan
pattern through reset, the four-state reset simulation, the Vt mix (6.7%
SLVT), utilization (57.8%) and skew (core registers 295.8 to 381.7 ps at
SS, SRAMs 27.4 ps ahead of the register mean at SS and 25.8 ps at FF).

4 ECO revision
==============

The ECO revision's stages ran from the base's routed database at 00:14 to
GDS at 01:27 (73 minutes on 8 threads, beside the base's sign-off run and
own checks). The edit round moved the 275 egress pins (``FLW-0062``) and
read setup -34.7 ps at SS after their route; the repair round added 1 cell
and resized or moved 61 (``FLW-0092``) and read +18.2 ps and +5.1 ps on its
estimates. The last rounds found 62, 4, 3, 4 and then 0 markers, and
stopped after four rounds.

The ECO revision's sign-off (14 jobs) ended in SIGNOFF PASS for
``khadi_qm_eco``, 30 checks passed (not applicable: antenna, levels,
faults, record), with the figures in the following table.

======================  ==================================================
Item                    F18 ECO revision (sign-off, ``func`` at 555 ps)
======================  ==================================================
Setup at SS             +18.3 ps in ``func``, +339.6 ps in ``scan``
Hold                    +5.1 ps at FF, +7.9 ps at TT, +7.5 ps at SS
Clocks                  tree slew 36.0 ps at TT; port registers within
                        30.8 ps of the mean; skew 79.4 ps (sign-off)
Frozen                  11 items, 0 changes
ECO cells               ``eco_cells_touched`` 2
Power                   153.4 mW, 6.10 mW of it in the clock
IR drop                 1.68% (limit 3%)
Standard-cell area      10,054.7 um2
======================  ==================================================

Against release 1.0's ECO revision (setup +12.9 ps, hold +3.8 ps) both
slacks are larger. The ECO revision's own checks then passed: scan shift
and scan through reset on the 8 chains, four-state reset, Vt mix (6.8%
SLVT), utilization, skew (core registers 295.8 to 381.4 ps at SS, 85.6 ps;
SRAMs 27.4 ps ahead) and the frozen layout against F18's base (23 macros, 2
grid nets below V7 and 1,590 clock nets, none changed).

The whole ``make signoff`` ended after 4 hours 44 minutes 32 seconds with
status 2, from the base's sign-off verdict (peak resident memory of one
process 35.0 GB, the base's detailed route).

5 Run F19 to global route
=========================

F19 is ``make build/flow/base/6_2_droute.odb NUM_CORES=10`` on a fresh clone
of 492967d, the RTL with the five port mends (Specification, Sections 7 and
8), on the same machine. Its placement equals the CI run's of 28f22b3 on 4
threads (66,689 placed cells, 9,708.8 um2, setup +11.3 ps with ideal
clocks). After the clock tree's repair it reads less setup slack than F18,
and the global route's repair brings it back to F18's figures, as the
following table gives (flow reports, timing with placement and global-route
parasitics respectively).

=====================================  ==============  ==============
Figure                                 F18             F19
=====================================  ==============  ==============
Placement, setup (ideal clocks)        -2.6 ps         +11.3 ps
Clock gates after the tree stage       999             1,084
Hold buffers added at the tree stage   2,604           1,961
After the tree's repair, setup (TNS)   +6.6 ps (0)     -17.8 ps (-476)
Global route before repair, setup      -29.1 ps        -81.2 ps
(TNS)                                  (-1,291)        (-7,073)
Global route before repair, hold       -47.4 ps        -33.4 ps
Global route after repair, setup       +10.1 ps (0)    +10.0 ps (0)
(TNS)
Global route after repair, hold        +10.0 ps        +10.0 ps
Global route overflow                  0               0
=====================================  ==============  ==============

The worst path after the tree's repair runs from
``u_ingress.skid_count[0]_reg`` through 30 cells to
``u_queue.served_occupancy[1]_reg``. The worst paths before the global
route's repair were not read. F19's detailed route was stopped with the
session, so it has no extracted figures.

6 Not run
=========

No second clean run was made, so release 1.1 is not released, and
``make views-all`` was not run on F18's outputs. The figures
in this record come from F18's logs, its two sign-off reports
(``report.json``) and the tree report of the base. F18's ``--record``
rewrote the ECO revision's rows of ``runs/signoff.csv`` in its clone; they
are not committed, since release 1.0 stays the release of record.
