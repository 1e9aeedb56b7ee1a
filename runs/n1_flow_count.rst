.. ============================================================================
.. n1_flow_count.rst : NUM_FLOWS chosen from measured cell counts
.. ============================================================================

==============================
N1 Flow Count from Cell Counts
==============================

1 Result
========

The specification plans about 50,000 cells with 256 flows and accepts 192 to
256 flows after trial synthesis. The same scripts were run with
``NUM_FLOWS`` at 256 (B4) and at 192 (N1). The following table gives the
counts.

==========  ==============  ============  ==============  ========
NUM_FLOWS   Synthesis       Placed        Cell area um2   WNS (ps)
==========  ==============  ============  ==============  ========
256         64,184          65,600        8,308           +8.2
192         56,701          58,351        7,410           +8.3
==========  ==============  ============  ==============  ========

Placed cells exclude 10,501 taps and end caps. At 192 flows the synthesized
units are, in cells: credit 13,505, scheduler 10,178, queue 8,754, egress
6,819, free list 6,754, ingress 4,258, cell buffer 2,984, registers 2,587
and ring node 994.

2 Decision
==========

Both values lie above 50,000 placed cells, and 192 comes nearest, so
``NUM_FLOWS`` is 192. The per-flow state (credit counters, status bits and the
256-way selects) is the part that scales, at about 115 placed cells per flow.

At 192 flows the core is 262.28 x 218.70 um (57,360 um2) at 56.0%
utilization by cells and macros, with 24,930 um2 of macros and 7,169 um2 of
synthesized cell area. After placement and repair, utilization is 57%.

3 Report excerpts
=================

The placement summary of the base revision (``make place``, report
``4_place_summary.rpt``) is the following::

   placed cells                 58351
   taps and endcaps             10501
   cell area (um2)              7410.3
   SLVT cells (%)               5.0
   worst slack (ps)             8.3
   total negative slack (ps)    0.0

The worst ``core_clk`` path after detailed placement runs from the
scheduler's head-valid flag through the credit count lookup::

   Startpoint: u_scheduler.h_valid_reg
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_credit.lookup_count[3]_reg
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max
   
   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                    0.0    0.0    0.0   clock core_clk (rise edge)
                           0.0    0.0   clock network delay (ideal)
                    0.0    0.0    0.0 ^ u_scheduler.h_valid_reg/CLK (DFFHQNx3_ASAP7_75t_SL)
        5    9.2   56.0   73.2   73.2 ^ u_scheduler.h_valid_reg/QN (DFFHQNx3_ASAP7_75t_SL)
        6   14.2   19.4   29.1  102.3 ^ place19417/Y (BUFx12f_ASAP7_75t_SL)
        1    2.7   29.5   17.0  119.3 v _091882_/Y (AOI21x1_ASAP7_75t_SL)
        4   18.4   31.1   26.6  145.8 v place16403/Y (BUFx6f_ASAP7_75t_SL)
       21   18.1   43.4   44.3  190.1 ^ _091883_/Y (INVx8_ASAP7_75t_SL)
        4    3.3   25.3   40.3  230.5 ^ place16048/Y (BUFx2_ASAP7_75t_L)
       24   28.7   83.2   46.9  277.4 ^ place16047/Y (BUFx5_ASAP7_75t_L)
       40   39.1  111.3   95.6  373.0 ^ place16046/Y (BUFx5_ASAP7_75t_L)
       20   25.5   99.7   79.2  452.1 ^ place16045/Y (BUFx3_ASAP7_75t_SL)
       42   40.9   98.0   81.0  533.1 ^ place16044/Y (BUFx5_ASAP7_75t_SL)
       23   21.8  121.2   87.0  620.1 ^ place16043/Y (BUFx2_ASAP7_75t_SL)
        1    1.2   24.2   57.8  677.9 ^ _061227_/Y (AO21x1_ASAP7_75t_R)
        1    0.7   34.6   15.9  693.9 v _061228_/Y (AOI21x1_ASAP7_75t_R)
        1    2.8   40.0   65.5  759.4 v _061231_/Y (OR3x1_ASAP7_75t_R)
        1    1.8   27.0   70.0  829.4 v _061232_/Y (OA211x2_ASAP7_75t_R)
        1    1.1   25.8   53.2  882.7 v _061233_/Y (OR3x1_ASAP7_75t_R)
        1    0.6   20.3   59.0  941.6 v _061234_/Y (OA211x2_ASAP7_75t_R)
        1    1.4   29.9   53.5  995.1 v _061282_/Y (OR3x1_ASAP7_75t_R)
        1    0.7   13.4   32.3 1027.5 v _061283_/Y (AND3x1_ASAP7_75t_R)
        1    0.6   14.8   37.3 1064.8 v _061287_/Y (OA21x2_ASAP7_75t_R)
                   14.8    0.0 1064.8 v u_credit.lookup_count[3]_reg/D (DFFHQNx1_ASAP7_75t_L)
                               1064.8   data arrival time
   
                    0.0 1111.0 1111.0   clock core_clk (rise edge)
                           0.0 1111.0   clock network delay (ideal)
                         -30.0 1081.0   clock uncertainty
                           0.0 1081.0   clock reconvergence pessimism
                               1081.0 ^ u_credit.lookup_count[3]_reg/CLK (DFFHQNx1_ASAP7_75t_L)
                          -7.9 1073.1   library setup time
                               1073.1   data required time
   -------------------------------------------------------------------------
                               1073.1   data required time
                               -1064.8   data arrival time
   -------------------------------------------------------------------------
                                  8.3   slack (MET)

4 Not checked
=============

Both counts are before scan insertion and the clock tree, which add cells.
