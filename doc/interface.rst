.. ============================================================================
.. interface.rst : khadi_qm ports, registers and ordering rules
.. ============================================================================

=====================================
khadi_qm Interface and Register Guide
=====================================

1 Overview
==========

khadi_qm is the queue manager of one 200G switch port. Packets enter from the
crossbar on the ingress stream, are cut into 64-byte cells, wait in per-flow
queues in a shared buffer of 1,024 cells, and leave toward the port MAC on the
egress stream, one cell per two core cycles. A flow may send a cell only while
its count of cells in flight is below its credit limit. The downstream hop
returns credits on the credit-return port. Limits, status and counters are
reached through a daisy-chained register ring on its own clock.

This guide gives what is seen at the ports and registers. The internal
structure is given in the specification.

2 Parameters
============

The block has one parameter, listed in the following table.

=============  =========  ==============================================================
Parameter      Value      Meaning
=============  =========  ==============================================================
NUM_FLOWS      192..256   Flows served. Flow IDs 0 to NUM_FLOWS-1 are valid. The value
                          is readable in the ID register.
=============  =========  ==============================================================

3 Ports
=======

3.1 Port list
-------------

All ports are listed in the following table. Every input except ``out_ready``,
the clocks, the resets and ``scan_en`` is captured by a flop at the boundary,
and every output except ``scan_out`` comes straight from a flop.

===================  ====  =====  ========  ===================================================
Port                 Dir   Width  Clock     Description
===================  ====  =====  ========  ===================================================
clk                  in    1      \-        Core clock, 900 MHz
rst_n                in    1      async     Core reset, active low
ring_clk             in    1      \-        Ring clock, 250 MHz, asynchronous to ``clk``
ring_rst_n           in    1      async     Ring reset, active low
scan_en              in    1      \-        Scan shift enable, 0 in functional operation
scan_in              in    8      \-        Scan chain inputs
scan_out             out   8      \-        Scan chain outputs
in_valid             in    1      clk       Ingress beat valid
in_ready             out   1      clk       Ingress beat accepted when high with ``in_valid``
in_data              in    256    clk       Ingress beat data, byte 0 in bits 7:0
in_flow              in    8      clk       Flow ID, read on the first beat of a packet
in_last              in    1      clk       Last beat of the packet
in_bytes             in    5      clk       Valid bytes of the last beat, 0 means 32
out_valid            out   1      clk       Egress beat valid
out_ready            in    1      clk       Egress beat taken when high with ``out_valid``
out_data             out   256    clk       Egress beat data, byte 0 in bits 7:0
out_flow             out   8      clk       Flow ID of the cell
out_first            out   1      clk       First cell of a packet
out_last             out   1      clk       Last cell of a packet
out_bytes            out   6      clk       Valid bytes of the cell, 0 means 64
out_beat             out   1      clk       0 on the first beat of a cell, 1 on the second
cr_valid             in    1      clk       Credit return valid
cr_flow              in    8      clk       Flow ID of the return
cr_count             in    3      clk       Credits returned, 1 to 7
ring_in_valid        in    1      ring_clk  Ring message valid
ring_in_data         in    64     ring_clk  Ring message
ring_out_valid       out   1      ring_clk  Ring message valid
ring_out_data        out   64     ring_clk  Ring message
===================  ====  =====  ========  ===================================================

3.2 Ingress stream
------------------

A beat is transferred on a rising edge of ``clk`` at which ``in_valid`` and
``in_ready`` are both high. ``in_ready`` does not depend on ``in_valid`` in
the same cycle. The source may assert ``in_valid`` whenever it has a beat and
must hold the beat stable until it is transferred.

A packet is one or more beats, ending with the beat that has ``in_last`` high.
``in_flow`` is read on the first beat only. ``in_bytes`` is read on the last
beat only, and gives 1 to 31 valid bytes, or 32 for the value 0. Beats
``2k`` and ``2k+1`` of a packet form its cell ``k``. A last cell of one beat
still takes a whole cell time at ingress, so ``in_ready`` can be low for one
cycle after it.

The block takes one beat per cycle while ``in_ready`` is high. Under sustained
traffic of packets with an even number of beats, ``in_ready`` stays high
whatever the buffer holds. The exception is an ENQUEUED read during a run of
one-cell packets, which takes the FLOW_T read of a first cell after waiting 16
cycles and holds ``in_ready`` low for two cycles.

A packet is admitted or dropped whole, at its first beat. The checks are made
in the following order, and the first that holds drops the packet and counts
it in the named counter.

====  ============================================================  ===============
Step  Condition                                                     Counter
====  ============================================================  ===============
1     ``in_flow`` is NUM_FLOWS or more                              DROP_FLOW
2     The flow is disabled (its credit limit is 0)                  DROP_DISABLED
3     Fewer than 144 cells are free                                 DROP_FULL
4     The flow holds SHARE cells or more                            DROP_SHARE
5     The flow has no credit and fewer than 144 + RESERVE are free  DROP_NOCREDIT
====  ============================================================  ===============

A flow has credit when its count of cells in flight is below its limit. At
admission, cells read out and waiting for their first egress beat count as in
flight. A flow holds a cell from the cycle in which the cell is written to the
buffer, when CELLS_IN counts it, until the cell is read out of the buffer
toward the egress. A cell is read out before its first egress beat, and at
most four cells of all flows are read out and still wait for their first
egress beat. The beats of a dropped packet are accepted and discarded.

The free count and the cells held by the flow, as used for a packet, include
every cell of earlier packets. Cells freed by the egress from eight cycles
before the first beat to two cycles after it may or may not be counted in
either, because the decision is made in the cycle B after the beat loads. With SHARE at
1,024 step 4 never drops, because a flow that holds 1,024 cells leaves no cell
free and step 3 drops first.

A packet longer than 144 cells (9,216 bytes, 288 beats) is cut. Its 144th
cell is marked last with 64 valid bytes, the rest of its beats are accepted
and discarded, and the packet is counted once in CUT. A dropped packet is not
counted in CUT.

3.3 Egress stream
-----------------

A beat is transferred on a rising edge of ``clk`` at which ``out_valid`` and
``out_ready`` are both high. Once ``out_valid`` is high it stays high, with
all egress outputs stable, until the beat is transferred. ``out_ready`` may
change in any cycle and acts in that same cycle.

Every cell leaves as exactly two beats, first ``out_beat`` = 0 then
``out_beat`` = 1, with no beat of another cell between them. ``out_flow``,
``out_first``, ``out_last`` and ``out_bytes`` are equal on both beats.
``out_bytes`` gives the valid bytes of the cell (64 for the value 0), and is 0
on every cell but the last of a packet. Bytes past ``out_bytes`` are
undefined, including the whole second beat of a cell of 32 bytes or fewer.

``out_first`` is high on the first cell of each packet, so it is high on the
first cell that a flow sends after a cell with ``out_last`` high, and on the
first cell that it sends after reset. Cells of one flow leave in the order in
which they entered. Cells of different flows interleave.

The block sends a beat in every cycle in which ``out_ready`` is high and a
cell waits, whatever ``out_ready`` did in the cycles before, so waiting cells
leave at one cell per cell time (230.4 Gb/s). Each ring access to LIMIT or
FLOW_STATE takes one cell time from the egress, and a write of 0 to a flow in
the ready list a second one when the list reaches the flow.

A cell counts as waiting from 11 cycles after its first ingress beat or from
9 cycles after its last, whichever is later. The second is later only where
the source leaves gaps between the beats of the cell. The cell must also be
the next cell of its flow to start, and its flow must have credit. For this rule a
flow has credit when its limit has not changed in the last 20 cycles and its
count of cells in flight, plus the cells that it sent in that time, has
stayed below its limit. On an idle port the first egress beat of a cell whose
beats come back to back is therefore transferred at most 11 cycles after its
first ingress beat, given credit and ``out_ready`` high.

3.4 Credit return
-----------------

The downstream hop returns credits with ``cr_valid`` high for one cycle,
``cr_flow`` naming the flow and ``cr_count`` the number of cells (1 to 7) that
have left its buffer. The port has no ready, so every return is taken, one per
cycle at most.

The block keeps for each flow the count of its cells in flight, from 0 to 127.
It rises by one for each cell sent, at the cell's first egress beat, and falls
by ``cr_count`` for each return. A return is applied in the fourth cycle after
the one in which it is transferred, so admission and a FLOW_STATE read taken
in the cycles between still count its cells. A return is handled as in the
following table.

=======================================  ==============================  ==============
Case                                     Effect on the count             Counter
=======================================  ==============================  ==============
``cr_flow`` is NUM_FLOWS or more         none                            CR_BAD_FLOW
``cr_count`` is 0                        none                            none
Flow disabled                            lowered as below                CR_DISABLED
Return larger than the count             set to 0                        CR_EXCESS
Otherwise                                lowered by ``cr_count``         none
=======================================  ==============================  ==============

A return to a disabled flow still lowers its count, so that a flow disabled
with cells in flight drains to 0 and can be enabled again. When the count is
already 0 the return changes nothing but counts in CR_EXCESS. A return to a
disabled flow that is also too large counts in both counters.

3.5 Register ring
-----------------

The ring runs on ``ring_clk``. A message is transferred on every rising edge
of ``ring_clk`` at which ``ring_in_valid`` is high. The ring has no
back-pressure. A message sampled on ``ring_in`` at one edge leaves on
``ring_out`` after the next edge, through an input and an output flop. The
block forwards each message that it does not take, and inserts its own
responses in output slots that no message fills. The fields of a message are given in the
following table.

=======  =========  ==========================================================
Bits     Field      Meaning
=======  =========  ==========================================================
63:62    kind       0 read request, 1 write request, 2 response, 3 reserved
61:56    hop        Requests: number of nodes to pass before the target
55:52    status     Responses: outcome, see below; 0 in requests
51:48    \-         0
47:32    address    Register address
31:0     data       Write data, or read data and the register value after a write
=======  =========  ==========================================================

A request with ``hop`` 0 is taken by this node. A request with any other
``hop`` is forwarded with ``hop`` lowered by one. Responses and messages of
kind 3 are forwarded unchanged. A response has ``hop`` 0 and echoes the
request's address. Its status is one of the following.

======  ===========  =============================================================
Status  Name         Meaning
======  ===========  =============================================================
0       OK           Done. Read data, or the register value after the write
1       REJECTED     Limit write refused (see LIMIT), data holds the current limit
2       BAD_ADDRESS  No register at the address, a write to a read-only register,
                     or a flow register of a flow NUM_FLOWS or above
3       BUSY         A request arrived while an earlier one was still pending
4       ABORTED      The core domain was reset while the request was pending
======  ===========  =============================================================

The ring master keeps at most one request pending on this node. A request that
reaches the node while another is pending is answered with BUSY in its own
slot and is otherwise ignored. A request is answered after it crosses to the
core clock and back, in 8 to 40 ring cycles, plus one ring cycle for each slot
that a forwarded message fills while the response waits, whatever
``out_ready`` does. A LIMIT write of 0 also waits until no cell of its flow
can start (Section 4), so with ``out_ready`` low it waits until the port has
taken the first beat of every cell of the flow already on its way out.
Requests wait as well while the core domain is in reset or running its
initialization sweep. The data field of a BAD_ADDRESS response is 0, and of a
BUSY or ABORTED response undefined.

3.6 Scan
--------

``scan_en`` is 0 in functional operation. In the scan mode it is 1, both
clocks run at 100 MHz, and the eight chains shift from ``scan_in`` to
``scan_out``. Chain 7 holds the ring-domain flops alone. The chains are
inserted after synthesis, so the RTL drives ``scan_out`` with 0.

4 Registers
===========

Registers are 32 bits wide. Unused bits read as 0 and are ignored on write.
Every register is listed in the following table. Counters count to
2\ :sup:`32`-1, wrap to 0, and are cleared by the core reset alone.

============  ==============  ======  ===========  ===============================================
Address       Name            Access  Reset        Contents
============  ==============  ======  ===========  ===============================================
0x0000        ID              RO      see right    [31:16] 0x514D, [8:0] NUM_FLOWS
0x0001        STATUS          RO      0x0          [0] core ready (reset and sweep done),
                                                   [26:16] free cells
0x0002        RESERVE         RW      128          [9:0] free-cell reserve for flows without
                                                   credit, 0 to 880
0x0003        SHARE           RW      1024         [10:0] cells held by a flow at which its
                                                   packets are dropped, 0 to 1,024
0x0010        DROP_FLOW       RO      0            Packets dropped, flow ID out of range
0x0011        DROP_DISABLED   RO      0            Packets dropped, flow disabled
0x0012        DROP_FULL       RO      0            Packets dropped, fewer than 144 cells free
0x0013        DROP_NOCREDIT   RO      0            Packets dropped, no credit and reserve reached
0x0014        CUT             RO      0            Packets cut at 144 cells
0x0015        CR_BAD_FLOW     RO      0            Credit returns to a flow out of range
0x0016        CR_DISABLED     RO      0            Credit returns to a disabled flow
0x0017        CR_EXCESS       RO      0            Credit returns larger than the count in flight
0x0018        CELLS_IN        RO      0            Cells written to the buffer
0x0019        CELLS_OUT       RO      0            Cells sent on the egress
0x001A        DROP_SHARE      RO      0            Packets dropped, flow holds SHARE cells or more
0x1000 + f    LIMIT[f]        RW      0            [6:0] credit limit of flow f, 0 disables it
0x2000 + f    FLOW_STATE[f]   RO      0            [6:0] cells in flight, [8] flow holds cells,
                                                   [26:16] cells held in the buffer
0x3000 + f    ENQUEUED[f]     RO      0            [10:0] cells enqueued to flow f, modulo 2048
============  ==============  ======  ===========  ===============================================

A write of a RESERVE value above 880 stores 880, and a write of a SHARE value
above 1,024 stores 1,024. The response to a write gives the value stored.

The fields of a FLOW_STATE read are taken in the same core cycle, between the
arrival of the request and its response. Bits 26:16 give the cells held by the
flow (Section 3.2). They fall short of the cells of the flow admitted and not
yet sent by its cells still in assembly and by its cells read out and waiting
for their first egress beat. Bit 8 is 1 exactly when bits 26:16 are not 0.

LIMIT[f] follows these rules. A write of 0 is always accepted. No cell of the
flow starts after the response, but the second beat of a cell already started
may follow it. A nonzero write is accepted only while the limit is 0 and the
flow has no cell in flight, and is otherwise answered REJECTED with no change.
A cell is never sent while the flow's count of cells in flight is at or above
its limit, so a downstream hop that checks cells in flight against the limit
sees no overrun. Cells that a disabled flow holds wait in the buffer, and are
sent when it is enabled again. A flow with a limit of 0 keeps no reserved
cells, so new packets to it are dropped (DROP_DISABLED).

5 Resets
========

5.1 Core reset
--------------

``rst_n`` is asynchronous at the pin and synchronized to ``clk`` by three
flops, so the core domain is in reset from the third rising edge after the pin
falls until the third rising edge after it rises. A beat can still be
transferred on either stream at the fourth rising edge of ``clk`` after
``rst_n`` falls, and from the fifth, ``in_ready`` and ``out_valid`` are low.
A beat transferred before the reset takes hold is lost with it. A core reset
must be held low for at least five ring cycles (20 ns), so that the ring node
sees it. A sweep of 256 cycles or more then initializes the flow memories.
While the core domain is in reset or sweeping, ``in_ready`` and ``out_valid``
are low and ring requests for this node wait. STATUS[0] is 1 once the sweep
has ended, and the first cycle with ``in_ready`` high can transfer a beat.
Credit returns are counted from the second cycle before the first cycle with
``in_ready`` high, and are ignored and not counted before it.

A core reset empties every queue, frees every cell, clears every count of
cells in flight, every count of cells held and every counter, sets every
limit to 0, RESERVE to 128 and SHARE to 1,024.
Every flow is then disabled until the ring enables it again.

The core reset is also a reset of the ingress link. The block takes the first
beat after the reset as the first beat of a packet, with whatever ``in_flow``
it carries. The source must drop the packet in progress when ``rst_n`` falls
and offer the first beat of a new packet next, once ``rst_n`` is high again.

The core reset is a reset of the egress link as well. The downstream hop must
reset its own state for this port with it, and must not return credits for
cells sent before it. Any such return must reach ``cr_`` before STATUS[0]
rises, that is within 258 cycles after the core domain leaves reset, because a
later one could lower the count of a flow that the ring has enabled again.
Returns that still arrive find disabled flows with no cells in flight and
change nothing (CR_DISABLED and CR_EXCESS).

A ring request whose crossing to the core domain has begun when the ring
node sees the core reset (two to three ring cycles after the core domain
enters reset) is answered ABORTED. A request answered by the core in the last
three ring cycles before that may be answered either normally or ABORTED. A
request that arrives during the reset or sweep waits and is carried out
after it.

5.2 Ring reset
--------------

``ring_rst_n`` is asynchronous at the pin and synchronized to ``ring_clk`` by
three flops, so the ring node is in reset from the third rising edge of
``ring_clk`` after the pin falls until the third after it rises. A ring reset
must be held low for at least five ring cycles (20 ns), so that the
acknowledge of a request answered before it has fallen when the ring node
leaves reset.
``ring_out_valid`` is then low, and ``ring_in`` messages are not taken or
forwarded, including the message sampled at the edge at which the reset
starts. A request pending at the ring reset is dropped without a response.
Traffic, limits, RESERVE, SHARE and counters are untouched, and a write that
had already crossed to the core domain takes effect. The first message in the
first ring cycle after the reset is handled normally, and a response that was
left over from before the reset is never delivered. A request taken just after a ring
reset can wait about four more ring cycles while the core domain finishes a
request of before the reset.

6 Requests that meet
====================

Where two requests can act on one flow, cell or register in the same cycle,
the outcome is given in the following table.

================================================  =============================================================
Case                                              Outcome
================================================  =============================================================
Enqueue to a flow whose last cell is being        The new cell joins the flow's queue and is sent after it.
served                                            No cell is lost or reordered.
Credit return to the flow being served in the     Both act. The count changes by one less ``cr_count``, and is
same cycle                                        0 at least.
Ring write of LIMIT to a flow whose scheduler     The write takes effect and every copy that the scheduler holds
word is held or about to be written               is updated. A read of LIMIT after the response gives the
                                                  written value. A write of 0 stops the flow before its next
                                                  cell.
Ring read of a counter in a cycle in which it     The read gives the value before or after that cycle's count.
counts                                            No count is lost.
Ring read of FLOW_STATE while a count changes     The read gives the value before or after the change.
Ring read of ENQUEUED while the flow enqueues     The read gives the value before or after the enqueue.
Ring write of RESERVE or SHARE while a packet     The packet is admitted or dropped by the value before or
starts                                            after the write.
Core reset alone                                  As in Section 5.1. The ring node keeps running.
Ring reset alone                                  As in Section 5.2. Traffic keeps running.
Access in the first cycle after a reset ends      Handled normally: an ingress beat in the first cycle with
                                                  ``in_ready`` high, a credit return in the second cycle
                                                  before the first cycle with ``in_ready`` high, a ring
                                                  message in the first ring cycle after the ring reset ends.
================================================  =============================================================
