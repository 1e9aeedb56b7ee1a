.. ============================================================================
.. f11_held_eco.rst : routed F11 database, its sign-off and the held ECO route
.. ============================================================================

==========================================================
F11c to F11e Routed Base, Sign-off and the Held ECO Route
==========================================================

1 Result
========

The three runs of this record start from F11's clock-tree database (a clean
clone of commit 9d3afa8 fast-forwarded to c899a82 before its clock tree;
see the run table).

- F11c is the global route of commit 986b4d8, with its two repair rounds,
  and the detailed route of the same commit, 14 threads.
- F11d is F11c's detailed-route database taken as it stands through fill,
  GDS, the whole ``signoff run`` with ``--record`` and the own checks, at
  commit d89d25c (``make -o build/flow/base/6_route.odb signoff-revision``),
  after the ECO stage of that commit had been stopped (Section 5). It is
  the first routed database with no router violation, and sign-off's
  routing, LVS and DRC found nothing.
- F11e is F11c's detailed-route database through the base revision's ECO
  stage in two rounds (commit a757425): the edit round ran to its route and
  extraction, the repair round to its repair, and the machine of the run
  was shut down during the repair round's route, so F11e has no sign-off
  figure and its databases are lost.

The figures by stage are given in the following table. Setup is at SS in
``func`` and hold at FF. Up to global routing the parasitics are estimates;
after detailed routing they are extracted.

==============================================  ==========  =========  ==============
Stage                                           Setup (ps)  Hold (ps)  Note
==============================================  ==========  =========  ==============
F11c global route, first repair round           +9.1        +10.0      712 hold buffers
F11c after the route's incremental update       -16.5       -19.1      as F11b
F11c global route, second repair round          +10.0       +7.6       368 hold buffers
F11c detailed route, extracted (F11d)           +14.8       -10.9      86 hold endpoints
F11e edit round, routed and extracted           +15.0       -6.8
F11e repair round, on its estimates             \-          +5.0       42 cells added
==============================================  ==========  =========  ==============

2 Global route in two rounds
============================

F11b had shown that one repair round before the router's incremental update
does not hold: hold repair reached +10 ps with 712 buffers, and the
legalization of those buffers and the update of the routes that they cut
took hold back to -19.1 ps at FF and setup to -16.5 ps. Commit 986b4d8 runs
a second round of repair after the incremental update. In F11c the first
round ended at +9.1 ps setup and +10.0 ps hold, the update at -16.5 and
-19.1 ps, and the second round resized 45 cells, added 8 buffers for setup
and 368 hold buffers, and ended at +10.0 ps setup and +7.6 ps hold, with no
overflow and 59% utilization.

3 Detailed route
================

The router's count after each pass is given in the following table (14
threads). It stopped by itself after pass 6 with no violation, in 1 hour 48
minutes, and held at most 36.4 GB.

======  ==========  =======
Pass    Violations  Minutes
======  ==========  =======
0       21,321      25
1       2,320       40
2       1,281       25
3       36          14
4       3           4
5       3           0
6       0           1
======  ==========  =======

The one-cut stacks from the rails to M5 (commit afc1348) and the router's
later passes (commit 9d3afa8) took the count after pass 3 from F10's 181 (85
shorts) to 36, and the route to zero.

4 Edits of the base revision
============================

Two edits were written for the routed base and trialled on F11c's database:

- SRAM clock repeaters (``flow/sram_clock_repeat.tcl``, commit f528d78). A
  repeater every 100 um (``SRAM_CLOCK_REPEAT_UM``) on each SRAM's clock net
  from its buffer in the band, and the trim buffers at the pin sized back to
  the routed arrival, so that no trim buffer takes the whole branch on its
  input (F10b's worst slew, 0.377 ns at SS).
- A leaf buffer beside each register that the tree builder left on a clock
  trunk net (``flow/clock_trunk_sinks.tcl``, commit d89d25c), for the clock
  slew at TT of such registers (F10: 97.7 ps on
  ``u_ingress.high_data[82]_reg``). A trial on F10's routed database found
  2 such registers, and F11's global route has 1.

5 First ECO stage
=================

The ECO stage of commit d89d25c put in the edits and repaired in one round,
on placement estimates of the edited clock nets. On those estimates the
repeated SRAM clocks looked 11 to 79 ps later than routed, so hold repair
saw 754 endpoints at down to -45.9 ps and added 1,137 hold buffers that the
routed clocks do not need. The stage was stopped. Its route of the released
nets, with every other net held as a special net, took the M2 shorts from
772 to 13 in 13.4 minutes at 21.9 GB, and then crashed in the router's
write-back (signal 11 in ``dbITerm::setAccessPoint``).

Two changes followed. The base revision's ECO stage now runs in two rounds
(commit 76f435d): an edit round (``6_3_edit``, repair off) whose nets are
routed and extracted (``6_4_edit_route``) before any repair, then a repair
round (``6_3_eco``, ``6_route``) on that extraction. The ECO route clears the
stored pin access points of every master and instance pin before the
router runs, which let a 20-net trial on the same database write back.

6 F11d sign-off
===============

F11d ended in SIGNOFF FAIL with 22 checks passed. Its figures are the
following.

- Routing: 0 violations; LVS clean; DRC clean (129 of the die's 644
  windows). These three failed only on stale rows in ``signoff/pending``
  (written for F10b) with no miss under them; the rows are removed.
- Setup: +14.8 ps in ``func`` at SS, +197.1 ps in ``scan``.
- Hold: -10.9 ps at FF on 86 endpoints (241.6 ps in all), the worst from
  ``sched_data[26]`` to the write data ``wd_in[26]`` of the scheduler's SRAM
  ``u_sched``; +5.9 ps at SS, +6.7 ps at TT.
- Electrical: slew over its limit on 31 pins at SS (worst 0.338 ns on
  ``place20140/A``), 25 at TT and 53 at FF (worst ``_103757_/A2``), all data
  pins.
- Clocks: one register of 576 on port paths, ``u_egress.g_slot[1].data[295]_reg``,
  72.5 ps from the mean arrival against 55.55 ps (5% of the period); clock
  slew at TT of 61.8 ps on 6 register clock pins
  (``u_ingress.high_data[71]_reg`` the worst) against 60 ps.
- IR drop: 3.196% on VDD, which fails the 3% limit, and 3.00% on VSS
  (Section 8).
- Power: 154.8 mW on the workload, 7.63 mW of it in the clock; 73,476 cells,
  utilization 59.1%, 892 mm of wire.

The own checks all passed on F11d's outputs: scan shift on 8 chains, the
scan pattern through reset, the four-state reset, 7.1% SLVT (5,218 of 73,476
cells), utilization 58.6%, and clock skew: core registers 492.2 to 623.9 ps
at SS (131.7 ps), 67.7 ps at FF, SRAMs 56.7 ps ahead of the register mean
at SS and 20.1 ps at FF.

The hold and slew misses are those that the repair round of the ECO stage
repairs on the routed database (F11e, Section 7). The port-register miss
and the clock slew at TT were not diagnosed from F11d's database before it
was lost.

7 F11e, the two-round ECO stage
===============================

The edit round on F11c's database added 26 SRAM clock repeaters and sized 1
trim buffer, and put one leaf buffer beside the trunk register
``u_scheduler.packet_start[83]_reg``. Its route of the 50 released nets left
213, 31, 1, 1 and 1 violations after its passes, so 1 marker went to the
repair round. After extraction setup was +15.0 ps and hold -6.8 ps, with 60
slew violations. The repair round buffered 3 nets for slew (4 buffers) and
repaired 44 hold endpoints (42 cells added in all), reaching +5.0 ps of hold
on its estimates, and released 85 nets for its route. The machine of the
run was shut down during that route.

Commit 1382818 fixed a fault that F11e's edit round showed: an edit file's
loop variable overwrote the stage's name, and the round wrote its database
under a net's name. Commit a757425 lays the markers that an ECO route
leaves in the next ECO stage, since laying them again after a global route
in the same session stopped with DRT-0218.

8 IR drop on VDD
================

F11d's worst VDD drop, 20.1 mV (3.196%), is at the clock leaf buffer
``clkbuf_leaf_124_clk`` at (35.5, 42.4) um, in the top row of the pocket
under the scheduler's SRAM (x 19.2 to 36.2 um, y 2 to 42.4 um), between
``u_queue.u_flow_tail`` and ``u_cell_buffer.g_slice[0].g_bank[2]``. The M5
VDD straps over the pocket (x 24.29, 29.69 and 35.09 um) end at y 41.87 um,
on their last M2 to M5 stack, because the grid generator cuts core straps
short of the macro's halo (y 42.41 um). The VDD rail at the top of the
pocket's last row (y 42.39 um) therefore has no stack of its own, and its
current runs along the 0.018 um M1 and M2 rails from the strap stub at x
20.93 um, 15.1 um from the buffer. The clock leaf and delay buffers placed
there draw the most current per area in the block.

A scan of F12's grid for every row rail's distance to its
nearest M2 to M5 stack found three rails farther than one strap pitch (5.4
um; every other rail is within 2.7 um): this VDD rail (15.1 um), and the VSS
rails at y 139.86 um (9.6 um) and y 140.40 um (24.3 um) along the halos'
bottom edges of the upper row of macros. Commit d5e2dd2 puts a placement
blockage on each stretch of a row whose rail lies farther than 5.4 um from a
stack (8 stretches), so that no cell draws current there, and commit 4595bb3
leaves the sites of the taps and end caps already in those rows out of the
blockages (15 blockages, listed in ``3_pdn_rail_blockages.rpt``), since F12's
detailed placement first stopped on 9 taps under them (DPL-0004). It is routed first in run F12.

9 Clock tree and hold buffers
=============================

The tree report of F11d's final database (``make tree-report``) is compared
with F10b's in the following table. Insertion delay and skew are from the
own check at SS with extracted parasitics.

=================================  ==============  ==============
Figure                             F10b            F11d
=================================  ==============  ==============
Register insertion delay at SS     448.2-594.0 ps  492.2-623.9 ps
Register skew at SS                145.8 ps        131.7 ps
Register skew at FF                104.3 ps        67.7 ps
SRAMs ahead of the register mean   45.0 ps         56.7 ps
Clock power                        7.3 mW          7.63 mW
Hold buffers                       7,531 (groute)  4,829
Cells                              76,034          73,476
=================================  ==============  ==============

F11d's tree has 2,676 clock buffers, 500 clock gates (the copies of commit
726b190 included) and 1,088 dummy loads. Its 4,829 hold buffers are on the
following endpoint classes: scan inputs 1,731, register D pins 785, logic
to a register D pin 1,402, logic to SRAM data inputs 603, SRAM data inputs
178, SRAM address inputs 30, and 100 on the remaining classes. The fall
from F10's 7,531 at global route is on the SRAM inputs (about 3,800 in
F10, 811 here), which the clock-tree stage no longer pads on placement
estimates (commit b9df468); scan inputs (1,769 in F10) and register D pins
(2,095, direct and through logic, against 2,187) hardly changed.

As routed, the SRAMs are clocked 11.9 to 130.9 ps ahead of the register
mean at SS: the trim targets, set on global-route estimates, came out early
on the routed wires.

10 ECO revision
===============

The ECO revision was not run on F11's databases: it starts from the base's
``6_route.odb``, which F11e did not reach.
