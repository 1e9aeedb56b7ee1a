.. ============================================================================
.. r1_repeatability.rst : release 1.0's route on a second machine
.. ============================================================================

===================================================
Run Record: R1 and the Repeatability of Release 1.0
===================================================

1 Result
========

The sign-off of release 1.0 (commit bebe7e7, run F15) was shown on the
route of one machine only. R1, a clean ``make signoff`` of the same stages
on another machine of the same kind, routed differently from its detailed
route's first pass on and was stopped there without a sign-off result. Its
stage hashes, compared with those of F15's build folder, show that the two
runs placed the design identically and that the clock-tree stage
(``5_cts``, ``flow/cts.tcl``) is the first whose output differed.

The machine that ran F15 did not record its CPU. Runs of record now keep
the CPU family, model and vector flags that ``lscpu`` prints.

2 Run R1
========

R1 is ``make signoff NUM_CORES=14`` on a fresh clone of commit f403841 with
an empty build folder. The commits after bebe7e7 up to f403841 change only
the documents, the run records and ``runs/signoff.csv``, so R1 ran release
1.0's stages. Its machine is an AMD EPYC of CPU family 23, model 1, with
AVX2 and FMA and without AVX-512. R1 ran at about half F15's speed and was
stopped in the detailed route, so it has no sign-off result and no figure
after the route.

The detailed route's violation counts after its first two passes are given
in the following table. F13 and F14's first start counted the same as
F15.

============  ========  ===============================  ==================
Pass          R1        F13, F14's first start and F15   F14's second start
============  ========  ===============================  ==================
First         21,323    22,177                           22,328
Second        2,448     2,474                            2,431
============  ========  ===============================  ==================

F13, F14 and F15 ran on 14 threads, as R1 did, and the stage hashes hold no
thread count. F14's second start had also differed from F13 from the
detailed route's first pass on (``f14_clean_release.rst``, Section 3).

3 Stage hashes
==============

Each stage writes a hash file that covers the content of its input
database, its scripts, its settings and the versions of Yosys and OpenROAD
(``stage_hash`` in ``flow/flow.mk``). Two equal hashes of a stage therefore
mean that the stage before it wrote the same database byte for byte. The
following table gives the first 16 hex digits of each hash file of R1 and
of F15's build folder.

=============  ==================  ==================  =========
Stage          R1                  F15                 Equal
=============  ==================  ==================  =========
1_synth        71cf44857d9f95da    71cf44857d9f95da    yes
2_floorplan    a37d8a17641ce7ad    a37d8a17641ce7ad    yes
2_scan         4230c0d1dd01021b    c4d6e1d59bce5ee7    no
3_pdn          aab1e6326bc274f9    9af71ba2ca2c659e    no
4_1_global     410322be30b06ef4    e4a13b13df8cadda    no
4_2_scan       5c1ecd26b64e618f    5c1ecd26b64e618f    yes
4_3_repair     93d203d2b5e9a7ae    93d203d2b5e9a7ae    yes
4_place        b7935e731369afbc    b7935e731369afbc    yes
4_report       f555b6df2e274ddf    f555b6df2e274ddf    yes
5_cts          c862d0aad16f81fb    c862d0aad16f81fb    yes
6_1_groute     504236aafafa88fe    7d808f7e14c1e917    no
6_2_droute     22105482383da0e5    6c6ded63903fc791    no
=============  ==================  ==================  =========

The equal ``1_synth`` and ``2_floorplan`` hashes show the same tool versions
on both machines and the same synthesized netlist. The databases written by
the floorplan, scan-replacement and power-grid stages differed in their
bytes, since the hashes of ``2_scan``, ``3_pdn`` and ``4_1_global``
differ. Global placement nevertheless wrote the
same database on both machines, and so did every stage after it up to the
placement (``4_2_scan`` to ``5_cts`` equal). The first output that differed
again is the clock-tree stage's, because the hash of ``6_1_groute`` differs,
and the routes that follow it differ as well.

What differs in the bytes of the three early databases, and why the clock
tree came out differently from the same placed database, was not read.
The comparison was made on an AMD EPYC of CPU family 25, model 1, with AVX2
and FMA and without AVX-512.

4 F15's stage times
===================

The stage times of F15 (``f14_clean_release.rst``, Section 5) are given
in the following table, from the dates of its databases in its build
folder, on 14 threads. The clone's files are dated 15:53, and make's own
elapsed time (6 h 1 min 45 s, ending at 21:59) puts the start of
``make signoff`` at 15:57.

=====================================================  ========  ========
Stage                                                  Done at   Minutes
=====================================================  ========  ========
Synthesis, floorplan, scan replacement, power grid     15:59     2
Placement, chain stitching and repair                  16:09     10
Clock trees and repair                                 16:34     25
Global route and repair                                17:04     31
Detailed route                                         18:34     90
Edit round, repair rounds, last rounds, fill and GDS   19:57     83
Sign-off runs, ECO revision and own checks             21:59     121
=====================================================  ========  ========

The largest process, the detailed route, reached about 38 GB of the
machine's 47 GB (37,981,876 kB of resident memory in make's own report).

5 Determinism of the stages
===========================

The stages that R1's hashes single out were run again on this machine
from F15's inputs (clone of bebe7e7, F15's databases copied in), with GNU
time around each run. The floorplan gave a different database on two runs
in a row, 64 bytes apart, and so did scan replacement and the power grid
after it. In the DEF only the order of the members of the group
``egress_output`` differs: ``flow/floorplan.tcl`` sorted the group's
cells with ``lsort -unique`` on their SWIG handles, whose text is the
object's memory address. Global placement destroys the group, which is
why R1's databases agree again from there. Sorted by cell name, two runs
gave the same database, with address randomization on and off.

The clock-tree stage was run eight times with a copy of ``flow/cts.tcl``
that writes a database after each step, at 1, 4 and 8 threads, with
address randomization on and off. The following table gives the result.

========================================  ==========================================
Step                                      Database after it
========================================  ==========================================
Gate copies, tree, SRAM hook-up, scan     equal in all runs
restitch, ``repair_design``, setup and
hold repair, ``detailed_placement``
``optimize_mirroring``                    different in every run (26,878 to 26,882
                                          cells mirrored)
========================================  ==========================================

The timing at the end of the stage was the same in all runs (setup +18.29
ps, hold +7.05 ps, as in F15), and every log line but the mirroring's
equalled F15's. F15's own database differs from a rerun at 8 threads in
the orientation of 8 cells, 12 of the 14 cells that varied over all runs
being hold buffers in the first site column. ``optimize_mirroring`` keeps
its nets in a map keyed by their address, sorts them by wirelength alone
and flips cells greedily in that order, so ties follow the heap layout,
which a long session with several threads leaves different each time. Run
in a fresh session on the written database, it gave the same result in 8
of 8 runs at 1 and 4 threads, as it does in the placement stage, whose
databases R1 and F15 share.

The thread count changed nothing up to the mirroring. The stage took 18
minutes at 8 threads and 52 at 1 thread (2.4 GB either way), so one
thread would cost about half an hour and would not remove the difference.

Commit 03fc805 sorts the group by name and takes ``optimize_mirroring``
out of the clock-tree stage. The cost is its HPWL gain at that stage
(0.9%, 766,072 against 772,643 um in F15) and no time. What R1's route
would have been with these changes was not tested, nor were the stages
after the clock-tree stage run twice.
