.. ============================================================================
.. b3_egress_corner.rst : egress corner and repair margin
.. ============================================================================

=================================
B2 to B4 Egress Corner and Margin
=================================

1 Result
========

B2 placed the RTL with ``scan_en`` buffered and reached -3.3 ps after detailed
placement. The layout picture showed the egress output flops at the top of an
84 um corner fence, about 80 um from the south edge, and the ``out_*`` pins
spread over 135 um of the east edge. That placement would leave the ECO's move
of the egress pins to the south edge a long route.

2 Diagnosis and fix
===================

B3 lowered the fence to 32.4 um (``EGRESS_CORNER``) and packed the ``out_*``
pins at the south end of the east edge, with ``cr_*`` above them. The output
flops then sat within about 35 um of the south edge. Repair met timing at
+0.8 ps, but legalization took 13 ps back and left -12.1 ps.

B4 set a repair margin of 20 ps (``SETUP_MARGIN_PS``), so that legalization
ends above zero. The following table gives the three runs.

=====  ==========  ========  ========  ============
Run    Fence (um)  Margin    WNS (ps)  Placed cells
=====  ==========  ========  ========  ============
B2     84          0         -3.3      65,542
B3     32.4        0         -12.1     65,600
B4     32.4        20        +8.2      65,600
=====  ==========  ========  ========  ============

After B4 the worst ``core_clk`` path ran from ``u_free_list.group[1]`` into a
free-bitmap word through a ripple of 12 OA21 gates, the in-group lowest-bit
search. A tree would give margin there.

3 Not checked
=============

A global route trial outside the flow (0.25 adjustment on M2 to M7) found no
overflow, with 18% of the resources used. It is not part of the committed
flow, and detailed routing was not run.
