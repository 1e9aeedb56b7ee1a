.. ============================================================================
.. b1_first_placement.rst : first placement of the full RTL
.. ============================================================================

=============================
B1 First Placement, 256 Flows
=============================

1 Result
========

The full RTL at 256 flows was taken through synthesis, floorplan, power grid,
placement and repair. Synthesis first stopped because yosys-slang turns the
RTL's immediate assertions into ``$check`` cells, which ``select -assert-none
t:$*`` rejects. ``chformal -remove`` after elaboration now drops them.

Global placement left 2,799 failing endpoints. The worst ran from the
scheduler's served flow through a 256-way read of the credit count, the
increment and the limit compare, back to the per-flow exhausted flag, in about
35 levels::

   Startpoint: u_scheduler.s_flow[0]
   Endpoint:   u_credit.g_flow[24].exhausted
   slack       -525 ps (global placement)

Repair at placement brought it to -21.1 ps with 942 threshold swaps, 231
upsizes and 52 buffers, and detailed placement ended at -22.3 ps.

2 Diagnosis and fix
===================

``scan_en`` fans out to every clock gate's test enable. The functional SDC held
it at 0 by case analysis, so repair left the net unbuffered and its slew
reached 3.1 ns. The functional SDC now gives ``scan_en`` a port budget when the
flow sets ``flow_scan_enable_free``, so the net is buffered and repaired.
Sign-off still holds it by case analysis in each mode.

The following table gives the figures before and after repair.

==================  ===========  ==========
Figure              Global       Detailed
==================  ===========  ==========
WNS (ps)            -525         -22.3
TNS (ps)            -554,000     -422
Placed cells        \-           68,792
==================  ===========  ==========

3 Not checked
=============

Hold was not repaired, and no clock tree or routing was built.
