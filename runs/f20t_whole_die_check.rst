.. ============================================================================
.. f20t_whole_die_check.rst : last rounds that end on a whole-die rule check
.. ============================================================================

=====================================================================
Run Record: Runs F21 and F20t, Last Rounds Checked over the Whole Die
=====================================================================

1 Runs
======

F21 is ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` on a fresh clone
of 4397e6f with an empty build folder, on the machine of F20 (AMD EPYC, CPU
family 25, model 1, 15 cores, 47 GB). It was stopped in the placement report,
13 minutes in, once the cause of F20s's routing fault was known (Section 2).
Its synthesized netlist and its databases from the floorplan to the placed
design (``2_floorplan.odb`` to ``4_place.odb``) have the same SHA-256 sums
as F20's, made from db9619d: the flow repeats byte for byte on one machine
at one thread count.

F20t is ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` on a fresh clone
of 95cc284, whose build folder is a copy of F20s's (F20's flow outputs, with
the ECO revision's last rounds from 76e9f74). 95cc284 changes only
``flow/eco_clean.sh`` among the flow inputs since F20s, so each revision's
last rounds ran again, and a stage after them ran again only where its
input's content had changed.

2 Cause of F20s's routing fault
===============================

F20s's ECO revision failed sign-off's ``routing`` on one M4 corner spacing
between ``_044667_`` and ``net23023`` at 225.800 108.180 um. Neither net
was laid by a last round. The flow's rule check (``flow/route_check.tcl``)
was run again on the databases of those rounds with every net taken as laid
(the whole die, 20 um tiles):

====================  ===================  ================================
Database              Round's own check    Whole die
====================  ===================  ================================
``6_8_clean1_route``  24 markers           25 markers, the corner spacing
                                           among them
``6_8_clean3_route``  0 markers            the corner spacing
====================  ===================  ================================

The first last round resized 55 cells to repair setup, and its route left
the corner spacing between two nets that it had not laid. A round's own
check covers only the tiles that the laid nets cross, so no later round saw
it. From 95cc284 the last rounds end only after a check of the whole die of
their last database finds no marker; its markers start another round.

3 Base revision
===============

The base's last rounds ran again with the markers of F20 (85, 36, 21, 7, 6
and 0, from 15:05 to 16:17, 72 minutes on 14 threads), and the whole-die check of the last database (4 minutes)
found none. Its ``6_route.odb`` and ``6_final.odb`` have the same SHA-256
sums as F20's (the SPEF differs only in its date line), so fill, GDS and
the ECO revision's stages up to its last rounds were not run again.

F20t's sign-off of the base ended in SIGNOFF PASS for ``khadi_qm`` (29
checks passed; not applicable: frozen, antenna, levels, faults, record)
with F20s's figures: setup +13.5 ps in ``func`` and +394.0 ps in ``scan``
at SS, hold +5.0 ps at FF, +8.5 ps at TT and +6.7 ps at SS, 153.9 mW (6.48
mW in the clock), IR drop 1.37% on VDD and 1.62% on VSS, 71,938 placed
cells, ``routing`` and ``drc`` clean. Its own checks passed with F20s's
figures: scan shift on the 8 chains (7 of 1,634 or 1,635 flops, one of
206), the scan pattern through reset, four-state reset (core ready 263
cycles after reset), Vt mix (6.8% SLVT, 4,883 cells), utilization (58.4%)
and skew (core registers 301.5 to 389.7 ps at SS, 88.2 ps; 199.6 to 281.8
ps at FF, 82.2 ps; SRAMs 30.3 ps ahead at SS, 27.1 ps at FF).

``make tree-report`` on the base's final database with its extraction
(one thread) counted 680 buffers in the core clock tree (BUFx12 214, BUFx16f
189, BUFx2 251, BUFx24 26), 257 dummy loads, 1,084 clock gates, 11,441
registers and 23 SRAM clock pins, and 3,394 hold buffers (BUFx2). The
classes with the most hold buffers are register D inputs behind logic
(1,399 buffers for 640 endpoints), scan inputs (945 for 521) and register D
inputs (794 for 448).

4 ECO revision
==============

The ECO revision's last rounds ran again from 16:17 to 17:14 on 8 threads,
beside the base's sign-off. Rounds 1 to 3 repeated F20s's: round 1 resized
55 cells to repair setup (the route of the repair round read -20.6 ps,
+10.4 ps after round 1's route), and rounds 2 and 3 laid again the nets at
24 and then 2 markers. The whole-die check of round 3's database then found
one marker, F20s's corner spacing between ``_044667_`` and ``net23023``;
round 4 laid both nets again (setup +10.3 ps, hold +4.9 ps after its
extraction), and the whole-die check of its database found none.

F20t's sign-off of the ECO revision at 95cc284 passed ``routing``'s rule
and connection items; the check failed only on ``tb/pending``'s row for it,
under which nothing failed any longer, so ``khadi_qm_eco`` ended in SIGNOFF
FAIL on that row alone (29 checks passed; not applicable: antenna, levels,
faults, record). 73c646f removes the row.

F20t was then run again in the same clone at 73c646f (``make signoff
NUM_CORES=14 SIGNOFF_ARGS=--record``), in which every stage hash of both
revisions was equal, so that both revisions are signed off at one commit:

=================  ===================================================
Revision           Sign-off at 73c646f
=================  ===================================================
Base               SIGNOFF PASS for ``khadi_qm``, 29 checks passed (not
                   applicable: frozen, antenna, levels, faults, record),
                   figures equal to those above; own checks passed
ECO revision       SIGNOFF PASS for ``khadi_qm_eco``, 30 checks passed
                   (not applicable: antenna, levels, faults, record),
                   ``routing`` among them; own checks passed (Vt 6.9% SLVT,
                   4,934 cells; utilization 58.4%; skew 301.6 to 390.0
                   ps at SS, 88.4 ps, SRAMs 30.5 ps ahead; frozen layout:
                   23 macros, 2 grid nets, 1,780 clock nets unchanged)
=================  ===================================================

``make views-all NUM_CORES=2``, beside that sign-off, wrote the views of both revisions in 7
minutes, every file present and not empty. That ``make signoff`` took 1
hour 46 minutes, all of it in sign-off and own checks. ``runs/signoff.csv`` is that
run's record (the ECO revision's setup slack and wire length changed).

The ECO revision's figures are in the following table (sign-off at
95cc284, ``func`` at 555 ps).

======================  ==================================================
Item                    F20t ECO revision
======================  ==================================================
Setup at SS             +10.8 ps in ``func`` (``out_ready`` to
                        ``u_egress.out_data[18]_reg/D``), +393.9 ps in
                        ``scan``
Hold                    +4.9 ps at FF, +7.2 ps at TT, +6.8 ps at SS
Clocks                  tree slew 37.0 ps at TT; port registers within
                        42.1 ps of the mean at SS
Worst slew              0.314 ns at SS (limit 0.32)
Frozen                  11 items, 0 changes
ECO cells               flow: 275 pins moved, 1 cell added, 61 resized
                        and 6 moved; sign-off: ``eco_cells_touched`` 7
                        (0.01%)
Power                   154.0 mW, 6.48 mW of it in the clock
IR drop                 1.37% VDD, 1.62% VSS (limit 3%)
Placed cells            71,939; standard-cell area 10,397.9 um2
Wire length             953,921 um
======================  ==================================================

5 Not run
=========

F21 was stopped after placement, so no ``make signoff`` has run from an
empty build folder to sign-off at one commit since F20; F20t's skipped
stages are F20's, made from db9619d, and their hashes equal those of
73c646f. No run was made on another machine. ``make tree-report`` was not
run on the ECO revision. The figures in this record come from the flow's
logs and reports of F20t, the sign-off reports (``report.json``) of F20t at
95cc284 and 73c646f, the own checks' output of F20t and the SHA-256 sums of
the databases of F20, F21 and F20t.
