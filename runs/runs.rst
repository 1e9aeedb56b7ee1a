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

=====  ========  ==========  ============  ========  ========  =======  ========  =====  ========  ==============  ===========================
Run    Commit    NUM_FLOWS   Stage         WNS (ps)  TNS (ps)  Hold     Overflow  DRC    Cells     Core (um)       Record
=====  ========  ==========  ============  ========  ========  =======  ========  =====  ========  ==============  ===========================
B1     tree      256         placement     -22.3     -422      \-       \-        \-     68,792    266.65x222.21   b1_first_placement.rst
B2     tree      256         placement     -3.3      -3.3      \-       \-        \-     65,542    265.90x221.67   b3_egress_corner.rst
B3     tree      256         placement     -12.1     -15.4     \-       \-        \-     65,600    265.90x221.67   b3_egress_corner.rst
B4     tree      256         placement     +8.2      0         +2.2     \-        \-     65,600    265.90x221.67   b3_egress_corner.rst
N1     61b36dc   192         placement     +8.3      0         +3.1     \-        \-     58,351    262.28x218.70   n1_flow_count.rst
N2     bc49ad4   192         placement     +22.2     0         +4.0     \-        \-     58,459    262.28x218.70   n2_search_fix.rst
=====  ========  ==========  ============  ========  ========  =======  ========  =====  ========  ==============  ===========================

Cells are placed standard cells without taps, end caps or macros. Runs B1 to
B4 were made on the working tree while the RTL and flow scripts were being
brought up, before they were committed. N1 is the committed base revision.
