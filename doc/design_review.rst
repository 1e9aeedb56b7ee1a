.. ============================================================================
.. design_review.rst : review findings on the plan and their tests
.. ============================================================================

======================
khadi_qm Design Review
======================

1 Findings
==========

The plan was reviewed against the requirements before design work began. Each
finding below was shown with a concrete failing case, and each has been fixed
in the plan and carried into the khadi_qm Specification. Testbench runs are
named by their plusarg (``+test=NAME``), and the Murphi models by their file.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``out_ready`` is captured by a flop, so the output stage decides at
       the end of cycle t with the ready of cycle t-1. With ready 1, 1, 0 the
       MAC takes beat 0 twice and beat 1 is lost. The only safe policy with a
       registered ready sends one beat every two cycles (115 Gb/s).
     - Serious
     - ``out_ready`` drives the load enable of the egress output stage
       directly, and its path is budgeted (Specification, Section 11).
       ``in_ready`` stays a flop output with a two-beat skid buffer.
     - ``+test=mac_random`` (ready toggled at random every cycle) and
       ``+test=mac_stall`` (ready held low for long stretches), under a
       beat-exact checker.
       ``+test=workload`` at 230.4 Gb/s. The ``out_ready`` path timed in
       ``func`` at SS in the ECO sign-off, with 555 ps outside.
   * - R2
     - Flows 1 and 3 are saturated and flow 2 runs on slow credits. Flow 2
       is served from the pending set and needs its own SCHED word read one
       cell time before its BUF read, but that slot is taken by the list pop
       before it. The port sends 3 cells in 4 cell times (172.8 Gb/s), and one
       listed flow with one such flow gives 153.6 Gb/s.
     - Serious
     - Every scheduler operation owns one SCHED read slot, one cell time
       ahead of its BUF read, and one write slot. A two-entry front buffer
       holds the next list flows with their head descriptors, so a short list
       needs no SCHED read and a pending flow's word is read in its own
       operation's slot.
     - ``+test=parked`` with two saturated flows and one whose credits return
       4 cycles after each cell, at 230.4 Gb/s. ``model/qm_pipeline.m`` with a
       parked flow behind a listed one, where no cell time may idle while a
       ready flow holds a cell.
   * - R3
     - The tail flow's limit is held in a register from its last read, and
       the append after it writes the old limit back over a ring write (100
       written to 20, then the append writes 100). The next change applies
       the wrong difference, and the flow either never gets a credit again or
       overruns the downstream hop.
     - Serious
     - The counter holds cells in flight (0 to 127). A limit of 0 disables a
       flow at any time, and a nonzero limit is taken only by a disabled flow
       with no cells in flight. A ring write updates every register copy of
       the word, the pass checks enable and credit before a cell is sent, and
       a ring access to a 256x32 macro takes one cell time.
     - ``+test=limits``, which writes the tail flow's limit in every phase of a
       cell time, with a downstream model that checks cells in flight against
       the limit. ``model/qm_pipeline.m`` with a ring limit write at two
       flows.
   * - R4
     - ``rst_n`` alone is pulsed in mid-traffic with 100 credits outstanding,
       and the downstream hop keeps returning credits for cells it already
       holds. A signed 8-bit counter wraps at the 28th return after the limit
       is rewritten and the flow hangs, and a saturating counter lets 200
       cells into a 100-cell allocation. The initialization sweep can also
       overwrite a limit written just after the reset.
     - Serious
     - The core reset is a reset of the link, and the downstream hop resets
       its state for this port with it. A return to a disabled flow is
       counted, and a return larger than the count sets it to 0 and is
       counted, so the count never wraps. Ring requests wait until the sweep
       ends.
     - ``+test=core_reset`` with ``rst_n`` alone in mid-traffic and a
       downstream model that resets with it. No cell may leave a disabled
       flow, stale returns must be counted, and a limit written by the first
       ring request after the sweep must read back. ``model/qm_credit_ring.m``
       with a reset of either side.
   * - R5
     - A gated credit counter whose gate enable is return, service or ring
       write keeps its power-up value through ``rst_n``, because every strobe
       is 0 during reset. Gated words of the free-cell bitmap give double
       allocation or leaked cells, and a pattern left by scan shift survives
       the reset the same way.
     - Serious
     - The enable of every clock gate includes the synchronized reset of its
       domain as well as ``scan_en``.
     - The four-state reset simulation of the synthesized netlist
       (``make checks``), in which every control output and every flop behind
       a clock gate must be known after reset. Its first run found the egress
       data registers unknown, and they are now reset. The scan-reset
       simulation (``make checks``) shifts two random patterns and their
       complements into every chain, resets, and requires every gated flop
       and control output to agree. It passed on the clock-tree netlist of
       run F5. Traffic after such a reset is not run.
   * - R6
     - The core raises its response to read A, and the ring domain is reset
       before the response is synchronized. The next read B is answered with
       the data of read A, and from then on every read returns the previous
       one's data or the ring hangs. A core reset while a response is pending
       lets the ring side sample changing data.
     - Serious
     - The handshake flops on each side are reset by either domain's reset,
       each synchronized into its own domain. The core side marks every
       answer with a tag bit that a ring reset clears, so the answer to a
       request orphaned by a ring reset is discarded, and the ring side drops
       its request line during a core reset.
     - ``+test=ring_reset``, which resets the ring alone at each phase of a
       read's handshake and reads in the first ring cycle after the reset.
       ``+test=core_abort`` does the same for the core reset, answered
       ABORTED. ``model/qm_credit_ring.m`` with a reset of either side.
   * - M1
     - Both SCHED slots are busy under saturated traffic and a word is written
       whole, so a blind ring write to a SCHED word would cut the ready list.
     - Minor
     - A ring access to a 256x32 macro is a read-modify-write that takes one
       cell time from the pipeline that owns the macro.
     - ``+test=limits``, with limit writes during saturated traffic, checking
       that every listed flow is still served.
   * - M2
     - A cell is first when the previous cell served from its flow was last,
       and no descriptor or word has a spare bit to hold that. Two interleaved
       multi-cell packets get wrong first-cell flags.
     - Minor
     - A per-flow packet-start flop, set from the last flag of each served
       cell, gives ``out_first``.
     - ``+test=mac_random`` with interleaved multi-cell packets on several flows,
       ``out_first`` checked by the scoreboard.
   * - M3
     - FLOW_T was read only at the first cell of a packet on a non-empty
       flow, so the whole-word write for a flow that had emptied had no count
       of cells enqueued to write back.
     - Minor
     - FLOW_T is read at the first cell of every packet, in a read slot that
       is free then.
     - ``+test=drain`` with a drain and refill, ENQUEUED compared with the
       reference model through the ring.

2 Second review
===============

A second reading of the plan against the requirements gave six further
cases. Each held for the plan as written. Each was then run as a directed
test on the design as built, and the outcome is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 28 24

   * - ID
     - Failing case in the plan
     - Severity
     - Design as built
     - Covered by
   * - S1
     - A flow is disabled with cells in flight. Its returns are counted and
       ignored, so the count stays above 0, every later nonzero limit is
       rejected, and only a core reset enables the flow again.
     - Serious
     - A return to a disabled flow lowers its count (Interface and Register
       Guide, Section 3.4), so the flow drains to 0 and takes a new limit.
       Held as built, no change.
     - ``+test=limits``, a flow disabled with five cells in flight, drained
       by returns and enabled again, then the same with cells held.
   * - S2
     - The per-flow flops cannot tell whether a waiting flow has credit. A
       flow at a limit of 1 that gets a packet while its only cell is in
       flight looks pending, and a parked flow that gets a credit has no
       mark of where its head descriptor is.
     - Serious
     - A per-flow exhausted flag is set when the count reaches the limit and
       cleared by a return, and the pending set excludes exhausted flows. The
       parked flag means that the head descriptor is in the flow's own SCHED
       word. Held as built, no change.
     - ``+test=limits``, a flow at a limit of 1 that gets a packet with its
       cell in flight, and a parked flow whose credit meets a new packet.
   * - S3
     - A listed flow is disabled with cells queued. The pass skips it, and its
       head descriptor, held only in the front buffer, is lost. When enabled
       again it is served from a stale FLOW_H word.
     - Serious
     - A list operation, pending pick or front-buffer entry that finds its
       flow disabled becomes a park operation, which writes the head
       descriptor to the flow's own SCHED word. Queued cells are kept and
       sent after the flow is enabled again. Held as built, no change.
     - ``+test=limits``, a listed flow with three queued cells disabled and
       enabled again, checked for order and flags.
   * - S4
     - The plan keeps no per-flow occupancy. Two flows whose downstream hops
       stop are admitted down to the reserve, and then every packet of the
       other flows is dropped for as long as both are stalled.
     - Serious
     - Fixed. An occupancy count per flow (Specification, Section 7.7), a
       SHARE register and an admission step that drops a packet of a flow
       holding SHARE cells or more (DROP_SHARE).
     - ``+test=drops``, two flows without returns at a SHARE of 1,024, which
       leave 32 cells free, and at 288, where the other flows are still
       admitted and sent.
   * - S5
     - A ring request that arrives during a core reset, or one already
       crossing when the reset starts, is lost without a response and the
       ring master waits forever.
     - Serious
     - A request that arrives during the reset or sweep waits in the ring
       node and is carried out after the sweep. A request whose crossing has
       begun is answered ABORTED. Held as built, no change.
     - ``+test=core_abort``, LIMIT writes during the reset, during the sweep
       and around the rise of STATUS[0], and across the answer of a write.
   * - S6
     - A ring reset clears the request data while the core still sees the
       request as valid, so the core can write a wrong limit to a wrong flow.
     - Serious
     - Request and response data flops have no reset and load only when a
       request is taken or answered. No request is taken until the reset
       has ended, at least five ring cycles after the request line fell.
       Held as built, no change.
     - ``+test=ring_reset``, a ring reset of five ring cycles at each phase of
       a LIMIT write, with every flow's limit read back.

3 Budgets found sound
=====================

The budgets below were recomputed and found sound. Each is derived in the
khadi_qm Specification and checked where the last column says.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Budget
     - Figure
     - Checked by
   * - Macro area and outline
     - 24,930 um\ :sup:`2` of macros, core 269.41 by 224.64 um at 56% with scan
     - ``make floorplan-check``
   * - Pins per edge
     - 272 west, 287 east, 132 north, 19 south, with 275 egress pins moved
       south in the ECO
     - ``make floorplan-check``
   * - Cell buffer rows
     - two rows of 84 um with a central band of 46 um, about 42 um inside
       the halos
     - ``make floorplan-check``
   * - ECO size
     - about 540 cells added or moved against 2,322 (3% of run F9's 77,425),
       no flops
     - ECO sign-off (``eco_cells_touched_pct``)
   * - Scheduler loops from an SRAM output to the next read address
     - about 770 ps of logic after the SRAM output (estimate)
     - ``func`` timing at SS
   * - I/O paths at 555 ps outside
     - about 470 ps inside, after setup and OCV
     - ECO sign-off timing
   * - Free-cell search
     - 1,024 bits in two levels over two cycles
     - ``func`` timing at SS
   * - Credit and status lookups
     - 256-way, from flops, with the pending search in two registered stages
     - ``func`` timing at SS
   * - Word widths
     - every word fits 32 bits, and a cell fits one bank row
     - ``+test=mac_random``, ``+test=drain``
   * - Ingress rate
     - one cell per two cycles, with a two-beat skid buffer
     - ``+test=workload``
   * - Lone-flow and two-flow recurrences
     - one cell per cell time
     - ``+test=workload``, ``model/qm_pipeline.m``
   * - Round fairness
     - no other flow served twice between two services of a flow that stays
       ready
     - ``+test=workload``, ``+test=parked``, and the round-order phase of
       ``+test=pending``
   * - Idle-port latency
     - 8 to 10 cycles as planned, 7 or 8 as built with the fresh operation
     - ``+test=latency``
   * - SRAM hold at FF
     - about 30 ps of padding on each macro input driven from a flop
       (estimate)
     - hold timing at FF

4 ECO plan review
=================

The ECO plan (khadi_qm Specification, Section 12.4, with the budgets of
Section 11) was reviewed against the requirements alone, with the cases
worked in numbers from the plan's own figures, which are those of run F9.
The review found eight faults, and each has been answered in the plan or in
the ECO scripts as the table says. The ECO revision has not yet been run, so
the last column names the check that will show each one, and none is closed
by a run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 28 24

   * - ID
     - Failing case in the plan
     - Severity
     - Answer
     - Covered by
   * - E1
     - Taking the hold buffer off the ``out_ready`` trunk gives back about
       50 ps at SS, exactly the 10 ps target at 555 ps, but takes about
       20 ps of hold at FF from all 278 endpoints of the tree, not only
       from the two short branches. ``high_valid`` falls from +12.4 to about
       -15.6 ps, and a 26 ps hold pad costs about 65 ps at SS on its branch.
     - Serious
     - The plan no longer prescribes cells. The ECO stage repairs setup at
       SS and hold at FF on the extracted database endpoint by endpoint, with
       cloning and pin swaps allowed, since the frozen logic rule admits
       them, and reports every ``out_ready`` endpoint.
     - ECO sign-off timing in ``func`` at SS and FF, and the ECO run record
       with every ``out_ready`` endpoint before and after.
   * - E2
     - Legalization of about 200 neighbours could move flops and clock cells
       in the corner, which moves clock sinks. Port register skew stands at
       54.1 of 55.6 ps, and no clock change may repair it.
     - Serious
     - Every cell that the ECO does not add or resize is locked for
       legalization. Registers and clock-tree cells are set dont_touch, so
       repair neither sizes nor moves them. A clock net that the router
       touches is counted in the ECO's report.
     - ``[frozen]`` keep ``clock_tree`` and ``placement`` figures, and the
       sign-off port skew check on the ECO database.
   * - E3
     - The macros' places, the grid below V7 and the clock nets' wires are
       held by no check, and the ``cr_valid`` order entry is excused.
     - Moderate
     - ``[frozen]`` holds pins by shape, which covers the 12 credit-return
       pins in place. An own comparison of macros, grid shapes and clock
       wires between the two databases is to be written and run by
       ``make signoff``.
     - The own comparison, open until written.
   * - E4
     - The ``-min`` delays of ``out_ready`` and the egress outputs, hold at
       SS and the scan shift mode are not given.
     - Moderate
     - ``-min`` is 0 on every port in both revisions (the base constraints,
       which the ECO's source). The ECO sign-off runs both modes at every
       corner.
     - ECO sign-off timing in ``func`` and ``scan`` at SS, TT and FF.
   * - E5
     - The count of about 540 has no control. A whole-design legalization or
       a global hold repair could move thousands of cells.
     - Moderate
     - Unchanged cells are locked for every legalization. Repair acts only
       on violating endpoints, with a 5 ps margin, below the ingress inputs'
       8.8 ps of hold, so those paths are not padded. Fill is counted by the
       sign-off's own figures.
     - ``eco_cells_touched_pct`` in the ECO sign-off, and the stage's own
       count in ``6_3_eco_cells.rpt``.
   * - E6
     - The plan's figures come from run F9, while ``make signoff`` rebuilds
       the base, so a script written from F9 could act on the wrong cell.
     - Moderate
     - The ECO script names no cell. It places the pins from the straps in
       the database and leaves every cell choice to repair on the rebuilt
       base. The run record gives the base run it started from.
     - ``make signoff`` from a clean checkout, base then ECO.
   * - E7
     - The skipped strap tracks and the 23 um distance cannot be checked from
       the plan, and no congestion figure is given for the corner.
     - Minor
     - The pin positions are computed from the M5 straps in the database and
       written to ``6_3_eco_pins.rpt``. The 23 um figure is withdrawn, since
       the flop and pin ranges allow up to 34 um.
     - The pin report, the ECO global route's congestion report and the
       routing and DRC checks of the ECO sign-off.
   * - E8
     - Section 11 estimates 200 ps for the ``out_ready`` tree, where F9 uses
       about 507 ps, and describes OCV as a twentieth while the table
       divides by 1.05.
     - Minor
     - Section 11 gives F9's figure and the division by 1.05.
     - This review of the corrected specification.
