.. ============================================================================
.. f5_frozen_outline.rst : outline with scan, padding and detailed routing
.. ============================================================================

================================================
F5 Outline with Scan, Padding and Detailed Route
================================================

1 Result
========

F5 took the RTL of the base revision through the flow of commit d2023d4 on
8 threads, from an empty build folder. It differs from F4 in three ways. The
core is sized from the cell area with scan, so the outline is the one of the
Specification, Section 12.1. Every legalization keeps one free site on each
side of a cell, and global routing keeps back 45% of M2 and M3 (25% above),
because pin access on M2 and M3 made most of F1's detailed-routing
violations. The CI run of d2023d4 reproduced F5's placement exactly, on 4
threads. The figures by stage are given in the following table, with
placement parasitics before global routing.

=======================  ========  ========  ========  ========  ========  =========  ========
Stage                    WNS (ps)  TNS (ps)  Hold FF   Hold TNS  Overflow  Hold bufs  Cells
=======================  ========  ========  ========  ========  ========  =========  ========
Synthesis                \-        \-        \-        \-        \-        \-         60,628
Placement                -1.6      -2.0      \-        \-        \-        \-         63,039
Clock trees and repair   +20.9     0         +0.4      0         \-        7,234      73,797
Global route, as routed  -252.8    -17,956   -64.8     -1,841    0         7,234      73,797
Global route, repaired   -27.1     -329      -25.2     -343      0         7,776      74,403
=======================  ========  ========  ========  ========  ========  =========  ========

The core is 269.41 by 224.64 um. Cells and macros fill 55.95% of it after
scan replacement and 59% after global routing. SLVT cells are 5.5% of the
placed cells. Hold buffers are counted by instance name (``hold*``). The
first line at global routing includes the flow-only paths
from ``scan_en`` to the clock gates (F2's record, Section 2).

2 Global route
==============

Global routing ended with no overflow. Its usage by layer was M2 30.2%,
M3 41.9%, M4 26.6%, M5 25.6%, M6 18.0% and M7 9.3%, for 1,014 mm of wire.
Repair on the routed estimates reached +10 ps of setup before legalization
and rerouting, and the following paths were left after them::

   u_credit.g_flow[76].exhausted_reg  -> u_scheduler.kept_all[3]_reg     -27.1 (SS)
   u_ingress.skid_count[1]_reg        -> u_queue.served_occupancy[7]_reg -25.8 (SS)
   u_ingress.high_data[232]_reg       -> u_ring_node.core_req_address[7]_reg/SI  -25.2 (FF)
   u_queue.g_occupancy[85].cells[4]_reg -> u_queue.admit_occupancy[4]_reg -15.8 (FF)

The worst setup path starts at a register clocked at 647.8 ps and ends at
one clocked at 483.6 ps, so 164 ps of its loss is clock skew. Two of the
tree's branch buffers (``clkbuf_2_3_1_clk_regs`` and
``clkbuf_4_12_0_clk_regs``) take 86 and 89 ps with the routed wires, about
three times their placement estimate. The worst hold path is a scan hop
from a gated branch (268 ps) to a free one (390 ps) at FF. Hold repair
stopped there with RSZ-0064 after 17 buffers.

3 Clock trees
=============

The own skew check on the clock-tree database, with placement parasitics,
gave the following arrivals (ps).

======  ==========  ===========  ==========  ==========  ==========  ==========
Corner  Clock       Sinks        Min         Max         Skew        Offset
======  ==========  ===========  ==========  ==========  ==========  ==========
SS      core_clk    registers    530.3       675.7       145.4       \-
SS      core_clk    SRAMs        434.1       597.4       163.3       -82.8
SS      ring_clk    registers    96.5        100.2       3.7         \-
FF      core_clk    registers    363.2       483.5       120.3       \-
FF      core_clk    SRAMs        353.2       498.3       145.1       +2.8
FF      ring_clk    registers    56.8        60.2        3.4         \-
======  ==========  ===========  ==========  ==========  ==========  ==========

Register skew is within the limit of 150 ps in both corners. The SRAMs are
clocked 82.8 ps ahead of the registers at SS, but 2.8 ps behind them at FF,
which fails the limit of the Specification, Section 14.2. The SRAM branches
are mostly wire, whose delay does not shrink at FF as the registers' buffer
delay does, so an advance set at SS does not hold at FF. The advance is to
be set from the FF latencies.

4 Detailed route
================

The following table gives the violations after each pass of the router,
numbered from 0 as the router counts them, with each pass's elapsed time on
8 threads. The router held 30 to 36 GB.

======  ==========  =======  ==============================================
Pass    Violations  Minutes  Largest kinds
======  ==========  =======  ==============================================
0       29,588      53       M2 eolKeepOut 8,253, M2 recheck 4,216,
                             M3 recheck 2,893, M3 spacing 1,754
1       6,351       88       M2 eolKeepOut 1,737, M3 spacing 860,
                             M4 eolKeepOut 589, M2 EOL 382
2       5,422       79       M2 eolKeepOut 1,440, M3 spacing 692,
                             M4 eolKeepOut 565, M2 EOL 333
======  ==========  =======  ==============================================

The first pass looks like F1's (8,220 M2 eolKeepOut in F1), so the padding
and the higher adjustment did not change what the router meets first. The
second pass removed most violations, but the third removed only 929 of them
in over an hour, so the route is not converging at a rate that ends it in a
session.

5 Placement density
===================

The placed picture (``doc/images/khadi_qm_placed.png``) shows the logic
packed into the central band between the macro rows, while the region east
of the cell buffer, about 55 by 224 um, holds little logic beyond the end
of the band and the egress output stage. The global placer fills every bin up to its target density of
0.60 and needs no more room, and it does not see the padding, which
legalization adds afterwards. The band is therefore near 0.60 of cell area
plus two free sites per cell. F1's violations lay in the densest bins of
the same band (F1's record), and F5's have not been mapped, since the router
writes its marker file only every tenth pass. The next run gives global placement the same padding and a target
density closer to the utilization, so that the east region takes logic.
Trial F6 made that change and is judged in its own record.

6 Not checked
=============

Detailed routing was stopped during its fourth pass, to give the machine to
a first pass on F6's placement, so the ECO
stage, fill, GDS, extraction, IR drop, DRC, LVS and the whole sign-off run
are not run on F5.
