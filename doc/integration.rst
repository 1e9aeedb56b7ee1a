.. ============================================================================
.. integration.rst : notes for placing khadi_qm on the chip
.. ============================================================================

============================
khadi_qm Integration Notes
============================

1 Outline and pins
==================

khadi_qm is a hard block with a rectangular core of width to height 1.2 to 1,
269.406 by 224.64 um, and a margin of 2.16 um on each side, which gives a die
of 273.726 by 228.96 um (62,672 um\ :sup:`2`). The core is sized from 56%
utilization and set at RTL freeze (khadi_qm Specification, Section 12.1).
Data flows from west to east. The block ships in two revisions with the same
outline, macros, power grid and clock tree. In the base revision the egress
stream leaves on the east edge, and in the ECO revision it leaves on the south
edge, toward a port MAC placed below the block.

The signal pins of each edge are counted in the following table (khadi_qm
Specification, Section 12.3).

=====  =====  ===============================================  ====  ====
Edge   Layer  Ports                                            Base  ECO
=====  =====  ===============================================  ====  ====
West   M4     ``in_*``                                         272   272
East   M4     ``out_*`` (base only), ``cr_*``, ``clk``         288   13
North  M5     ``ring_in_*``, ``ring_clk``, ``ring_rst_n``,     132   132
              ``ring_out_*``
South  M5     ``rst_n``, ``scan_*``, and ``out_*`` in the ECO  18    293
=====  =====  ===============================================  ====  ====

Every signal pin is a shape of 0.192 by 0.024 um on the west and east edges
and 0.024 by 0.192 um on the north and south edges, at the die edge. The
base revision's order is given in the following table, as written from run
F9's final database, with ``clk`` at the middle of the east edge from
commit 9c550bf on (release 1.0 has it on the south edge at x 3.180 um,
first of the south pins). West and east pins run south to north, north and south
pins west to east, and every bus runs from bit 0 upward.

=====  ==========================================================  ==================  =======
Edge   Pins in order                                               Span (um)           Pitch
                                                                                       (um)
=====  ==========================================================  ==================  =======
West   ``in_valid``, ``in_ready``, ``in_last``, ``in_bytes``,      y 3.180 to 224.316  0.816
       ``in_flow``, ``in_data``
East   ``out_valid``, ``out_ready``, ``out_beat``, ``out_first``,  y 3.180 to 82.092   0.288
       ``out_last``, ``out_bytes``, ``out_flow``, ``out_data``
East   ``cr_valid``, ``cr_count``, ``cr_flow``                     y 87.180 to 92.460  0.480
East   ``clk``                                                     y 114.492           \-
North  ``ring_in_valid``, ``ring_in_data``, ``ring_clk``,          x 219.900 to        0.384
       ``ring_rst_n``, ``ring_out_valid``, ``ring_out_data``       270.204
South  ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``           x 3.180 to 19.500   0.960
=====  ==========================================================  ==================  =======

In the ECO revision the 275 egress pins leave the east edge and take every
third M5 track (0.144 um) on the south edge from x = 222.012 um eastward,
skipping the tracks that pass within 0.072 um of an M5 strap. The planned
order is given in the following table (khadi_qm Specification, Section
12.4.1). Every other pin keeps its base place, and the credit-return pins
stay at y 87.180 to 92.460 um on the east edge.

==========  ==================================================  ==================
Order       Pins                                                x (um)
==========  ==================================================  ==================
1 to 256    ``out_data[0]`` to ``out_data[255]``                222.012 to 265.020
257 to 261  ``out_valid``, ``out_ready``, ``out_beat``,         265.164 to 265.740
            ``out_first``, ``out_last``
262 to 267  ``out_bytes[0]`` to ``out_bytes[5]``                265.884 to 266.604
268 to 275  ``out_flow[0]`` to ``out_flow[7]``                  266.748 to 268.572
==========  ==================================================  ==================

The ECO revision's database of run F20 placed the pins so (``FLW-0062``:
275 egress pins on the south edge, 54 tracks skipped at straps, the last at
x 269.244 um). The pin order of record for each revision is the file
written from its own database with the views (Section 9), which lists every
pin with its edge, order, layer and centre.

Every input is timed with a ``BUFx4_ASAP7_75t_L`` driver and every output
with a 5 fF load. The chip's drivers must be at least that strong, and its
loads on the outputs no larger.

2 Clocks
========

The block has two functional clocks, listed in the following table.

==========  ==========  ========  ===================================================
Port        SDC clock   Period    Source
==========  ==========  ========  ===================================================
clk         core_clk    1.111 ns  Core clock of the port, 900 MHz
ring_clk    ring_clk    4.0 ns    Register ring clock, 250 MHz, asynchronous to ``clk``
==========  ==========  ========  ===================================================

Both revisions share each clock tree, because the ECO freezes it. From
commit 9c550bf on, every clock gate of the core tree drives its registers
directly and every core register is six to eight cells from ``clk``,
with buffers of three sizes (record ``runs/f16_clock_tree.rst``).
Release 1.0's tree was built from the south-west pin with ``BUFx12``
buffers only, 16 to 18 cells deep. The figures of record are those of run
F20t, the sign-off of run F20's layout of the present RTL
(``runs/f20t_whole_die_check.rst``), measured by the own skew check on the
base's final database with its extracted parasitics as the late rising
arrival at each clock pin. They are given in the following table for the
``func`` mode.

=====================================  =================  =================
Figure                                 SS                 FF
=====================================  =================  =================
Core register insertion delay          301.5 to 389.7 ps  199.6 to 281.8 ps
Core register skew                     88.2 ps            82.2 ps
SRAMs ahead of the core register mean  30.3 ps            27.1 ps
Ring register insertion delay          95.6 to 101.4 ps   56.0 to 61.5 ps
=====================================  =================  =================

Sign-off measures the block's mean clock arrival, the reference of every
port budget, at 313.7 ps at SS, 250.3 ps at TT and 215.0 ps at FF for
``core_clk`` in run F20t, and every register on a port path lies within 42.3
ps of it at SS (42.1 ps in the ECO revision).

Every port budget counts from the clock as it reaches the register nearest
the mean arrival of the block's registers, not from the clock pin. The chip
must therefore clock the registers at the block's ports together with the
block's registers, that is, later than the block's clock pin by its
insertion delay. The Liberty models give that delay as the clock pins'
minimum and maximum clock-tree paths. The minimum external delay
of every input and output is 0 ps against that reference, so an input must
not change before the clock edge reaches the block's registers.

``ring_clk`` must be the clock of the neighbouring ring nodes as well,
because the ring ports are timed to it at the boundary with 2 ns outside. In
the ``scan`` mode both clocks are driven at 100 MHz from the tester.

3 Port budgets
==============

The external delays and the budgets left inside the block are given in the
following table, in ps, for the ``func`` mode (khadi_qm Specification,
Section 11). Inside is the budget after the 30 ps setup uncertainty, the
setup of the capturing flop on an input, and the 5% OCV derate.

================================  ========  =======  =======  ======  ======
Ports                             Clock     Outside  Outside  Inside  Inside
                                            base     ECO      base    ECO
================================  ========  =======  =======  ======  ======
Ingress inputs, ``out_ready``     core_clk  444      555      578     472
``in_ready``, egress outputs      core_clk  444      555      607     501
Credit return                     core_clk  500      500      525     525
Ring inputs                       ring_clk  2,000    2,000    1,848   1,848
Ring outputs                      ring_clk  2,000    2,000    1,876   1,876
================================  ========  =======  =======  ======  ======

Only ``out_ready`` has logic between its pin and its flops, as it drives the
load enable of the egress output stage. In F9 that path takes about 507 ps
of the base's 578, so at 555 ps it misses by about 40 ps until the ECO
repairs it (khadi_qm Specification, Section 12.4.2). On F20's base, the ECO
revision's edit round read +3.5 ps at SS after its route, and its sign-off
read +10.8 ps at SS (run F20t).

The scan ports keep 444 ps in ``func`` for chains 0 to 6 (``core_clk``) and
1,600 ps for chain 7 (``ring_clk``). In the ``scan`` mode every port has
4,000 ps outside, 40% of the 10 ns shift period, in both revisions. Both
reset pins are bounded to 1,000 ps into their synchronizers and have no hold
check.

4 Reset sequencing
==================

Both resets are active low and asynchronous at the pin, and each is
synchronized inside the block to its own clock, because every flop is reset
synchronously. Each reset takes effect three cycles of its clock after the
pin falls, so the clock must run while the pin is low. Each pin must stay
low for at least 20 ns (five ring cycles), for the reasons given in the
khadi_qm Interface and Register Guide, Section 5.

The core reset (``rst_n``) is also a reset of the link. The downstream hop
must reset its state for this port together with it, and must not return
credits for cells sent before it. After ``rst_n`` rises, the block runs an
initialization sweep of at least 256 core cycles, and STATUS[0] reads 1 when
it has ended. Every flow is disabled then, so the ring master must write each
flow's LIMIT before traffic for it is admitted.

The ring reset (``ring_rst_n``) can be applied at any time and leaves traffic
running. The two resets may be released in either order. After scan shift,
both resets must be applied before functional traffic. What each reset does at
the ports is given in the khadi_qm Interface and Register Guide, Section 5.

5 Ring master
=============

The ring master must follow these rules:

- It keeps at most one request pending on this node. A second request is
  answered BUSY and is not carried out.
- It sets ``hop`` in a request to the number of nodes that the request passes
  before this one. This node lowers ``hop`` by one in every request that it
  forwards.
- It leaves empty slots on the ring, because the node inserts its response in
  a slot that no message fills and the ring has no back-pressure.
- It waits for the answer while the core domain is in reset or running its
  sweep, which alone takes at least 72 ring cycles. Other requests are
  answered in 8 to 40 ring cycles, plus one ring cycle for each slot that a
  forwarded message fills while the response waits, whatever ``out_ready``
  does. A LIMIT write of 0 also waits until no cell of its flow can start
  (khadi_qm Interface and Register Guide, Section 3.5).
- It sends a request again after a ring reset, because a request pending at
  the ring reset is dropped without a response. A request pending at a core
  reset is answered ABORTED.

6 Credit return
===============

The credit return follows the hop-by-hop permit scheme of Katevenis, Fast
Switching and Fair Control of Congested Flow in Broad-Band Networks, Section
2.1. The downstream hop returns credits for cells that have left its buffer,
at most one return per cycle with 1 to 7 credits. The port has no ready, so
every return is taken.

A flow keeps the full port rate when its credit limit is at least its round
trip in cell times plus one. The round trip runs from the service of a cell to
the service of the cell that its credit lets through, so it holds the block's
own delay from the credit-return pin to the egress as well as the link and the
hop (khadi_qm Specification, Sections 7.2 to 7.4). A hop that returns credits
in groups of n needs n - 1 more cells of limit. The limit is at most
127, so a flow at full rate needs a round trip of 126 cell times (280 ns) or
less.

7 ECO revision
==============

The ECO revision is built on the routed base database. It moves the 275
egress pins to the south edge (Section 1) and raises the ingress and egress
external delays from 444 to 555 ps (Section 3). The outline, macros, power
grid, clock tree and every other pin are those of the base revision. The
egress output stage sits in the south-east corner in both revisions, so the
move changes only buffering and routing. The ECO adds no flop and may add or
move at most 3% of the base's standard cells. In runs F20 and F20t, on a
base of 71,938 placed cells, it moved the 275 pins, added 1 cell and resized or moved 62 (0.09% in all; sign-off counts 61 resized and 6 moved), and its
sign-off proved its netlist equivalent to the base's and held the frozen
items (``equiv``, ``frozen``).

8 Power feed
============

The block's supply pins are its M9 straps, 1.6 um wide. There are 13 of
each rail, in pairs with VSS 3.2 um west of VDD, and the pairs stand every
21.6 um from x = 4.16 um (VSS) and 7.36 um (VDD), each running the height
of the core. The chip feeds them at its bumps over the block, which stand in a
staggered array with a bump of each rail every 43.2 um both ways, on every
other strap of its own net, with the VDD and VSS rows 21.6 um apart. Each
bump feeds its strap through a 16 um pad. The feed points that the IR-drop
analysis assumes are those of the block's sign-off power configuration,
which ``make power-sources`` writes from the grid. Signals use M1 to M7 only.

The block takes 3% of each rail as its static IR-drop limit, 19 mV at
0.63 V, counted from the bump feed points on M9 to the cell rails (khadi_qm
Specification, Section 13). The block is one level, so that share is not
divided further inside it. The chip's own drop from its supply to those bumps
adds to the block's and must be budgeted from the rest of the chip's limit.
Both revisions meet their share in run F20t's sign-off analysis: 1.37%
on VDD (8.6 mV, at a clock leaf buffer in the north-west) and 1.62% on VSS
(10.2 mV, at an SRAM clock delay buffer on the south edge) in the base,
the same in the ECO revision, with the feed points of the sign-off power
configuration. Rows whose rail lies more than 5.4 um from
a strap's stack hold no cells (khadi_qm Specification, Section 13).

The macro power assumed for the analysis is 74.5 mW (16 macros of 256x128
at 4 mW and 7 of 256x32 at 1.5 mW). The whole block drew 153.9 mW on the
simulated workload in run F20t's sign-off power check (base; 154.0 mW
in the ECO revision), 6.48 mW of it in the clock.

9 Hand-off views
================

The views of one revision are written by ``make views FLOW_VARIANT=base``
or ``make views FLOW_VARIANT=eco`` from that revision's final outputs, and
``make views-all`` writes both. The target reads the final database, GDS,
netlist and parasitics of ``FLOW_OUT`` as they stand and rebuilds nothing,
so ``make gds`` must have run. It writes into ``build/views/<variant>``
(``VIEWS_OUT``) and fails when any view is missing or empty. The files are
listed in the following table.

====================  ====================================================================
File                  Contents
====================  ====================================================================
khadi_qm.gds          Layout, a copy of the final GDS with the standard cells merged
khadi_qm.lef          Abstract: outline, pins, and every used layer blocked over the outline
khadi_qm.v            Netlist after routing, with the scan chains, without taps and fill
ss.lib, tt.lib,       Timing models of the ``func`` mode at SS (0.63 V, 100 C), TT
ff.lib                (0.70 V, 25 C) and FF (0.77 V, 0 C)
ss.spef, tt.spef,     Extracted parasitics of the routed block
ff.spef
func.sdc, scan.sdc    Constraints of each mode, with the project's constraint files
                      that they source written in place
timing_model.sdc      The ``func`` constraints without port drivers, read for the models
pin_order.txt         Every pin by edge in order, with direction, layer, centre and size,
                      and the M9 supply straps from west to east
====================  ====================================================================

Each timing model is written in an OpenROAD session of its own, with only
its corner's cell libraries and the extracted parasitics loaded, because
with several corners loaded OpenROAD gives every model the slow corner's
clock-to-output. The models are written without port drivers, because each
would otherwise carry the clock port's driver delay in every arc, which the
chip's timing counts again. ``scan_en`` is held at 0, so the models cover functional
operation only. The SRAM views are typical only, so arcs through the macros
are estimates at every corner. The kit's SRAM macros have no layout, so
they are empty cells in the GDS.

The kit has one RC rule set, so the flow extracts the routed block once, and
the three SPEF files hold the same extraction. The SDC files source the
sign-off's clock arrival procedures, which pick the reference register from
the layout, so they are read with the block's netlist and parasitics.

The views of both revisions were written from the final outputs of run F20t
(``make views-all``, two threads). In run F12's views the
clock-to-output arc of ``out_valid`` at the smallest load of its table
read 664.6 ps rising in ss.lib, 497.2 ps in tt.lib and 401.3 ps in ff.lib,
so each model carries its own corner's delays.

10 Open items
=============

Both revisions of the present RTL are signed off in run F20t at commit
73c646f, on the layout of run F20 (``make signoff`` on a clean checkout of
commit db9619d) with the last rounds of both revisions run again under the
whole-die rule check of commit 95cc284: SIGNOFF PASS for ``khadi_qm``
(29 checks) and ``khadi_qm_eco`` (30 checks). The base's databases
equal F20's byte for byte; no single ``make signoff`` has yet run from an
empty build folder to sign-off at one commit.
Release 1.0 (commit bebe7e7, run F15) remains the last numbered release; its
RTL lacks the five port mends (khadi_qm Specification, Sections 7 and 8).

The present RTL has 71,938 placed cells in the base's final database
(71,939 in the ECO revision's), against the target of about 50,000
(the locked limit is 100,000); it gives 62,657 synthesized cells at
NUM_FLOWS 192 (khadi_qm Specification, Section 5.4).
