.. ============================================================================
.. f1_trial_route.rst : trial netlist from scan to detailed routing
.. ============================================================================

=====================================
F1 Trial Netlist to Detailed Routing
=====================================

1 Result
========

F1 took the trial netlist (the RTL of commit af66877, NUM_FLOWS 192) through
the new stages of the flow of commit 53963e4 on 8 threads: scan replacement,
chain stitching, the clock trees with timing repair, global routing with
repair, and detailed routing. Timing was met at SS and hold at FF through
global routing, with no overflow. Detailed routing was stopped after its
first pass, with 24,485 violations left, so no routed database, GDS or whole
sign-off run came from it. The following table gives the figures by stage.

=======================  ========  ========  ========  ========  =========  ========  ============
Stage                    Time      WNS (ps)  TNS (ps)  Hold FF   Overflow   Cells     Utilization
=======================  ========  ========  ========  ========  =========  ========  ============
Placement                22 min    +4.0      0         \-        \-         58,770    56.5%
Clock trees and repair   28 min    +22.7     0         +2.2      \-         70,563    60%
Global route and repair  17 min    +1.9      0         +6.3      0          70,772    60%
Detailed route, pass 1   60 min    \-        \-        \-        \-         \-        \-
=======================  ========  ========  ========  ========  =========  ========  ============

2 Scan and clock trees
======================

Every flop was replaced by an SDFH cell after the floorplan. The seven core
chains hold 1,279 or 1,280 flops and the ring chain 205, and each of the six
synchronizer first stages sits directly ahead of its second stage. SDFH has
only QN, so each chain inverts once per flop.

The core tree is 10 to 12 levels of BUFx12 with a mean insertion delay of
449 ps, since the builder balances the free registers against the branches
behind the clock gates. Hung on the nearest leaf net, the SRAM clock pins
came up to 440 ps late and hold at their inputs was -187 ps. Each SRAM now
has a clock buffer of its own on the tree net that clocks it 60 ps ahead of
the register mean, which covers the macros' 50 ps input hold. 20 of the 23
SRAMs came 25 to 113 ps early and three 21 to 35 ps late.

Right after the tree, setup was -211 ps, all at clock-gate enables, whose
clock pins sit near the root. Repair took it to +22.7 ps with 480 resized
cells. Hold repair at FF added 9,241 buffers, mostly on SRAM write-data pins
and on the short hops between neighbouring scan flops.

3 Routing
=========

Global routing used 19.5% of the resources (M2 25.2%, M3 33.6%, M4 19.4%,
M5 17.3%, M6 16.1%, M7 5.3%), 845 mm of wire, with no overflow. The worst
setup path was ``u_credit.g_flow[17].enabled_reg`` to
``u_scheduler.group[3]_reg`` (+1.9 ps at SS), and the worst hold path
``u_ingress.high_data[114]_reg`` to ``u_queue.count_capture_reg`` (+6.3 ps
at FF).

The first pass of detailed routing left the violations of the following
table, nearly all on M2 and M3 next to cell pins, where the placement
reaches 55 to 73% in 10 um bins across the central band and the east region.

==========  ======  ======
Violation   M2      M3
==========  ======  ======
eolKeepOut  8,220   1,065
recheck     2,960   2,117
short       2,098   622
EOL         1,522   298
spacing     607     1,739
==========  ======  ======

The pass took 60 minutes on a machine shared with other runs. The second
pass was going no faster, and it was stopped.

4 Next
======

The global router saw M2 at 25%, so its uniform adjustment of 0.25 hides
the pin-access crowding that the detailed router meets. The hold buffers
added after the tree (about one cell in eight) sit in the same dense bins.
Three changes follow from the reports. Scan chains are to be reordered
after the tree by clock leaf, so that neighbouring flops share a leaf and
the shift hops need no hold buffers. Cells get padding in detailed
placement, and the global router a higher adjustment on M2 and M3. The
next run is judged at global routing before detailed routing starts.

5 Not checked
=============

The ECO stage has not run on a routed database. Fill, DEF, netlist and
picture were written from the globally routed database only, and the GDS
recipe was tried on the clock-tree database. IR drop, DRC, LVS and a whole
``signoff run`` were not run.
