.. ============================================================================
.. f16_clock_tree.rst : core clock tree rebuilt, trials T1 to T20 and run F16
.. ============================================================================

========================================================
Run Record: Core Clock Tree Rebuilt, Trials and Run F16
========================================================

1 The tree of release 1.0
=========================

Release 1.0's core tree (run F15, ``make tree-report`` on ``5_cts.odb``
with placement estimates) clocks the core registers 522.6 to 616.2 ps
after the ``clk`` pin at SS, 16 to 18 cells deep. Its path to the latest
register shows where the time goes:

=====================================  ========  ==================================
Part of the path                       ps at SS  Cause
=====================================  ========  ==================================
``clk`` pin and its wire               46 to 52  the pin at the south-west corner,
                                                 118 um from the first repeater
Repeater and tree root                 96        130 um branches from the root
Delay buffers ahead of the              150      ``delaybuf_86`` to ``91``, which pad
register tree                                    the ungated registers to the gated
H-tree of the ungated registers        315       eight BUFx12 levels, repeaters
                                                 every 20 to 50 um
=====================================  ========  ==================================

The delay buffers exist because every clock gate had a subtree of its own.
The builder treats the 500 gates as macro sinks (clustered 4 within
168 um, which gave leaf wires of up to 130 um), and under each gate it
built two BUFx12 levels, even for the 7 flops of a credit word and the 11
of an occupancy word (``u_credit.g_flow[*]`` and ``u_queue.g_occupancy[*]``,
384 gates and 1,152 buffers). A gated register then sat 6 to 9 cells
below the gates' tree, and the ungated registers were padded to match.
The final database of F15 held 2,691 tree buffers and 1,098 dummy loads
for 11,156 registers and 500 gates.

2 Trials on F15's placement
===========================

Each trial ran ``flow/cts.tcl`` on F15's ``4_place.odb`` up to the scan
restitch, on 3 threads in a scratch folder, and ``make tree-report`` read
the result with placement estimates (clock wires as M5). Trials T5 to T20
move the ``clk`` pin to the middle of the east edge with ``place_pin`` on
the placed database, which the floorplan now does. The figures are the
core registers' late rising arrival at SS and the skew at SS and FF, given
in the following table.

=====  ==================================================  =====================  ========  ========  =========  =======
Trial  Change (cumulative unless noted)                    SS min/mean/max (ps)   Skew SS   Skew FF   Buffers    Dummy
=====  ==================================================  =====================  ========  ========  =========  =======
F15    release 1.0 (after repair)                          522.6/567.9/616.2      93.6      70.9      2,551      1,098
T1     gates drive their registers, only port nets built,  395.8/429.6/521.8      126.0     89.2      646        374
       gates copied for 17 registers, ICGx3 or ICGx5
T2     gate groups within 20 um, gates clustered 8/40 um   390.5/427.4/479.8      89.3      73.9      616        447
T3     T2 with gates clustered 16/50 um                    362.9/428.3/486.3      123.4     91.7      539        397
T4     T2, BUFx24 at the corner pin drives the trunk       421.2/459.2/514.5      93.3      75.7      616        447
T5     T2, ``clk`` at the middle of the east edge          350.1/387.9/443.7      93.6      75.6      615        447
T6     T5, BUFx24 at the pin                               345.7/384.3/443.0      97.3      77.0      616        447
T7     T5, BUFx24 as the root buffer                       352.2/389.3/445.6      93.4      77.0      615        447
T8     T5, buffers BUFx8, BUFx12 and BUFx16f               325.4/372.4/446.3      120.9     101.9     478        323
T9     T5, registers clustered 12/30 um                    347.2/385.1/447.4      100.2     79.9      535        255
T10    T5, registers 16/30 um, gates 6/30 um               312.0/387.0/437.3      125.3     95.2      476        310
T11    T5, gates 12/50 um                                  312.4/383.0/433.4      121.0     90.4      330        210
T12    T5, buffers at most 80 um apart                     295.9/352.3/410.8      114.9     91.7      371        245
T13    T5, 50 um apart, branch buffers at 30 um            434.7/469.9/514.9      80.2      54.1      437        223
T14    T5, 120 um apart                                    293.1/355.7/406.9      113.8     85.1      376        242
T15    T12, branch buffers at 60 um                        395.5/429.1/479.7      84.2      62.1      401        239
T16    T12, registers clustered 12/30 um                   303.7/356.0/424.9      121.2     99.3      519        258
T17    T12, tree buffers resized by output slew            278.9/337.2/399.4      120.5     101.1      371       245
       (over 40 ps BUFx24, over 28 ps BUFx16f, 2 passes)
T18    T17 at 30 and 22 ps                                 283.8/345.0/408.3      124.5     105.2     371        245
T19    T17 in 4 passes                                     278.3/337.7/402.5      124.2     106.4     371        245
T20    T17, ICGx1 for gates of 1 or 2 registers            274.7/339.0/406.3      131.6     111.5     371        249
T21    T17, no gate group under 4 registers by extent      266.9/339.4/397.2      130.3     102.1     355        229
T22    T17, early leaves delayed by BUFx2 (75 ps)          276.7/342.6/399.6      122.9     97.3      683        245
T23    T22, and the trunk register given its leaf buffer   305.5/342.6/399.6      94.1      81.0      684        245
=====  ==================================================  =====================  ========  ========  =========  =======

T17 is the tree of commit 9c550bf and T23 that of 481238b. Three findings
decided T17. The gate
subtrees cost about 140 ps of mean latency (T1). The corner pin cost about
40 ps against the east pin (T2 against T5), while a strong buffer at the
pin gained nothing, since the wire from the pin to the root is the same
length (T4, T6). The builder's repeater spacing set the depth of the
register tree, and 80 um took the registers from eight or nine cells
below the pin to six (T12).

In T17 the earliest registers are those of gate copies with one or two
registers (275 to 295 ps, ICGx3 driving one flop), and the latest are
three leaves of the ingress boundary registers in the strip along the west
edge (45 registers over 390 ps), whose parent drives 55 fF along the strip.
A trial that split the late leaves in two (not committed) made them later
(420.9 ps), since both halves load the same parent. Gate groups of at
least 4 registers (T21) did not move the early end either: the builder
balances its tree by structure only, and its leaves differ by up to 120
ps. T22 delays every leaf driver whose latest register is more than 75 ps
before the tree's latest by a BUFx2 ahead of it (244 drivers, then 68 in
a second pass). The earliest register was then one that the builder had
left on a trunk net (``u_queue.count_value[10]_reg``, 276.7 ps), which
the edit round used to give its leaf buffer only after routing. T23 gives
it one at the tree stage, which left 94.1 ps of skew at SS.

3 The new tree
==============

``flow/cts.tcl`` now builds the core tree as follows.

1. Every clock gate drives its registers with no buffer between. A gate
   with more than 17 registers, or whose registers spread over more than
   20 um, is copied for each group (993 gates from 455), and each gate is
   sized by its registers (ICGx3 for up to 8, ICGx5 above).
2. Only the ``clk`` and ``ring_clk`` nets get a tree (``-clk_nets``), so
   no gated net is buffered again. The gates are clustered 8 within 40 um,
   the ungated registers 20 within 50 um, with buffers at most 80 um apart.
3. Each tree buffer whose output slew is over 28 ps takes BUFx16f, and
   over 40 ps BUFx24, in two passes.
4. A register on a trunk net gets a leaf buffer (commit 481238b).
5. Every clock gate or leaf buffer whose latest register is more than 75
   ps before the latest register of the tree gets a BUFx2 ahead of it, in
   two passes (commit 481238b).
6. The SRAM clock pins hang on the register tree as before.

The ``clk`` pin stands at the middle of the east edge (273.63, 114.49 um,
M4), above the credit-return pins, the nearest edge point to the
registers' centroid (169.3, 120.8 um in F15).

4 Run F16
=========

F16 is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` on a fresh
clone with an empty build folder, on an AMD EPYC of CPU family 25, model 1
(AVX2 and FMA, no AVX-512). It started at commit 9c550bf and was stopped
in its clock-tree stage to take 481238b, whose changes lie in that stage
and after it; make then kept the first start's databases up to the
placement, whose inputs had not changed, and ran again from the tree.

The clock-tree stage took 20 minutes on 12 threads (25 in F15 on 14). Its
figures are compared with F15's in the following table, from ``make
tree-report`` on ``5_cts.odb`` with placement estimates.

=========================================  =================  =================
Figure (``5_cts.odb``)                     F15                F16
=========================================  =================  =================
Core registers at SS, min/mean/max         522.6/567.9/616.2  313.9/348.6/394.6
Core register skew at SS, FF               93.6, 70.9 ps      80.7, 70.4 ps
Register depth from ``clk`` (cells)        12 to 18           6 to 8
Tree buffers                               2,551              523 (152 BUFx2)
Dummy loads                                1,098              250
Clock gates                                500                999
Hold buffers                               3,743              2,853
Clock power at SS, default activity        15.03 mW           8.57 mW
Setup after repair (estimates)             +18.3 ps           -15.1 ps
=========================================  =================  =================

The hold buffers fell by a quarter. Padded scan hops went from 847 (1,564
buffers) to 549 (928), and the scan restitch found 1,520 hops between leaf
nets against 2,052, although the gates now number 999.

Setup repair after the tree met every register path but one
(``u_scheduler.fb_limit[0][2]_reg/D``, -0.1 ps, read again with the tree
report's estimates, which put 251 gate test enables below zero). The
-15.1 ps is on the clock gates' test enables: ``scan_en`` keeps a port budget in the
flow's constraints so that its fanout is buffered, and it now drives 999
gates (worst ``u_queue.g_occupancy[170].u_gate.u_icg/SE``). Sign-off holds
``scan_en`` at 0 in ``func`` and times it at 100 MHz in ``scan``, so
these paths are not sign-off paths, but the copies have multiplied the
fanout of every enable and test enable. At the start of repair the worst
path ended at a gate's enable (-329.3 ps,
``u_ingress.g_skid[1].u_gate.u_icg_part20/ENA``), whose net drove 66
gates before repair buffered it.

Global routing with its two repair rounds took 28 minutes, with no
overflow, and ended at setup +9.5 ps and hold +10.0 ps on routed estimates
(F15: +10.2 and +6.6 ps). It added 1,629 hold buffers, against 431 in
F15, so that the database held 4,482 (F15's final database 6,186). The
hold buffers of ``6_1_groute.odb`` are given by class in the following
table.

=====================================  =========  =======
Class                                  Endpoints  Buffers
=====================================  =========  =======
Register D                             438        719
Scan input                             615        1,063
Logic to register D                    555        1,278
SRAM data, address and enable          369        488
Logic to SRAM data, address, enable    481        949
Other                                  2          5
=====================================  =========  =======

The SRAM inputs took the new padding. On the tree report's placement estimates
the SRAMs were clocked 8.7 ps ahead of the register mean at SS and 20.2 ps
after it at FF in ``6_1_groute.odb``, where the own skew check wants them
ahead at FF and 0 to 100 ps ahead at SS. Already at the
tree stage they came out up to 91.6 ps after their target
(``5_cts_sram_clock.rpt``), and the trim at global route can only add
delay. The hook-up chose a tap by its latency and distance and placed the
SRAM's buffer at the tap's driver. In the shallow tree the taps early
enough stand near the die's middle, so one BUFx12 drove up to 250 um of
wire: ``u_queue.g_link[0]`` hung on the root net at 128.1 ps and its pin
saw 589 ps of slew and 259.7 ps of wire delay. F16 keeps this hook-up;
its later stages show what it costs.

6 F16 to GDS
============

F16 went on from its global route to GDS with the flow's closure stages
unchanged. The detailed route took 31 minutes (90 in F15) and its
violations fell 18,852, 2,144, 1,251, 47 and 0 over five passes (F15:
22,177 and 2,474 after the first two), with a peak of 34.3 GB. The edit
round added 27 SRAM clock repeaters and no port-register trim, the repair
round met setup with 105 hold buffers, and the last rounds ended at setup
+9.6 ps, hold +1.7 ps, no slew violator and no router marker, against
+8.2 ps and +3.4 ps in F15. The stage times, from the dates of the
databases on 12 threads, are given in the following table.

=====================================================  ========  =======
Stage                                                  Minutes   F15
=====================================================  ========  =======
Synthesis to placement                                 14        12
Clock trees and repair                                 20        25
Global route and repair                                28        31
Detailed route                                         31        90
Edit round, repair rounds, last rounds, fill and GDS   76        83
=====================================================  ========  =======

The tree of the final database, read by ``make tree-report`` with its
extracted parasitics, is compared with F15's in the following table.

============================================  =================  =================
Figure (final database, extracted)            F15                F16
============================================  =================  =================
Core registers at SS, min to max (ps)         476.3 to 620.8     303.3 to 376.9
Core register skew at SS, FF (ps)             144.5, 95.7        73.6, 68.5
SRAMs less register mean at SS, FF (ps)       -50.3, -25.4       -46.1, -32.1
Register depth from ``clk`` (cells)           12 to 18           6 to 8
Tree buffers                                  2,691              575
Dummy loads                                   1,098              250
Hold buffers                                  6,186              4,587
Clock power at SS, default activity (mW)      15.65              8.80
============================================  =================  =================

The insertion delay and the skew meet release 1.1's targets (400 and
100 ps) on F16's final database, and the tree buffers its target of 1,000.
The hold buffers do not meet the target of 3,000: the SRAM inputs took
1,616 of them and the scan hops 1,073. The edit round's repeaters brought
the SRAMs ahead of the register mean on the extraction (46.1 ps at SS),
where the tree report's placement estimates had them behind at FF after
global routing. F16's ``make signoff`` was stopped once its base was written to GDS,
since its stages lack the later commits, and its ECO revision was not
built. Sign-off's ``slack``, ``clocks`` and ``electrical`` checks then ran
on the base's outputs alone (``signoff run --only``, 4 threads). Setup
passed at +9.6 ps at SS in ``func`` (F15: +8.2 ps), ``electrical`` and
``clocks`` passed (mean core clock arrival 312.8 ps at SS against F15's
498.6, clock skew 66.0 ps, port registers within 32.8 ps of the mean
against 55.55, clock slew 49.1 ps at TT against 60), but hold failed at every corner of both modes on input ports of
the ingress, by up to 10.8 ps at FF on 9 endpoints:

.. code-block:: text

   fail hold/func/FF: -0.01077 ns (at least 0), in_data[136] to
   u_ingress.boundary_data[136]_reg/D; 9 of 26133 endpoints miss

Sign-off times the port budgets from the register nearest the mean
arrival, here ``u_egress.g_slot[0].data[296]_reg`` at 195.2 ps at FF, and
``u_ingress.boundary_data[136]_reg`` is clocked 26.7 ps after it, with only
an input buffer on the path. The base's last rounds read the constraints
before the extraction, as release 1.0's did, and so met hold against a
reference register chosen on estimates (+1.7 ps in their own figures).
Commit e8f3ee1 has the base read them again after the extraction, as the
ECO revision's stages do; a run with it has not been made.

7 SRAM clock branches and scan hops
===================================

Each SRAM's branch is now a chain of BUFx12 from its tap, at most 60 um
apart, the first at the tap's driver and the last beside the pin, and the
tap is chosen with the chain's buffers counted (commits 06c31b2 and
cbd67c0). Trials X16 and X16b ran the clock-tree stage of that commit on
F16's placement in a scratch folder (4 and 3 threads), and X16 went on
through global routing. X16b adds the scan restitch of commit 889cd2f,
which orders each run of 6 leaf nets of a chain by clock arrival, latest
first, so that a hop inside the run goes from a later clock to an earlier
one. T27 is the quick trial of cbd67c0 on F15's placement. The figures of
``make tree-report`` are given in the following table, all on the report's
placement estimates, on the tree stage's database (tree) or global
routing's (groute).

============================================  ========  ========  =========  =========  =======
Figure                                        F16       X16       X16b       X16        T27
                                              tree      tree      tree       groute     tree
============================================  ========  ========  =========  =========  =======
Core registers at SS, min to max (ps)         313.9 to  326.3 to  331.0 to   331.0 to   299.8 to
                                              394.6     413.3     413.1      413.1      393.9
Core register skew at SS (ps)                 80.7      87.0      82.1       82.1       94.1
SRAMs less register mean at SS, FF (ps)       \-        \-        \-         -29.7,     -28.1,
                                                                             -26.0      -23.9
Hold buffers                                  2,853     2,806     2,625      3,340      \-
Padded scan hops (buffers)                    549       560       456        \-         \-
                                              (928)     (970)     (795)
============================================  ========  ========  =========  =========  =======

After global routing F16 had the SRAMs 8.7 ps ahead of the register mean
at SS and 20.2 ps behind at FF, and 4,482 hold buffers. With the chains
X16 has them 29.7 and 26.0 ps ahead, inside the own skew check's limits,
and 3,340 hold buffers, with setup +10.1 ps and hold +10.0 ps after repair
as in F16. X16's chains hung their first repeater 60 um out along the
tap's net, which put the latest register at 413.3 ps. T27's first buffer
at the tap's driver brought it back to 393.9 ps on F15's placement, which
neither X16 nor X16b has tried. The scan ordering took 104 padded hops and
181 hold buffers off the tree stage.

8 Run F17
=========

F17 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a fresh
clone of cbd67c0 with an empty build folder, the tree with its SRAM chains
and the scan ordering, on the same machine as F16. Its placement database
is byte for byte F16's, although its floorplan database is not (the
egress group's order, commit 03fc805). Each stage wrote its wall time and
peak memory (``logs/STAGE.time``, 8 threads): synthesis 44 s, floorplan,
scan replacement and power grid 92 s, placement 10.4 minutes with its
report, the clock-tree stage 19.2 minutes (2.2 GB) and global routing
8.5 minutes (3.3 GB), against 28 in F16, since its repair rounds added
325 hold buffers against 1,629. The tree after global routing, from
``make tree-report`` with placement estimates, is given in the following
table.

============================================  =================  =================
Figure (``6_1_groute.odb``, estimates)        F16                F17
============================================  =================  =================
Core registers at SS, min to max (ps)         316.7 to 398.2     317.8 to 391.4
Core register skew at SS, FF (ps)             81.5, 71.5         73.6, 67.6
SRAMs less register mean at SS, FF (ps)       -8.7, +20.2        -29.2, -26.7
Tree buffers                                  548                574
Hold buffers                                  4,482              2,929
Padded scan hops (buffers)                    612 (1,059)        482 (805)
Setup, hold after repair (routed estimates)   +9.5, +10.0 ps     +10.1, +10.0 ps
============================================  =================  =================

The detailed route took 37.5 minutes on 8 threads with a peak resident
memory of 33.3 GB, its largest process so far, and its violations fell
18,999, 2,216, 1,185, 31 and 0 over five passes. The edit round read the
route with its extraction at setup +4.7 ps, hold -9.4 ps and 12 slew
violators (F16: +10.4 ps, -42.9 ps and 11), and needed no SRAM clock
repeater (27 in F16), no port-register trim and a leaf buffer for 2
register clock pins. On the detailed route with its extraction (``make
tree-report`` on ``6_2_droute.odb``) F17 clocks the core registers 296.4
to 381.6 ps after the pin at SS (skew 85.2 ps, 73.9 ps at FF), the SRAMs
27.4 ps ahead of the register mean at SS and 25.8 ps at FF, with 574 tree
buffers, 250 dummy loads, 2,929 hold buffers and 8.71 mW of clock power
at SS (default activity). F17 was in its repair round when the session's
work was landed, and it stops there, without sign-off and without its ECO
revision.
