========================
Raisin-VOQ Design Review
========================

The plan was reviewed before design work against the requirements, by working
concrete cases through it and recomputing its budgets. Findings DR1 to DR11
come from the first review and R2-1 to R2-5 from a second one. RV2-1 to RV2-10
come from a review of the revision 2 text of Raisin-VOQ Interface (section
Revision 2) against the requirements, before its patch was written. G-1 to G-8
come from a review of Raisin-VOQ Specification, section Speed grade 1.2 GHz,
against the requirements, before the grade's layout work. P-1 to P-12 come from
a review of the port repairs of revision 2 (the read buffer's fifth entry, the
crossbar's parked connections, the matcher's live egress rule and the SRAM
clock), in the Specification and the Interface, against the requirements. All
findings held against the plan, and the plan was fixed as shown. The runs named
below are those of Raisin-VOQ Specification, section Verification, and the
Murphi models are described in the document Protocol models.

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
   * - RV2-1
     - An RX flit's beat 15 in core cycle 0 of a core reset has its count edge
       at core edge 4. A clear at edge 4 keeps it by the table, while the text
       said the counter reads 0 after a clear during a core reset.
     - serious
     - The text gives the last count edge of a core reset (edge 6) and says
       that only a clear at edge 8 or later leaves 0. An earlier clear follows
       the table.
     - the counter-clear sequence of test=axi (clear at edge 8 of a core
       reset, then no count until new flits)
   * - RV2-2
     - The AW and W handshakes of a clear complete at cfg edge 1 of a cfg
       reset and the B handshake at edge 3, with OKAY, while the text said
       that a write under way gets no response.
     - serious
     - A clear whose B handshake has not completed by cfg edge 3 after the
       reset starts gets no response, and the counter is 0 either way.
     - the counter-clear sequence of test=axi (cfg reset in each cycle of a clear write)
   * - RV2-3
     - An RX flit counted at the clear edge C is 6 cycles before a read at
       C+2. One rule gave 1, the 8-cycle window 0 or 1. The text also said
       that revision 2 differs in nothing else, while it adds exact count
       edges.
     - minor
     - RX and TX reads are exact (the counter after the cfg edge before the
       read), the window stays for discards, a clear between an event and a
       read is named, and the count edges are said to hold in both revisions.
     - the counter-clear sequence of test=axi (every read of the sweeps checked exactly)
   * - RV2-4
     - Two clears of one counter with events between and after them make the
       sum rule fail when "last cleared" is read as the clear under test. It
       also ignored events that a reset may lose, and the wrap.
     - minor
     - The rule counts since the previous clear or cfg reset, modulo 2^32,
       less the events that the reset rules let be lost.
     - the counter-clear sequence of test=axi (sum checked at every clear of the sweeps)
   * - RV2-5
     - A design that adds four of eight same-edge discards before the clear and
       four after passes every pin check, because the discard cycle is not
       seen.
     - minor
     - The text says that discards of one count edge fall on one side, and
       that a testbench can expect all or none only of a group that it has
       seen counted together. A group of eight flits with one beat 15 cycle
       was seen split over several edges once.
     - the counter-clear sequence of test=axi (all or none over a sweep of the clear across
       groups seen counted together, 27 kept and 22 removed). A group that is
       not counted together is not checked.
   * - RV2-6
     - A flit dropped for want of a slot, or cleared by a core reset, could be
       read as a discard, and no bound told the bench how long to wait.
     - minor
     - A discard is defined, drops and flushes are not discards, and a discard
       is counted at most 133 core cycles after its cause on the pins.
     - the counter-clear sequence of test=axi (final reads after the bound), test=enables
   * - RV2-7
     - An RX flit in core cycle 1 of a core reset must be counted under one
       reading of the text and may be lost under the other.
     - minor
     - The text gives the cycles in which events may be lost: RX beat 15 in
       cycle 1 or 2, TX beat 15 in cycle 3, and discards from cycle 2.
     - the counter-clear sequence of test=axi (flits with beat 15 around a core reset)
   * - RV2-8
     - The cfg reset window had no numbers, and the first clear's removal was
       ambiguous at its own edge.
     - minor
     - Counted from cfg edge 1 after the rise: RX and TX from count edge 3,
       discards from 4, and the first clear at edge 5 keeps the events of
       edge 5.
     - the counter-clear sequence of test=axi (RX and TX flits and a discard group around the end
       of a cfg reset, then the first clear)
   * - RV2-9
     - The access code RC means clear on read, so a register model built from
       the table would expect a second read to return 0.
     - minor
     - The table says WC, and the text says that a read never clears.
     - the counter-clear sequence of test=axi (repeated reads of every counter)
   * - RV2-10
     - The wrap from 0xFFFFFFFF, and a clear at the wrap, cannot be reached
       from the pins in a simulation.
     - minor
     - The text says that the counter wraps from 0xFFFFFFFF to 0. A proof
       covers what the pins cannot reach.
     - ``make rev2-formal``: a k-induction proof from any state that each
       counter's next value is its sum modulo 2^32, or the events of the clear
       edge after a clear (seen to fail on a saturating counter and on a clear
       that drops its edge's discards)
   * - G-1
     - A register drives ``addr_in`` of a macro directly, and the section had no
       hold term for the macro's 50 ps. With a clock lead of about 16 ps at FF
       (27 ps at SS in run 021), 16 + 0.95 x 33.8 - 50 - 10 = -11.9 ps with
       LVT registers.
     - serious
     - A hold table gives every macro input 50 ps and 10 ps of uncertainty at
       every corner, met by the macro's clock lead and by hold buffers ahead of
       the pins (1,200 in revision 1). Each buffer takes about 30 ps to 45 ps
       at SS out of the budget from a register to an SRAM input.
     - run 026, the profile of revision 2's layout at the grade's constraints,
       SS, TT and FF, both modes (hold at FF and SS at every endpoint, macro
       pins included), and the grade's sign-off (run 029)
   * - G-2
     - The two trees share no path below the root, so hold at FF takes
       2 x 5% x about 204 ps = 20.4 ps of OCV. A crossing pair of LVT
       registers with no logic has 0.95 x 33.8 - 5.4 - 10 - 20.4 = -3.7 ps.
     - serious
     - A hold row for crossings asks for a data delay at FF of about the OCV
       and the uncertainty, which hold repair provides. Launch registers on
       crossings are not swapped to SLVT, because the grade's ECO keeps every
       register as it is.
     - run 026, run 027 (hold at FF and SS after the ECO) and the grade's
       sign-off (run 029)
   * - G-3
     - The SRAM budgets took a 50 ps clock lead both ways, while run 021
       measured 27 ps to 62 ps. A read needs the smallest lead (565 ps becomes
       542 ps) and a write the largest (593 ps becomes 581 ps).
     - moderate
     - The read budget takes 27 ps and the write budget 62 ps (543 ps and
       582 ps), and the SRAM figures are marked as estimates. The constraints'
       10% derate stays, and no SS/TT ratio of standard cells is applied,
       because sign-off times the macro with the same typical view and derate.
     - run 026 and the grade's sign-off (run 029)
   * - G-4
     - The section said that the hold margins are unchanged, but swapping both
       registers of a pair to SLVT cuts its hold slack by about 7.3 ps at FF.
     - moderate
     - The sentence is removed. Hold is timed again at FF and SS after each
       repair step, and the grade's ECO swaps logic cells only, never a
       register, clock gate or clock buffer.
     - run 027
   * - G-5
     - A crossbar stage runs from an ingress region to another region, and
       their clock paths part at the root. About 350 ps unshared give 35 ps of
       OCV, not 25, so with 20 ps between gates a stage has about 640 ps, not
       670, and an enable from a flop of another region about 393 ps, not 403.
     - moderate
     - Rows for paths between regions count OCV from the root (34 ps) and the
       gates' 20 ps spread. A stage between regions has 641 ps and an enable
       from another region 390 ps, and the crossbar and matcher stages are
       held to the 641 ps.
     - run 026 (timing with common-path pessimism removal) and the grade's
       sign-off (run 029)
   * - G-6
     - The requirements give 410 ps on the flit ports and 730 ps on
       AXI4-Lite. The grade's 376 ps and 669 ps give the block 34 ps and 61 ps
       more of each period.
     - moderate
     - None. The grade's budgets are those that chip integration gives for the
       grade, the same share of the period as at 1.1 GHz (the requirements'
       inputs arriving at 45% of the period), and they are its sign-off limits.
       The section says that a part that must also meet the 1.1 GHz part's
       budgets at 1.2 GHz is not this grade.
     - the grade's sign-off port budget check (run 029)
   * - G-7
     - A 100 ps trunk and 250 ps below the gates make 350 ps, while the OCV
       terms took an insertion delay of 340 ps.
     - minor
     - The terms take the figures of run 021's clock report at SS, which
       revision 2 keeps. The trunk is 85.4 ps to 87.0 ps, gate to mean leaf
       224.5 ps to 238.8 ps and insertion delay 334.4 ps, and the trunk OCV is
       4 ps, 5% of 87.0 ps.
     - run 026 and the grade's sign-off (timing, run 029)
   * - G-8
     - The gate setup of 52 ps was read at a 40 ps clock edge. At the 60 ps
       edge of the slew limit the LVT ICG cells need 56 ps to 58 ps.
     - minor
     - The regional gates are the SLVT ICGx5 that section Clock tree builds,
       46.4 ps to 47.5 ps at the 60 ps edge, so the term is 48 ps and the two
       gate rows are recomputed with it. An LVT gate would not fit.
     - run 026 and the grade's sign-off (timing, run 029)
   * - P-1
     - An ingress that holds out for egress 4 loses its hold in every short spell in
       which egress 4 is not live, for example two cycles in mid-flit behind a
       sender that idles after beat 5. In each spell it takes a flit for
       egress 5, so it is busy whenever egress 4 can match, and its flit for
       egress 4 never leaves.
     - serious
     - The hold is kept while the egress is not live and released only once
       it has not been live for 63 cycles in a row. The count stops in the
       spells.
     - test=matcher, the hold-out through short spells
   * - P-2
     - The count returned to 0 during a pause, so a one-cycle pause every
       1,000 cycles, which a depth-2 queue absorbs, keeps a starving request
       from ever reaching 1,024. The same pause cancels a hold in force.
     - serious
     - A pause stops the count, as any spell in which the egress is not live.
       The count clears only on the accept, when the request drops, or when
       the egress is disabled.
     - test=matcher, the hold-out through one-cycle pauses
   * - P-3
     - The Specification still described revision 2 as an ECO on revision 1's
       layout that keeps its clock tree, while the clock section gave revision
       2 a second SRAM clock buffer and another balance, and the grade's
       budgets used revision 1's clock figures.
     - serious
     - Revision 2 is laid out anew (section Revision 2 layout). The grade's
       budgets take revision 2's clock report.
     - run 035, the clock report and the sign-offs of revision 2 and the grade
   * - P-4
     - The inputs of ``egr_up`` listed no parked source, so a parked flit could
       be shown after ``egr_up`` fell, and the Matcher said that a granted
       connection always moves one whole flit before it is released.
     - moderate
     - Parked sources count as busy for ``egr_up``, and both sections say
       so.
     - test=reset_cfg and the bench's check that no beat is shown while ``egr_up`` is low
   * - P-5
     - The Beats rule said that beats 2k and 2k+1 leave within 12 cycles of
       beat 2k+1, which a flit that waited for its egress cannot do.
     - moderate
     - The rule bounds only the gaps after beat 0 has left, when the next beat
       is due.
     - the bench's gap check in every run (largest lateness 11 cycles)
   * - P-6
     - A backlog of 31 flits for a paused egress takes 62 core cycles to
       discard, longer than a cfg reset of minimum length, and the discards
       after cfg edge 4 are counted, while the text said that none are.
     - moderate
     - The Specification says that discards go on after the reset and are
       counted from cfg edge 4.
     - not covered by a test of a backlog that outlasts the reset
   * - P-7
     - Parked flits make the 96-cycle bound on ``egr_up`` falling too short
       after pauses on other egress ports.
     - minor
     - The bound holds with no pause since the flits were granted.
     - test=enables
   * - P-8
     - An ingress whose last flit still waits behind a pause holds no other
       flit, so its next flit counted as uncontended while it could be parked
       for the whole pause.
     - minor
     - An uncontended flit has no earlier flit of its ingress still to leave,
       and the reason that a source is parked once is corrected.
     - test=latency
   * - P-9
     - With all six places taken, the next read goes out two cycles after the
       input register moves, not in the first read cycle.
     - minor
     - The text says five or six beats, and that the read comes in time in
       either phase.
     - test=pause, the shared egress sections
   * - P-10
     - The Sizing section gave revision 1's cell counts.
     - minor
     - It gives revision 2's synthesized size beside them.
     - run 035
   * - P-11
     - The balance to the 90th percentile left the slow cfg_clk middle buffers
       late, and the gate enable gain quoted was larger than the balance
       change.
     - minor
     - The Specification gives the measured gain, and the clock report counts
       the crossing registers in each clock's skew.
     - run 035, the clock report
   * - P-12
     - The rate figure did not say for which traffic 16 cycles a flit holds,
       and an egress loses cycles when its next source is still finishing a
       flit elsewhere.
     - moderate
     - The Interface gives test=workload's traffic and calls the figure a
       sustained rate, with the settling after a release of every egress.
     - test=workload and test=matcher
