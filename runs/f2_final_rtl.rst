.. ============================================================================
.. f2_final_rtl.rst : current RTL to global route, chains by leaf
.. ============================================================================

=============================================
F2 and F3 Current RTL to Global Route
=============================================

1 Result
========

F2 took the RTL of commit 53963e4, with the occupancy count, the buffer share
and the model fixes, through the flow of that commit on 8 threads. The CI run
of 53963e4 reproduced its placement exactly. It reached global routing with
no overflow. The following table gives the figures by stage, with
placement parasitics before global routing.

=======================  ========  ========  ========  ========  =========  ========
Stage                    WNS (ps)  TNS (ps)  Hold FF   Overflow  Hold bufs  Cells
=======================  ========  ========  ========  ========  =========  ========
Synthesis                \-        \-        \-        \-        \-         60,628
Placement                +16.9     0         \-        \-        \-         63,323
Clock trees and repair   +3.1      0         -4.3      \-        11,016     77,908
Global route and repair  -27.3     -1,097    -7.2      0         11,718     78,651
=======================  ========  ========  ========  ========  =========  ========

The core is 266.06 by 221.94 um, and cells and macros fill 55.9% of it at
the floorplan and 58.0% after placement. SLVT cells are 5.9% of the placed
cells.

2 Worst paths
=============

Every path in the flow's worst list after global routing starts at
``scan_en`` and ends at a clock gate's SE pin, for example::

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_queue.g_occupancy[101].u_gate.u_icg
             (rising clock gating-check end-point clocked by core_clk)
                             1470.6   data arrival time
                             1443.4   data required time
                              -27.3   slack (VIOLATED)

The flow leaves ``scan_en`` free with the 444 ps budget of the ``in_`` ports,
so that its fanout of 11,366 flops and 455 clock gates gets buffers. Sign-off's
``func`` mode holds it at 0 and its ``scan`` mode runs at 10 ns, so these
paths are not judged there. With ``scan_en`` held at 0 on the same database,
timing was the following::

   worst slack max 6.41
   worst slack min -6.80
   tns max 0.00

   u_scheduler.kept_all[3]_reg/D            1566.51 1560.11    6.41 (MET)
   u_free_list.g_word[24].bits[11]_reg/D    1555.54 1547.91    7.64 (MET)
   g_slice[2].g_bank[0].u_sram.u_macro/wd_in[3]   465.38  458.58   -6.80 (VIOLATED)

Setup is then met at SS, and hold misses by 6.8 ps at three write-data pins
of one SRAM at FF.

3 Hold buffers on scan hops
===========================

A count of the 11,016 hold buffers after the clock tree by the pin that each
chain of them ends on gave the following.

=================  ======
Load               Buffers
=================  ======
scan flop SI       6,880
logic              2,873
scan flop D        642
SRAM wd_in         535
SRAM addr_in       67
SRAM ce_in, we_in  19
=================  ======

The chains were stitched by location before the tree, so neighbouring flops
on different leaf nets hop from QN straight to SI with tens of ps of skew
between them. The clock-tree stage now stitches every chain again by leaf
net before repair. On the F2 database that restitch leaves 2,370 of the hops
between leaf nets and frees 6,780 buffers.

4 F3, chains by leaf
====================

F3 ran the clock-tree stage of commit 9f931c9, with the restitch, on the F2
placement. The following table compares it with F2 after the clock tree.

=====  ========  ========  =========  ==============  ========
Run    WNS (ps)  Hold FF   Hold bufs  Hold endpoints  Cells
=====  ========  ========  =========  ==============  ========
F2     +3.1      -4.3      11,016     6,089           77,908
F3     -22.2     -1.9      5,987      2,665           71,835
F4     +9.4      -3.1      5,974      2,681           72,893
=====  ========  ========  =========  ==============  ========

F3's only setup miss was ``scan_en`` to a clock gate's SE pin, as in
Section 2. The removal of buffers left without loads in that version also
took 1,051 of the tree's 1,091 dummy loads (``clkload``), which drive nothing
by design, so F3's tree is not the one that the builder balanced. The stage
now keeps every cell on a clock net, and F4 is the same run with that fix
(commit f17cf04). F4's tree holds all 1,091 dummy loads, and the cleanup
removed 38 buffers.

The own skew check on F4's database, with placement parasitics, gave the
following arrivals at SS (ps)::

   core_clk  registers  11160  527.7  655.3  skew 127.6  mean 603.3
   core_clk  srams         23  457.1  601.7  skew 144.6  mean 527.2  offset -76.1
   ring_clk  registers    206   99.5  104.3  skew   4.8

At FF the SRAM mean is 2.1 ps behind the register mean, which leaves the
SRAM inputs' 50 ps of hold to the data paths. F4's hold misses (-3.1 ps)
are at such inputs.

5 Not checked
=============

Detailed routing, extraction, IR drop and every check of a whole sign-off
run are not run on F2, F3 or F4.
