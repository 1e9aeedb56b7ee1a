.. ============================================================================
.. f14_clean_release.rst : marker carry, the ECO revision on F13b's base, and
..                         the clean run F14
.. ============================================================================

==========================================================
Run Record: Marker Carry, ECO on F13b's Base and Clean F14
==========================================================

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
