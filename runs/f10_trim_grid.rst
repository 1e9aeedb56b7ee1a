.. ============================================================================
.. f10_trim_grid.rst : routed trial of the SRAM clock trim and the new grid
.. ============================================================================

=======================================================
F10 SRAM Clock Trim and Power Grid on a Routed Database
=======================================================

1 Result
========

F10 is ``make signoff FLOW_VARIANT=base NUM_CORES=14`` on a fresh clone of
commit df76ea3, the first routed run with the grid of commit 42a8a2c (M5
straps of 0.312 um, M8 at 7.2 um, stacks of six cut rows) and the SRAM
clock trim of commit c7aa735. Make ran synthesis to detailed routing on that
commit. The clone was then fast-forwarded to commit 350b320 for the ECO
stage with repair on. That stage's route did not converge in the time
(Section 5) and was stopped, so the detailed-route database went to fill,
GDS and sign-off as it stood (F10a). Sign-off's netlist checks could not read
that netlist (Section 6), and F10b is the same database with the trim
buffers' nets renamed, run through fill, GDS and sign-off again.

The stages took the times in the following table (wall clock, 14 threads,
with other runs on the machine during placement and detailed routing).

=========================  ========  =============================================
Stage                      Minutes   Note
=========================  ========  =============================================
Synthesis to placement     17        64,638 cells, -4.1 ps, 5.6% SLVT
Clock trees and repair     22        7,117 hold buffers, -16.3 ps, hold +1.8 ps
Global route and repair    12        104 trim buffers, no overflow
Detailed route             141       181 violations after pass 3
ECO stage, repair          5         41 cells added, 212 nets released
ECO stage, route           57        stopped in its second attempt
=========================  ========  =============================================

The timing figures by stage are given in the following table with F9's.
Setup is at SS and hold at FF. Up to global routing the parasitics are
estimates; after detailed routing they are extracted.

=============================  ==============  ==============  ==============  ==============
Stage                          F10 setup (ps)  F10 hold (ps)   F9 setup (ps)   F9 hold (ps)
=============================  ==============  ==============  ==============  ==============
Clock trees and repair         -16.3           +1.8            -243.9          +3.1
Global route, as routed        -22.1           -36.1           -431.4          -65.5
Global route, repaired         -4.5            +2.4            -156.9          -0.8
Detailed route, extracted      +17.8           -5.2            -158.3          -7.9
=============================  ==============  ==============  ==============  ==============

Setup at SS closes on the routed database, in both modes and at every
corner, for the first time. The sign-off slack check found nothing under
the pending row for setup (+17.8 ps in ``func``, +317.7 ps in ``scan``).

2 SRAM clock trim
=================

Global routing added 104 clock buffers at the SRAM clock pins and brought
every SRAM to within 12.5 ps of its target, 525.7 ps at SS, 60 ps ahead of
the registers' mean. The clock-tree stage had left the SRAMs 56 to 200 ps
ahead of the target, ``u_queue.u_flow_tail`` the furthest (325.4 ps, 9
buffers). The write paths that missed by 158.3 ps in F9 now pass. Hold at
FF misses by 5.2 ps on 7 endpoints, all address inputs of
``u_queue.u_flow_tail``, which the ECO stage's repair fixed on its
estimates (Section 5).

Two faults of the trim showed in sign-off. The buffers shared their names
with their output nets, since ``insert_buffer`` appends the same number to
both, so the final netlist held a cell and a wire of one name and Yosys could
not read it (fixed in commit 1de4634). The buffers stood at the SRAM pins,
while each SRAM's own clock buffer stands in the central band, up to about
250 um away, so the first trim buffer took that whole wire on its input:
0.377 ns of slew at SS against 0.32 (``clkdelay_0`` of ``u_queue.g_link[2]``).
Commit c899a82 placed them halfway, and run F11 showed that this fails:
the halfway point lies mostly over the macros, legalization moved the
buffers toward the band, and the last of them drove most of the branch
(277 ps of slew and 122 ps of wire at FF on ``g_slice[0].g_bank[2]``), so
the SRAMs came late at FF and SRAM-input hold ended at -70.4 ps at global
route. Commit 2874ce7 puts them back at the pin, and the slew stays open.

3 Detailed route and the grid
=============================

The router's count after each pass is given in the following table with
F9's.

=====  ==============  ===========  ==============  ===========
Pass   F10 violations  F10 minutes  F9 violations   F9 minutes
=====  ==============  ===========  ==============  ===========
0      24,641          33           20,452          30
1      4,061           51           2,775           38
2      3,089           34           1,716           26
3      181             23           42              15
=====  ==============  ===========  ==============  ===========

The route held at most 38.8 GB. Of the 181 left, 85 are shorts, 81 of them
signals to VDD or VSS on M3. The grid joins every M2 rail to every M5 strap,
and pdngen filled each of those 9,748 crossings of each rail with 8, 6 and 5
cuts on V2 to V4 across the 0.312 um strap. Under every strap an M3 and an
M4 landing therefore stood in every row and took the tracks beside it; F9's
0.12 um straps had 4 such shorts. Commit afc1348 joins the rails through one
cut (``-max_columns 1``): the rebuilt grid has single VIA23, VIA34 and VIA45
at the crossings and every shape connected. It has not been routed.

The DRC deck found neither M6.W.2 nor V7.M7.EN.1 on F10's GDS, the classes
that the old stacks broke 256 and 30 times in F9. It found 2 of M4.S.1 (M4
spacing) at (251.09, 208.15) um in the occupancy counters' hot spot.

4 Bump map
==========

VSS read about twice the drop of VDD in F7 and F9. Of the block's 13 pairs
of M9 straps, VDD took the first and every other pair and VSS the pairs one
over, so VSS had six columns of bumps (30) against seven (35), and none
within 25 um of the west edge, where the 256x32 macros and the ingress flops
draw their current. OpenROAD's static analysis of F10's routed database, with
F9's cell powers from its sign-off run and 1.6 um source squares on the bump
points, gave the figures in the following table.

===============================  ========  ==========================================
Bump map                         Drop      Worst point
===============================  ========  ==========================================
VDD, first and every other       1.20%     west SRAM ``u_queue.g_link[2]``
VSS, pairs one over (F7 to F10)  1.46%     south-west corner, ingress flops
VSS, same pairs as VDD           1.15%     west SRAM ``u_queue.g_link[2]``
===============================  ========  ==========================================

Commit 5d42952 puts VSS on the same pairs as VDD (35 bumps each). The drop
of record is sign-off's (Section 6).

5 ECO stage
===========

The ECO stage of commit 350b320 read F10's routed database with its
extraction (setup +17.8 ps, hold -5.2 ps, 42 slew violators), repaired slew
on 4 nets, found no setup miss, and inserted 19 hold buffers for 37
endpoints: setup +17.8 ps and hold +5.1 ps on its estimates, 41 cells added
and none moved. It released 212 nets, 131 of them at the router's markers,
and cleared the guides of the 77,273 nets that kept their wires.

The route did not converge. Pass 0 went over the whole die in 27 minutes and
ended with 4,946 violations, pass 1 with 3,097. Of these, 1,470 are M1 and
1,323 are M2 metal spacing between the clock nets below the occupancy
counters' and free list's clock gates (``clknet_0_...gated_clk``), which
carry the tree's double-spacing rule, and the rails. The router found no
such violation when it routed the same wires in the detailed-route stage, so
the kept clock wires were judged again under their non-default rule once
their guides were gone. In pass 2 it stopped with DRT-1231 on
``u_credit.g_flow[95].credits_out[0]_reg/SE``, a cell on a kept net. The
stage released that cell's nets and started again as planned, and the
second attempt was stopped in its pass 0 to keep to the session's time.
This is the second attempt at an ECO route on a routed database: F7's
routed every net again (guides kept), and F10's keeps the wires but not the
guides. A third, the closing notes' remedy of destroying every wire and
keeping the guides (a full detailed route from the ECO's placement, about
two and a half hours here), has not been run.

6 Sign-off
==========

F10a's sign-off run ended in SIGNOFF FAIL. Equivalence, the RTL comparison,
structure, crossings, gate-level simulation of the final netlist, power and
IR drop could not run, because Yosys could not read the final netlist
(Section 2), and the 104 trim nets had no parasitics under their clashing
names. The rest is given in the following table with F9's figures.

===========  ========================================  ========================================
Check        F10a                                      F9
===========  ========================================  ========================================
slack        setup +17.8 ps at SS; hold -5.2 ps at     setup -158.3 ps; hold -7.9 ps at FF
             FF on 7 SRAM address inputs, +2.2 at TT,
             +4.4 at SS
routing      153 violations                            23 rule violations, 4 shorts
lvs          6 shorts                                  3 groups of shorts
drc          M4.S.1 2                                  M6.W.2 256, V7.M7.EN.1 30, M4.AUX.3 2
electrical   41 slew pins at SS, worst 0.377 ns at a   9 pins, worst 0.365 ns
             trim buffer
clocks       97.7 ps of slew at TT on one register's   pass
             clock pin (limit 60)
===========  ========================================  ========================================

F10b's figures are given in Section 7.

7 Sign-off of F10b
==================

F10b renamed the 104 trim nets of F10's detailed-route database
(``clkdelaynet_...``), extracted it again, and ran fill, GDS and the whole
``signoff run`` with ``--record`` by hand from the F10 clone (a ``make``
given an absolute ``FLOW_OUT`` had begun to rebuild the earlier stages and
was stopped; the routed database was not touched). The run ended in SIGNOFF
FAIL with 22 checks passed. The pending list of F9 was in place, so ir and
the setup row of slack failed only for rows with no miss under them. The
figures are given in the following table with F9's.

===========  ========================================  ========================================
Check        F10b                                      F9
===========  ========================================  ========================================
slack        setup +17.8 ps at SS (``func``), +317.7   setup -158.3 ps; hold -7.9 ps at FF on 12
             ps (``scan``); hold -11.1 ps at FF on 22
             endpoints (88.2 ps in all), SRAM address
             inputs of ``u_queue.u_flow_tail``; +2.2
             ps at TT, +4.4 ps at SS
ir           pass: VDD 1.50%, VSS 2.19% (at the        4.63% VDD, 8.95% VSS
             south-west corner)
routing      153 violations, 85 shorts (83 on M3)      23 rule violations, 4 shorts
lvs          the shorted nets                          3 groups of shorts
drc          M4.S.1 2                                  M6.W.2 256, V7.M7.EN.1 30, M4.AUX.3 2
electrical   41 slew pins at SS, worst 0.377 ns at a   9 pins, worst 0.365 ns
             trim buffer
clocks       97.7 ps of slew at TT on one register     pass
             clock pin (limit 60)
power        154.7 mW, 7.3 mW of it in the clock       154.4 mW
===========  ========================================  ========================================

The rest pass: the bench and workload (230.4 Gb/s each way, 8 cycles of idle
latency), equivalence, the RTL comparison, structure, crossings, coverage,
mutants, gate-level simulation, placement, grid, parasitics, corners, macros,
the SDC checks and the locked goals, among them the die area and the aspect
ratio. Static IR drop is within 3% on both rails with the bump map of F9;
VSS is still the worse rail, at the south-west corner, which Section 4
explains. ``signoff/pending`` is rewritten for F10b's misses.

The own checks then ran on F10b's outputs and all passed: scan shift on the
8 chains (11,362 flops), the scan pattern through reset, the four-state
reset, 6.4% SLVT, 58.9% utilization, and the skew check, given in the
following table (ps, extracted parasitics, the same in both modes).

========  ==============  ==============  ======================================
Corner    Registers       Register skew   SRAM offset
========  ==============  ==============  ======================================
SS        448.2 - 594.0   145.8           -45.0 (limit -100 to 0)
FF        288.5 - 392.8   104.3           -12.0 (not behind)
========  ==============  ==============  ======================================

The SRAMs stand where the trim put them, against 159.0 ps ahead in F9.
Register skew is 5 ps inside its limit, 38 ps more than F9's; the gate
copies (Section 9) are meant to take it down.

8 ECO revision trial
====================

The ECO revision's edit stage ran on F9's routed database (``base_route.odb``
from F9's ``6_route.odb``) with ``FLOW_VARIANT=eco``, the ECO constraints and
the edit files of commit 0e8c0f8 as corrected since. ``eco/frozen_clock.tcl``
held the 23 macros and 2,970 clock nets and barred every sequential master
from repair. ``eco/io_south.tcl`` placed the 275 egress pins on the south
edge in the order of the specification, Section 12.4.1, skipping 28 tracks
at the M5 straps of F9's grid, and the last pin stands at x 265.500 um. The
repair that followed found 216 setup endpoints, almost all of them F9's own
SRAM write paths, removed 7 buffers, inserted 3, resized 67 cells (54 by Vt),
and inserted 68 hold buffers: setup +5.5 ps and hold +5.0 ps on its
estimates. It added 76 cells, changed 59 and removed 7, about 0.2% of the
base's cells against the 3% allowed, and released 579 nets. The route of
those nets has not been run, for the reason of Section 5.

Two faults of the edit files were found and fixed on the way. Vias among
the grid's shapes stopped the strap search (``invalid command name NULL``),
and setting the registers dont_touch stopped repair from buffering the nets
into them (RSZ-3006), so registers are now held by barring their masters.

9 Clock tree
============

``make tree-report`` read the core tree level by level on three databases.
Its figures are given in the following table (ps).

==================================  ==================  ========  ==================  ========
Database                            SS min/mean/max     SS skew   FF min/mean/max     FF skew
==================================  ==================  ========  ==================  ========
F10 clock trees (estimates)         462.4/563.8/621.2   158.8     297.1/359.3/399.5   102.4
F10 global route (estimates)        464.4/566.2/624.0   159.6     298.2/360.7/399.6   101.4
F9 final (extracted)                508.5/558.5/616.6   108.1     321.3/356.3/408.1   86.8
==================================  ==================  ========  ==================  ========

The tree is 19 levels deep from ``clk`` (2,502 buffers, 1,124 dummy loads,
455 clock gates in F10). The tree builder takes every clock gate as a sink of
a coarse tree of its own, and the gates whose registers spread over the die
need four or five levels below them (``u_egress.g_slot``, 528 flops over
164 x 149 um, 211 to 240 ps below the gate; the ingress skid, 256 flops,
190 ps), to which every other branch is padded: the latest register has
seven delay buffers in a row (about 175 ps) before its own tree starts. The
clock entry at the south-west corner costs 65 to 98 ps through two repeaters.
The occupancy counters' 192 gates stand beside their flops (3.9 um on average)
and each drives 11 flops through three BUFx12 in two levels, 576 buffers in
the north-east hot spot. Clock power is 14.8 mW at SS with the default
activity in F10's clock-tree database.

Copying each gate with more than 64 registers once per 64, before the tree
is built, gave the figures in the following table in a tree-only trial on
F10's placement (placement estimates, no SRAM hang or repair).

=============================================  ==========  ========  ========  ==============
Tree                                           SS mean     SS skew   FF skew   Delay buffers
=============================================  ==========  ========  ========  ==============
As in F10                                      561.6       154.7     95.6      91
Gates copied, at most 64 registers             565.3       86.1      66.0      85
Gates copied, ``-no_insertion_delay``          477.4       164.7     106.7     0
=============================================  ==========  ========  ========  ==============

The copies (45 gates) are in the flow from commit 726b190; sign-off's
equivalence passed on F9's placed netlist with them. The insertion delay is
not shortened by them, and a central clock pin (estimated 40 to 50 ps) has
not been tried.

The hold buffers of each database are given by the endpoint that they
protect in the following table.

=========================================  ===========  ================  ==========
Class                                      F10 trees    F10 global route  F9 final
=========================================  ===========  ================  ==========
Hold buffers in all                        7,117        7,531             8,963
SRAM data, address, enable (direct)        1,108        1,119             1,518
SRAM inputs through buffers or logic       about 2,700  about 2,710       about 3,124
Scan inputs                                1,657        1,769             1,919
Register D pins, direct and through logic  1,828        2,095             2,580
=========================================  ===========  ================  ==========

About half protect SRAM inputs, mostly behind the write fan-out buffers.
Every padded scan hop joins two flops on different clock leaves. The tree
stage no longer repairs SRAM-input hold (commit b9df468), which global
route does after the trim; the effect on the count is not yet measured.
