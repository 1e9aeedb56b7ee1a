.. ============================================================================
.. runs.rst : table of implementation runs
.. ============================================================================

==================
khadi_qm Run Table
==================

1 Runs
======

Every run that decided something is listed in the following table. Timing is
at SS (0.63 V, 100 C) in the ``func`` mode with 5% OCV, a 10% derate on the
typical-only SRAM views, 30 ps setup uncertainty and ideal clocks, so it is an
estimate until the clock tree and extraction exist. Hold is before the clock
tree. Overflow and DRC count are given once a run reaches global or detailed
routing. Utilization counts standard cells and macros over the core.

=====  ========  ==========  ============  ========  ========  =======  ========  ======  ========  ==============  ===========================
Run    Commit    NUM_FLOWS   Stage         WNS (ps)  TNS (ps)  Hold     Overflow  DRC     Cells     Core (um)       Record
=====  ========  ==========  ============  ========  ========  =======  ========  ======  ========  ==============  ===========================
B1     tree      256         placement     -22.3     -422      \-       \-        \-      68,792    266.65x222.21   b1_first_placement.rst
B2     tree      256         placement     -3.3      -3.3      \-       \-        \-      65,542    265.90x221.67   b3_egress_corner.rst
B3     tree      256         placement     -12.1     -15.4     \-       \-        \-      65,600    265.90x221.67   b3_egress_corner.rst
B4     tree      256         placement     +8.2      0         +2.2     \-        \-      65,600    265.90x221.67   b3_egress_corner.rst
N1     61b36dc   192         placement     +8.3      0         +3.1     \-        \-      58,351    262.28x218.70   n1_flow_count.rst
N2     bc49ad4   192         placement     +22.2     0         +4.0     \-        \-      58,459    262.28x218.70   n2_search_fix.rst
F1     53963e4   192         droute, 1st   +1.9      0         +6.3     0         24,485  70,772    262.28x218.70   f1_trial_route.rst
F2     53963e4   192         groute        -27.3     -1,097    -7.2     0         \-      78,651    266.06x221.94   f2_final_rtl.rst
F3     9f931c9   192         clock tree    -22.2     -22       -1.9     \-        \-      71,835    266.06x221.94   f2_final_rtl.rst
F4     f17cf04   192         clock tree    +9.4      0         -3.1     \-        \-      72,893    266.06x221.94   f2_final_rtl.rst
F5     d2023d4   192         droute, 3rd   -27.1     -329      -25.2    0         5,422   74,403    269.41x224.64   f5_frozen_outline.rst
F6     e1e4910   192         groute        -28.3     -543      +1.9     0         \-      76,235    269.41x224.64   f6_density.rst
F7     d72a0a7   192         GDS           -13.9     -13.9     -24.2    0         66      76,147    269.41x224.64   f7_first_route.rst
F8     99f54ee   192         placement     +8.8      0         +11.5    \-        \-      64,670    269.41x224.64   f7_first_route.rst
F9     b99cd91   192         GDS           -158.3    -1,547    -7.9     0         42      77,425    269.41x224.64   f9_clean_rebuild.rst
F10    df76ea3   192         GDS           +17.8     0         -5.2     0         181     76,034    269.41x224.64   f10_trim_grid.rst
F11    c899a82   192         groute        -16.3     -33       -70.4    0         \-      \-        269.41x224.64   f10_trim_grid.rst
F11b   2f68658   192         groute        -16.5     -112      -19.1    0         \-      \-        269.41x224.64   f10_trim_grid.rst
F11c   986b4d8   192         droute        +14.8     0         -10.9    0         0       73,476    269.41x224.64   f11_held_eco.rst
F11d   d89d25c   192         GDS           +14.8     0         -10.9    0         0       73,476    269.41x224.64   f11_held_eco.rst
F11e   a757425   192         ECO, edit     +15.0     \-        -6.8     \-        1       \-        269.41x224.64   f11_held_eco.rst
F12    2f8ff79   192         GDS           +11.1     0         +2.1     0         10      74,788    269.41x224.64   f12_clean_rebuild.rst
F12c   b282381   192         ECO, marker   +11.1     0         +2.2     \-        0       74,788    269.41x224.64   f13_marker_rounds.rst
F12d   b282381   192         ECO revision  +0.4      0         +2.1     \-        0       74,789    269.41x224.64   f13_marker_rounds.rst
F13    993bdc4   192         GDS           +8.3      0         -2.3     0         1       74,703    269.41x224.64   f13_marker_rounds.rst
F13e   dffd0ba   192         ECO revision  +12.9     0         -2.2     \-        1       74,704    269.41x224.64   f13_marker_rounds.rst
F13b   a9b41ac   192         GDS           +8.2      0         +3.4     0         0       74,706    269.41x224.64   f13_marker_rounds.rst
F13f   7801b01   192         ECO revision  +12.9     0         +3.8     \-        0       74,708    269.41x224.64   f14_clean_release.rst
F14    076528c   192         repair route  +5.7      0         -3.5     0         9       \-        269.41x224.64   f14_clean_release.rst
F15    bebe7e7   192         GDS           +8.2      0         +3.4     0         0       74,706    269.41x224.64   f14_clean_release.rst
F15    bebe7e7   192         ECO revision  +12.9     0         +3.8     \-        0       74,708    269.41x224.64   f14_clean_release.rst
R1     f403841   192         droute, 2nd   \-        \-        \-       \-        2,448   \-        269.41x224.64   r1_repeatability.rst
F16    481238b   192         GDS           +9.6      0         +1.7     0         0       70,789    269.41x224.64   f16_clock_tree.rst
F17    cbd67c0   192         droute        +4.7      \-        -9.4     0         0       \-        269.41x224.64   f16_clock_tree.rst
F18    b789291   192         GDS           +18.2     0         +2.6     0         2       69,302    269.41x224.64   f18_release_run.rst
F18    b789291   192         ECO revision  +18.3     0         +5.1     \-        0       69,303    269.41x224.64   f18_release_run.rst
F19    492967d   192         groute        +10.0     0         +10.0    0         \-      \-        269.41x224.64   f18_release_run.rst
F20    db9619d   192         GDS           +13.5     0         +5.0     0         0       71,938    269.41x224.64   f20_mended_layout.rst
F20    db9619d   192         ECO revision  -20.6     -1,585    +4.9     \-        0       \-        269.41x224.64   f20_mended_layout.rst
F20s   76e9f74   192         ECO revision  +10.3     0         +4.9     \-        1       71,939    269.41x224.64   f20_mended_layout.rst
F21    4397e6f   192         placement     \-        \-        \-       \-        \-      \-        269.41x224.64   f20t_whole_die_check.rst
F20t   73c646f   192         GDS           +13.5     0         +5.0     0         0       71,938    269.41x224.64   f20t_whole_die_check.rst
F20t   73c646f   192         ECO revision  +10.8     0         +4.9     \-        0       71,939    269.41x224.64   f20t_whole_die_check.rst
=====  ========  ==========  ============  ========  ========  =======  ========  ======  ========  ==============  ===========================

Cells are placed standard cells without taps, end caps or macros. Runs B1 to
B4 were made on the working tree while the RTL and flow scripts were being
brought up, before they were committed. N1 is the committed base revision.
From F1 on, timing after the clock tree uses propagated clocks, setup at SS
and hold at FF, and cells include clock and hold buffers. F1 is the trial
netlist (the RTL of af66877) run with the flow of 53963e4, and its figures
before the DRC count are from global routing. F2 is the RTL and flow of
53963e4, whose placement the CI run of that commit reproduced exactly. F2's
and F3's setup figures include the flow-only paths from ``scan_en`` to the
clock gates, which sign-off's modes do not time (f2_final_rtl.rst). F5 is
the first run with the outline sized from the netlist with scan. Its
figures before the DRC count are from global routing after repair, and the
DRC count is the router's after its third pass (29,588 after the first),
after which the route was stopped. F6 is a trial of the placement density to global
routing, on F5's floorplan. F7 routes F6's clock-tree database again, to GDS and a whole
sign-off run; its figures are from the extracted route, and its DRC count is
the router's after its pass 3. F7b is F7's route through the ECO stage,
fill and GDS again with the extraction in a session of its own (74698a6),
with the same timing. F8 is the synthesis of 99f54ee, which keeps
register arrays word by word and state encodings, on the outline held at
its freeze figure; its clock-tree stage was stopped, and its hold figure is
at placement with ideal clocks. F9 is ``make signoff`` from a clean checkout
of b99cd91, which routes F8's synthesis to GDS and a whole sign-off run;
its figures are from the extracted route. F10 is ``make signoff`` from a
clean clone of df76ea3, the first route of the SRAM clock trim and the
denser grid; its ECO stage (350b320) did not converge and was stopped, so
its detailed-route database went to fill, GDS and sign-off (F10a, and F10b
with the trim nets renamed); its figures are from the extracted route, and
its DRC count is the router's after its pass 3. F11 is a clean clone of
9d3afa8 fast-forwarded to c899a82 before its clock tree and global route;
its figures are at global route after repair, its setup miss is the
flow-only path from ``scan_en`` to the clock gates, and it was stopped for
its SRAM-input hold (the halfway trim, since reverted). F11b is F11's
clock-tree database routed globally again with the trim at the pin
(2f68658), figures after repair. F11c is the same clock-tree database
routed globally with two repair rounds and in detail (986b4d8); its DRC
count is the router's at the end of its pass 6. F11d is F11c's
detailed-route database through fill, GDS and a whole sign-off run at
d89d25c, without the ECO stage. F11e is F11c's detailed-route database
through the two-round ECO stage of a757425; its figures are after the edit
round's route and extraction, its DRC count is the markers left by that
route, and its repair round's route was cut off when the machine of the run
was shut down.
F12 is ``make signoff-revision`` on a fresh clone fast-forwarded from
4595bb3 to 2f8ff79 on the way (its record gives each step), with the edit
round and two repair rounds after the detailed route; its figures are from
the whole sign-off run, and its DRC count is the sign-off routing check's
(the router's own count after each route was 0). F12b is F12's sign-off
run again on the same outputs with the pending list rewritten, which ended
in SIGNOFF OPEN. F12c is F12's routed base through one marker round of the
ECO stages of b282381, then fill, GDS and sign-off's routing and drc checks
alone; its DRC count is sign-off's routing check's. F12d is the ECO
revision on F12's base, its repair round, route and three marker rounds at
b282381 on F12's edit-round database; its setup is at the ECO revision's
555 ps budgets, its DRC count is the rule check's after the last marker
round, and its sign-off run was stopped after ten checks had passed. F13
is a fresh clone with an empty build folder, synthesis to the detailed
route at 3fa83e6 and the rest at 993bdc4 (the earlier stages' scripts are
the same at both); its figures are from the whole sign-off run, and its DRC
count is the number of places in sign-off's routing check. F13e is the ECO
revision on F13's base at dffd0ba, figures from its sign-off run at the 555
ps budgets, DRC count as for F13. F13b is F13's base from its second
repair round's route to GDS again with the last rounds of a9b41ac (make
with ``-o`` on that route), the whole sign-off run, which ended in SIGNOFF
PASS, and the own checks.
F13f is the ECO revision on F13b's base at 7801b01 (the marker carry),
figures from its sign-off run at the 555 ps budgets, DRC count as for F13.
F14 is ``make signoff`` on a fresh clone with an empty build folder at
076528c, on another machine than F13; its figures are the flow's own after
the second repair round's route (setup at SS in ``func`` and hold at FF on
the extraction; DRC is the markers of the flow's rule check). Its last
rounds crashed in the hold mend, and it has no sign-off result.
F15 is ``make signoff`` on a fresh clone with an empty build folder at
bebe7e7 (the hold mend's fix and the ECO revision's stages beside the
base's sign-off); the figures of both revisions are from their whole
sign-off runs, which both ended in SIGNOFF PASS (the ECO revision's setup
at its 555 ps budgets), and the DRC counts are sign-off's routing
check's. F15 is release 1.0.
R1 is ``make signoff NUM_CORES=14`` of f403841 (release 1.0's stages) on
another machine of the same kind, stopped in its detailed route; its DRC
count is the router's after the second pass. F16 is ``make signoff
NUM_CORES=12`` on a fresh clone, started at 9c550bf and run again from its
clock-tree stage at 481238b, the first run of the rebuilt clock tree; its
figures are the flow's own after the last rounds (setup at SS, hold at FF
on the extraction, DRC the markers of the flow's rule check), and its
sign-off run was stopped. F17 is ``make signoff NUM_CORES=8`` on a fresh
clone of cbd67c0 (SRAM clock chains and scan ordering), stopped in its
repair round; its figures are the edit round's as routed, with the
extraction, and its DRC count the router's after its last pass. F18 is
``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` on a fresh clone of
b789291; its figures are sign-off's, and its DRC count is the markers of the
flow's rule check after the last rounds (one of the base's two failed
sign-off's ``routing``). F19 is the mended RTL of 492967d to
global route on 10 threads, stopped in its detailed route. F20 is ``make
signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` on a fresh clone of db9619d,
stopped after the base's sign-off; its base figures are sign-off's (F20s's
at 84d0961 on the same database are equal), and its ECO row is the flow's
after the route of the ECO revision's repair round. F20s is that ECO
revision's last rounds run again at 76e9f74 on F20's outputs, with
sign-off's figures; its DRC count is sign-off's ``routing`` fault. F21 is ``make
signoff NUM_CORES=14`` on a fresh clone of 4397e6f, stopped after placement;
its databases equal F20's byte for byte. F20t is ``make signoff
NUM_CORES=14 SIGNOFF_ARGS=--record`` on a copy of F20s's build folder, which
ran the last rounds of both revisions again at 95cc284 (the base's
databases came out equal to F20's) and signed off both at 73c646f; its
figures are sign-off's.
