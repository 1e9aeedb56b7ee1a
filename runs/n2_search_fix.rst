.. ============================================================================
.. n2_search_fix.rst : placement after the pending search fix
.. ============================================================================

==================================
N2 Placement after the Search Fix
==================================

1 Result
========

The testbench's ``core_reset`` run found the egress idle for a cell time
while 135 cells with credit waited. A signal trace showed that the pending
search's group stage had started from the rotation pointer, so a take of
the candidate in cycle A left its group empty and the next candidate was
lost. C then fell back to a continuation of the flow just taken, which was
void because that flow had no next cell. The group stage now starts after
the candidate's group in cycle A. It adds a 4-bit increment and a 2:1 mux
on the rotation start, both driven by flops.

This run is the CI run of that commit, on a clean checkout with 8 threads
for the flow. The following table compares it with N1.

=====  ========  ========  ============  ===============
Run    WNS (ps)  TNS (ps)  Hold (ps)     Placed cells
=====  ========  ========  ============  ===============
N1     +8.3      0         +3.1          58,351
N2     +22.2     0         +4.0          58,459
=====  ========  ========  ============  ===============

2 Report excerpts
=================

The placement summary (``4_place_summary.rpt``) is the following::

   placed cells                 58459
   taps and endcaps             10501
   cell area (um2)              7409.0
   SLVT cells (%)               5.3
   worst slack (ps)             22.2
   total negative slack (ps)    0.0

The worst ``core_clk`` path runs from the served flow into a per-flow enable
flag through the 192-way select::

   Startpoint: u_scheduler.s_flow[0]_reg
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_credit.g_flow[130].enabled_reg
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max
   
   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                    0.0    0.0    0.0   clock core_clk (rise edge)
                           0.0    0.0   clock network delay (ideal)
                    0.0    0.0    0.0 ^ u_scheduler.s_flow[0]_reg/CLK (DFFHQNx2_ASAP7_75t_SL)
        2    3.9   37.9   58.3   58.3 v u_scheduler.s_flow[0]_reg/QN (DFFHQNx2_ASAP7_75t_SL)
        2    9.2   36.1   20.1   78.5 ^ _091887_/Y (INVx4_ASAP7_75t_SL)
        1    2.0   26.3   24.5  103.0 v _056884_/Y (INVx1_ASAP7_75t_SL)
        3    3.6   11.9   26.1  129.0 v place15595/Y (BUFx6f_ASAP7_75t_L)
        6    5.0   13.4   23.7  152.7 v place15594/Y (BUFx6f_ASAP7_75t_L)
        1    0.5   16.3   49.1  201.8 v _056885_/Y (OA222x2_ASAP7_75t_R)
        2    1.3   23.1   58.4  260.2 v _056888_/Y (OA211x2_ASAP7_75t_R)
        2    1.7   16.6   38.6  298.8 v _056904_/Y (AND2x2_ASAP7_75t_R)
        2    1.3   11.6   25.4  324.2 v place13722/Y (BUFx2_ASAP7_75t_L)
        2    1.6   21.4   28.8  353.0 v _056966_/Y (AND3x1_ASAP7_75t_R)
        2    2.3   16.1   29.4  382.4 v place13625/Y (BUFx2_ASAP7_75t_L)
        2    1.9   28.4   19.4  401.8 ^ _056967_/Y (NAND2x1_ASAP7_75t_SL)
        1    1.4   13.9   26.4  428.2 ^ place13539/Y (BUFx2_ASAP7_75t_L)
        2    1.7   20.4   57.9  486.1 v _056991_/Y (XNOR2x2_ASAP7_75t_R)
        2    1.5   24.9   16.6  502.8 ^ _056992_/Y (NAND2x1_ASAP7_75t_SL)
        2    2.4   31.4   31.8  534.6 ^ _056993_/Y (AND3x1_ASAP7_75t_SL)
        2    1.8   21.8   13.4  548.0 v _056998_/Y (NAND2x1_ASAP7_75t_SL)
        1    1.1   12.2   23.8  571.8 v _057002_/Y (OR2x2_ASAP7_75t_SL)
        2    8.5   42.5   38.8  610.6 v _057005_/Y (XNOR2x2_ASAP7_75t_SL)
        1    0.6   18.1   44.3  654.9 v _097646_/Y (OR4x1_ASAP7_75t_SL)
        1    1.4   29.2   60.5  715.4 v _097647_/Y (OR5x1_ASAP7_75t_L)
        2    1.3   21.3   23.4  738.8 v _097648_/Y (AND4x1_ASAP7_75t_SL)
        2    1.7   22.8   32.6  771.4 v _097649_/Y (OR3x1_ASAP7_75t_SL)
        2    3.4   57.4   23.5  794.9 ^ _097683_/Y (NOR2x1_ASAP7_75t_SL)
        2    1.4   25.9   16.0  810.9 v _065951_/Y (INVx1_ASAP7_75t_SL)
        4    5.4   36.1   45.8  856.7 v _066367_/Y (OR3x2_ASAP7_75t_SL)
        1    0.6   10.4   29.9  886.5 v place12537/Y (BUFx2_ASAP7_75t_L)
        1    2.5   29.7   34.9  921.5 v _066376_/Y (OR3x1_ASAP7_75t_SL)
        6    6.4   15.1   24.7  946.2 v place12514/Y (BUFx6f_ASAP7_75t_SL)
       14   11.2   20.0   25.2  971.4 v place12512/Y (BUFx6f_ASAP7_75t_SL)
        1    0.8   21.7   49.9 1021.3 v _066519_/Y (OR3x1_ASAP7_75t_R)
        1    0.7   15.3   29.7 1051.0 v _066520_/Y (AND3x1_ASAP7_75t_R)
                   15.3    0.0 1051.0 v u_credit.g_flow[130].enabled_reg/D (DFFHQNx1_ASAP7_75t_L)
                               1051.0   data arrival time
   
                    0.0 1111.0 1111.0   clock core_clk (rise edge)
                           0.0 1111.0   clock network delay (ideal)
                         -30.0 1081.0   clock uncertainty
                           0.0 1081.0   clock reconvergence pessimism
                               1081.0 ^ u_credit.g_flow[130].enabled_reg/CLK (DFFHQNx1_ASAP7_75t_L)
                          -7.8 1073.2   library setup time
                               1073.2   data required time
   -------------------------------------------------------------------------
                               1073.2   data required time
                               -1051.0   data arrival time
   -------------------------------------------------------------------------
                                 22.2   slack (MET)

3 Not checked
=============

Hold is before the clock tree, with ideal clocks. Neither run's worst path
passes through the changed logic, so the 14 ps difference comes from a
different placement, not from the fix itself.
