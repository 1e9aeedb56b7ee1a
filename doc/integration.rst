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
utilization and set at RTL freeze (khadi_qm Specification, Section 12.1). Data
flows from west to east. The
ingress stream enters on the west edge, the egress stream and the credit
return leave and enter on the east edge, and the register ring passes through
the north edge.

The pins of each edge, 710 in all, are counted in the khadi_qm Specification,
Section 12.3. The clock, reset and scan pins sit at the west end of the south
edge. In the ECO revision the 275 egress pins (``out_*``) move to the east
part of the south edge, and every other pin stays where it is. The pin order
of each revision is handed over with the views (Section 8).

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

``ring_clk`` must be the clock of the neighbouring ring nodes as well, because
the ring ports are timed to it at the boundary with 2 ns outside. The core
clock tree is built from the ``clk`` pin at the south-west corner, and the
chip must balance its own tree to that pin. In the ``scan`` mode both clocks
are driven at 100 MHz from the tester.

The block's hold timing assumes an external minimum delay of 0 ns on every
input. An input must therefore not change before the clock edge at the
block's pin.

3 Reset sequencing
==================

Both resets are active low and asynchronous at the pin, and each is
synchronized inside the block to its own clock, because every flop is reset
synchronously. Each reset takes effect three cycles of its clock after the
pin falls, so the clock must run while the pin is low. ``ring_rst_n`` must
stay low for at least two ring cycles, and ``rst_n`` for at least 20 ns (five
ring cycles), so that the ring side of the crossing sees the core reset.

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

4 Ring master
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
  sweep. Normal requests are answered in about 15 to 40 ring cycles, and the
  sweep alone takes at least 72.
- It sends a request again after a ring reset, because a request pending at
  the ring reset is dropped without a response. A request pending at a core
  reset is answered ABORTED.

5 Credit return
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

6 ECO revision
==============

The ECO revision moves the 275 egress pins from the east edge to the south
edge, for a port MAC placed below the block. The ingress and egress external
delays rise from 444 to 555 ps, and the credit-return delay stays at 500 ps.
The outline, macros, power grid, clock tree and every other pin are those of
the base revision. The egress output stage sits in the south-east corner in
both revisions, so the move changes only buffering and routing.

7 Power feed
============

The block's supply pins are the VDD and VSS straps of its M9 mesh, 1.6 um
wide at a pitch of 21.6 um, which the chip feeds at its bump positions over
the block. Signals use M1 to M7 only. The block's static IR drop is at most
3% on each rail, measured from the M9 straps to the cell rails. The chip's own
drop to those straps adds to it and must be budgeted at the chip level.

The macro power assumed for the IR-drop analysis is 74.5 mW (16 macros of
256x128 at 4 mW and 7 of 256x32 at 1.5 mW). The standard-cell power comes
from the activity of the sustained workload and is reported with sign-off.

8 Hand-off views
================

The Makefile builds the following views for each revision from the routed
database.

=========  ====================================================================
View       Contents
=========  ====================================================================
GDS        Layout of the block, with the macro layouts merged
LEF        Abstract view: outline, pins and routing obstructions
Liberty    Timing model of the block at the slow and fast corners
Netlist    Verilog netlist after routing, with the scan chains
SPEF       Extracted parasitics of the routed block
SDC        Constraints of the ``func`` and ``scan`` modes
=========  ====================================================================

The pin order and, for the ECO revision, the count of cells added and moved
are handed over with them.
