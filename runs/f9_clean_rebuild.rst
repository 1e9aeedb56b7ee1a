.. ============================================================================
.. f9_clean_rebuild.rst : base revision rebuilt by make signoff from a clean checkout
.. ============================================================================

==============================================
F9 Base Revision Rebuilt from a Clean Checkout
==============================================

1 Result
========

F9 is ``make signoff FLOW_VARIANT=base NUM_CORES=14 SIGNOFF_ARGS=--record``
on a fresh clone of commit b99cd91, whose ``build`` link pointed to an empty
folder. Make ran every stage from synthesis to GDS, then the whole
``signoff run`` in ``func`` and ``scan`` at SS, TT and FF, then the own
checks, with no step by hand. It is the first routed run of the synthesis of
commit 99f54ee (register arrays kept word by word, state registers in the
RTL's encoding) and of the outline held at its freeze figure.

The stages took the times in the following table (wall clock, 14 threads).

=========================  ========  =========================================
Stage                      Minutes   Note
=========================  ========  =========================================
Synthesis                  2         60,605 cells
Floorplan, scan, grid      2
Placement and repair       19        64,670 cells, +8.8 ps, bins 0.29 / 0.57
Clock trees and repair     50        8,412 hold buffers
Global route and repair    19        no overflow, 319 hold buffers
Detailed route             109       42 violations after pass 3
ECO stage, fill, GDS       5         extraction only, repair off
Sign-off run               29
Own checks                 30
=========================  ========  =========================================

The timing figures by stage are given in the following table. Setup is at
SS and hold at FF. Up to global routing the parasitics are estimates; after
detailed routing they are extracted.

=============================  ========  ========  ========  ========
Stage                          WNS (ps)  TNS (ps)  Hold FF   Hold TNS
=============================  ========  ========  ========  ========
Placement, ideal clocks        +8.8      0         +11.5     0
Clock trees and repair         -243.9    -1,780    +3.1      0
Global route, as routed        -431.4    -20,764   -65.5     -2,392
Global route, repaired         -156.9    -2,572    -0.8      -3.4
Detailed route, extracted      -158.3    -1,547    -7.9      -30.2
=============================  ========  ========  ========  ========

The global route's estimate after repair came within 1.4 ps of the
extracted setup figure, on the same path. Global routing used M2 43.1%, M3
46.2%, M4 34.4%, M5 28.8%, M6 19.4% and M7 8.2% before repair, with no
overflow.

2 Detailed route
================

The router's count after each pass is given in the following table with
F7's, on the same settings and thread count.

=====  ==============  ===========  ==============  ===========
Pass   F7 violations   F7 minutes   F9 violations   F9 minutes
=====  ==============  ===========  ==============  ===========
0      21,255          29           20,452          30
1      3,221           51           2,775           38
2      1,953           36           1,716           26
3      66              22           42              15
=====  ==============  ===========  ==============  ===========

The route held at most 35.5 GB. The 42 left are end-of-line keep-out (12),
recheck marks (15), metal spacing (9), shorts (4) and end-of-line (2), on
M2, M3, M4 and M6.

3 Setup after extraction
========================

Every setup miss ends at an SRAM's write data, address or enable pin. The
worst, -158.3 ps, runs from ``u_ingress.low_data[42]_reg`` to ``wd_in[42]``
of ``u_cell_buffer.g_slice[0].g_bank[1]``. The register is clocked at
564 ps and the SRAM at 281 ps, 283 ps ahead, against the 60 ps that the
clock-tree stage aims at. The path also carries 12 hold buffers that the
clock-tree stage inserted: with placement parasitics the long wire from the
SRAM's clock buffer, placed at its tree net, to the clock pin read 188 ps
and a 426 ps slew at FF, so the stage saw the SRAM clocked late there and
padded its inputs for hold. On the routed wires the same branch is fast,
and the padding costs setup instead. Section 7 gives the trim that the
global-route stage now applies.

4 Sign-off
==========

The whole sign-off run of ``make signoff`` ended in SIGNOFF FAIL: 21
checks passed; rtl and clocks failed only because their rows in
``signoff/pending``, written for F7, had no miss under them (both checks
pass on F9: the rtl check pairs every register of the 99f54ee netlist, 3 of
37,201 points resting on 20,000 random cycles, and no clock pin is over
its slew); routing, ir, drc, lvs, slack and electrical were open under
their rows. The misses are given in the following table.

===========  ==================================================================
Check        F9
===========  ==================================================================
slack        setup -158.3 ps at SS on 19 endpoints (885 ps in all), all SRAM
             write inputs; hold -7.9 ps at FF on 12 (30.2 ps), -0.1 ps at TT
             on 1, -6.3 ps at SS from ``scan_in[2]``
routing      14 end-of-line and end-of-line keep-out on M2, 5 metal spacing,
             4 shorts (VDD to two signals, VSS to one, two signals)
lvs          the shorted nets
drc          M6.W.2 256 and V7.M7.EN.1 30 at the grid's M5-M8 stacks,
             M4.AUX.3 2, in 129 of the die's 644 windows
ir           4.63% on VDD, 8.95% on VSS, at the west SRAMs
electrical   9 pins over 0.32 ns of slew at SS, worst 0.365 ns
===========  ==================================================================

The rest pass: the bench and workload (230.4 Gb/s each way, 8 cycles of
idle latency), equivalence, crossings, coverage (99.2% of lines, 98.3% of
branches), mutants (29 of 30, 19 of 20 in control), gate-level simulation,
placement, grid, parasitics, corners, macros, power (154.4 mW) and the SDC
checks. The pending list was then rewritten for F9 (rows for rtl and clock
slew removed, figures updated), and a whole run on the same outputs, F9b,
ended in SIGNOFF OPEN: 23 checks passed, and routing, ir, drc, lvs, slack
and electrical were open. F9b's figures are in ``runs/signoff.csv``.

5 Own checks
============

The own checks ran on F9's final outputs after the sign-off run. Scan shift
passed on all 8 chains (11,362 flops), the scan pattern through reset on
7,840 gated flops and 16 control output bits, and the four-state reset on
every control output and gated flop, 263 cycles after reset. SLVT is 7.4%
of 77,425 cells, and cells and macros fill 59.0% of the core. The skew
check failed, as given in the following table (ps, extracted parasitics,
the same in both modes).

========  ==============  ==============  ======  ==========================
Corner    Registers       Register skew   SRAMs   SRAM offset
========  ==============  ==============  ======  ==========================
SS        508.5 - 616.6   108.1           23      -159.0 (limit -100 to 0)
FF        321.3 - 408.1   86.8            23      -62.4 (not behind)
========  ==============  ==============  ======  ==========================

Register skew is within its 150 ps; the SRAMs stand 159.0 ps ahead of the
registers' mean at SS, as in F7 (158.6 ps), for the reason of Section 3.
``make signoff`` therefore ended with an error from the own checks, after
both parts had run.
6 Power grid trial
==================

F7's sign-off run found 8.81% of static drop on VSS and 4.63% on VDD, both
at the west SRAMs, and the DRC classes M6.W.2 and V7.M7.EN.1 at the grid's
straps. The grid was studied on F7's final database with OpenROAD's own
static analysis (``analyze_power_grid``), fed at 1.6 um squares on the bump
points of the sign-off configuration and given the cell powers of F7's
sign-off run and the macro powers of Section 13 of the specification. The
analysis reproduced the sign-off figure for the old grid exactly (8.81% on
VSS). Each variant replaced the grid on that database (``pdngen -ripup``),
so signal wires were ignored.

===========================================  ========  ========
Grid                                         VSS       VDD
===========================================  ========  ========
F7: M5 0.12 um at 5.4, M8 at 21.6            8.81%     4.63%
Six rows of cuts on M5-M8 (alone)            10.76%    \-
M8 at 10.8                                   3.90%     4.19%
M8 at 10.8, eight rows                       3.68%     \-
M8 at 5.4                                    3.01%     2.10%
M5 0.216 um, M8 at 7.2                       3.08%     \-
M5 0.312 um, M8 at 10.8                      2.87%     2.39%
M5 0.312 um, M8 at 7.2                       2.65%     1.52%
The same, M5 at 2.16 over the SRAMs          2.50%     1.22%
M5 at 1.08 over the SRAMs (old grid)         8.77%     \-
===========================================  ========  ========

Most of the old grid's drop lay on the 0.12 um M5 straps (3.9 ohm/um)
between M8 straps 21.6 um apart. Denser M5 over the SRAMs alone gave
nothing until M8 was denser too. The worst node of the chosen grid is a row
under a north SRAM at (78.8, 140.4) um, 16.7 mV, no longer the west SRAMs.

M6.W.2 limits M6's width across its direction to 0.64 um. The old stacks
from M5 to M8 had landings of 0.054 x 1.536 um on M6, one at every
crossing: the kit's deck (upper layers only) found 1,128 on F7's whole GDS,
where sign-off's windows found 250. With at most six rows of cuts the
landings are 0.28 x 0.444 um. The kit's deck on the new grid alone (2_scan
of F9 with the grid, no cells or signal wires) found no M6.W.2 and no
V7.M7.EN.1, only V4 to V7 auxiliary classes that stock blocks have as well.
The same deck did not report V7.M7.EN.1 on F7's GDS either, so that class
is not settled by this trial. The grid (commit 42a8a2c) costs 13% of M5's
tracks over the rows and 32% over the SRAMs, and four times as many stacks
through M6 and M7; it has not yet been routed.

7 SRAM clock trim trial
=======================

The clock-tree stage hangs each SRAM on a net of the register tree chosen
by placement estimates. On F9's global route, before repair, the registers'
mean clock arrival at SS was 606.7 ps and the SRAMs' 319 to 531 ps, so every
SRAM but one was early by more than the planned 60 ps, by up to 227 ps.
F7's extraction had shown the same (158.6 ps ahead on average). The early
SRAMs make the write data paths short of time, and F9's global route ended
at -156.9 ps on ``wd_in`` of ``g_slice[0].g_bank[1]``, clocked 294 ps ahead
of the launching register.

The global-route stage now trims the SRAM clocks before its repair: with
the router's parasitics, it adds clock buffers at an early SRAM's pin, one
at a time, until the SRAM is within half a buffer's delay (12.5 ps) of the
registers' mean less 60 ps. Run on F9's clock-tree database, it added 125
buffers and brought the 23 SRAMs to 535.6 to 557.1 ps against a target of
546.7 ps.

8 ECO router trial
==================

F7's ECO attempt routed every net again over the wires in place. Its log
shows why: track assignment ran on 411,140 vertical and 312,619 horizontal
wires, as many as in the first route, because every net still had its
global-route guides, and the tracks of nets already routed became a second
route over the first. The router skips a net with wires only while it
routes incrementally (passes 0 to 2), and track assignment does not.

On F7's routed database, the wires of 29 signal nets were removed and the
guides of all 77,502 other nets cleared before ``detailed_route`` on 6
threads. Track assignment then handled 114 vertical and 84 horizontal wires,
and pass 0 reached 70% in 38 minutes (30.4 GB) with 1,742 violations, which
were not written out. It then stopped with DRT-1231: the D pin of
``u_queue.g_occupancy[102].cells[9]_reg``, on a net that had kept its wires,
had no access point in a routing window. The guide clearing is not yet in the
ECO stage. Removing the wires of such a net and routing
again, one stop at a time, was not tried, since each attempt costs about 40
minutes and 30 GB beside a detailed route. The ECO stage's repair stays
off.

After the trim the repair read setup -79.3 ps and hold -13.5 ps on the
routed estimate, against F9's -156.9 and -0.8. The worst setup path is
again an SRAM write path, now with the SRAM clocked at 491 ps, and still
carries the clock-tree stage's 13 hold buffers, which the setup repair does
not remove. The hold misses end at the scheduler's registers. The trim
(commit c7aa735) has not been detail-routed. A trial of the clock-tree stage
with F8c's two-buffer SRAM branch, to avoid that padding, was run on F9's
placement on 4 threads beside the sign-off run. Its setup repair started at
-258.2 ps and printed no progress line in 60 minutes, as F8's had not, and
it was stopped; why the repair stalls with that branch on this netlist was
not traced.
