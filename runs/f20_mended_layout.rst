.. ============================================================================
.. f20_mended_layout.rst : layout and sign-off of the mended RTL
.. ============================================================================

==========================================================
Run Record: Runs F20 and F20s, Layout of the Mended RTL
==========================================================

1 Runs
======

F20 is ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` on a fresh clone
of db9619d with an empty build folder, the first whole run of the RTL with
the five port mends (Specification, Sections 7 and 8), on the core clock
tree of F18. The machine is an AMD EPYC of CPU family 25, model 1, 15 cores
and 47 GB, with AVX2 and FMA and no AVX-512 (``lscpu``). F20 built both
revisions to GDS and signed off the base, and was stopped before the ECO
revision's sign-off (Section 3).

F20s is the sign-off and own checks of both revisions on F20's flow outputs,
copied into a fresh clone, in the two steps of the following table.

=======  ========  ===============================================================
Step     Commit    What ran
=======  ========  ===============================================================
Base     84d0961   ``make signoff-revision FLOW_VARIANT=base NUM_CORES=5
                   SIGNOFF_ARGS=--record``. Every stage hash equalled F20's, so
                   no stage ran again but the bump feed points, whose output
                   equals ``signoff/khadi_qm.power.toml`` (sign-off ``rebuilt``).
ECO      76e9f74   ``make gds FLOW_VARIANT=eco NUM_CORES=8``, which ran the last
                   rounds again, as their script had changed, then
                   ``make signoff-revision FLOW_VARIANT=eco NUM_CORES=9
                   SIGNOFF_ARGS=--record``.
=======  ========  ===============================================================

84d0961 changes only the reference model, the testbench's use of it and
documents, none of them a flow input. 44d0e8f and 76e9f74 change the last rounds
(``flow/eco_clean.sh``) so that a route with setup under 0 ps gets a round
with repair. The base's six routes of those rounds in F20 read setup +14.4,
+13.2, +13.5, +13.5, +13.5 and +13.5 ps, so the new rule starts none of
them, and a fresh build of 76e9f74 runs the base's rounds as F20 did; that
build was not run.

The base revision's stages took the times in the following table (wall
clock from ``logs/STAGE.time`` and the logs' times, peak memory of the stage
where it is recorded, 14 threads).

=========================  ========  ========  ==============================
Stage                      Minutes   Peak GB   Note
=========================  ========  ========  ==============================
Synthesis to power grid    2.3       1.8
Placement and repair       10.7      1.5
Clock trees and repair     25.7      2.2       1,961 hold buffers added
Global route and repair    13.3      3.3       417 hold buffers added
Detailed route             28.9      36.1      19,924, 2,183, 1,270, 44, 4,
                                               4, 0
Edit round, route, check   7.7       4.8
Repair rounds, two         23.6      4.6
Last rounds, five          71.9      \-        85, 36, 21, 7, 6 and 0 markers
Fill and GDS               0.8       1.9
=========================  ========  ========  ==============================

The base reached GDS 3 hours 4 minutes 42 seconds after the start (F18: 2
hours 51 minutes on 12 threads). The detailed route needs the most memory
(36.1 GB of the machine's 47). The clock-tree stage and the global route
took longer than F18's (16.9 and 8.8 minutes).

2 Base revision
===============

The edit round read setup -1.7 ps, hold -4.1 ps and 6 slew violators as
routed (F18: +4.7, -9.4 and 12). The repair rounds read +14.4 ps and +5.2
ps after their route, and the last rounds ended at setup +13.5 ps and hold
+5.0 ps after extraction, with no marker of the flow's rule check left after
five of the ten rounds that 0dae29b allows.

F20's own sign-off of the base (6 jobs, beside the ECO revision's stages)
ended in SIGNOFF FAIL for ``khadi_qm`` on one check:

::

    fail synth/test=drain : fails from seed2: BENCH FAIL: cycle 6793:
         FLOW_STATE[191] gives 2 cells in flight, expected 0 to 1
    fail final/test=drain : (the same)

The gate-level runs take seeds 1 to 3; the RTL bench runs seed 1, which
passes. The fault is the reference model's: a probe at seed 2 showed a
credit return in cycle 6768, the next cell's first beat in 6769, and the
FLOW_STATE read taken at S in 6771, before the block applies the return in
the fourth cycle after it (Specification 7.4), so the block answered 2
while the model, which lowered its count in the return's own cycle, allowed
at most 1. 84d0961 lets a read count returns of the DECISION_SLACK cycles
before it; ``drain`` then passes at seeds 1 to 16 on the RTL. Every other
check of F20's base sign-off passed, ``routing`` among them (0 violations).

F20s's sign-off of the base at 84d0961 ended in SIGNOFF PASS for ``khadi_qm`` (29 checks passed; not applicable: frozen, antenna, levels, faults, record), ``gatesim`` among them, with the
figures in the following table (sign-off, extracted parasitics).

==========================================  =============  =============
Figure (base revision)                      F18            F20s
==========================================  =============  =============
Setup at SS, ``func`` (``scan``)            +18.2 ps       +13.5 ps
                                                           (+394.0)
Worst setup path                            \-             ``u_ingress.skid_count[0]_reg``
                                                           to ``u_queue.served_occupancy[4]_reg``
Hold at FF, TT, SS                          +2.6 ps        +5.0, +8.5, +6.7 ps
Power on the workload (clock)               153.3 mW       153.9 mW (6.48)
Standard-cell area                          10,054.6 um2   10,397.3 um2
Placed cells                                69,302         71,938
Synthesized cells                           60,370         62,657
Utilization (sign-off)                      58.3%          58.9%
Mean clock arrival at SS, TT, FF            305.4 ps       313.7, 250.3, 215.0 ps
Port registers from the mean at SS          30.8 ps        42.3 ps (limit 55.55)
Tree slew at TT                             36.0 ps        37.0 ps (limit 60)
Worst slew at SS                            0.319 ns       0.314 ns (limit 0.32)
IR drop, VDD and VSS                        1.68%, 1.66%   1.37%, 1.62% (limit 3%)
Wire length                                 899,568 um     938,697 um
Mutants, all and control                    29/30, 19/20   29/30, 19/20
Coverage, lines and branches                100%, 99.6%    100%, 99.6%
==========================================  =============  =============

The worst VDD drop is at a clock leaf buffer in the north-west (5.832,
213.03 um) and the worst VSS drop at an SRAM clock delay buffer on the south
edge (150.66, 2.7 um). The base's own checks then passed:
scan shift on the 8 chains (7 of 1,634 or 1,635 flops, one of 206), the
scan pattern through reset, the four-state reset simulation (core ready 263
cycles after reset, no unknown on a gated flop or a listed output), the Vt
mix (6.8% SLVT, 4,883 of 71,938 cells), utilization (58.4% of the core in
cells and macros) and skew (core registers 301.5 to 389.7 ps at SS, 88.2
ps, and 199.6 to 281.8 ps at FF, 82.2 ps; SRAMs 30.3 ps ahead of the
register mean at SS and 27.1 ps at FF). The base's ``make signoff-revision``
in F20s took 56 minutes on 5 threads.

3 ECO revision
==============

F20's ECO revision's stages ran on 8 threads from the base's routed
database at 06:20 to GDS at 06:50. The edit round moved the 275 egress pins
(``FLW-0062``: 54 tracks skipped at straps, the last at x 269.244 um) and
read setup +3.5 ps after their route. The repair round added 1 cell and
resized or moved 7 (``FLW-0092``) and read +15.1 ps on its estimates, and
-20.6 ps after the route of the 23 nets that it had released. The last
rounds then found no marker, slew or hold under 0 ps and stopped, since
they did not look at setup. F20's sign-off of the ECO revision was stopped;
the sign-off of that database, started in F20s at 84d0961 and stopped once
it had read ``slack``, failed there:

::

    fail setup/func/SS: -0.020586 ns (at least 0),
         u_scheduler.s_flow[0]_reg/QN to u_credit.g_flow[18].enabled_reg/D;
         177 of 26794 endpoints miss, by 1.585 ns in all

On that path the repair had resized both ends of a 93 um net
(``_098421_`` INVx4 to INVx5, ``place23041`` BUFx6f to BUFx12f, moved 0.54
um), whose delay was estimated from placement in the repair round and came
out 99 ps at the buffer after its route. 44d0e8f lets the last rounds start
a round with repair, on the extraction of the round's input, while the
route reads setup under 0 ps. The first form of that round (44d0e8f, repair with buffering through
flow/eco.tcl) stopped on RSZ-0074, no tree from the global routes for
``u_scheduler.s_flow[0]_reg/QN``; 76e9f74 repairs by Vt swaps, sizing and
pin swaps only (``flow/setup_mend.tcl``). In F20s at 76e9f74 the last
rounds ran from 07:43 to 08:13 on 8 threads: round 1 resized 55 cells
(setup +15.1 ps on the extraction and the estimates, +10.4 ps after its
route), and rounds 2 and 3 laid again the nets at 24 and then 2 markers of
the flow's rule check, leaving none.

The ECO revision's sign-off (9 jobs, beside its own checks and views) ended
in SIGNOFF FAIL for ``khadi_qm_eco``: 29 checks passed (not applicable:
antenna, levels, faults, record), and ``routing`` failed on one fault that
the flow's rule check had not reported:

::

    fail rules/Corner_Spacing/M4: 1 ... _044667_ and net23023 at 225.800 108.180 um

It is listed in ``tb/pending``. The other figures are in the following
table.

======================  ==================================================
Item                    F20s ECO revision (sign-off, ``func`` at 555 ps)
======================  ==================================================
Setup at SS             +10.3 ps in ``func`` (``out_ready`` to
                        ``u_egress.out_data[18]_reg/D``), +393.9 ps in
                        ``scan``
Hold                    +4.9 ps at FF, +7.1 ps at TT, +6.2 ps at SS
Clocks                  tree slew 37.0 ps at TT; port registers within
                        42.1 ps of the mean at SS
Frozen                  11 items, 0 changes
ECO cells               flow: 275 pins moved, 1 cell added, 62 resized or
                        moved; sign-off: ``eco_cells_touched`` 7 (0.01%)
Power                   154.0 mW, 6.48 mW of it in the clock
IR drop                 1.37% VDD, 1.62% VSS (limit 3%)
Placed cells            71,939; standard-cell area 10,397.9 um2
======================  ==================================================

The ECO revision's own checks passed: scan shift and scan through reset on
the 8 chains, four-state reset, Vt mix (6.9% SLVT, 4,934 cells),
utilization (58.4%), skew (core registers 301.6 to 389.8 ps at SS, 88.2
ps; SRAMs 30.5 ps ahead) and the frozen layout against F20's base (23
macros, 2 grid nets below V7 and 1,780 clock nets, none changed).

4 Views
=======

``make views-all NUM_CORES=2`` wrote the views of both revisions from F20's
outputs in 6 minutes in F20s, every file present and not empty, and ``make
views FLOW_VARIANT=eco NUM_CORES=2`` wrote the ECO revision's again after
its last rounds at 76e9f74. The ECO revision's views are of a database that
is not signed off.

5 Not run
=========

No second clean run of this RTL was made, and no run on another machine.
The tree report (``make tree-report``) was not run on F20's database, so
the tree buffers, dummy loads and hold buffers by class are not given.
The figures in this record come from the flow's logs and reports of F20,
the sign-off reports (``report.json``) of F20 and F20s and the own checks'
logs of F20s.
