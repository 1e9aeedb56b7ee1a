.. ============================================================================
.. f6_density.rst : placement density and SRAM clock buffers, trial
.. ============================================================================

===========================================
F6 Placement Density and SRAM Clock Buffers
===========================================

1 Result
========

F6 is a trial to global routing beside F5, in its own build folder, on 5 and
6 threads while F5's detailed route held 8. It takes F5's synthesis, floorplan,
scan and power grid, and changes placement in two ways (commit 9c143d7). The
global placer sees the padding that legalization adds, and its target
density falls from 0.60 to 0.50. The clock tree and global route are those of
commit e1e4910, whose CI run reproduced F6's placement exactly on 4 threads.
The following table compares the bin densities of the
placement summary, counted in 10 um bins of free area with each cell's
padding.

=========================  ==========  ==========
Figure                     F5          F6
=========================  ==========  ==========
Median bin density         0.19        0.29
95th percentile            0.69        0.53
Densest bin                0.74        0.58
Bins over 0.70             16 of 459   0 of 459
Bins under 0.10            191 of 459  122 of 459
WNS at placement (ps)      -1.6        +7.9
Placed cells               63,039      64,609
SLVT cells                 5.5%        6.7%
=========================  ==========  ==========

The logic now spreads into the region east of the cell buffer, and setup at
placement is 9.5 ps better. The first
clock-tree stage stopped at DPL-0036: one hold buffer beside the SRAM pins
found no legal site within the placer's default displacement. The
legalizations after repair now allow twice that (``REPAIR_DISPLACEMENT``),
and the stage then passed. The figures by stage are given in the following
table.

=======================  ========  ========  ========  ========  ========  =========  ========
Stage                    WNS (ps)  TNS (ps)  Hold FF   Hold TNS  Overflow  Hold bufs  Cells
=======================  ========  ========  ========  ========  ========  =========  ========
Placement                +7.9      0         \-        \-        \-        \-         64,609
Clock trees and repair   -2.7      -2.7      +6.7      0         \-        7,351      75,741
Global route, as routed  -48.1     -1,404    -63.0     -1,583    0         7,351      75,741
Global route, repaired   -28.3     -543      +1.9      0         0         7,830      76,235
=======================  ========  ========  ========  ========  ========  =========  ========

Global routing used M2 36.3%, M3 45.2%, M4 29.5%, M5 27.2%, M6 18.2% and
M7 7.7%. Against F5, hold is met after repair and setup misses by about the
same amount (-28.3 against -27.1 ps), over more endpoints.

2 Worst path
============

The worst setup path runs from ``u_ingress.low_data[50]_reg`` to the write
data of the westmost BUF macro. It passes eleven hold buffers that the clock
tree's hold repair put on it, and the SRAM's clock pin is driven through
114 ps of wire from its buffer, with a slew of 287 ps at SS. The SRAM clock
buffers stand at the tree net that they hang on, so the wire to a clock pin
up to 90 um away lies behind them. Wire delay does not shrink at FF, so such
an SRAM is clocked late against its registers at FF, and its inputs take
hold buffers that then cost setup at SS.

3 SRAM clock buffer at the pin
==============================

A second clock-tree stage on F6's placement put each SRAM clock buffer at
the SRAM's clock pin instead, with the long wire ahead of it. It was judged
by the own skew check with placement parasitics, as given in the following
table (ps).

==============================  ==========  ==========
Figure                          Buffer at   Buffer at
                                tree net    SRAM pin
==============================  ==========  ==========
Register skew, SS               171.5       216.4
Register skew, FF               158.0       159.4
SRAM arrivals, SS               477-703     566-941
SRAM offset, SS                 -95.1       -25.2
SRAM offset, FF                 -4.7        +12.9
Hold endpoints before repair    2,735       1,716
Hold buffers                    7,351       5,864
==============================  ==========  ==========

The long wires loaded the tree nets that they hang on, which slowed those
nets' registers, spread the register skew and left one SRAM 941 ps late.
The change was taken back. The fewer hold buffers do not make up for skew
over the limit of the Specification, Section 14.2, and an SRAM clocked after
its registers at FF.

4 Clock trees
=============

With the buffers at the tree nets, F6's tree meets the SRAM limits (95.1 ps
ahead at SS, 4.7 ps ahead at FF) but not the register skew limit of 150 ps
(171.5 ps at SS, 158.0 at FF). F5's tree, on the packed placement, had
145.4 ps. The spread logic gives the tree longer branches, which is the
likely cause, since the builder balances gated against free branches only
coarsely. This was not traced further. The SRAM branches remain
the cause of the worst setup path, so the next change is a clock buffer near
each SRAM pin fed by a tree branch of its own rather than by a register
tree net.

5 First router pass
===================

Once F5's route was stopped, the router's first pass ran on F6's globally
routed database, on 11 threads with the pass count set to one. The router
prints its running count at each tenth of the pass, which is compared with
F5's in the following table. The pass had not ended when this record was
written.

==========  ==========  ==========
Progress    F5          F6
==========  ==========  ==========
50%         6,841       5,850
70%         12,541      10,975
90%         17,288      14,779
==========  ==========  ==========

F6 runs about 15% below F5 at each step, so the lower density helps but does
not change the kinds of violation or the scale of the route.

6 Not checked
=============

F6 was not routed to the end. No extraction, IR drop, DRC, LVS or sign-off
check was run on it.
