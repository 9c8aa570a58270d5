========================
Raisin-VOQ Design Review
========================

The plan was reviewed before design work against the requirements, by working
concrete cases through it and recomputing its budgets. Findings DR1 to DR11 come
from the first review and R2-1 to R2-5 from a second one. All findings held
against the plan, and the plan was fixed as shown. The runs named below are
those of Raisin-VOQ Specification, section Verification, and the Murphi models
are described in the document Protocol models.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 30 21

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - One flit passes an idle block. The credit flop is set in the last cycle
       of work, the gate closes, and ``ing_credit`` stays high, giving the
       sender a credit every cycle. Egress beats and counter pulses repeat in
       the same way.
     - serious
     - All valid and pulse flops of a region are part of its gate enable.
     - assertions that each credit, egress beat and counter event occurs once
       per flit, in test=latency (single flits) and test=workload (last flit of
       a burst)
   * - DR2
     - An egress near the end of its flit grants an idle ingress, and three
       cycles later, before that flit has started, grants a second idle
       ingress. Two flits head for one egress.
     - serious
     - A port holds at most one pending connection and takes no part in
       matching while it does.
     - test=matcher, assertion that no port holds two pending connections
   * - DR3
     - Two port pairs whose flits end eight cycles apart always enter the
       matcher together, so a third port's request to one of their egress
       ports is refused for as long as both streams last.
     - serious
     - An ingress whose request has been refused for 1,024 cycles withdraws
       its other requests until it is served.
     - test=matcher, with each flit bounded at 2,048 cycles
   * - DR4
     - An ingress port disabled in mid-flit leaves its cut-through flit
       unfinished, and the read engine and the egress wait for it for ever. A
       cfg reset does this on all ports at once.
     - serious
     - A disable takes effect at the flit boundary on either side, and held
       flits are still delivered. Only a core reset clears a flit whose sender
       stops.
     - test=enables, test=reset_cfg
   * - DR5
     - A port holding 12 flits is disabled and enabled again and returns 32
       credits, so the sender overruns the free slots. A limit changed under
       traffic never takes effect or underflows.
     - serious
     - Credits follow a count of credits outstanding and are returned only
       while it is below both the limit and the free slots. Writes outside 1 to
       32 are ignored.
     - test=enables, test=axi, assertion on the sender's credits, Murphi
       message model
   * - DR6
     - A connection stalled by a pause looks near its end, so the paused egress
       and its ingress are matched again and hold two more ports idle for the
       whole pause. A disabled egress holds its ingress until software acts.
     - serious
     - Flow control is a beat-level ``egr_pause``. An egress takes part in
       matching only while enabled and not paused, a stalled connection is
       never near its end, and flits for a disabled egress are discarded and
       counted.
     - test=pause at the configured ``OQ_DEPTH`` (2), test=enables
   * - DR7
     - P1, C1 and C2 arrive for one egress and both completions record 1. P2 is
       served before C1, so an equality test holds C2 for 128 more posted
       flits, and an unsigned compare fails at wrap.
     - serious
     - 7-bit counts with a signed compare, eligible when (dequeue count -
       record) mod 128 is below 64.
     - Murphi message model, test=ordering
   * - DR8
     - The macro's read data is valid for one cycle, so the odd beat of each
       word is gone when it is needed. The kit's model ORs each write into the
       old word.
     - serious
     - The read engine holds bits 255 to 128 for one cycle, and the SRAM
       wrapper comes with a model in which a write replaces the word.
     - test=workload with slot reuse, each beat compared
   * - DR9
     - At depth 8 the egress queues filled 69% of a 45 um east strip that the
       crossbar also crosses, and the die center, where the clock pins go, fell
       on a north macro.
     - serious
     - The column pairs abut, the west strip is 20 um and the east strip 64 um,
       the crossbar output multiplexers sit in the band, and the clock pins sit
       over the channel of the third pair.
     - density and congestion of the first placement in its run record, the
       floorplan check in CI
   * - DR10
     - The ICG needs 52 ps of setup and the gates run ahead of the leaves by
       up to 250 ps, so ``ing_valid`` has 162 ps to reach its gate, not 240 ps.
     - minor
     - The budgets are restated, regional trees are hauled on wide M5 to M7 wires and
       built in two levels, the gates, their enable drivers and the tree are
       SLVT, and no egress credit enable path remains. Gate to mean leaf is
       177 ps to 187 ps at TT and 225 ps to 239 ps at SS (run 015), and the
       ``ing_valid`` gating checks keep +43 ps at SS.
     - clock report (gate to leaf per region), gating-check slack of each
       regional gate in sign-off timing
   * - DR11
     - Word 0 waits a cycle for beat 1, which the latency table left out, and a
       wait for the next matcher round plus an unbypassed queue would reach 16
       cycles.
     - minor
     - A new request joins the next matcher iteration, and an empty egress
       queue is bypassed.
     - test=latency, ``FIGURE latency_cycles`` held to 15 by a sign-off goal
   * - R2-1
     - Ingress 0 holds out for egress 5 after a short wait, then egress 5 is
       paused for 10,000 cycles and ingress 0 sends nothing to idle egress 6.
       At full load each port would hold out and throughput would fall.
     - serious
     - The hold starts only after 1,024 cycles of refusal, and its count is held
       at 0 while the egress is paused or disabled.
     - test=matcher (hold with a paused egress), test=pause, test=workload
   * - R2-2
     - The last beat leaves an empty queue as ``egr_pause`` rises. A pause
       register on the gated clock captures 1 and the gate closes, so the
       egress stays paused and is never matched again.
     - serious
     - The output stage reads the pin combinationally, and the matcher reads a
       register on the ungated branch.
     - test=pause_edge
   * - R2-3
     - Egress 4 is disabled while it moves flit A and flit B is already granted
       to it. Discarding B leaves a connection waiting for ever, and moving it
       sends it while ``egr_up`` is low.
     - serious
     - A granted flit counts as started and is never discarded, and ``egr_up``
       falls only when nothing is left for the egress.
     - test=enables (disable around a grant), assertion that no beat appears
       while ``egr_up`` is low
   * - R2-4
     - A sender streams flits without gaps and is disabled during flit N. Beat
       0 of N+1 follows beat 15 of N, so either that flit is lost or ``ing_up``
       never falls.
     - serious
     - ``ing_up`` changes only at a flit boundary, and a flit that starts in the
       first cycle in which ``ing_up`` is low is stored whole.
     - test=enables (disable in each cycle of back-to-back flits)
   * - R2-5
     - Two ingress ports discard a flit for egress 5 in the same cycle. The
       common pulse is sampled once and the counter rises by one.
     - minor
     - Each ingress port has a separate discard event with the egress number,
       spaced two cycles apart, and the register block adds them per egress at
       each cfg_clk edge.
     - test=enables (busy egress disabled with flits for it at all ingress
       ports)
