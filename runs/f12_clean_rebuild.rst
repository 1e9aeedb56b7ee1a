.. ============================================================================
.. f12_clean_rebuild.rst : clean rebuild with the rail blockages, the clock
.. edits and two repair rounds after routing
.. ============================================================================

===========================================================
F12 Clean Rebuild with the Post-Route ECO Stages of Record
===========================================================

1 Result
========

F12 is ``make signoff-revision FLOW_VARIANT=base NUM_CORES=14
SIGNOFF_ARGS=--record`` on a fresh clone. The clone was made at commit
d5e2dd2, whose detailed placement stopped on taps under the rail blockages
(Section 3), and was fast-forwarded to 4595bb3, from which make ran
placement to global routing; to 2ce64f8 at the start of the detailed route,
which leaves the route's inputs unchanged; to 6a5a324 (with bd347e4's
clock-leaf edit) before the edit round; and to 2f8ff79 after the first
repair round's route, when the second repair round was added (Section 7).
The first repair round's route had been written as ``6_route``, and its
database, parasitics and marker report were renamed to ``6_4_eco_route`` by
hand, not run again; the stage hash that make computes for it from its
inputs is the same, so make took it as built. Every stage of every other
name ran from its committed scripts.

The stages took the times in the following table (wall clock, 14 threads).

=========================  ========  =============================================
Stage                      Minutes   Note
=========================  ========  =============================================
Synthesis to power grid    4         15 rail blockages
Placement and repair       11        64,512 cells, +14.6 ps, hold +11.5 ps
Clock trees and repair     27        45 gate copies, 3,743 hold buffers
Global route and repair    35        two rounds, 534 hold buffers, no overflow
Detailed route             111       0 violations after pass 6, 37.3 GB
Edit round and its route   10        33 cells, 59 nets, 0 markers
First repair round         11        202 cells added, 405 nets, 1 marker
Second repair round        6         8 cells added, 18 nets, 0 markers
=========================  ========  =============================================

The timing figures by stage are given in the following table. Setup is at
SS in ``func`` and hold at FF. Up to global routing the parasitics are
estimates; after detailed routing they are extracted.

=============================================  ==========  =========
Stage                                          Setup (ps)  Hold (ps)
=============================================  ==========  =========
Placement, ideal clocks                        +14.6       +11.5
Clock trees and repair                         +18.3       +7.1
Global route, as routed                        -45.0       -130.1
Global route, first repair round               +0.3        -14.9
Global route, second repair round              +9.1        +6.5
Detailed route, extracted                      +11.0       -23.5
Edit round, routed and extracted               +11.1       -15.6
First repair round, on its estimates           +11.1       +5.2
First repair round, routed and extracted       +11.1       -19.6
Second repair round, on its estimates          +11.1       +5.1
Second repair round, routed and extracted      +11.1       +2.1
=============================================  ==========  =========

2 Rail blockages
================

The power-grid stage found 8 row stretches whose rail lies more than 5.4
um from an M2 to M5 stack (``3_pdn_rail_blockages.rpt``): the VDD rail at
the top of the pocket under the scheduler's SRAM (F11d's worst IR point),
two stretches of the VSS rail at y 139.86 um and five of the VSS rail at y
140.40 um, along the bottom of the upper macros' halos. No placed cell lies
in any of the 15 blockages at placement.

3 Placement stop on the first clone
===================================

The first placement of the blockages (commit d5e2dd2) covered whole
stretches, taps included, and the detailed placement check stopped the
stage: ``[WARNING DPL-0004] Placed in rows check failed (9)`` and
``[ERROR DPL-0033] detailed placement checks failed``, on 9 taps of
``ROW_511_3`` under the blockages. Commit 4595bb3 leaves the taps' and end
caps' sites out of each blockage (15 blockages on the same 8 stretches),
and the check passed.

4 Global route
==============

The global route found no overflow (M2 41.3%, M3 43.9%, M4 34.1%, M5
29.3%, M6 18.7% and M7 7.2% of their capacity after the adjustments) and
trimmed the SRAM clocks to a target of 521.3 ps with 107 buffers. Its first
repair round fixed setup and added 116 hold buffers before the hold repair
stopped at -18.9 ps (``RSZ-0064``, unable to repair all hold checks within
margin, on SRAM write data inputs); the incremental route update left -14.9
ps, and the second round added 418 hold buffers and ended at +6.5 ps.

5 Detailed route
================

The router's count after each pass is given in the following table with
F11c's (14 threads each).

======  ===============  ===========  ===============
Pass    F12 violations   F12 minutes  F11c violations
======  ===============  ===========  ===============
0       21,296           26           21,321
1       2,417            41           2,320
2       1,394            23           1,281
3       41               11           36
4       4                1            3
5       4                1            3
6       0                6            0
======  ===============  ===========  ===============

6 Edit round
============

The edit round read the detailed route's extraction (setup +11.0 ps, hold
-23.5 ps, 10 slew violators) and made the following edits, which it routed
(50 nets in F11e, 59 here) to no marker.

- SRAM clock repeaters: 25 repeaters on the clock nets of 20 SRAMs and one
  trim buffer (``6_3_edit_sram_clock_repeat.rpt``). On estimates the
  repeaters made 19 of those SRAM clocks later, not earlier, by 14 to 90
  ps, and one (``g_slice[0].g_bank[0]``) 30 ps earlier; after
  the edit route the SRAMs were 3.6 to 124.3 ps ahead of the register mean
  at SS (``u_cell_buffer.g_slice[0].g_bank[0]`` the earliest).
- Registers on clock trunk nets: none in this tree.
- Clock leaves out of reach: 19 register clock pins on 3 nets over 55 ps
  of slew at SS, each net's pins given one buffer at their centroid, to at
  most 19.3 ps (``6_3_edit_clock_leaf_reach.rpt``); the worst was 68.6 ps
  on 12 pins of ``u_egress.g_slot[1]``.
- Port register clocks: the routed register mean is 532.0 ps and the port
  registers' mean 538.9 ps at SS; 4 of 575 port registers led by more than
  40 ps (``u_egress.g_slot[0..1].data[347]_reg`` at 490.1 ps and two bits of
  ``u_free_list.g_word[25]``) and got one buffer each, to 515.3 to 519.7 ps;
  none was late by more than 40 ps (``6_3_edit_port_clock_trim.rpt``).

7 Repair rounds
===============

The first repair round buffered 3 nets for slew and repaired 203 hold
endpoints (worst -15.7 ps on an SRAM write data input) with 29 hold buffers
in the resizer's count, 202 cells added in the stage's own count
(``6_3_eco_cells.rpt``), and reached +5.2 ps on its estimates. Its route of
405 nets left one marker, a short on M2 between ``_001786_`` and
``net31459`` at (102.56, 136.93) um, and after extraction hold read -19.6
ps at FF, the worst on ``u_egress.g_slot[0].data[34]_reg/SI``, a scan hop.

Commit 2f8ff79 adds a second repair round on the extraction of the first
round's route, in a session of its own, which also releases the nets at the
markers that that route left. It repaired 12 hold endpoints with 3 hold
buffers (8 cells), routed 18 nets to no marker, and after extraction setup
is +11.1 ps at SS and hold +2.1 ps at FF, with no slew violator.

8 Sign-off
==========

The whole ``signoff run --record`` on F12's outputs ended in SIGNOFF FAIL
with 22 checks passed. Five of the six failing checks failed only on their
rows in ``signoff/pending``, written for F11d, since nothing failed under
them: hold, data slew, clock slew, port-register skew and IR drop are
closed. The routing and DRC misses that stand are new (Section 9). The
figures are the following.

- Setup: +11.1 ps in ``func`` at SS (+212.8 ps at TT, +297.4 ps at FF),
  +230.9 ps in ``scan`` at SS.
- Hold: +2.1 ps at FF, +8.2 ps at TT, +11.4 ps at SS, in both modes.
- Electrical: no pin over its limit at any corner; the worst slew is
  0.314 ns at SS on ``place16659/A`` against 0.32.
- Clocks: clock slew at TT at most 45.4 ps (``u_ingress.high_data[124]_reg``)
  against 60; port registers within 28.8 ps of the mean at SS, 29.7 ps at
  TT and 30.2 ps at FF (limit 55.55), the farthest
  ``u_queue.g_occupancy[99].cells[0]_reg``, late; mean clock arrival
  499.8 ps at SS and 317.5 ps at FF; register skew 108.5 ps.
- IR drop: 1.73% on VDD (10.9 mV at a delay buffer of the SRAM clock of
  ``u_queue.g_link[2]``) and 1.94% on VSS (12.2 mV at a delay buffer of
  ``u_queue.u_flow_tail``'s clock at the south-west corner), against 3%.
- LVS passes; routing finds 10 rule violations and no short; the DRC deck
  finds 2 markers of M5.S.2 in 129 of the die's 644 windows.
- Power 155.0 mW on the workload, 7.66 mW of it in the clock; 74,788 placed
  cells; utilization 59.3%; 886 mm of wire and 840,934 vias.

F12b is ``signoff run --record`` again on the same outputs, with the
pending list rewritten for F12's misses (the rows of the routing and DRC
misses only). It ended in SIGNOFF OPEN: 26 checks passed, routing and drc
open under their rows, and lock, frozen, antenna, levels, faults and record
not applicable. Its figures are in ``runs/signoff.csv``.

9 Routing misses after the ECO rounds
=====================================

The sign-off routing check lists 10 violations at 4 places, and the DRC
deck two markers at the first of them, none of which the router reported
(each ECO route ended with no marker). Each lies between a net that an ECO
round routed and a net that the same round held as a special net:

- M5 end of line and spacing at (60.44, 48.91):
  ``clkrep_2_u_queue_u_flow_head_u_macro_net31398`` and ``net29363``;
- M5 end-of-line keep-out at (149.96, 64.99):
  ``clknet_u_cell_buffer_g_slice_2__g_bank_3__u_sram_u_macro`` and
  ``net18771``;
- M4 corner spacing at (106.97, 139.67):
  ``clknet_u_queue_g_link_1__u_sram_u_macro`` and ``net24038``;
- M4 corner spacing at (58.70, 19.04): ``net29356`` and ``net31547``.

At the first place, the repeater net of the edit round ends on M5 at y
48.876 um on track x 60.444 um, and the held ``net29363`` lands its via on
the same track from y 48.915 um, 39 nm away, against the deck's 40 nm
(M5.S.2) and the LEF's end-of-line rules. Three of the four places are SRAM
clock nets that the edit round rebuilt; the fourth joins a hold buffer of
the global route's repair and one of the first repair round. The router
reported none of them. Held wires are special wires to the router, and the
likely cause is that its end-of-line and corner checks do not take a new
wire against a special wire; that was not tested on its own. OpenROAD's
own check (``drt::check_drc``) on F12's ``6_route.odb``, where every net is
a regular net again, reports the first place in a 10 um box around it:
Metal Spacing, Lef58SpacingEndOfLine and three Lef58EolKeepOut markers
between ``net29363`` and the repeater net, the classes that sign-off
reports there. A check of the whole die on 4 threads was killed after 5.4
minutes at 27 GB, beside the other runs. The cure that follows is that
check, over the boxes of the released nets, at the end of each ECO route,
with its markers releasing their nets to the next round; it has not been
written.

10 ECO revision
===============

The ECO revision ran on F12's routed base (``make signoff-revision
FLOW_VARIANT=eco NUM_CORES=8``, in the same clone, beside the base's
sign-off). It did not reach its sign-off: setup repair crashed in each of
three attempts, each a segmentation fault in the resizer's calls into the
global router.

1. Edits and repair in one session (commit 2f8ff79): after the 275 egress
   pins moved to the south edge, the edit round read -57.7 ps of setup at
   SS against the 555 ps budgets on 91 endpoints (worst
   ``u_egress.out_data[22]_reg/D``), and the unbuffer move crashed
   (``grt::GlobalRouter::getPinGridPositions`` from
   ``rsz::Resizer::makeBufferedNetGroute``, the stack of OpenROAD issue
   8188). With buffer removal skipped (568abd5), the Vt-swap move crashed
   in ``grt::GlobalRouter::addDirtyNet`` from ``odb::dbInst::swapMaster``.
2. The pins moved in an edit round without repair, routed and extracted
   (f84b900): its route laid the 275 nets to no marker, setup -60.1 ps and
   hold +2.1 ps after extraction; the repair round, in a session of its
   own, crashed in the same ``addDirtyNet`` call on 83 endpoints.
3. The input's guides cleared before repair (11d7b1d): the repair round
   cleared the guides of 275 nets, the nets that the edit round had
   released, and crashed in the same call. The edit round was not run
   again for this attempt (``make -o`` on its two databases), since the
   change touches only repair, which the edit round does not run.

The base's own repair rounds resized cells and inserted buffers without a
crash, so the fault follows the ECO revision's database; the nets of the
moved south-edge pins are the likely trigger, and that was not tested on
its own. The ECO revision has no routed database of record, no sign-off,
no views, and no count of cells added and moved beyond its edit round
(0 cells added, 275 pins moved, 275 nets routed again).

11 Hand-off views
=================

``make views FLOW_VARIANT=base NUM_CORES=2`` wrote every base view from
F12's final outputs in 4 minutes. The clock-to-output arc of ``out_valid``
at the smallest load of its table reads 664.6 ps rising in ss.lib, 497.2 ps
in tt.lib and 401.3 ps in ff.lib.
