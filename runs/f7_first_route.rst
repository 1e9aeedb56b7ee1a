.. ============================================================================
.. f7_first_route.rst : first routed database, GDS and whole sign-off run
.. ============================================================================

=================================================
F7 First Routed Database and Whole Sign-off Run
=================================================

1 Result
========

F7 is the first run of the base revision from the netlist to GDS and a whole
``signoff run`` in both modes at every corner. It takes F6's synthesis,
floorplan, scan, power grid, placement and clock trees (F6's record; commits
9c143d7 and e1e4910, unchanged since in those stages) and routes them again
with the flow of commits 72a01ea to d72a0a7 in F6's build folder, on 14
threads. Three settings changed against F6:

* Global routing keeps back 65% of M2 and 50% of M3 (45% on both before),
  and 25% above.
* The router stops after its pass 3 (passes are counted from 0).
* The ECO stage's repair is off (Section 5), so the final database is the
  route as it stands.

The figures by stage are given in the following table. Setup is at SS and
hold at FF. Up to global routing the parasitics are estimates; after
detailed routing they are extracted (OpenRCX with the platform's rules).

=======================  ========  ========  ========  ========  ========  ========
Stage                    WNS (ps)  TNS (ps)  Hold FF   Hold TNS  Overflow  Router
=======================  ========  ========  ========  ========  ========  ========
Clock trees and repair   -2.7      -2.7      +6.7      0         \-        \-
Global route, as routed  -57.6     -1,156    -29.9     -197      0         \-
Global route, repaired   -21.1     -68       -13.7     -37       0         \-
Detailed route           -13.9     -13.9     -24.2     -99.6     \-        66
=======================  ========  ========  ========  ========  ========  ========

The final netlist has 76,147 standard cells without taps, end caps and
fill, and 23 macros; 7,750 of the cells are hold buffers (counted by
instance name). Global routing used M2 42.2%, M3 45.0%, M4 34.0%, M5 28.0%,
M6 20.8% and M7 8.8%, for 1,077 mm of wire, with no overflow. Against F6,
M2's demand fell by 30% and M4's rose by 15%.

2 Detailed route
================

The router's count after each pass is given in the following table with
F5's, which was routed from the denser placement with 45% kept back on M2
and M3, on 8 threads.

=====  ==============  ===========  ==============  ===========
Pass   F5 violations   F5 minutes   F7 violations   F7 minutes
=====  ==============  ===========  ==============  ===========
0      29,588          53           21,255          29
1      6,351           88           3,221           51
2      5,422           79           1,953           36
3      \-              \-           66              22
=====  ==============  ===========  ==============  ===========

The whole route took 2 hours 17 minutes and held at most 37.1 GB. M2 still
held 57% of pass 0's violations, most of them end-of-line keep-out (6,783).
Pass 3 is the first in which the router repairs violations alone rather
than re-routing each window, and it took the count from 1,953 to 66. The
66 left are metal spacing (30), end-of-line keep-out (21), shorts (5),
end-of-line (3), cut spacing (1) and violations marked for a recheck (6),
on M2 to M6.

After pass 1, a fifth of the violations (491 of 2,449 in the pass's report)
lay in one 20 um square, x 240 to 260 and y 180 to 200 um, and 904 in the
square and its three neighbours. The region, east of the cell buffer's
north row, holds 4,605 cells: 1,463 of ``u_queue`` (the per-flow occupancy
counters), 187 clock gates, 555 BUFx12 clock buffers of the trees below
those gates and 1,284 scan flops. The tree builder gave each gate, with 7 to
12 flops, a two-level tree of three BUFx12 and a dummy load; over the
design the trees hold 2,391 clock buffers on 458 clock nets. This is the
densest part of the routed picture, and the next runs' first target.

3 Timing after extraction
=========================

With the routed parasitics setup misses by 13.9 ps on one path, from the
core reset synchronizer to the enable of an occupancy counter's clock gate
(``u_queue.g_occupancy[9].u_gate.u_icg``). Hold misses at FF on 32
endpoints, by up to 24.2 ps, almost all on scan hops between the egress
slots (``u_egress.g_slot[0]`` to ``g_slot[1]``) and from ``high_data``. The
worst is the following::

   u_egress.high_data[34]_reg/QN -> u_egress.g_slot[1].data[269]_reg/SI
   launch clock 282.3 ps, capture clock 408.9 ps, 4 hold buffers, -24.2 ps

The capture clock's last leaf buffer (``clkbuf_leaf_62`` of the slot's gated
clock) takes 107.6 ps, against 15 to 28 ps for its neighbours, so the loss
is the routed clock wire ahead of it. Setup improved by 7 ps from the
global-route estimate to extraction; hold lost 10.5 ps.

4 Synthesis and the RTL check
=============================

The whole run's ``rtl`` check failed on this netlist (Section 6). Run by
itself on F6's globally routed netlist, it reported 1,014 of 11,407
registers whose next states differ from the RTL, 36 registers of each side
without a partner, and 211 registers unmatched. Two causes were found in
the synthesis script, not in the RTL:

* Each two-entry register array of the scheduler's front buffer
  (``fb_desc``, ``fb_flow``, ``fb_limit``, ``fb_known``), written under
  one condition, became one wide word named after its first entry, so that
  ``fb_desc[1][0]`` was named ``fb_desc[0][17]``. Yosys merges the two
  write ports into one (``memory_share``). A short case reproduced it.
* The scheduler's 3-bit request type ``r_type`` was recoded to five one-hot
  flops, whose first three bear the RTL's names.

The unmatched and differing registers (``u_queue.nonempty``,
``u_scheduler.active``, ``parked``, ``served`` and others) depend on those
registers. The bench on this netlist passes (``gatesim``), and so does the
proof against the synthesized netlist (``equiv``). The flow now maps
register arrays word by word (``memory -nowiden``) and keeps state
encodings (``synth -nofsm``), in commit 99f54ee. On a netlist synthesized so
(given to the check as the final netlist, before scan) the ``rtl`` check
passed, with 3 of 37,201 points resting on random cycles. That netlist has
60,393 cells by the synthesis report, against 60,628.

5 ECO stage
===========

The ECO stage ran once with repair on. Extraction gave -13.9 ps setup and
-24.2 ps hold; repair swapped the Vt of 4 cells, which met setup, and added
37 hold buffers, which met hold in its own view, and 321 nets lost their
wires. Given that database, the router routed every net again rather than
only the 321, on top of the wires in place: track assignment took all
nets, and the count stood at 1,129,217 violations at 30% of pass 0. The
stage was stopped, and ``ECO_REPAIR`` now turns the repair off, so that the
stage extracts and reports the routed database as it stands. Why the
router did not route incrementally was not traced; the stage's script
follows the ECO round given in the tool notes of ``signoff help closing``.

6 Sign-off run
==============

``make signoff FLOW_VARIANT=f6 NUM_CORES=14 SIGNOFF_ARGS=--record`` (commit
d72a0a7) ran the whole ``signoff run`` on F7's final database and GDS, in
``func`` and ``scan`` at SS, TT and FF, in 40 minutes on 14 cores, and then
the own checks. Its verdict was SIGNOFF FAIL: 21 checks passed (lock,
rebuilt, size, structure, design, bench, crossings, equiv, coverage,
gatesim, placement, grid, power, macros, parasitics, corners, mutants,
exceptions, constrained, sdc, goals), four were not applicable (frozen,
antenna, levels, faults) and record was written, not compared. The
following table gives the checks that failed.

===========  ==============================================================
Check        Misses
===========  ==============================================================
rtl          1,014 of 11,407 registers' next states differ (Section 4)
routing      corner spacing 6,613, minimum area 24,315, end-of-line and
             cut spacing 44, metal spacing 11, shorts 6 (5 nets)
ir           4.63% on VDD, 8.81% on VSS, at the west SRAMs (limit 3%)
drc          V1.M2.EN.2 27,980, M3.S.6 1,464, M2.S.6 271, M6.W.2 251,
             V7.M7.EN.1 31, V1.S.3 8, M4.S.2 2; 11 shapes on M2 missing
             from the GDS
lvs          the 5 shorted nets; the same 11 shapes missing from the GDS
slack        setup -13.9 ps at SS on 1 endpoint; hold -24.2 ps at FF on
             17 and -1.3 ps at TT on 1, in both modes
clocks       slew 82.9 ps at TT (limit 60) on 2 of 11,366 clock pins
electrical   slew over 0.32 ns on 47 to 77 pins by corner, worst 0.433 ns
             at FF, on ingress data nets
===========  ==============================================================

Power on the simulated workload was 154.3 mW, and the bench's throughput
and latency goals held (230.4 Gb/s both ways, 8 cycles idle latency). The
routing check noted that no wire of the database had a patch: the ECO
stage had run ``extract_parasitics``, which drops the router's patch wires,
before it wrote the database. The minimum-area misses (the router had
counted none), and likely part of the other routing and DRC misses, come
from that. The stage now extracts in a session of its own
(``flow/extract.tcl``), and F7b is the same database through the ECO
stage, fill and GDS again with that change.

F7b took the same routed database through the ECO stage of commit 74698a6,
fill and GDS again, run outside make in F6's build folder with the flow's
settings (its stage hashes no longer held, since commit 99f54ee changed the
synthesis script). Its whole sign-off run (``signoff run`` with
``--record``, 32 minutes on 12 cores) kept every figure of the first but
these:

* The routing check found no corner-spacing or minimum-area violation. Left
  are 25 end-of-line, end-of-line keep-out and cut-spacing violations, 14
  of metal spacing and 6 shorts (5 nets), the kinds that the router left.
* The DRC deck found M6.W.2 250 (maximum width of M6) and V7.M7.EN.1 31
  (enclosure of V7 by M7), at the power grid's straps, and M4.S.2 2 in the
  clock-gate cluster. V1.M2.EN.2, M2.S.6, M3.S.6 and V1.S.3 were gone.
* No shape of the database was missing from the GDS, so LVS kept only the
  5 shorted nets.

Its verdict was SIGNOFF FAIL with rtl, ir, slack, clocks and electrical
open, and routing, drc and lvs failing only on pending rows under which
nothing failed any more. Those rows were removed, and the others narrowed
to F7b's figures. A last whole run on F7b's outputs with that list (commit
9fcd9f6, without ``--record``, 30 minutes on 14 cores) ended in SIGNOFF
OPEN: 22 checks passed, the record among them (24 figures within 2% of
``runs/signoff.csv``), and rtl, routing, ir, drc, lvs, slack, clocks and
electrical were open.

The misses stand in ``signoff/pending``, each with its figure and reason.
The own checks ran after the first sign-off run, on F7's final netlist and
database with the routed parasitics: scan shift, scan pattern through
reset, the four-state reset simulation and the Vt mix (7.2% SLVT) pass;
utilization is 58.9%; the skew check fails, since the SRAMs are clocked
158.6 ps ahead of the registers' mean at SS (limit 100 ps), while the
register skew is 137.3 ps (limit 150) and 103.3 ps at FF.

7 Trials for the next run
=========================

F8c was a trial of the clock-tree stage on F6's placement, with two
changes: each SRAM's branch made of two buffers (one at the tree net, one
at the SRAM's clock pin, so that the tree net carries one input and the
long wire lies between them), and level balancing across the clock gates
(``-balance_levels``). Judged by the own skew check with placement
parasitics, as in the following table (ps), it took 38% fewer hold
buffers but left the register skew where it was and clocked the SRAMs
after the registers at FF.

==============================  ==========  ==========
Figure                          F6          F8c
==============================  ==========  ==========
Register skew, SS               171.5       172.9
Register skew, FF               158.0       159.1
SRAM offset, SS                 -95.1       -23.0
SRAM offset, FF                 -4.7        +9.0
Hold buffers                    7,351       4,554
==============================  ==========  ==========

The clock-tree script estimates the registers' mean latency with M5's wire
values (578 ps for F8c), and the skew check with the platform's clock wire
estimate (673 ps), so the SRAM target set in the script's view lands about
95 ps late in the check's. With routed parasitics F7's tree, built by the
flow's script, clocks the SRAMs 158.6 ps ahead of the registers at SS
(Section 6), against 95.1 ps with placement parasitics, so the placement
estimate is no guide to the SRAM offset either. Neither change was kept in
the flow.

F8 is the run of commit 99f54ee's synthesis with F8c's clock-tree script,
in a build folder of its own on 3 threads. Its placement reached +8.8 ps
(bins median 0.29, densest 0.57, 6.4% SLVT, 64,670 cells) on the held
outline. Its clock-tree stage was stopped after about 95 minutes in setup
repair, which had printed no progress line after its first; F8c's ran to
its end in 45 minutes on 2 threads on the same script. The cause was not
traced.
