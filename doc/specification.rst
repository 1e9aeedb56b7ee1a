.. ============================================================================
.. specification.rst : khadi_qm design specification
.. ============================================================================

======================
khadi_qm Specification
======================

1 Function
==========

khadi_qm is the per-flow queue manager of one 200G port of a 64-port fabric
switch. It takes packets from the switch crossbar, cuts them into 64-byte
cells, keeps one cell list per flow in a shared buffer of 1,024 cells, and
sends cells toward the port MAC. The die carries 64 copies of the block, so
every square micrometre is paid for 64 times.

The next cell always comes from a round-robin list of ready flows, the linked
list of ready virtual circuits of Katevenis, Fast Switching and Fair Control
of Congested Flow in Broad-Band Networks, Section 4.3. Flows are inserted at
the list tail, so no flow can race the scan. A flow is ready when it holds a
cell and has a credit. Credits follow the hop-by-hop permit scheme of the same
document (Section 2.1). The downstream hop returns them one return per cycle,
and the register ring programs each flow's credit limit from its link round
trip.

What is seen at the ports and registers is given in the khadi_qm Interface and
Register Guide, which this specification does not repeat. The main figures of
the block are given in the following table.

=====================  =========================================================
Figure                 Value
=====================  =========================================================
Core clock             900 MHz (1.111 ns)
Cell                   64 bytes, two beats of 256 bits
Cell time              2 core cycles (2.222 ns)
Port rate              one cell in and one cell out per cell time, 230.4 Gb/s
                       each way
Flows                  NUM_FLOWS, 192 to 256, with an 8-bit flow ID
Buffer                 1,024 cells
Largest packet         144 cells (9,216 bytes), longer packets are cut
Credit limit           0 to 127 cells per flow, 0 disables the flow
Idle-port latency      first egress beat at most 11 cycles after the first
                       ingress beat, with the beats of the cell back to back
Size                   about 63,000 synthesized cells at NUM_FLOWS 192
                       (Section 5.4), 16 macros of 256x128, 7 of 256x32
Corner                 SS, 0.63 V, 100 C, 5% OCV (hold also at FF)
=====================  =========================================================

2 Levels and names
==================

The block is implemented flat as one level, ``khadi_qm``, so flat timing is
the sign-off timing and the IR-drop limit is not shared between levels. The
base revision is signed off first. The ECO revision is an incremental run on
the routed base database (Section 12.4) with its own sign-off configuration,
which holds the same limits and adds the ECO's own targets.

The fixed names are listed in the following table.

=====================  =========================================================
Item                   Name
=====================  =========================================================
Level and top module   ``khadi_qm``
Parameter              ``NUM_FLOWS``, 256 unless set lower after synthesis
Modes                  ``func`` (functional), ``scan`` (scan shift)
Clocks                 ``core_clk`` on port ``clk``, ``ring_clk`` on port
                       ``ring_clk``
Resets                 ``rst_n`` (core), ``ring_rst_n`` (ring)
Port prefixes          ``in_``, ``out_``, ``cr_``, ``ring_in_``, ``ring_out_``,
                       ``scan_``
=====================  =========================================================

The RTL is Verilog, one module per file. The units are listed in the following
table with a first size estimate at 256 flows.

====================  ========================================================  =========
Module                Function                                                  Cells
====================  ========================================================  =========
``qm_ingress``        boundary flops, skid buffer, segmenter, admission, drops  3,000
``qm_free_list``      free-cell bitmap, two-level search, free count            4,500
``qm_cell_buffer``    16 SRAM wrappers, write fan-out, bank read multiplexer    2,500
``qm_queue``          LINK, FLOW_T, FLOW_H, successor bitmap, enqueue and       7,000
                      dequeue control
``qm_credit``         credit counters, credit-return port, lookups              10,500
``qm_scheduler``      SCHED, front buffer, pending search, rounds               3,500
``qm_egress``         cell read-out, egress buffer, output stage                3,000
``qm_ring_node``,     ring node, clock crossing, registers, counters, sweep     2,500
``qm_regs``
wrappers              ``qm_sram_256x128``, ``qm_sram_256x32``,                  500
                      ``qm_clock_gate``, ``qm_sync``, ``qm_reset_sync``
====================  ========================================================  =========

The sum is about 37,000 cells after synthesis. Placement, scan and clock-tree
buffering add about a fifth, which gives about 44,500. NUM_FLOWS is set after
the first synthesis to the value that comes nearest 50,000 cells, with no
change in throughput. The synthesized design is larger than this estimate,
mostly in the per-flow occupancy counters and credit state, and at
NUM_FLOWS 192, the bottom of its range, it has about 63,000 cells
(Section 5.4). NUM_FLOWS is therefore 192.

3 Clocking
==========

3.1 Clocks
----------

The ring clock is asynchronous to the core clock and runs the ring side of
``qm_ring_node`` alone. The core clock runs everything else. The
clocks are listed in the following table.

==========  ============  ==========  ==========  ================================
Clock       Port          ``func``    ``scan``    Domain
==========  ============  ==========  ==========  ================================
core_clk    ``clk``       1.111 ns    10 ns       every unit but the ring side
ring_clk    ``ring_clk``  4.0 ns      10 ns       ring side of ``qm_ring_node``
==========  ============  ==========  ==========  ================================

Every clock gate is an ICG cell inside ``qm_clock_gate``. Its enable is the
function enable ORed with the synchronized reset of its domain, so gated flops
see the synchronous reset, and its test enable is ``scan_en``.

3.2 Crossing
------------

Ring requests cross to the core through a four-phase request and acknowledge
handshake. The request and the acknowledge each pass a two-flop synchronizer
(``qm_sync``), and the fields beside them are held stable while the strobe is
high, so they cross without synchronizers. The signals that cross are listed
in the following table. No other signal crosses.

======================================  ============  =======  =================
Signal                                  Direction     Bits     Crossing
======================================  ============  =======  =================
request line                            ring to core  1        two flops
request write, address and data         ring to core  49       held
acknowledge                             core to ring  1        two flops
response status, data and tag           core to ring  37       held
ring reset                              ring to core  1        two flops
core reset                              core to ring  1        two flops
======================================  ============  =======  =================

The core side sets its tag bit for every request that it takes, and the ring
reset clears it. The answer to a request orphaned by a ring reset therefore
carries a clear tag, and the ring side completes its handshake, drops it and
raises the request line again for the request now pending. An ABORTED answer
always carries a set tag. The ring side drops the request line while the core
domain is in reset, so a request aborted by a core reset is never taken after
it. The crossing paths are bounded to 1 ns of data path in both directions,
which is less than one core period, so held data has settled before the
synchronized strobe is used.

4 Resets
========

Every flop is a scan flop with a synchronous reset, because ASAP7 has no scan
flop with an asynchronous reset. Each reset pin feeds its own three-flop
synchronizer (``qm_reset_sync``), whose output follows the inverted pin three
clock edges later. The clock of a domain must run while its reset pin is low.
A core reset must last at least five ring cycles (20 ns), so that the ring
side sees it and drops its request line before the core leaves reset.

The effect of a reset of one domain alone is summarized in the following
table. The behaviour at the ports is given in the khadi_qm Interface and
Register Guide, Section 5.

=======================  ==================================  ==================================
State                    Core reset alone                    Ring reset alone
=======================  ==================================  ==================================
Queues and free cells    emptied, every cell free            untouched
Limits, RESERVE, SHARE   every limit 0, RESERVE 128,         untouched
                         SHARE 1,024
Counts and counters      cleared                             untouched
Stream ports             ``in_ready``, ``out_valid`` low,    traffic continues
                         returns ignored, until the sweep
                         ends
Ring node                keeps running, a pending request    ``ring_out_valid`` low, messages
                         is answered ABORTED, new requests   neither taken nor forwarded, a
                         wait for the sweep                  pending request is dropped
Crossing                 core side reset, ring side drops    ring side reset, core side clears
                         its request and answers ABORTED     its copy of the tag
Initialization sweep     runs for 258 cycles                 none
=======================  ==================================  ==================================

The sweep writes zero into every word of the seven 256x32 macros, one word per
cycle in each, so every count of cells enqueued and every limit starts at 0.
It ends with the core-ready flag (STATUS[0]), and the first cycle after it is
cycle A of a cell time. The core reset is also a reset of the link, and the
downstream hop must reset its state for this port with it.

5 Memories and state
====================

5.1 Macros
----------

Every macro is single-port, with one read or one write per cycle, and has no
write mask, so every word is written whole. A read gives its data in the next
cycle, and every macro input comes from a flop. The macros are used as listed
in the following table.

=======  ===================  =====  ===========================  ======================
Group    Macro                Count  Index                        Word
=======  ===================  =====  ===========================  ======================
BUF      ``fakeram_256x128``  16     cell, bank ``cell[9:8]``     128-bit slice
LINK     ``fakeram7_256x32``  4      cell, bank ``cell[9:8]``     next cell of the flow
FLOW_T   ``fakeram7_256x32``  1      flow                         tail and count
FLOW_H   ``fakeram7_256x32``  1      flow                         head of an empty flow
SCHED    ``fakeram7_256x32``  1      flow                         ready-list link
=======  ===================  =====  ===========================  ======================

The cell buffer has four banks of four macros. A cell of 512 bits fills one
row of one bank, with beat 0 in the low 256 bits and beat 1 in the high.

5.2 Words
---------

A descriptor of 17 bits names a cell and carries what the egress needs from
it. It holds the cell address in bits 16:7, the last flag in bit 6 and the
byte count in bits 5:0, coded as ``out_bytes``. The 32-bit words are listed in the
following table. Words of flows at NUM_FLOWS and above are not used.

=======  ========================================================================
Word     Fields
=======  ========================================================================
LINK     [16:0] descriptor of the next cell of the same flow
FLOW_T   [20:10] cells enqueued modulo 2,048, [9:0] tail cell address
FLOW_H   [16:0] descriptor of the first cell of a flow that was empty
SCHED    [31:24] next listed flow, [23:17] own credit limit, [16:0] head
         descriptor of the next flow, or of its own head while parked
=======  ========================================================================

5.3 Flop state
--------------

The state held in flops is listed in the following table.

=====================  ==============  =========================================
State                  Bits            Use
=====================  ==============  =========================================
Free-cell bitmap       1,024           a free cell is 1, in 32 gated words
Free candidates        2 x 10          the next free cells, found ahead
Successor bitmap       1,024           a cell whose LINK word holds its
                                       successor is 1
Credit counters        NUM_FLOWS x 7   cells served and not yet returned
Occupancy              NUM_FLOWS x 11  cells written and not yet freed, one
                                       gated word per flow
Occupancy registers    2 x 11 + 9      occupancy of the flow in assembly and of
                                       the flow at S, that flow and its free
Flow flags             NUM_FLOWS x 7   non-empty, enabled, exhausted, active,
                                       parked, served this round, packet start
Front buffer           2 x 33          next list flows with head descriptor
                                       and limit
List registers         34              spill count, tail flow and limit, flows
                                       left in the round, round started at the
                                       last choice
=====================  ==============  =========================================

A flow is exhausted when its count has reached its limit. The flag stands in
for a comparison with the limit, which lives in SCHED and is not at hand for
admission or the pending search. A flow is active while it is listed or has
an operation in the scheduler pipeline.

5.4 Synthesized size
--------------------

At NUM_FLOWS 192, the smallest flow count accepted, the synthesized netlist
holds 62,657 standard cells besides the 23 macros. The size of the block at
that flow count is therefore about 63,000 cells. The cells of each unit are
given in the following table. They are counted once the flow's synthesis has
flattened the netlist, by the unit instance name that every cell keeps.

=====================  ======  ======  ==============================================
Unit                   Cells   Share   Main contents
=====================  ======  ======  ==============================================
``qm_credit``          13,450  21.5%   credit counters with enabled and exhausted
                                       flags (1,809 flops, 192 clock gates), return
                                       pipeline, count and flag lookups
``qm_queue``           13,338  21.3%   occupancy counters and registers (2,143
                                       flops, 192 clock gates), successor bitmap
                                       (1,024 flops), non-empty flags, LINK, FLOW_T
                                       and FLOW_H control, 6 macros
``qm_scheduler``       12,671  20.2%   active, parked, served and packet-start flags,
                                       pending search, front buffer, operation
                                       pipeline (1,193 flops), SCHED macro
``qm_free_list``       6,760   10.8%   free-cell bitmap in 32 gated words, two-level
                                       search (1,063 flops)
``qm_egress``          5,612   9.0%    two gated cell slots of 512 bits, read slot,
                                       staging pair, output stage (1,883 flops)
``qm_ingress``         4,303   6.9%    boundary flops, skid buffer, cell assembly,
                                       admission (1,364 flops)
``qm_cell_buffer``     2,968   4.7%    16 BUF macros, write fan-out, bank read
                                       multiplexer
``qm_regs``            2,689   4.3%    eleven 32-bit counters, configuration
                                       registers, sweep (486 flops)
``qm_ring_node``       846     1.4%    ring node and clock crossing (274 flops)
``qm_reset_sync`` x 2  12      0.0%    reset synchronizers
Top level              8       0.0%    port buffers and one tie cell
Total                  62,657  100.0%  11,647 flops, 455 clock gates, 23 macros
=====================  ======  ======  ==============================================

The table is generated by ``make cell-breakdown``, which runs the synthesis
script and writes the counts to ``cell_breakdown.rpt``.

Before flattening, the units hold 62,803 standard cells. Flattening removes
153 cells of ``qm_ring_node`` that hold and load bits 31:11 of the request
data, which ``qm_regs`` never reads, and adds 7 buffers at the top where
``out_flow`` and ``scan_out`` share a net with another port or signal.

The occupancy counters (Section 7.7) take 4,719 cells, 7.8% of the block.
These are the cells of ``qm_queue`` that serve the counters alone, which are
2,143 flops, 192 clock gates, the two flow decoders, the read multiplexer and
the update logic. SHARE and the admission check in other units are not
counted.

6 Cell time and memory access plan
==================================

6.1 Rates and slots
-------------------

A cell of 512 bits passes each way once per cell time of two cycles, which
gives 512 bits / 2.222 ns = 230.4 Gb/s. The ingress stream carries one beat of
256 bits per cycle, the same rate. Each single-port macro gives two accesses
per cell time. A cell time is cycle A followed by cycle B, and every macro is
written in cycle A and read in cycle B. The use of each slot is given in the
following table.

========  =====================================  =====================================
Memory    Cycle A (write)                        Cycle B (read)
========  =====================================  =====================================
BUF       the assembled cell, to one bank        the served cell, from one bank
LINK      the new cell's descriptor, into the    the served cell's word, its successor
          tail cell's word
FLOW_T    the new tail and count                 tail and count, at the first cell of
                                                 every packet, or a ring ENQUEUED read
FLOW_H    the first descriptor of a flow that    that descriptor, when the flow is
          was empty                              served from the pending set
SCHED     append at the tail, a parked flow's    the chosen flow's own word, for a
          own word, or a ring LIMIT write        pending, fresh, late or ring
                                                 operation, or a list flow with
                                                 nothing behind it in the front buffer
========  =====================================  =====================================

6.2 Derivations
---------------

The access plan rests on three derivations.

1. The occupancy of a flow changes in every cell time for the enqueue flow
   and for the served flow, which can be the same flow. Kept in FLOW_T and
   FLOW_H it would need a read and a write for each, four accesses, and the
   first cell of an empty flow needs a fifth. It is therefore kept in flops
   (Section 7.7). FLOW_T holds only the count of cells enqueued, for the
   ENQUEUED register, and is read at the first cell of every packet, so it is
   always written back whole. Emptiness comes from the successor bitmap.
2. The head descriptor of a listed flow travels in its predecessor's SCHED
   word. A list pop then needs no FLOW_H access, and FLOW_H is read only when
   a flow joins service from outside the list.
3. A SCHED word is written only for a flow whose word has been read, because
   the limit in it must be written back whole. A flow therefore joins the list
   only after it has been served once, and is served from the pending set or
   by a fresh or late operation before that (Section 8).

The occupancy costs 11 flops for each flow and a shared update path. Its
cells at 192 flows are derived in the following table. The read multiplexer
takes about one cell for each bit that it selects from, and a flow decoder
one AND gate for each flow with two 4-to-16 predecoders.

=====================================  ===========  ===========================
Part                                   Cells        Derivation
=====================================  ===========  ===========================
Occupancy flops                        2,112        192 x 11
Clock gates                            192          one per flow
Read multiplexer                       about 2,000  2,112 bits
Flow decoders, read and write          about 450    2 x (192 + 32)
Registers, adders and forwarding       about 260    31 flops and their logic
Total in ``qm_queue``                  5,021        synthesis
=====================================  ===========  ===========================

With SHARE, DROP_SHARE and the admission step in ``qm_regs`` and
``qm_ingress``, the occupancy adds 5,145 cells to the block in synthesis.

6.3 Ring access slot
--------------------

A ring access to LIMIT is a read-modify-write of the flow's SCHED word. It is
carried out as a scheduler operation of its own, which reads the word in its
read slot and writes it in its write slot. A FLOW_STATE read is an operation
too, so that it sees the count at one fixed stage. Each ring access to LIMIT or
FLOW_STATE takes one cell time from the egress, and a write of 0 to a flow in
the ready list a second one when the list reaches the flow. An ENQUEUED read
takes a FLOW_T read slot that no first cell needs, or any slot after waiting
16 cycles. The ring node carries one request at a time, and a request takes at
least 8 ring cycles (32 ns, 14 cell times), so ring operations take at most
one cell time in 14.

7 Pipeline
==========

7.1 Ingress and enqueue
-----------------------

The boundary flops take every beat. A head-of-line beat, from the two-entry
skid buffer or else from the boundary flops, loads into the cell assembly.
Beat 0 of a cell loads only at the end of a cycle A, and beat 1 at the end of
any cycle. ``in_ready`` for cycle t+1 is high when the core is ready and the
skid count after cycle t plus ``in_ready`` of cycle t is at most one, so two
beats in flight always find room. Packets with an even number of beats keep
beat 0 in cycle A, and a misaligned beat 0 costs one low cycle. A(w) and B(w)
are the two cycles of cell time w. The stages of a cell written in cell time w
are listed in the following table.

=====  ==========  ================================================================
Stage  Cycle       Action
=====  ==========  ================================================================
Admit  B after     admission from the enabled and exhausted flags and the free
       beat 0      count, and the FLOW_T read of a first cell
Q      B(w-1)      cell complete and kept, BUF write address and enables loaded
Write  A(w)        BUF write to the bank of the cell, free candidate taken
L      B(w)        tail from FLOW_T or from the previous cell of the packet,
                   FLOW_H write chosen for an empty flow and LINK otherwise
W      A(w+1)      LINK or FLOW_H write, FLOW_T write, successor bit of the tail
                   set
=====  ==========  ================================================================

A cell that the scheduler takes while it is written (Section 7.5) gets no
LINK or FLOW_H write. The free list searches without pause in two levels. The
first cycle registers the lowest 32-bit word with a free cell, and the second
finds the lowest free bit of that word in the live bitmap, clears it and
pushes the cell into a two-entry candidate queue. The free count is the number
of ones in the bitmap plus the candidates.

7.2 Scheduler operations
------------------------

The scheduler starts one operation per cell time. Operation k runs through
seven stages of one cycle each, listed in the following table, and owns
exactly one SCHED read slot (R) and one SCHED write slot (W), so operations
never collide on SCHED.

=====  ======  ================================================================
Stage  Cycle   Action
=====  ======  ================================================================
C      A(k-1)  choose the operation, update the front buffer, round and flags,
               load the SCHED and FLOW_H read addresses
R      B(k-1)  SCHED and FLOW_H read where needed
P      A(k)    head descriptor and limit, enable check, egress room, BUF and
               LINK read addresses loaded
S      B(k)    BUF and LINK read, successor bit looked up, count raised by one,
               exhausted flag set at the limit
D      A(k+1)  successor chosen, served cell freed, outcome decided
E      B(k+1)  SCHED write loaded
W      A(k+2)  SCHED write
=====  ======  ================================================================

An operation is one of six kinds. A list operation serves the list front. A
pending operation serves a flow from the pending set, with its head from FLOW_H
or, when parked, from its own SCHED word. A continuation serves again the flow
whose operation is in P, and is void at P if that flow does not stay ready. A
fresh operation serves the first cell of an empty flow while it is written,
and is valid at P only if the cell was admitted and written in that cycle A,
its flow is enabled, not exhausted and not active, and no earlier cell of the
flow is still being linked. A late operation serves a cell that no fresh
operation took, written in the cycle A of its choice to a flow that was empty,
not active, enabled and not exhausted in the cycle B before, with no cell of
the flow at the link stage. It takes its head from the link stage instead of
FLOW_H, and is valid at P only if at R the flow was empty, enabled, not
exhausted and not active and its own cell was at the link stage. A fresh or late operation marks its flow active
and served only once it is valid at P. A ring operation serves no cell.

When the egress has no room at P, the operation is held there, and C chooses
no cell operation until it proceeds. A ring operation is still chosen. The
held operation then keeps its flow, head and limit and waits aside for one
cell time while the ring operation passes P, and C chooses nothing in that
cell time. In the next cell time the held operation returns to P, where it is
served, held again, or parked if the ring write disabled its flow.

The outcome at D is one of four. The flow empties when the cell has no
successor. It continues when the next operation is its continuation. It is
appended when it stays ready, into the front buffer when the list is held
there alone and SCHED[tail] otherwise. It is parked when it keeps cells but is
disabled or exhausted, and its own SCHED word then takes its head descriptor.

A first cell is served by a fresh operation instead of through the pending
set and FLOW_H, because that saves the pending search and a FLOW_H read and
brings the idle-port latency down to 7 or 8 cycles (Section 10). A fresh
operation is tried in every cell time from the loading of the first beat
until the cell is written, so a cell whose beats come with gaps is still
taken as it is written. A cell written in a cycle A to an empty flow with
credit that no fresh operation takes, a later cell of a packet whose flow has
just emptied included, is served by a late operation chosen in that cycle,
ahead of a continuation (Section 8). The continuation could prove void at P
and leave the egress idle, while the flow in P is appended at D if it stays
ready. When a higher choice takes that cell time, the cell's flow becomes
the pending candidate of the next cell time if the search finds none, one
cell time before the search could see it. A flow that stays ready with no other flow ready
is served by continuations, so it fills the link back to back without any
SCHED access.

7.3 Egress
----------

The cell read at S of operation k enters the read slot at the end of B(k).
The bank multiplexer loads it into one of two cell slots at the end of A(k+1).
The head cell slot unloads at the end of any cycle in which the second-beat
register is free and no cell is staged, whatever ``out_ready`` does. The
second-beat register takes the upper half of the cell. If the output stage
loads in that cycle it takes the lower half as the first beat. Otherwise a
staging register beside the second-beat register, behind the same clock gate,
takes the lower half and the sideband, and the cell waits whole in the two
(the staging pair) until the output stage loads. The output stage loads when
``out_ready`` is high or ``out_valid`` is low. ``out_ready`` reaches only the hold multiplexers of
the output stage and the valid flags of the second-beat register and the
staging pair. It does not reach the cell slots or the scheduler.

The egress has room for operation k at P when the cell slots and the read
slot hold fewer than two cells, counting the slot that unloads in that cycle,
which is known from flops alone. At most four cells are therefore on their
way between S and their first egress beat, in the read slot, the two cell
slots, and the staging pair or the output stage.

7.4 Credit
----------

The credit counter of a flow counts cells served at S and not yet returned.
The count seen at the ports and in FLOW_STATE is that counter less the cells
of the flow in the read slot, the cell slots, the staging pair and the output
stage while it shows beat 0, so it rises at the first egress beat. A return
passes four stages. The boundary flops take it in cycle t+1, the flow's counts
are looked up in t+2, the two returns ahead of it to the same flow are
subtracted and the amount d is clamped to the visible count in t+3, and d is
applied in t+4 in the same adder as any service of the flow. A return with d
above 0 clears the exhausted flag.

7.5 Forwarding
--------------

The hazards that the pipeline forwards are listed in the following table. No
other in-flight update is forwarded.

==============================================  ================================================
Case                                            Forwarding
==============================================  ================================================
Enqueue to a flow whose last cell is at D       the successor comes from the LINK write of this
                                                cycle A, or from the cell written in this cycle
                                                A, which is then marked taken
Credit return to the flow being served          the service adds one and the return subtracts d
                                                in one adder, and two returns ahead are
                                                subtracted before d is clamped
First cell of a packet behind a packet of the   the FLOW_T data comes from the FLOW_T write of
same flow                                       this cycle A
Ring LIMIT write to a flow whose limit is       every held copy takes the new limit from S to W,
held or about to be written                     and the write keeps the next flow and head
                                                written to the word after its read
List front at C                                 from the front buffer, the refill read for the
                                                previous operation, or the flow appended at D
Continuation and fresh operation at P           the head is the successor chosen at D, or the
                                                cell written in this cycle A
Late operation at P                             the head is the cell at the link stage, whose
                                                FLOW_H write comes too late for a read at R
Free of a tail cell at the edge that sets its   the free wins, and the successor was forwarded
successor bit                                   at D
Occupancy read of a flow whose occupancy is     the occupancy register takes the value written
written in the same cycle                       in that cycle instead of the read (Section 7.7)
==============================================  ================================================

7.6 Ring operations
-------------------

A ring operation has the highest priority at C, and is chosen even while an
operation is held at P (Section 7.2). A LIMIT write is decided at S. A write
of 0 is always accepted and a nonzero write only for a disabled flow whose
visible count is 0. The enabled and exhausted flags change at the end of S,
and SCHED[f] is written at W. A write of 0 is answered once no cell of the
flow waits in the read slot, the cell slots, the staging pair or the output
stage before its first beat, so no cell of the flow starts after the response.
The second beat of a cell already started may follow it. The core answers no
request while in reset or sweeping.

A FLOW_STATE read takes the visible count and the occupancy at S. The
occupancy comes from the register of the flow at S (Section 7.7). It includes
every cell written up to cycle A of that cell time and excludes every cell
served by an operation before the ring operation, because the free of the
operation just before is written in that same cycle B and forwarded. Bit 8
of the result is taken from the same occupancy, and is set when it is not 0.

7.7 Occupancy
-------------

The occupancy of each flow is an 11-bit word of flops behind the flow's own
clock gate. One write value goes to every word, and a decoder of the written
flow opens one gate. Cycle A writes the enqueue of the cell written to the
buffer in that cycle, and cycle B writes the free of the cell served at D in
the cycle A before, so the two changes of a cell time are applied in turn even
when they hit one flow. Each write value is one of two registers plus or minus
one. The registers are listed in the following table.

==============  ===================  ==========================================
Register        Flow                 Update
==============  ===================  ==========================================
Admission       the flow in          loaded from the read in the cycle A in
                assembly             which a first beat loads, then counts its
                                     enqueues in A and its frees in B
Served          the flow at S        loaded from the read in every cycle B,
                                     then counts an enqueue of that flow in
                                     the next cycle A
==============  ===================  ==========================================

A 192-way read multiplexer takes the flow of the first beat in cycle A and the
flow at S in cycle B. It feeds only the two registers, so the write value
starts one adder after a flop and the reset forces it to 0 while every gate is
open. An enqueue in cycle A writes the admission register plus one to the flow
in assembly. The free in cycle B writes the served register minus one to the
flow that was at S one cell time before, which is the flow whose cell D freed.
Admission compares the admission register with SHARE in the cycle B after the
first beat loads. It then counts every cell written up to that cycle A, which
covers every cell of earlier packets, and every free written up to the cycle
B before it.

8 Scheduler
===========

The ready list is a queue of flows with a two-entry front buffer of flops,
the rest (the spill) linked in SCHED, and a tail register with the tail
flow's limit. Each front-buffer entry holds a flow, its head descriptor and
its limit. A list operation reads the chosen flow's own word only when nothing
follows it in the front buffer and the spill is not empty. The word gives the
flow's limit, its successor and the successor's head descriptor, which refill
the front buffer one cell time ahead. A list of one or two flows lives in the
front buffer alone and needs no SCHED access.

A flow that becomes ready outside the list, by its first cell or by a credit
return while parked, is pending. Pending flows have no queue. They are the
non-empty, enabled, not exhausted and not active flows. The search runs in two
registered stages over 16 groups of 16 flows. The first picks a group,
preferring groups with flows not yet served in the round and rotating from the
group after the last pending pick, and the second takes the lowest flow of
that group in the live flags. The first stage in cycle A forms the candidate
for the next cell time, so it works on the state that the choice at C leaves.
A candidate taken in that cycle is left out, the served flags are those after
the pick or after the new round that the choice starts, and the rotation
starts after the taken flow's group. The group picks for these outcomes are
formed side by side and registered, and the outcome of the choice, which is
known only late in cycle A, selects one at the start of the second stage.
Pending flows are therefore served back to back, across groups and across the
end of a round (finding P5 of Section 16.3). A pick that has gone stale because the flow was disabled
becomes a park operation.

Service runs in rounds. The choice at C takes, in order of priority:

1. a ring operation,
2. the list front while flows remain in the round,
3. a pending flow not yet served in the round,
4. the list front, starting a new round,
5. any pending flow, starting a new round,
6. a late operation for a cell written in this cycle A to an empty flow
   with credit that no fresh operation took,
7. a continuation of the operation in P,
8. a fresh operation for a first beat that loads in this cycle A or whose
   cell is not yet written.

A new round clears the served flags and counts the flows then listed, and the
flow in P as well once D appends it one cell time later. A pending operation
marks its flow served at C, and a fresh or late operation at P once it is
valid there (finding P3). Every cell at S also marks its flow served, unless a
round has started since the cell was chosen. A served flow that stays ready is
appended at the tail, so it is served in the next round, and a list flow that
empties and becomes ready again also waits for the next round. Every listed
flow has credit, because a flow is appended only with credit, its count only
falls while listed, and a limit changes only to 0 or from 0 with the count at
0. A list operation therefore checks only that the flow is enabled.

The rounds give the fairness property of insertion at the list tail
(Katevenis, Section 4.3). Between two services of a flow that stays ready, no
other flow is served more than once, and a flow that becomes ready is served
in the round under way or the next one.

9 Admission and drops
=====================

A packet is admitted or dropped whole at its first beat, by the checks and
counters of the khadi_qm Interface and Register Guide, Section 3.2. The
decision is made in the cycle B after beat 0 loads, from the enabled and
exhausted flags of the flow, the free count and the flow's occupancy in the
admission register (Section 7.7). Only one packet is assembled at a time and
the last cell of the previous packet is written by then, so the free count
and the occupancy cover every cell of earlier packets. The largest packet is
144 cells, so a packet admitted with 144 cells free always finds a cell for
every beat. A flow without credit is admitted only with 144 plus RESERVE cells
free, which keeps RESERVE cells for flows that can send. RESERVE is at most
880, which is 1,024 less 144.

SHARE bounds the cells that flows whose downstream hops have stopped can take
from the others. A flow below SHARE can still be admitted a packet of 144
cells, so it reaches at most SHARE + 143 cells. With RESERVE at 144, limits of
8 and packets of 144 cells, a stalled flow is admitted without credit down to
288 free cells, and a second one with credit at 168 free leaves 32 after its
eight cells leave. Every packet of the other flows is then dropped. With
SHARE at 288 the two flows hold at most 862 cells and leave 162, so flows with
credit are still admitted. At its reset value of 1,024 SHARE never drops,
which keeps the behaviour after reset unchanged.

A dropped packet is discarded one beat per cycle, and a packet longer than 144
cells is cut, with its 144th cell marked last.

10 Idle-port latency
====================

On an idle port the first egress beat of a cell must be transferred at most
11 cycles after its first ingress beat. The budget of a first beat transferred
at the end of a cycle B (cycle 0) is given in the following table.

=====  =====  ===========================================  ============================================
Cycle  Phase  Ingress                                      Scheduler and egress
=====  =====  ===========================================  ============================================
0      B      beat 0 transferred
1      A      beat 0 loaded into the assembly, beat 1      C: fresh operation chosen
              transferred
2      B      beat 1 loaded, admission, FLOW_T read        R: SCHED read of the flow's own word
3      A      BUF write                                    P: head from the cell being written
4      B                                                   S: BUF and LINK read
5      A                                                   read slot to a cell slot
6      B                                                   output stage loads beat 0
7      A                                                   first egress beat transferred
=====  =====  ===========================================  ============================================

A first beat transferred at the end of a cycle A waits one cycle in the skid
buffer, which gives 8 cycles. The budget therefore holds with 3 cycles to
spare. Later cells of the packet follow as continuations with the same
latency.

When the source leaves gaps between the beats of a first cell, the fresh
operation is repeated in every cell time until the cell is written, or the
cell is taken by a late operation in the cell time after its write (Section
7.2). Its first egress beat then leaves 6 or 7 cycles after its last ingress
beat, by the same stages as in the table. The bound for this case is given
in the khadi_qm Interface and Register Guide, Section 3.3.

11 I/O budgets
==============

Every data and control port is registered at the boundary with no logic
between the pin and its flop, except ``out_ready``. The budget left inside the
block is the period less the external delay and the 30 ps setup uncertainty.
An input path also loses the setup of its flop (about 30 ps for a scan flop at
SS), and what is left is divided by 1.05 for the 5% OCV derate. On an output the launch
clock's insertion delay counts against the figure, and on an input the capture
clock's counts for it. The budgets of the base and the ECO revision are
derived in the following table, in ps. Inside is the budget after
uncertainty, setup and OCV.

================================  ======  =======  =======  ===========  ===========  ======  ======
Ports                             Period  Outside  Outside  After        After        Inside  Inside
                                          base     ECO      uncertainty  uncertainty  base    ECO
                                                            base         ECO
================================  ======  =======  =======  ===========  ===========  ======  ======
Ingress inputs, ``out_ready``     1,111   444      555      637          526          578     472
``in_ready``, egress outputs      1,111   444      555      637          526          607     501
Credit return                     1,111   500      500      581          581          525     525
Ring inputs                       4,000   2,000    2,000    1,970        1,970        1,848   1,848
Ring outputs                      4,000   2,000    2,000    1,970        1,970        1,876   1,876
================================  ======  =======  =======  ===========  ===========  ======  ======

A registered ``out_ready`` would either send a beat twice or halve the rate,
so ``out_ready`` drives the load enable of the egress output stage directly.
Its path runs from the pin through a buffer tree to the selects of the hold
multiplexers in front of the output stage's flops and to the valid flags of
the second-beat register and the staging pair, about 280 flops in all. It does
not reach the cell slots or the scheduler (Section 7.3). In the ECO it has 472
ps. A tree of three levels of fan-out seven and the multiplexer were estimated
at about 200 ps at SS. As built in run F9 the path is six cells deep and takes
about 507 ps of the base's 578, with 71 ps to spare at 444 ps, so at 555 ps it
misses by about 40 ps until the ECO repairs it (Section 12.4.2). The derate on
clock branches that the port's reference register does not share comes on top
of the table. The output stage and its tree are placed in the south-east
corner, within reach of both the east and the south edge. ``in_ready`` comes
from a flop, and a two-beat skid buffer takes the beats already in flight when
it falls.

12 Floorplan
============

12.1 Outline
------------

The outline is a rectangle of width to height 1.2 to 1, sized from the
synthesized netlist with scan at 56% utilization, which counts standard cells
and macros over the core area. It is set at RTL freeze, and the figures below
are those of the base revision's netlist.

RTL freeze is declared for the base revision at the RTL of commit 9be9ec2,
after its first whole sign-off run on a routed database (run F7). The
outline below, derived from that RTL's synthesized netlist with scan, is
held from then on (``CORE_SIZE`` in the flow settings), so that a later
synthesis of the frozen RTL does not move the die. The die area is
62,672 um\ :sup:`2`. Any later RTL change needs a reason from a report, a
review or a failing test.
Each plain flop is counted as the scan flop that replaces it after the
floorplan. The core is rounded up to whole sites (0.054 um) and rows
(0.27 um), and a margin of 2.16 um on each side gives the die. The derivation
is given in the following table.

======================================  ========================================
Item                                    Value
======================================  ========================================
BUF macros                              16 x 16.72 x 84 um = 22,472 um\ :sup:`2`
256x32 macros                           7 x 8.36 x 42 um = 2,458 um\ :sup:`2`
Macro area                              24,929.5 um\ :sup:`2`
Standard cells with scan                8,931.5 um\ :sup:`2` (60,597 cells)
Core area at 56%                        33,861 / 0.56 = 60,466 um\ :sup:`2`
Core, 1.2 to 1                          269.37 x 224.47 um
Core on the site and row grid           269.406 x 224.64 um, 60,519 um\ :sup:`2`
Die with 2.16 um margins                273.726 x 228.96 um
Die area                                62,672 um\ :sup:`2`
======================================  ========================================

Placement, the clock trees and hold repair add cells after sizing, so the
placed utilization is higher than 56%.

12.2 Macros
-----------

Data flows from west to east. The BUF macros stand upright in two rows of
eight, one against the north core edge and one against the south. Their pins
are on one long edge, so they form facing pairs, one of them mirrored, and two
pin edges share a vertical channel of 10.8 um. Each column of a north pair and
a south pair holds one 128-bit slice, with banks 0 and 1 in the north pair and
banks 2 and 3 in the south pair. A column takes 2 x 16.72 + 10.8 + 2 x 2.16 =
48.56 um with its halos, so the four columns span about 190 um. The two rows
take 2 x 84 = 168 um of the 224.64 um core height, which leaves a central
band of 56.6 um between them, about 52 um inside the halos. The band carries the
512-bit write bus from the segmenter in the west and the 512-bit read bus to
the egress in the east, and each slice's bank multiplexer sits in the band
next to its column.

The seven 256x32 macros sit in the west, behind a strip of 6.48 um along the
west edge for the ingress flops. They form two columns whose pins face each
other across a channel of 10.8 um that holds the queue and scheduler logic,
stacked two high against the north and the south edge. The egress output
stage is held in a region in the south-east corner, east of the cell buffer
and as high as a BUF row (about 27 by 84 um). Macros are placed by a script
that finds them by name, bank and slice.

12.3 Pins
---------

The pins of each edge are counted from the port list of the khadi_qm
Interface and Register Guide, Section 3.1, in the following table.

=====  ===============================================  ====  ====
Edge   Ports                                            Base  ECO
=====  ===============================================  ====  ====
West   ``in_*``                                         272   272
East   ``out_*`` (base), ``cr_*``, ``clk``              288   13
North  ``ring_in_*``, ``ring_out_*``, ``ring_clk``,     132   132
       ``ring_rst_n``
South  ``rst_n``, ``scan_*``, and ``out_*`` in the ECO  18    293
=====  ===============================================  ====  ====

Pins lie on M4 on the west and east edges and on M5 on the north and south
edges, at pitches that are whole multiples of the 0.048 um track pitch. The
ingress pins spread over the whole west edge (0.816 um apart), the egress
pins start at the south end of the east edge (0.288 um apart) and the credit
pins follow them 4.8 um further north (0.48 um apart), the
ring pins sit at the east end of the north edge (0.384 um), and the reset
and scan pins at the west end of the south edge (0.96 um). The ``clk`` pin
stands at the middle of the east edge, above the credit pins, which is the
nearest edge point to the core registers' centroid (169, 121 um), so the
trunk to the tree's root is about 105 um long. At the south-west corner,
as in release 1.0, the trunk cost about 40 ps of insertion delay (record
``runs/f16_clock_tree.rst``).

12.4 ECO plan
-------------

The ECO revision is built on the routed base database. It moves the 275 egress
pins from the east edge to the south edge and meets the ECO budgets of
Section 11. The clock tree, macros, power grid, outline and every other pin
stay as they are in the base. The ECO adds no flop and adds or moves at most
3% of the base's standard cells, that is 2,322 of the 77,425 in the final
netlist of run F9, and its netlist is proved equivalent to the frozen base
netlist. The base's RTL and scripts are not changed. The ECO is a script on
the base database, and any RTL or test change is a patch in ``eco/``.

12.4.1 Pin order
~~~~~~~~~~~~~~~~

The egress pins are placed on M5 at the south die edge, each a 0.024
by 0.192 um shape like the base's south pins. They take every third M5 track
(0.144 um) from x = 222.012 um eastward. A track whose wire would come within
0.072 um of an M5 strap of the frozen grid, the spacing of a wide M5 wire, is
skipped, so that no pin's route must leave M5 under a strap. With the strap
settings of Section 13 this skips nine strap pairs, and the row ends at x =
268.572 um. The ECO script finds the straps in the database and writes the
positions that it takes to its pin report. The order from west to east is given in the following table.

==========  ==================================================  ==================
Order       Pins                                                x (um)
==========  ==================================================  ==================
1 to 256    ``out_data[0]`` to ``out_data[255]``, in bit order  222.012 to 265.020
257 to 261  ``out_valid``, ``out_ready``, ``out_beat``,         265.164 to 265.740
            ``out_first``, ``out_last``
262 to 267  ``out_bytes[0]`` to ``out_bytes[5]``                265.884 to 266.604
268 to 275  ``out_flow[0]`` to ``out_flow[7]``                  266.748 to 268.572
==========  ==================================================  ==================

The order follows the output stage, which the floorplan holds in the
south-east corner (x 221.76 to 271.566 um, up to 34.56 um above the core's
south edge). In run F9 the flops of ``out_data[0]`` to ``out_data[127]`` stand
at x 222 to 237 um and those of ``out_data[128]`` to ``out_data[255]`` at 231
to 270 um, and the control flops and the root buffer of the ``out_ready`` tree
stand at x 257 to 264 um. With this order the flop to pin distance is 38 um
on average and 56 um at most in F9's placement, against 52 and 78 um to the
east pins of the base, and the ranges allow up to 34 um in x. ``out_ready`` comes
within 5 um in x of its tree's root buffer.

The south edge is 273.726 um long. The clock, reset and scan pins take x 3.18
to 20.46 um at its west end, so 201.5 um of edge lies free between
``scan_out[7]`` and ``out_data[0]``, in front of the flow tables and the south
row of BUF macros. The egress row needs 46.56 um, lies in front of the egress
corner and ends 3.0 um inside the core's east edge. The strip of 6.48 um along
the corner's south edge, kept free by the floorplan (4 cells in F9), takes the
274 output buffers beside their new pins. The east edge keeps only the 12
credit-return pins, in their places.

12.4.2 Timing
~~~~~~~~~~~~~

The ECO's margins are taken from the sign-off timing of run F9, which is the
base at 444 ps, less the 111 ps by which the external delays rise. The results
are given in the following table, in ps, at SS in ``func`` for setup and at FF
for hold, with extracted parasitics and 5% OCV.

=============================  ==========  ===========  ================================
Path                           F9 at 444   At 555,      ECO change
                                           before ECO
=============================  ==========  ===========  ================================
``out_ready``, setup           +71.0       -40.0        trunk hold buffer taken off,
                                                        enable gates sized up
Egress outputs, setup          +361.9      +250.9       south pins, buffers beside them
Ingress inputs, setup          +233.4      +122.4       none
``in_ready``, setup            +395.6      +284.6       none
``out_ready``, hold            +12.4       +12.4        padding on the short branches
Egress outputs, hold           +50.6       +50.6        output buffers kept
Ingress inputs, hold           +8.8        +8.8         none
=============================  ==========  ===========  ================================

The ``out_ready`` path gets 526 ps (1,111 less 555 and 30 of uncertainty),
counted from the reference register's clock arrival to the capture flop's. The
flop's setup (about 30 ps) and 5% OCV leave 472 ps of nominal delay. The input
delay counts from the register nearest the mean arrival of the core clock,
523.4 ps at SS in F9, and the 278 flops at its ends are clocked at 516.9 to
552.2 ps, so the worst endpoint (``out_data[14]``, 520.1 ps) loses another
3.3 ps and the derate on the clock branches that it does not share with the
reference. The F9 path runs from the pin through a hold buffer (BUFx2, RVT), a
root buffer, a gate of the advance term and up to three more gates into the
hold multiplexers, six cells in all, which is deeper than the estimate of
Section 11. At 555 ps it misses by 40.0 ps. The pin's move changes little,
because it goes from the south end of the east edge to x 265.3 um on the south
edge, about as far from the root buffer (x 260.8, y 35.6 um).

The ECO does not name the cells to change, because the base is rebuilt from
its scripts and its cells differ from run to run. The ECO stage repairs setup
at SS and hold at FF on the extracted database endpoint by endpoint, by
sizing, Vt swaps, buffer removal and insertion, gate cloning and swaps of
like pins, which the frozen logic rule admits. Taking a hold buffer off the
trunk takes its hold from every endpoint of the tree (about 20 ps at FF for
about 50 ps at SS in F9's case), so the repair must leave every endpoint at
least 5 ps clear in both checks, not only the worst. The run record lists
every ``out_ready`` endpoint's setup at SS and hold at FF before and after.

As built, the ECO runs in rounds, each a session of its own on the database
of the round before: an edit round that moves the pins with no repair and
routes and extracts their nets, then a repair round on that extraction with
the clock tree held again, each followed by its own route, a rule check
around the nets that the route laid, and extraction, and then marker
rounds that lay the nets at the check's markers again until none is left.
A clock net at a marker keeps its wires, and only the other net is laid
again. Setup repair takes no buffer out, because the unbuffer move crashed
on the ECO's database (OpenROAD issue 8188's stack), and it repairs to a
margin of 15 ps, since the route of the changed cells' nets cost about 9
ps in the trial. In run F12 the ECO's setup repair crashed in each of three
attempts in the resizer's calls into the global router, at -60.1 ps of
setup on 83 endpoints before repair; with the global router's incremental
mode opened before repair, the trial on F12's base (F12d) repaired it by
45 Vt swaps and one size-up, with one hold buffer and no other buffering,
to a setup slack of +0.4 ps after the route. On F13's base (F13e), with the
constraints read again on the extraction so that the port budgets count
from the register that sign-off takes, the miss was -84.0 ps after the
edit round's route, and 112 Vt swaps and 9 size-ups met it: +12.9 ps at SS
in sign-off.

The output paths get the same 526 ps, less the launch flop's clock arrival
over the reference's, and keep about 250 ps at 555 ps. The shorter wires to
the south pins take a few ps of hold at FF from the outputs (estimate). The
ingress, credit-return and ring ports are not touched, and their ``-min``
delays stay 0, so their hold is that of the base.

The clock tree is frozen. The ECO adds, moves and resizes no clock buffer or
clock gate and adds no sink, and the latencies stay those of the base (core
registers at 508.5 to 616.6 ps at SS in the own skew check), so no path can be
met by useful skew. Every path is met by data-path buffering, sizing and Vt
swaps alone. Every sequential master is barred from repair and the clock
nets and macros are set dont_touch for the ECO (``eco/frozen_clock.tcl``),
and every cell that the ECO does not add or resize is locked for
legalization, so no clock sink moves and no clock pin load changes. The port registers stand
within 54.1 ps of the mean arrival in F9, against the sign-off's bound of 5%
of the period (55.6 ps), and the ECO leaves that spread unchanged.

12.4.3 Size and frozen items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cells that the ECO is expected to touch are counted in the following table
(estimate).

======================================================  ==========  ============
Change                                                  Cells       Counted as
======================================================  ==========  ============
Output buffers beside the south pins                    274         moved
Trunk hold buffer of ``out_ready``                      1           removed
Root buffer, advance and enable gates                   up to 60    resized,
                                                                    some moved
Hold buffers on ``high_valid`` and ``out_beat``         2 to 4      added
Neighbours shifted by legalization                      about 200   moved
Added and moved                                         about 540   of 2,322
======================================================  ==========  ============

The ECO's sign-off configuration compares the final database with the base's
final database. It holds the ports, the logic (only sizes, buffers and
inverter pairs may differ, and no register is added), the clock tree with its
cells, places and sinks, the outline, every pin but the egress stream's with
its edge and order, and the wires of V7 to M9. The credit-return pin
``cr_valid`` keeps its place but loses ``out_data[255]`` as its neighbour, so
its order entry is excused. The macros' places, the grid's wires below V7 and
the clock nets' wires share layers or tables with what the ECO changes, so
they need own checks on the two databases, which are not yet written. The
cells added and moved are reported by the same configuration and handed over
with the views.

13 Power plan
=============

The power grid is a mesh of 1.6 um straps on M8 and M9. The M9 straps stand
at a pitch of 21.6 um and are the block's supply pins, fed at the chip's bump
positions. The bumps stand in a staggered array with a bump of each rail
every 43.2 um both ways, on every other M9 strap of its own net, and with the
VDD and VSS rows 21.6 um apart. Both rails use the same strap pairs, the
first and every other one, so each rail has seven columns of five bumps
(35), with a column at each end of the block. Each bump feeds its strap through a 16 um
pad. M8 has a strap of each rail every 7.2 um. The cell rails run on M1 and
M2, and M5 straps of 0.312 um pass over the rows at a pitch of 5.4 um and
over the macros at 2.16 um, where the M4 supply stripes of every SRAM join
them. M5 reaches M8 through stacked vias of at most six rows of cuts, so M6
and M7 stay free for signals and their landings stay within M6's maximum
width. Signals route on M1 to M7. Static IR drop must be at most 3% on each
rail, which is 19 mV at 0.63 V. The macro power assumed for it is listed in
the following table.

=====================  =====  ==========  ==========
Macro                  Count  Each        Total
=====================  =====  ==========  ==========
``fakeram_256x128``    16     4 mW        64 mW
``fakeram7_256x32``    7      1.5 mW      10.5 mW
Macros                 23                 74.5 mW
=====================  =====  ==========  ==========

At 0.63 V the macros draw about 118 mA. The standard-cell power comes from the
activity of the sustained workload.

With M5 straps of 0.12 um at 5.4 um and M8 at the pitch of M9, the first
routed revision (run F7) dropped 8.81% on VSS and 4.63% on VDD at the west
SRAMs, most of it along the M5 runs between M8 straps. With the same cell
powers and bump points, OpenROAD's analysis of the present grid on that
revision gave 2.50% on VSS and 1.22% on VDD. The figure of record is the
sign-off run's. The first routed revision with the present grid (run F10b,
with the earlier bump map) dropped 2.19% on VSS, at the south-west corner,
and 1.50% on VDD.

VSS read about twice the drop of VDD in every analysis before run F10,
because of the bump map and not of the grid. The 13 strap pairs of M9 are
shared between the rails, and VSS took the pairs one over from VDD's, so it
had six columns (30 bumps) against seven, and none within 25 um of the west
edge, where the seven 256x32 macros and the ingress flops draw their
current. Its worst point was the south-west corner. With both rails on the
same pairs, OpenROAD's analysis of F10's routed database with F9's cell
powers gave 1.15% on VSS against 1.46% before, the worst point moved to
the west SRAM ``u_queue.g_link[2]`` as on VDD (1.20%), and VDD did not
change.

Each row rail joins the M5 straps through a stack of one cut per via level
under each strap, so every point of a rail lies within 2.7 um of a stack.
The grid generator stops a core strap on its last stack short of a macro's
halo, so the rail along the halo's edge can lie far from any stack. In run
F11d, the first with one-cut stacks, the worst drop was 3.196% on VDD (3.00%
on VSS), at a clock leaf buffer in the top row of the pocket under the
scheduler's SRAM, whose VDD rail ran 15 um from its nearest stack. Every
stretch of a row whose rail lies more than one strap pitch (5.4 um) from a
stack therefore takes no cells: the power-grid stage finds these stretches
after the grid is built and puts a placement blockage on each, leaving out
the sites of the taps and end caps already there (8 stretches in 15
blockages in the present floorplan: that pocket, and the VSS rails along
the bottom of the upper macros' halos).

14 Timing plan
==============

14.1 Paths
----------

Placed timing at SS with scan flops, clock gates, 5% OCV and 30 ps setup
uncertainty must come within about 5% of the period (55 ps) before routing
starts. The SRAM views are typical only, so SRAM cells take a 10% derate and
every figure that rests on them is an estimate. Long paths are fixed in the
RTL. The critical loops are listed in the following table.

======================  ==========================================================
Loop                    Budget
======================  ==========================================================
Successor to next head  LINK output at D through the bank multiplexer and the
                        successor choice into the read addresses of the
                        continuation at P, in one cycle
List refill             SCHED output through the choice at C into the next read
                        addresses, in one cycle
Flag lookups            256-way enabled and exhausted lookups at P and at
                        admission, from flops
Pending search          two registered stages of 16 ways each
Occupancy update        192-way read of the held count into the two update
                        registers, and the shared write value to every word,
                        each in one cycle
Free-cell search        1,024 bits in two registered levels, with two candidates
                        found ahead
Bank read multiplexer   512 bits from four banks into the cell slots, placed in
                        the band next to each column
Write fan-out           512 bits from the write flops to four banks, and the
                        address to 16 macros
``out_ready``           Section 11
======================  ==========================================================

The two SRAM loops start from the macro output, 218 ps plus the 10% derate
(240 ps), and end at a flop with about 30 ps of setup. They have 811 ps
(1,111 less 30, 240 and 30), which is about 770 ps of logic and wire after
OCV (estimate). Every macro input comes straight from a flop, so the SRAM
setup of 50 ps bounds only a wire, and at FF each such input needs about
30 ps of hold padding (estimate). Every timing exception has a written reason
in the SDC, and a multicycle or false path inside one clock has a proof or a
testbench assertion.

14.2 Clock trees
----------------

Every clock gate drives its registers directly, with no buffer between,
so a gated register is clocked one cell after the tree's leaves. A gate
with more than 17 registers, or whose registers spread over more than
20 um, is copied before the tree is built, once for each group, and each
copy stands at the centroid of its group and is sized by its load (ICGx3
up to 8 registers, ICGx5 above). The tree builder then builds only the
``clk`` and ``ring_clk`` nets, with the gates and the ungated registers as
its sinks and buffers at most 80 um apart, on M5's wire values. Tree
buffers are sized by their output slew (BUFx12, BUFx16f or BUFx24), and
every gate or leaf buffer whose registers are clocked more than 75 ps
before the tree's latest register at SS gets a BUFx2 ahead of it. The SRAM
clock pins hang on buffers of their own,
60 ps ahead of the registers' mean insertion delay at SS, because every SRAM
input has 50 ps of hold and comes straight from a flop. Each SRAM's branch
is a chain of BUFx12 at most 60 um apart from its tap on the register tree
to its pin, since in the shallow tree the taps early enough stand up to
250 um from the SRAMs. Global routing trims
each SRAM's clock to that target on the router's parasitics, and the SRAM
inputs take their hold repair only after that trim. An SRAM clocked after
the registers would need the whole 50 ps as hold padding on each of its
inputs, and one clocked more than 100 ps ahead would take that time from the
paths into the macros. Register skew is held to about 13% of the period,
since a wider spread shows gated branches left unbalanced and costs hold
buffers. The limits are given in the following table, and hold in both
modes.

=========================================  ==========================================
Figure                                     Limit
=========================================  ==========================================
Register skew, each clock                  150 ps at most, at SS and FF
SRAM mean less register mean, core clock   0 to -100 ps at SS, 0 ps at most at FF
=========================================  ==========================================

15 Scan plan
============

In the ``scan`` mode ``scan_en`` is 1 and both clocks run at 100 MHz. The
flops form 8 chains, with chains 0 to 6 in the core domain and chain 7 holding
the ring-domain flops alone, so no chain crosses a clock domain. Synthesis
gives 11,160 core flops and 206 ring flops, so a core chain holds 1,594 or
1,595 flops and loads in about 16 us.

The RTL drives ``scan_out`` with 0. After the floorplan every flop is
replaced by its scan twin (SDFH, which has only QN, so every flop inverts
the shifted bit). After global placement the chains are stitched by
location, in bands from south to north, and each port gets a buffer beside
it. A synchronizer's first stage always sits directly ahead of its second
stage, so no chain ends on one. Once the clock trees are built, each chain
is stitched again with the flops of one leaf clock net side by side, because
direct hops between leaves that differ in clock arrival need hold buffers.
The flow writes the chains, in shift order, to ``scan_chains.json``, which
the scan shift simulation reads.

16 Verification
===============

16.1 Testbench
--------------

The self-checking top-level testbench is written from this specification and
the khadi_qm Interface and Register Guide, independently of the RTL. A
beat-exact checker watches both streams against the reference model, a MAC
model drives ``out_ready``, and a downstream model returns credits and checks
cells in flight against each limit. The runs are listed in the following
table.

======================  ========================================================
Run                     Checks
======================  ========================================================
``+test=workload``      saturated traffic on many flows, ``FIGURE ingress_gbps``
                        and ``FIGURE egress_gbps`` (230 Gb/s or more), activity
                        for power
``+test=latency``       ``FIGURE idle_latency_cycles`` on an idle port (11 or
                        fewer), and a one-cell packet held at the egress by
                        ``out_ready`` with a two-cell packet of the same flow
                        right behind it, which must leave in order
``+test=mac_random``    ``out_ready`` toggled every cycle at random, with
                        interleaved multi-cell packets of odd and even beat
                        counts, ``out_first``, ``out_last`` and ``out_bytes``
``+test=mac_stall``     the same with ``out_ready`` low for long stretches
``+test=parked``        two saturated flows and one whose credits return 4
                        cycles after each cell, at full rate
``+test=limits``        limit writes in every phase of a cell time and during
                        saturated traffic, rejected writes, a flow disabled
                        with cells in flight and drained by returns, a flow at
                        a limit of 1 that gets a packet while its only cell is
                        in flight, a listed flow disabled with cells queued,
                        and a parked flow whose credit meets a new packet
``+test=core_reset``    ``rst_n`` alone in mid-traffic with stale credit
                        returns, a limit write in the first cycle after the
                        sweep, SHARE back at 1,024 after each reset, and the
                        credit of a cell sent before the reset returned
                        during the sweep and in the first cycle after
``+test=ring_reset``    ``ring_rst_n`` alone at each phase of a ring handshake,
                        with a read in the first ring cycle after, and a reset
                        of five ring cycles at each phase of a LIMIT write,
                        after which only the written flow may change. SHARE
                        keeps its value over ring resets, and a RESERVE or
                        SHARE write cut by one leaves the old or new value
``+test=core_abort``    ``rst_n`` at each phase of a ring read and across the
                        answer of a LIMIT write, a 20 ns reset, and LIMIT
                        writes that arrive during the reset, during the sweep
                        and around the rise of STATUS[0]
``+test=drain``         drain and refill, ENQUEUED and FLOW_STATE read back,
                        and single-cell packets back to back while ENQUEUED
                        reads take the FLOW_T slots of first cells, so the skid
                        buffer holds two beats. Two cycles running with
                        ``in_ready`` low mean two beats held (Section 7.1), and
                        the run counts them and fails on none
``+test=drops``         every drop reason, cut packets and bad credit returns,
                        with their counters. Two flows whose downstream hops
                        return no credit get 144-cell packets at a RESERVE of
                        144 and limits of 8. At a SHARE of 1,024 they leave
                        32 cells free and every packet of the other flows is
                        dropped (DROP_FULL). At 288 each stops at 424 cells
                        and its further packets count in DROP_SHARE, while
                        empty flows with credit are admitted and sent. SHARE
                        is also met exactly and set to 0, and FLOW_STATE of
                        every flow is read back
``+test=pending``       one flow in each search group at a limit of 1 with its
                        credit returned 8 cycles after each cell,
                        ``FIGURE pending_gbps`` (230.4), and three flows of one
                        group at the round boundary, ``FIGURE round_gbps``
                        (230.4)
======================  ========================================================

The downstream model also raises an error if it ever returns the credit of a
cell sent before a core reset once the ring has enabled that flow again.

Five runs end with further phases, which are listed in the following table.

======================  ======================  ================================
Phase                   Run                     Checks
======================  ======================  ================================
Round order             ``+test=pending``       nine, four or three flows at a
                                                limit of 127 with about 20
                                                cells queued and one or two
                                                flows at a limit of 4 that
                                                empty at every service, then
                                                one-cell packets to each in
                                                shuffled order over 40 rounds
                                                with gaps at the source, and at
                                                least 100 services judged by
                                                the round-robin monitor
Paused port             ``+test=ring_reset``    a flow holds 3 to 80 cells
                                                behind ``out_ready`` low while
                                                its LIMIT and FLOW_STATE are
                                                read, an enabled flow without
                                                cells is written 0 and then 12,
                                                a disabled flow is written 0,
                                                and a ring reset drops a LIMIT
                                                read, after which ID is read,
                                                each answered in time
Short stalls            ``+test=mac_stall``     one and then four flows at a
                                                limit of 127, credits back
                                                after 2 cycles, a backlog of at
                                                least 8 cells, and
                                                ``out_ready`` low for 1 to 7
                                                cycles in every 8 to 63 at both
                                                phases of a cell time
FLOW_STATE read         ``+test=drain``         FLOW_STATE of flows 63 and
                                                NUM_FLOWS-1 read 40 times each
                                                while a packet of one to three
                                                cells arrives 0 to 39 cycles
                                                after the request, with reads
                                                both with and without cells
                                                held
Gapped beats            ``+test=latency``       ``in_valid`` low for 1 to 6
                                                cycles between the beats of a
                                                packet of one or two cells on
                                                an idle port, at each phase of
                                                a cell time, checked by the
                                                latency monitor
Busy to idle            ``+test=latency``       a packet of two or four cells,
                                                alone or behind a two-cell
                                                packet of the same flow,
                                                followed back
                                                to back or 1 to 6 cycles later
                                                by a packet of 2, 5 or 15 beats
                                                of another flow, 84 settings
                                                checked by the egress monitor
======================  ======================  ================================

The monitors in the following table watch the ports in every run, except the
latency monitor, which watches the latency run's idle-port phases.

===========================  ==================================================
Monitor                      Check
===========================  ==================================================
Round robin                  between two services of a flow that stays ready,
                             no other flow is served twice (Section 16.2)
Ring answer                  every request is answered in 8 to 40 ring cycles,
                             plus one for each slot filled by a forwarded
                             message and 8 more for a request taken within 32
                             ring cycles after a ring reset, except a LIMIT
                             write of 0 to a flow that holds cells
Egress                       a beat in every cycle with ``out_ready`` high and
                             a cell waiting, less up to four cycles for each
                             ring access to LIMIT or FLOW_STATE
FLOW_STATE                   bit 8 set exactly when bits 26:16 are not 0, on
                             every FLOW_STATE read
Latency                      the first egress beat of every cell by the time
                             at which it counts as waiting
===========================  ==================================================

The khadi_qm Interface and Register Guide, Section 3.3, gives when a cell
counts as waiting.

16.2 Reference model
--------------------

The reference model (``model/qm_reference.sv``) keeps each flow's queue, count
of cells in flight and limit, the free count and every counter. It predicts
each flow's cells with their flags and data, the admission of each packet and
every register read. The block may decide a packet or a return up to 8 cycles
after the port event and may hold up to four cells between the scheduler and
the port, and the model accepts every outcome that these windows allow. The
order of cells across flows is checked by a bound rather than one exact
sequence. A flow that holds cells and credit must send before 2n + 8 cells of
other flows leave, with n flows enabled, and the bound holds at every limit. A
flow that becomes ready is served in the round under way or the next, and a
round serves every other flow at most once (Section 8), which gives 2(n - 1)
cells. At most four more are between S and the port (Section 7.3), and the
return stages and the pending search delay the choice by at most four cell
times, so at most 2n + 6 cells leave first. The model sees cells in flight
only from their first egress beat. A flow whose credit is taken by a cell
still on its way therefore looks ready until that cell leaves, with at most
three cells of other flows ahead of it, which stays within the bound. Each run
prints the most cells seen leaving ahead of a ready flow, below a limit of 5
and at 5 or more.

The model also checks the round robin of Section 8 cell by cell. Between two
services of a flow that stays ready, no other flow may be served twice.
Cells leave in the order of their service, so first egress beats are
compared. A flow is judged only when its limit and credit were settled and
``out_ready`` did not stall the egress in the 48 cycles before its service,
and its next cell was complete 24 cycles before it. Each run prints the
services judged and the faults found.

The model also keeps SHARE and the cells each flow holds. A cell counts from
at most eight cycles after its last ingress beat until its first egress beat,
and up to four cells may leave the count earlier.

16.3 Model checking
-------------------

Credit flow control and per-flow cell order are main jobs of the block, so
both are checked with two Murphi models, generated by rumur and compiled with
``-O2 -mcx16``. ``make model`` runs them outside CI, and fails on an error, a
cover point that is never reached, a violated liveness property or a run of
more than five minutes. The checks are listed in the following table, with
the figures of the last clean run on four threads.

=====================  ===============================================  ===========  ========
Check                  Size                                             States       Time (s)
=====================  ===============================================  ===========  ========
qm_credit_ring         1 flow, limits 0 to 3, returns of 1 to 3         1,375,254    22
qm_pipeline            2 flows, 3 cells, packets of 1 or 2 cells,       4,833,910    148
                       two-entry front buffer, egress holds
qm_pipeline_three      3 flows, 4 cells, one-cell packets, one-entry    2,996,782    111
                       front buffer, no egress holds
=====================  ===============================================  ===========  ========

``model/qm_credit_ring.m`` holds the per-flow limit and count of cells in
flight, the link with its cells and returns, the downstream buffer, the ring
master with one request, and both sides of the crossing with the tag. A core
reset (a link reset) or a ring reset can come at any step, and synchronizer
outputs lag their sources by any number of steps. It checks credit
conservation, that cells in flight never exceed the limit and the downstream
buffer never overruns, that the count never wraps, that no stale or repeated
answer is delivered, that held data is sampled only while stable, and that
every request is answered or aborted. A message that a state does not expect
is an error. It leaves out the second flow (which only multiplied the
interleavings), hop forwarding, registers other than LIMIT, and the exact
clock ratio, which is expressed as ordering guards.

``model/qm_pipeline.m`` has one rule for cycle A and one for cycle B. It holds
LINK, FLOW_T, FLOW_H and SCHED as single-port memories written in A and read
in B, the free and successor bitmaps, the per-flow flags and counts, the
ingress stages, the scheduler operations with the held operation, the front
buffer, the list tail, rounds, the two-stage pending search and ring LIMIT
writes. Dead fields are undefined, so that a read of a stale pointer is an
error. It checks cell ownership, per-flow order, credit conservation, that
the limit used at service equals the limit written, and that a ready flow is
served within a bounded number of cell times with no idle cell time between.
It leaves out the SCHED tail register under a concurrent ring write (at three
flows only flow 0 becomes the tail, so the testbench's ``limits`` run covers
it), a two-entry front buffer with a spilled list, egress slot timing, the
credit return stages, the 16-group search rotation, admission reserve, drop
counters, cut packets, byte counts, first-cell flags, register reads, and the
reset and sweep. Its scheduler differs from Section 8 in four points: C
stops for any operation while one is held at P, a new round counts only the
listed flows, only pending and fresh operations mark a flow served, and
there is no late operation or repeated fresh operation. These rules are
checked by the testbench alone (Section 16.1).

The models found the faults listed in the following table. Each is given as
a stimulus at the ports, for a testbench test.

====  ==========================================================  ==============================================================
Item  Finding                                                     Resolution
====  ==========================================================  ==============================================================
C1    A credit return for a cell sent before a core reset that    The downstream hop must deliver every return for cells sent
      arrives after the sweep, once the ring has enabled the      before a core reset before STATUS[0] rises (Interface Guide,
      flow again, lowers its count and lets a second cell         Section 5.1). Test: hold a return over ``rst_n``, deliver it
      overrun a limit of 1.                                       during the sweep (ignored) and right after it (CR_DISABLED
                                                                  and CR_EXCESS).
C2    A ring reset shorter than the acknowledge's return lets     ``ring_rst_n`` must be held low for five ring cycles (Interface
      the next request be answered with the earlier result.       Guide, Section 5.2). Test: write LIMIT, pulse ``ring_rst_n``
                                                                  for five ring cycles at each phase, then write again.
C3    The core side's acknowledge flop is not reset by the core   Fixed in the RTL, where the core reset clears the flop
      reset, so a request raised early after a core reset can     (``qm_ring_node``). Before, the five-cycle ``rst_n`` minimum
      take the answer of the request before it.                   kept it safe by one to two ring cycles only.
P1    A cell taken by the scheduler as it is written must set     The RTL does so (``qm_queue``), and Section 7.1 states it.
      its flow non-empty, or a later cell of the same flow can    Test: a one-cell packet held at the egress followed at once by
      overtake an earlier one.                                    a two-cell packet on the same flow.
P3    A speculative fresh operation that proves void still marks  Fixed in the RTL. A fresh operation marks its flow served
      its flow served, so the flow waits a round.                 only once it is valid at P (Section 8).
P5    After a pending pick that empties its search group or the   Fixed in the RTL for both cases. In cycle A the group stage
      round's unserved set, the pending candidate is empty for    sees the pick as taken, with the served flags after it and
      one cell time, so service drawn only from the pending set   the rotation after its group (Section 8). Test: one flow in
      runs at half rate.                                          each search group, each with a limit of 1 and credits
                                                                  returned 8 cycles after a cell, and ``egress_gbps`` checked
                                                                  at 230.4. The testbench's ``core_reset`` run found the group
                                                                  case.
====  ==========================================================  ==============================================================

Each finding of the models is a phase of one testbench run, listed in the
following table.

====  ========================  ================================================
Item  Run                       Test
====  ========================  ================================================
C1    ``+test=core_reset``      held return delivered during the sweep (ignored)
                                and in the first cycle after it (CR_DISABLED),
                                then a limit of 1 with two cells
C2    ``+test=ring_reset``      write of 0, ``ring_rst_n`` for five ring cycles
                                at each ring cycle of its round trip, write of 2
                                in the first ring cycle after, OK with 2
C3    ``+test=core_abort``      write of 0, ``rst_n`` for 20 ns swept over its
                                answer window, write of 1 at once, OK with 1
                                after the sweep and read back
P1    ``+test=latency``         one-cell packet held by ``out_ready`` low over a
                                sweep of windows, two-cell packet behind it
P3    ``+test=limits``          parked flow's credit and a new packet of it in
                                one cell time, against a flow enabled again
P5    ``+test=pending``         one flow in each of twelve search groups, and
                                three flows in one group, at 230.4 Gb/s
====  ========================  ================================================

The models also fixed choices that the plan leaves open: request and answer
data fields are never reset, only their strobes, state and the tag; a ring
reset also clears the ring master's request, which is sent again; a request
that arrives while the ring side sees the core reset waits and is raised
after it; and a refilled front-buffer entry knows its limit only when it is
the list tail, so that other entries read their own SCHED word when popped.

16.4 Mutant equivalence
-----------------------

Two mutants drawn by the sign-off mutant check survive the testbench, both in
the scheduler's front buffer. One drops the reset of entry 0's limit, and the
other loads entry 1's flow in every cycle instead of only in cycle A. Each
is proved equivalent to the design by ``make -C formal prove``. Yosys builds a
miter of ``qm_scheduler`` and its mutant at NUM_FLOWS 192, the block's value,
and ABC proves it with ``dprove``. Its signal correspondence by k-induction
(k = 2) already shows every property constant, so neither interpolation nor
PDR is needed. Every other unit of the block is the same on
both sides, so outputs equal at the scheduler's ports give outputs equal at
the block's ports. The proof rests on the following choices.

- Every scheduler input is free, except the core-ready flag and the cell-time
  phase, which follow ``qm_regs`` with a sweep that may end in any cycle.
- Both sides start from zeros with reset in the first cycle, and reset is free
  afterwards.
- The SCHED macro is cut out. Both sides get the same read data, and its pins
  are compared only while they are used (the address and write enable while
  the macro is enabled, the write data while it writes). The limit mutant
  changes the write data in cycles in which the macro is idle, so a
  comparison of every pin in every cycle fails in the twelfth cycle.
- A flow index of 192 or more reads 0 from a per-flow vector on both sides.

The results of the last run are listed in the following table.

==============================  ==========================  ===========  =========
Mutant                          Change                      Result       ABC time
==============================  ==========================  ===========  =========
``qm_scheduler.v:566``          entry 0 keeps its limit     proved       15 s
                                over reset
``qm_scheduler.v:554``          entry 1 loads its flow in   proved       21 s
                                every cycle
==============================  ==========================  ===========  =========

``make -C formal faults`` runs the same proof on a scheduler whose front
buffer leaves reset holding entry 0 (``tests/cases/``), which must and does
fail with a counterexample in the third cycle.


17 Results of record
====================

The present RTL was laid out by run F20, one ``make signoff`` from a clean
checkout of commit db9619d, which rebuilt both revisions from the RTL to
GDS. Run F20t, ``make signoff`` at commit 73c646f on a copy of F20's build
folder, ran the last rounds of both revisions again under the whole-die rule
check of commit 95cc284 and took every earlier stage from F20 by equal
hashes; the base's databases came out equal to F20's byte for byte
(``runs/f20_mended_layout.rst``, ``runs/f20t_whole_die_check.rst``). Both ended in SIGNOFF PASS at
73c646f, ``khadi_qm`` with 29 checks and ``khadi_qm_eco`` with 30. Their figures are given
in the following table; the ECO revision's timing is at its own budgets
(Section 12.4). Release 1.0 (commit bebe7e7, run F15) is the RTL before the
port mends of Sections 7 and 8.

=============================  ==========================  ==========================
Figure                         Base                        ECO revision
=============================  ==========================  ==========================
Setup at SS, ``func``          +13.5 ps                    +10.8 ps
Setup at SS, ``scan``          +394.0 ps                   +393.9 ps
Hold, worst corner (FF)        +5.0 ps                     +4.9 ps
Worst slew                     0.314 ns (limit 0.32)       0.314 ns
Static IR drop                 1.37% VDD, 1.62% VSS        1.37% VDD, 1.62% VSS
Power on the workload          153.9 mW                    154.0 mW
Placed cells                   71,938                      71,939
Synthesized cells              62,657 (Section 5.4)        the base's netlist
Core register skew at SS       88.2 ps (limit 150)         88.2 ps
Routing, DRC, LVS              clean                       clean
ECO changes                    \-                          275 pins, 1 cell added, 62
=============================  ==========================  ==========================
