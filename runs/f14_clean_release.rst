.. ============================================================================
.. f14_clean_release.rst : marker carry, the ECO revision on F13b's base, and
..                         the clean runs F14 and F15
.. ============================================================================

===================================================================
Run Record: Marker Carry, ECO on F13b's Base and Clean F14 and F15
===================================================================

1 Marker carry in the ECO revision's last rounds
================================================

F13e's five last rounds (record ``f13_marker_rounds.rst``, Section 7) each
laid the two nets of one marker again and each left one M2 corner spacing
of net20100, in turn against _018965_ at (256.757, 50.112) um and against
_018998_ at (259.349, 51.732) um: each round held the net that the round
before had laid, so net20100 moved from one neighbour to the other and
back. The routing check of F13e's sign-off found the first of the two.

With ``ECO_MARKER_CARRY`` at 1, a last round whose input report names a
net that the report of the round before also named lays that net's
partners of both reports again with it (``marker_partners`` in
``flow/markers.tcl``, ``FLW-0128`` in ``flow/eco.tcl``;
``flow/eco_clean.sh`` passes the report before as ``ECO_PREVIOUS_DRC``,
empty in the first round). It is 1 for the ECO revision and 0 for the
base, whose last rounds stay those that F13b signed off with (commit
7801b01).

Trial: one round on a copy of F13e's fifth route, in a scratch folder, on
4 threads, with the report of its input (_018965_ and net20100) and that of
the round before (_018998_ and net20100):

::

    [INFO FLW-0090] as routed, 2 nets at router markers: setup 12.9 ps, hold -2.2 ps, 8 slew, 0 capacitance violators
    [INFO FLW-0126] load split: 1 nets with loads over the slew limit, 1 buffers
    [INFO FLW-0127] hold mend: 1 endpoints under 0 ps of hold buffered, 0 left for their setup
    [INFO FLW-0128] 1 nets laid again with a partner of the round before
    [INFO FLW-0092] 2 cells added, 0 resized or moved, 0 removed, 0 pins moved, 7 nets to route
    [INFO FLW-0090] repaired, placement estimates on changed nets: setup 12.9 ps, hold 3.8 ps, 0 slew, 0 capacitance violators
    eco_route.sh: 6_8_clean6_route: 0 markers in 6_8_clean6_route_drc.rpt, 0 of them from the rule check

The three nets laid together left no marker. The same round's load split
and hold mend took the two misses that F13e took over from F13's base (8
loads of net20873 over the slew limit at FF, -2.2 ps of hold at FF). The
trial's database was not taken to sign-off.

2 The ECO revision on F13b's base (F13f)
========================================

F13f is the ECO revision built on F13b's base, the database that F13b's
sign-off passed on, at 7801b01: ``make build/flow/eco/6_final.gds
FLOW_VARIANT=eco NUM_CORES=14`` in F13b's folder (its base stages as F13b
left them), then ``make signoff-revision FLOW_VARIANT=eco NUM_CORES=6
SIGNOFF_ARGS=--record``. The ECO stages ran beside the clean run F14
(Section 3); F14's detailed route was held (SIGSTOP, 8 minutes) while
F13f's last rounds ran, so that both never ran a detailed route at once.

The stages' own lines:

::

    6_3_eco   [INFO FLW-0090] as routed, 0 nets at router markers: setup -77.8 ps, hold 3.4 ps, 0 slew, 0 capacitance violators
              [INFO FLW-0092] 0 cells added, 0 resized or moved, 0 removed, 275 pins moved, 275 nets to route
    6_4       eco_route.sh: 6_4_eco_route: 2 markers in 6_4_eco_route_drc.rpt, 2 of them from the rule check
    6_5_eco2  [INFO FLW-0090] as routed, 4 nets at router markers: setup -84.1 ps, hold 3.4 ps, 0 slew, 0 capacitance violators
              [INFO RSZ-0051] Resized 130 instances: 10 up, 0 up match, 0 down, 120 VT
              [INFO RSZ-0043] Swapped pins on 2 instances.
              [INFO RSZ-0032] Inserted 2 hold buffers.
              [INFO FLW-0092] 2 cells added, 117 resized or moved, 0 removed, 0 pins moved, 376 nets to route
    6_6       [INFO FLW-0097] after the ECO: setup 12.9 ps, hold 3.8 ps, 0 slew, 0 capacitance violators, 0 router markers
              eco_route.sh: 6_6_eco2_route: 14 markers in 6_6_eco2_route_drc.rpt, 14 of them from the rule check

The last rounds started with the rule check over the whole die (30
markers), then laid 23, 10, 7, 4 and 4 nets again, and the markers went
7, 3, 2, 2 and 2; the carry of Section 1 laid 2 and 1 nets with a partner
of the round before in rounds 2 and 3 (net23253 between _019518_ and
_019559_). The two markers left are the two that F13b's base kept after
its own last rounds (M3 corner spacing of net20102 and net22546 at
(223.43, 83.02) um, M3 end-of-line keep-out of _030405_ and net20408 at
(65.11, 115.70) um), which F13b's sign-off did not report. Timing after
the last route: setup +12.9 ps, hold +3.8 ps, no slew violator.

Counts against F13b's base (74,706 placed cells): 275 pins moved, 2 cells
added (two hold buffers, 0.003%) and 117 cells resized or moved (0.16%),
119 in all (0.16%, limit 3%). sign-off's own figure ``eco_cells_touched``
is 4 (0.0054%). No flop was added: ``equiv`` proves the netlist
equivalent to the base's, and ``frozen`` holds the clock tree with its
sinks.

Sign-off (6 jobs) passed every check but three, and each of the three
failed only on a row of ``signoff/pending`` that no longer stood (the
rows for F13e's misses):

::

    FAIL  electrical   13 of 14 items passed, 465 s
            fail pending/slew/*/FF: nothing fails under the pending row khadi_qm_eco:electrical:slew/*/FF: remove the row
    FAIL  slack        36 of 37 items passed, 471 s
            fail pending/hold/*/FF: nothing fails under the pending row khadi_qm_eco:slack:hold/*/FF: remove the row
    FAIL  routing      6 of 7 items passed, 1166 s
            fail pending/rules/*: nothing fails under the pending row khadi_qm_eco:routing:rules/*: remove the row
    SIGNOFF FAIL khadi_qm_eco (not signed off): 27 passed; failed: routing, slack, electrical; not applicable: antenna, levels, faults, record

======================  ==================================================
Item                    F13f (sign-off, ``func`` at the 555 ps budgets)
======================  ==================================================
Setup at SS             +12.9 ps in ``func``, +233.9 ps in ``scan``
Hold                    +3.8 ps at FF, +11.4 ps at TT, +14.4 ps at SS
Slew                    worst 0.310 ns at SS (limit 0.32), 0.277 ns at FF
IR drop                 1.72% on VDD, 1.95% on VSS (limit 3%)
Clocks                  tree slew 55.9 ps at TT (limit 60); port registers
                        within 28.9 ps of the mean (limit 55.55)
Routing, DRC, LVS       no violation, no short, no open; DRC and LVS pass
Frozen                  11 items, 0 changes (ports, logic, clock tree,
                        pins, pin order, outline, V7 to M9)
Power                   155.0 mW
======================  ==================================================

The rows were then taken out of ``signoff/pending``. The same sign-off
run again on F13f's outputs with the rows taken out was started and
stopped when the machine ran short of memory (Section 3), before it had
ended; F13f has therefore no run that prints SIGNOFF PASS.

F13f's own checks (after its sign-off, in the same make) all passed: scan
shift on all 8 chains (7 of 1,593-1,594 flops, 1 of 206), scan through
reset (7,840 gated flops and 17 control output bits agree), four-state
reset (core ready 263 cycles after reset), Vt mix (6.9% SLVT, 5,163
cells), utilization (58.7%), skew (core registers 477.2 to 621.7 ps at SS,
144.5 ps against 150; 95.7 ps at FF; SRAMs 50.3 ps ahead at SS and 25.4 ps
at FF) and the frozen layout against F13b's base (23 macros, the grid's 2
nets below V7 and 3,211 clock nets unchanged).

3 Clean run F14
===============

F14 is ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` on a fresh
clone with an empty build folder: synthesis to GDS of the base, its whole
sign-off run and own checks, then the ECO revision's stages on that base,
its sign-off run and own checks, in one make.

Its first start, at 7801b01, did not end. Its stages up to the second
repair round's route gave F13's results (detailed route counts 22,177,
2,474, 1,488, 54, 4, 4, 1, 1 and 1, and the same ``FLW-0090`` lines after
the edit and repair rounds). Its last rounds' OpenROAD session (23 GB) was
killed by the kernel when memory ran out, with F13f's second sign-off run
(Section 2) and its own skew checks beside it; make, started again, redid
only the interrupted stage, and the machine was then shut down with that
stage unfinished. None of that start's outputs were kept.

The second start ran on another machine with no build folder, on a clone
at 076528c. The flow's inputs there are those of 7801b01; the commits
between them change only ``signoff/pending`` and the documents. Nothing
else ran beside it but CI, during synthesis and placement.

The second start's stages took the times in the following table (wall
clock, 14 threads, from the logs' times).

=========================  ========  =============================================
Stage                      Minutes   Note
=========================  ========  =============================================
Synthesis to power grid    2
Placement and repair       11
Clock trees and repair     19
Global route and repair    28
Detailed route             88        0 violations after pass 6
Edit round, route, check   11        33 cells added, 59 nets; check 13 markers
First repair round         11        123 cells added, 259 nets; check 10 markers
Second repair round        10        216 cells added, 437 nets; check 9 markers
Last rounds                \-        crashed in the first round (below)
=========================  ========  =============================================

Its results differ from F13's, whose stages had the same scripts and
settings, from the detailed route's first pass on (counts 22,328, 2,431,
1,591, 29, 2, 2 and 0, against F13's 22,177, 2,474, 1,488, 54, 4, 4, 1, 1
and 1); the earlier stages' figures were not compared. The stages' own
lines after each round:

::

    6_3_edit  [INFO FLW-0090] as routed, 0 nets at router markers: setup -0.5 ps, hold -6.8 ps, 17 slew, 0 capacitance violators
    6_3_eco   [INFO FLW-0090] as routed, 9 nets at router markers: setup -0.4 ps, hold -7.3 ps, 17 slew, 0 capacitance violators
              [INFO FLW-0090] repaired, placement estimates on changed nets: setup 5.8 ps, hold 5.1 ps, 13 slew, 0 capacitance violators
    6_5_eco2  [INFO FLW-0090] as routed, 8 nets at router markers: setup 5.7 ps, hold -23.0 ps, 13 slew, 0 capacitance violators
              [INFO FLW-0090] repaired, placement estimates on changed nets: setup 4.5 ps, hold 5.1 ps, 13 slew, 0 capacitance violators
    6_6       [INFO FLW-0097] after the ECO: setup 5.7 ps, hold -3.5 ps, 13 slew, 0 capacitance violators, 4 router markers

So the last rounds had more to mend than in F13 (13 slew violators and
hold -3.5 ps, against 8 loads and -2.3 ps). Their first round split the
loads of one net (``FLW-0126``) and then crashed in the hold mend:

::

    Signal 11 received
     2# sta::Properties::getProperty(sta::PathEnd*, std::basic_string_view<char, std::char_traits<char> >) in /usr/local/bin/openroad.bin
    flow/eco_clean.sh: line 90: 13243 Segmentation fault      ECO_NAME=6_7_clean$round ...

``flow/hold_mend.tcl`` read each path end of ``find_timing_paths`` after
buffering the endpoint of the one before, and a buffer's timing update can
free the path ends that are left; F13 and F13b had one endpoint to mend,
so the loop had never gone past its first path end. The script was changed
to read every endpoint's name, hold and setup slack before its first edit
(commit 0948849). That was not the cause: the same round at 0948849
crashed with the same stack, in the loop that reads the path ends, before
any hold edit (its report has no line). The load split's buffer is the
round's only edit before it, and the cause was not read further in F14.
It was found in F15 (Section 5): the loop read a pin's setup slack between
path ends.

The make then went on to the ECO revision, whose sub-make failed at once:

::

    make[1]: Circular build/flow/base/base_route.odb <- build/flow/base/6_route.odb dependency dropped.
    cp: missing destination file operand after 'build/flow/base/base_route.odb.partial'

``flow/flow.mk`` exports ``FLOW_OUT`` and ``SDC_FILES`` to the stages'
scripts, so the ``signoff`` target's sub-make for the ECO revision found
the base's values in its environment and took them, as ``?=`` and
``ifndef`` let it: its folder and its constraints would have been the
base's. The ECO revision had until then been built only with
``FLOW_VARIANT=eco`` on make's own command line (F13e, F13f), never
through ``make signoff``, and ``make views-all`` has the same pattern.
``flow/flow.mk`` now takes neither from the environment (commit 0948849);
with ``FLOW_OUT`` and ``SDC_FILES`` of the base in the environment, the
ECO revision's sub-make reads ``constraints/khadi_qm_eco_func.sdc`` and
asks for ``build/flow/base/6_route.odb`` as its input.

Neither change touches a stage's inputs before the last rounds (the hold
mend is one of their edit files), so ``make signoff`` at 0948849 in the
same folder, started nearly three hours after the crash, redid the base
from its last rounds on. Its first round crashed again as above, and its
sub-make for the ECO revision then stopped at once with ``No rule to make
target 'build/flow/base/6_route.odb'``, the base's missing output, as it
should. F14 has no sign-off result for either revision.

4 What stands after F14
=======================

- The base's last rounds crash (signal 11 in
  ``sta::Properties::getProperty`` on a path end) when reading the hold
  path ends after the load split's buffer, on F14's database; F13b's last
  rounds, with the same scripts but for the read order, did not. No base
  database of F14 reached GDS. (Cause and fix: Section 5.)
- F14's route differs from F13's at the same scripts and settings, on
  another machine, and leaves more for the last rounds (13 slew
  violators, -3.5 ps of hold). Whether the stages before the detailed
  route differ too was not compared.
- The ECO revision has never been built by ``make signoff``; with the fix
  of 0948849 its sub-make asks for the base's routed output, and that is
  all that was seen of it.

5 Clean run F15
===============

F15 is ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` on a fresh
clone with an empty build folder, on the same kind of machine as F14's
second start, with nothing beside it but CI (at the lowest priority,
during synthesis to the clock trees). The clone was made at 5e2c7eb and
fast-forwarded to bebe7e7, and its build folder emptied, before the start
that ran to the end (two earlier starts were stopped within two minutes
to take the changes below). F15 is the first run from a clean checkout in
which the design signs off.

Two changes came before it.

- The hold mend's crash (Sections 3 and 4). A path end that
  ``find_timing_paths`` returns belongs to the search's path groups, and
  OpenSTA's ``Sta::searchPreamble``, which opens every timing query, calls
  ``Search::deletePathGroups``. ``flow/hold_mend.tcl`` read each path
  end's endpoint and hold slack and then the endpoint pin's
  ``slack_max``, a query: from the second path end on, it read freed
  memory. F13 and F13b had one endpoint to mend and never read a second
  path end; F14 had more. The script now reads every path end first, with
  no other query among them, and the setup slacks after (7e6d9d0). Only
  the base's last rounds take it as an input.
- ``make signoff`` builds the base to GDS, then runs the ECO revision's
  stages (on ``ECO_CORES``, 8 threads) beside the base's sign-off run and
  own checks (on the other 6), and then the ECO revision's sign-off run
  and own checks on 14 (bebe7e7). The ECO stages need only the base's
  routed database. No stage's inputs change: the flow's stage hashes hold
  no thread count.

The base revision's stages took the times in the following table (wall
clock, 14 threads, from the outputs' times).

=========================  ========  =============================================
Stage                      Minutes   Note
=========================  ========  =============================================
Synthesis to power grid    3
Placement and repair       10
Clock trees and repair     25        CI beside it
Global route and repair    31
Detailed route             90        1 violation after pass 9, left to the rounds
Edit round, route, check   7
First repair round         11
Second repair round        9
Last rounds, five          55        136, 49, 12, 11 and 7 nets laid
Fill and GDS               1
Sign-off run (6 jobs)      30        SIGNOFF PASS
=========================  ========  =============================================

Unlike F14's, F15's results are F13's and F13b's. The detailed route's
counts are 22,177, 2,474, 1,488, 54, 4, 4, 1, 1 and 1, the
edit and repair rounds print F13's ``FLW-0090`` lines (edit round +1.8 ps
and -32.7 ps as routed, -12.3 ps after its route; first repair round +8.4
ps and +5.1 ps on its estimates), and the second repair round's route
reads F13's setup +8.3 ps, hold -2.3 ps and 8 slew violators. The last
rounds then did what F13b's did: the first split net20873 (8 loads over,
323.0 ps, to 68.3 ps) and buffered the one hold endpoint
(``u_egress.g_slot[0].data[39]_reg/SI``, -2.3 ps), the second split
net20644, whose 14 loads read up to 344.0 ps at FF after the first
round's route (to 81.2 ps), and the last three had no edit. They laid
136, 49, 12, 11 and 7 nets and ended at setup +8.2 ps, hold +3.4 ps, no
slew violator and no router marker (``FLW-0097``). The stages before the
detailed route were not compared with F13's (for a comparison of stage
hashes with a later run, see ``r1_repeatability.rst``). The routed picture
of F15's base is the same, pixel for pixel, as F13b's. Why F14's second start
on the same kind of machine differed from the detailed route on was not
read; F15 ran at commits whose stage inputs up to the last rounds are
those of F13's.

The base's sign-off ended in SIGNOFF PASS for ``khadi_qm``, 29 checks
passed (not applicable: frozen, antenna, levels, faults, record). Every
figure of its report equals F13b's in ``runs/signoff.csv``, which its
``--record`` therefore left unchanged:

======================  ==================================================
Item                    F15 base (sign-off)
======================  ==================================================
Setup at SS             +8.2 ps in ``func``, +233.8 ps in ``scan``
Hold                    +3.4 ps at FF, +11.4 ps at TT, +14.4 ps at SS
IR drop                 1.95% (12.3 mV, worst rail; limit 3%)
Clocks                  tree slew 55.9 ps at TT (limit 60); port registers
                        within 28.7 ps of the mean
Routing, DRC, LVS       no violation, no short; DRC and LVS pass
Power                   155.0 mW, 7.66 mW of it in the clock
Cells                   74,706 placed; 60,370 synthesized
======================  ==================================================

The base's own checks then ran in the same make and all passed with
F13b's figures, which are given in the following table. The skew limits are
those of the specification, Section 14.2. No traffic is run after the reset
of the scan pattern simulation.

==========================  ===================  ==========================================
Check                       Input                Result
==========================  ===================  ==========================================
Scan shift                  final netlist and    pass, 8 chains (7 of 1,593 or 1,594 flops
                            its chain file       on ``core_clk``, 1 of 206 on
                                                 ``ring_clk``), exact length and inversion
Scan pattern through reset  the same             pass, all 7,840 gated flops and 17
                                                 control output bits agree after reset for
                                                 two patterns and their complements
Four-state reset (Icarus)   synthesized netlist  pass, every control output and all 7,840
                                                 gated flops known, core ready 263 cycles
                                                 after reset
Vt mix                      final database       pass, 6.8% SLVT (5,047 of 74,706 cells)
Utilization                 final database       58.7% (cells and macros over the core,
                                                 56% at the floorplan)
Skew and insertion delay    final database and   pass, core registers 476.3 to 620.8 ps at
                            its extraction       SS (skew 144.5 ps, limit 150) and 95.7 ps
                                                 of skew at FF, SRAMs 50.3 ps ahead of the
                                                 register mean at SS (limit 0 to 100) and
                                                 25.4 ps at FF, ring registers 3.7 ps of
                                                 skew
==========================  ===================  ==========================================

The ECO revision's stages ran from the base's routed database at 19:58
to GDS at 21:22 (85 minutes on 8 threads, beside the base's sign-off run
and own checks), and printed F13f's lines (Section 2) throughout: the edit
round moved the 275 egress pins (``FLW-0062``: 54 tracks skipped at
straps, the last at x 269.244 um) and read setup -84.1 ps at SS after
their route; the repair round resized 130 instances (10 up, 120 Vt
swaps), swapped pins on 2 and inserted 2 hold buffers (``FLW-0092``: 2
cells added, 117 resized or moved); after its route setup +12.9 ps and
hold +3.8 ps; the last rounds laid 23, 10, 7, 4 and 4 nets and left the
flow's rule check 2 markers, which sign-off's routing check does not
report (Section 2).

Counts against the base's 74,706 placed cells: 275 pins moved, 2 cells
added (0.003%) and 117 resized or moved (0.16%), 119 in all (0.16%, limit
3%). No flop was added: ``equiv`` proves the netlist equivalent to the
base's synthesized netlist, and ``frozen`` holds the clock tree with its
sinks.

The ECO revision's sign-off (14 jobs) ended in SIGNOFF PASS for
``khadi_qm_eco``, 30 checks passed (not applicable: antenna, levels,
faults, record), with F13f's figures; its ``--record`` wrote them to
``runs/signoff.csv`` in place of F13e's:

======================  ==================================================
Item                    F15 ECO revision (sign-off, ``func`` at 555 ps)
======================  ==================================================
Setup at SS             +12.9 ps in ``func``, +233.9 ps in ``scan``
Hold                    +3.8 ps at FF, +11.4 ps at TT, +14.4 ps at SS
Slew                    worst 0.310 ns at SS (limit 0.32), 0.277 ns at FF
IR drop                 1.72% on VDD, 1.95% on VSS (limit 3%)
Clocks                  tree slew 55.9 ps at TT (limit 60); port registers
                        within 28.9 ps of the mean
Routing, DRC, LVS       no violation, no short; DRC and LVS pass
Frozen                  11 items, 0 changes (ports, logic, clock tree,
                        pins, pin order, outline, V7 to M9)
Equivalence             6 items pass against the base's synthesized netlist
ECO cells               ``eco_cells_touched`` 4 (0.0054%, goal at most 3%)
Power                   155.0 mW
======================  ==================================================

The ECO revision's own checks then passed: scan shift and scan through
reset on the 8 chains, four-state reset, Vt mix (6.9% SLVT, 5,163 cells),
utilization (58.7%), skew (core registers 477.2 to 621.7 ps at SS, 144.5
ps; SRAMs 50.3 ps ahead) and the frozen layout against F15's base (23
macros, 2 grid nets below V7 and 3,211 clock nets, none changed). The
whole ``make signoff`` ended with status 0 after 6 hours 2 minutes (peak
resident memory of one process 38 GB).

``make views-all NUM_CORES=2``, started once the ECO revision's GDS
existed and run beside its sign-off, wrote the hand-off views of both
revisions from F15's outputs in 6 minutes (GDS, LEF, netlist, pin order,
SDC by mode, Liberty and SPEF at SS, TT and FF), every file present and
not empty.
