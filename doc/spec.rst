=========================
Raisin-VOQ Specification
=========================

Raisin-VOQ is the virtual-output-queue buffer and 8x8 crossbar of an eight-port
CXL fabric switch. Each port runs at x4 and 32 GT/s and carries 256-byte flits
with port-based routing, which the block sees as sixteen 128-bit beats, one
beat per cycle each way. Flits from the eight ingress ports are stored in SRAM
beside their port, queued by egress port and ordering class, matched to egress
ports by an iterative round-robin matcher, and moved through a registered
128-bit crossbar into eight egress queues built from flip-flops. The block is
implemented in ASAP7 at a 1.1 GHz core clock as one flat level, ``raisin_voq``,
of about 106,000 synthesized cells with its 16 SRAM macros (section Sizing). A
speed grade of revision 2 at a 1.2 GHz core clock is described in section Speed
grade 1.2 GHz.

What you see at the ports and registers, with its cycle rules, is given in the
document Raisin-VOQ Interface. Cycle numbers here follow its section Cycle
convention.


Sizes and parameters
====================

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Name
     - Value
     - Meaning
   * - ``NUM_PORTS``
     - 8
     - ingress and egress ports
   * - ``BEATS_PER_FLIT``
     - 16
     - 256 bytes in beats of 128 bits
   * - ``SLOTS``
     - 32
     - flit slots of each ingress port (8 KB)
   * - ``NUM_CLASSES``
     - 3
     - posted (0), non-posted (1), completion (2)
   * - ``OQ_DEPTH``
     - 2 to 9
     - egress queue depth in beats, the sizing parameter (section Sizing)


Units
=====

Every unit is one module in one file. SRAM macros, clock gates, clock
multiplexers and synchronizers sit behind the wrappers ``sram_256x128``,
``clock_gate``, ``clock_mux``, ``sync_bit`` and ``reset_sync``.

.. list-table::
   :header-rows: 1
   :widths: 18 10 18 54

   * - Unit
     - Instances
     - Clock
     - Function
   * - ``ingress_manager``
     - 8
     - gate ``ing[i]``
     - input and transport registers, beat pairing, two SRAM macros, slot free
       list, 24 VOQs, completion ordering, read engine, credits, discards
   * - ``matcher``
     - 1
     - gate ``mx``
     - request-grant-accept round robin, one iteration per cycle
   * - ``crossbar``
     - 1
     - gate ``mx``
     - 8x8 of 128 bits with a current and a next source for each egress
   * - ``egress_queue``
     - 8
     - gate ``egr[j]``
     - ``OQ_DEPTH``-beat queue with bypass, pause handling, output register,
       ``egr_up``
   * - ``reg_block``
     - 1
     - cfg_clk, ungated
     - AXI4-Lite slave, enables, credit limits, counters
   * - ``clock_root``
     - 1
     - both
     - test clock multiplexers, the 17 regional gates, reset synchronizers,
       ungated copies of enables, limits and pause

The top level instantiates them as ``g_port[p].u_ingress``,
``g_port[p].u_egress``, ``u_matcher``, ``u_crossbar``, ``u_reg_block`` and
``u_clock_root``. The flow scripts find macros, gates and muxes by these names.


Flit path
=========

Ingress manager
---------------

Each beat is captured in an input register in the west strip and carried to its
port's SRAM column by a transport register. Beats are paired into 256-bit words
(beats 2k and 2k+1 form word k). The even beat is held one cycle, and the word
is complete when the odd beat reaches the transport register. The two macros of
a port form one word, ``u_sram_lo`` holding bits 127 to 0 (even beats) and
``u_sram_hi`` bits 255 to 128 (odd beats), at address ``slot * 8 + word``.

Each ingress manager alternates write and read cycles on its macros, so the
single port of a macro is never asked for both. A phase bit, reset to 0 and
toggled on each clock of the region, marks write cycles (0) and read cycles
(1). A word is written in the first write cycle after it is complete. A write
staging register holds it when it completes in a read cycle. Words complete at
most every second cycle, so one staging register is enough.

A slot is taken by the flit's beat 0 and returned to the free list when the
flit's last word has been read or the flit is discarded. The flit is linked
into VOQ (egress, class) when word 0 is written, so it can be matched before
its last beat arrives (cut-through). A flit that arrives with class 3 is stored
as non-posted.

The read engine serves one running flit at a time. It reads word k in a read
cycle only after word k has been written, so a flit behind a slow sender leaves
with gaps. The macro's read data is valid for one cycle only, so the engine
passes bits 127 to 0 on at once and holds bits 255 to 128 for the next cycle.
Beats wait in a buffer of five entries and are loaded into the crossbar input
register (``xi_valid``, ``xi_data``, ``xi_sof``, ``xi_last``, ``xi_class``,
``xi_egress``). That register is taken when the crossbar raises ``xi_taken``
and can be loaded again in the same cycle. A read is issued only when at most
four of the six places (the input register and the five entries) are taken or
promised to a read in flight, judged from registered state. A flit that waits
in the input register, for its connection or behind a pause, therefore has five
or six beats at hand when it moves again, and the next read goes out in time in
either phase, so the flit leaves without a gap. No beat is lost or repeated.

The ``sram_256x128`` wrapper comes with a simulation model written for the
project, in which a write replaces the word and read data is valid for one
cycle after the read. The kit's model ORs new data into the old word and cannot
be used.

Completion ordering
-------------------

A completion is held behind every posted flit from the same ingress port to the
same egress port that arrived before it. Each ingress manager keeps, for each
egress, 7-bit counts of posted flits enqueued and dequeued. A completion
records the enqueue count when it is linked, and it is eligible when

   (dequeue count - record) mod 128 < 64

so the compare is signed. A posted flit that is discarded counts as dequeued.
The record is at most 32 ahead of the dequeue count, because only 32 flits can
be held, and at most about 32 behind it, so the signed difference never wraps.
An equality test would stall a completion when a later posted flit overtakes
it, and an unsigned compare would fail at wrap. Posted and non-posted flits
wait behind no other class.

The ingress manager registers its requests, one bit per egress, set when that
egress is enabled and some class head for it is eligible. When the matcher
accepts egress e, the ingress picks a class at the next edge, round robin
among the eligible heads for e with one pointer per egress, dequeues that head
and makes it its pending flit. A pending flit is never discarded. When the
running flit's last read is issued, or the engine is idle, the pending flit
becomes the running flit and ``pend_started`` pulses.

Crossbar
--------

For each egress e the crossbar keeps a current source (``cur_src``,
``cur_valid``) and a next source (``nxt_src``, ``nxt_valid``). A connection
from the matcher becomes current at once if there is no current source, and
otherwise next. The crossbar output register of e loads the beat in the input
register of its current source when that beat is valid, addressed to e, and
``hold[e]`` is low, and it then raises ``xi_taken`` for that ingress. When it
takes a beat marked last, next becomes current. ``egr_switched[e]`` pulses
whenever a connection becomes current, both at once and after a last beat, and
clears the matcher's pending connection for e.

``egr_can_match[e]`` is set when there is no next source and either no current
source or a current flit with at most 8 beats left and ``hold[e]`` low. A
connection stalled by a full egress queue is therefore never near its end.

A current source can be connected before it can deliver beat 0, because an
ingress is offered near the end of its running flit. That flit may then stop
behind a pause on its own egress, or because its sender stops inside it, and
the new connection cannot start. The crossbar parks such a connection, whatever
holds its source back. When the current source has delivered no beat of its
flit and either its input register holds a beat for another egress whose
``hold`` is high, or it has shown no beat 0 for e in 16 cycles in which
``hold[e]`` was low (``wait_count``, ``START_WAIT``), the source moves into the
park mask of e (``park_mask``, one bit per ingress) and e is free for the next
source or a new match. A source that can deliver shows beat 0 within 8 cycles
of becoming current in every run of the bench at ``OQ_DEPTH`` 2 (run 039). A
parked source resumes as the current source, ahead of the next source, when e
is free and its input register shows beat 0 for e. It also takes the place of a
current source that has delivered no beat and is not ready, which is parked in
turn. ``egr_switched`` pulses only for connections from the matcher, and a
parked flit counts as granted to e for ``egr_up``. A parked source is not
parked again, because it resumes only once its input register shows beat 0 for
e. An ingress is offered for a match only while its input register is not
stalled, so each ingress has at most one granted flit that has not started at
its egress.

The 1,024 bits of the eight input registers run west to east through the
band, and the output multiplexers sit at the east side of the band next to the
egress queues.

Egress queue
------------

Each egress queue is a FIFO of ``OQ_DEPTH`` beats in flops, in front of the
output register that drives ``egr_valid``, ``egr_sof``, ``egr_class`` and
``egr_data``. A beat from the crossbar bypasses the empty FIFO into the output
register. The output register loads a beat at edge t+1 only if the
``egr_pause`` pin is low in cycle t. The pin is read combinationally there
because a register on the gated clock could be left holding a 1 while the gate
is closed.

``hold[j]`` is a register that stops the crossbar for egress j. During a pause
it rises at the edge at which the FIFO fills, and the beat that the crossbar
loads at that same edge waits in the crossbar output register. It falls at the
first edge without a pause, so it stays low at full rate at any depth from 2,
and the FIFO cannot overflow. During a pause the FIFO fills, the crossbar
connection stalls, and so does the read engine behind it, after 2 beats with
``OQ_DEPTH`` of 2 and after 9 with 9.

``egr_up`` follows the rule in Raisin-VOQ Interface, section Egress ports. It
uses the pending connection from the matcher, the current, next and parked
sources from the crossbar, the crossbar output register and the FIFO.
``tx_event`` is a pulse two cycles long when beat 15 is on the pins.

Uncontended latency
-------------------

The table follows the first beat of a flit through an idle block, with the
sender sending its beats back to back. Each row is one register edge, and the
latency is the cycle of the first beat out minus the cycle of the first beat
in.

.. list-table::
   :header-rows: 1
   :widths: 62 14 24

   * - Stage
     - Cycles
     - Edge, example
   * - input register at the west edge
     - 1
     - 1
   * - transport register
     - 1
     - 2
   * - wait for beat 1, word 0 complete
     - 1
     - 3
   * - wait for a write cycle
     - 0 to 1
     -
   * - word 0 written, flit linked, request registered
     - 1
     - 4
   * - match iterations
     - 3
     - 7
   * - pending flit
     - 1
     - 8
   * - wait for a read cycle
     - 0 to 1
     -
   * - SRAM read
     - 1
     - 9
   * - crossbar input register
     - 1
     - 10
   * - crossbar output register
     - 1
     - 11
   * - egress output register, through the empty queue
     - 1
     - 12
   * - total, first beat in to first beat out
     - 12 to 14
     - 12

The example column has beat 0 on the pins in cycle 0 and cycle 3 a write
cycle. Three matcher cycles are a budget. A request that meets no other request
is accepted in the first iteration that sees it, so the latency run can measure
up to two cycles less. The write and read phases alternate, so with an odd
number of matcher cycles the read wait is 0. The total is within the 15 cycles
required. Two features keep it there: a new request joins the next iteration
rather than the next round, and an empty egress queue is bypassed.


Matcher
=======

The matcher runs one request-grant-accept iteration in each cycle. An
iteration counter steps through 0, 1 and 2, and the three iterations form a
round. The counter restarts at 0 in any cycle in which no request stands.

In each iteration:

* Ingress i takes part when its registered ``can_match`` is set and the
  matcher holds no pending connection for it. ``can_match`` is set when the
  ingress has no pending flit, its crossbar input register is not stalled,
  and its read engine is idle or has at most 8 beats of its running flit left
  to load into that register.
* Egress e takes part when it is enabled, not paused (``egr_pause_q``), its
  ``egr_can_match`` is set, and the matcher holds no pending connection for it.
* Each egress that takes part grants, among the ingress ports that take part
  and request it, the one nearest at or after its grant pointer.
* Each ingress with grants accepts the egress nearest at or after its accept
  pointer.
* Accepted pairs are registered at the end of the iteration, as
  ``accept_valid`` and ``accept_egress`` to the ingress and ``conn_valid`` and
  ``conn_ingress`` to the crossbar, at the same edge. Both ports then hold a
  pending connection and take part in no further iteration.
* Only accepts in iteration 0 move pointers, as in iSLIP. The grant pointer of
  the egress moves to one past the accepted ingress, and the accept pointer of
  the ingress to one past the accepted egress.

The pending connection of an ingress is cleared by its ``pend_started``, and
that of an egress by ``egr_switched``. Each port therefore holds at most one
pending connection. A granted connection moves one whole flit before it is
released, unless the crossbar parks it before its beat 0 (section Crossbar),
and it then resumes later with the whole flit. A request registered at edge t
is seen by the iteration in cycle t, so a new request joins the next iteration.

Anti-starvation. For each ingress and egress pair the matcher counts the
cycles in which the request stands while the egress is enabled and live. An
egress is live while it is not paused and either moves a beat into its output
register (``xo_valid``) or can take part in a match (``egr_can_match``). The
count restarts when the request is accepted or drops or the egress is
disabled, and it stops while the egress is not live. When a count reaches
1,024 the ingress holds out for that egress. It withdraws its requests to every
other egress, so that no egress wastes a grant on it, until the request is
accepted or its count restarts. Once the egress has not been live for 63 cycles
in a row, behind a long pause or a connection that waits on a slow sender or
on a source that cannot deliver, the hold is released, and it is taken again
in the cycle after the egress is live. Shorter spells keep the hold, because an
ingress that took a flit for another egress in each of them could be busy
whenever its egress can match. An ingress whose counts have reached 1,024 for
several egress ports requests all of them and accepts among them by round
robin. At full load a request waits about eight flit times (128 cycles), far
below the threshold, so the hold does not cost throughput, and neither a paused
egress nor a stuck connection holds an ingress back from other egress ports
for more than 63 cycles.


Credits, enables and discards
=============================

Each ingress manager keeps a count of credits outstanding at the sender, raised
by each credit returned and lowered by each flit started, and not below 0. It
returns a credit, at most one per cycle, while ``ing_up`` is high and the count
is below both the credit limit and the number of free slots. The count is 0
while ``ing_up`` is low. This one rule covers the first credits after
``ing_up`` rises, slots still full when a port is enabled again, and a limit
changed while traffic flows. The exact rule is in Raisin-VOQ Interface, section
Credits.

``ing_up`` and ``egr_up`` follow the enable bits as seen by the core, with
``ing_up`` changing only at a flit boundary. A disabled ingress port still
delivers the flits that it holds. A disabled egress joins no new match, but the
flits already granted to it are delivered in full.

For each egress e that is disabled, each ingress manager discards the heads of
its VOQs for e once they are fully received, and frees their slots. The order
among the classes must be fair, so that no fully received head is passed over
while later flits of another class are discarded (see Protocol models). The RTL
takes the classes in turn and discards a completion head whether or not it is
eligible. It makes at most one discard every two cycles, and none in a cycle in
which it processes an accept. Each discard raises ``disc_event`` for two cycles
with the egress number on ``disc_egress``, so each one is seen by exactly one
cfg_clk edge. The register block adds, for each egress, the number of ingress
ports reporting a discard for it at that edge.

``rx_event`` is a pulse two cycles long when beat 15 of a stored flit is
received.


Register block
==============

The register block is an AXI4-Lite slave on the ungated cfg_clk branch. It
holds ``PORT_ENABLE``, the eight credit limits and the 24 counters, and it
reads ``ing_up`` and ``egr_up`` for ``PORT_STATUS``. The map and the handshake
rules are in Raisin-VOQ Interface, section Registers. The counters live in
cfg_clk and add the event pulses sampled at each cfg_clk edge.

In revision 2 a write to a counter word clears the counter. The write decode
selects the counter, which then loads the events sampled at the clear edge
instead of adding them, so no event is lost. The clear adds no register, and
``ID`` is a constant of the read multiplexer. Section Revision 2 layout
describes how revision 2 is built.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - Period
     - Frequency
     - Source and relation
   * - ``core_clk``
     - 0.909 ns
     - 1.1 GHz
     - chip PLL
   * - ``cfg_clk``
     - 1.818 ns
     - 550 MHz
     - same PLL, rising edges aligned with every second core_clk edge
   * - ``scan_clk``
     - 10 ns
     - 100 MHz
     - test controller, asynchronous to both

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - core_clk and cfg_clk
   * - shift
     - 1
     - 1
     - scan_clk drives all flops through both clock muxes, and the regional
       gates are held open

No other combination of ``test_mode`` and ``scan_en`` is supported.

Clock root
----------

``clock_root`` sits at the top of the band, below the clock pins. Each of
core_clk and cfg_clk passes a clock mux (``u_mux_core``, ``u_mux_cfg``) that
selects scan_clk while ``test_mode`` is 1. The muxes are built from kit cells
inside the ``clock_mux`` wrapper, so that synthesis keeps one known arc per
clock. The muxed core clock feeds a trunk to 17 regional gates, placed as a
cluster beside the root. Each gate is an ASAP7 integrated clock gate with its
test enable tied to ``scan_en``. Finer gates inferred by synthesis may sit
below them.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Gate
     - Region
     - Enable
   * - ``ing[i]``, 8
     - ingress manager i and its two macros
     - ``ing_valid[i]`` from the pin, or ``ing_active[i]``, or ``core_rst``
   * - ``egr[j]``, 8
     - egress queue j
     - ``egr_active[j]`` or ``core_rst``
   * - ``mx``, 1
     - matcher and crossbar
     - ``mx_active`` or ``core_rst``

The pin is in the ingress enable so that the gate opens for the edge that
samples a first beat. The active terms are set while the region has work or
drives a one:

* ``ing_active[i]``: a valid or pulse flop is set (input, transport, pairing,
  staging, read buffer, crossbar input register, ``ing_credit``, ``rx_event``,
  ``disc_event``), a slot is in use, a flit is partly received, a credit is due,
  ``ing_up`` differs from its enable, or the unit's reset register is set.
* ``egr_active[j]``: a connection to j is pending or current, the crossbar
  output register holds a beat for j, the FIFO is not empty, ``egr_valid`` or
  ``tx_event`` is set, ``egr_up`` differs from its enable, or the reset
  register is set. ``hold`` is set only while the FIFO holds beats, so it
  cannot be left set behind a closed gate.
* ``mx_active``: any request stands, any connection is pending or current, or a
  valid flop of the matcher or crossbar is set (accepts, connections, crossbar
  output registers), or a reset register is set.

All valid and pulse flops of a region are part of its enable, so a gate cannot
close while its region still drives a one. Otherwise a credit, an egress beat
or a counter event would repeat for as long as the gate stayed closed. With
all ports up and no flits, all 17 gates close once the credits have been
returned, which is what the idle power budget of 15% of full load relies on.

Ungated branch
--------------

A short ungated branch of the muxed core clock, built to the regional insertion
delay, clocks the core reset synchronizer and single registered copies of
``PORT_ENABLE`` (``port_enable_core``), the credit limits
(``credit_limit_core``) and the ``egr_pause`` pins (``egr_pause_q``). These
flops sit beside the root. A closed region would miss a change of these
signals, so the units compare the ungated copies against their state to
open their gates, and the matcher reads ``egr_pause_q``. Each unit registers
``core_rst`` into a reset register on its gated clock.

Crossings
---------

core_clk and cfg_clk come from one PLL with aligned edges, so their crossings
are timed paths with no synchronizers and no false paths. The register block's
enables and limits are captured by the ungated copies one core_clk edge after a
write takes effect. In the other direction the cfg_clk flops sample the event
pulses, the discard egress numbers, ``ing_up`` and ``egr_up``. Each event pulse
lasts two core_clk cycles, so exactly one cfg_clk edge samples it. Only the
reset inputs and scan_clk are asynchronous.

Gate enable budget
------------------

The regional gates are clocked 200 ps to 250 ps ahead of the leaf flops, and
the ICG needs about 52 ps of setup at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Enable source
     - Budget
     - Derivation
   * - leaf flop
     - 577 ps
     - 909 - 250 - 52 - 30 (setup uncertainty), less clock-to-output
   * - ``ing_valid`` pin
     - 162 ps
     - 909 - 410 (input delay) - 250 - 52 - 30 - 5 (OCV on the trunk)

Both budgets count from the mean leaf clock. The ``ing_valid`` path is the
tightest in the block. Its enable is one OR gate deep, its pins sit at the
point of the west edge nearest the root, and the path is buffered along the top
of the band.


Resets
======

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each passes a
two-flop ``reset_sync`` on the ungated branch of its clock, after which all
flops reset synchronously. No flop has an asynchronous reset, because no
ASAP7 scan flop has one. While the core reset is active all regional gates
are open.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - State
     - Core reset alone
     - cfg reset alone
   * - slots, VOQs, queues, partial flits
     - emptied, partial flits dropped
     - kept, then handled as for a disable of all ports
   * - ``ing_up``, ``egr_up``, ``ing_credit``, ``egr_valid``
     - low
     - ports go down by the disable rules
   * - matcher pointers and hold counts, crossbar sources
     - cleared
     - kept
   * - credits outstanding
     - 0
     - 0 once ``ing_up`` falls
   * - ``PORT_ENABLE``, credit limits, counters
     - kept
     - reset values (0, 32, 0)
   * - AXI4-Lite state
     - kept, port keeps working
     - idle
   * - SRAM contents
     - kept but unreachable
     - kept

A cfg reset disables all ports, so flits held for any egress that was not
granted are discarded, one every two core cycles at each ingress, from the
start of the reset until none is left. Only discards from cfg edge 4 after the
reset reach ``DISCARD_COUNT`` (Raisin-VOQ Interface, section Resets), so those
made earlier are lost and those of a longer backlog are counted. Other counter
events during the cfg reset are not counted either. Counter events in the two
core cycles before the core flops are reset may be lost.

Both resets together clear both columns. They may be released in either order.
All ports stay down until ``PORT_ENABLE`` is written. If cfg_rst_n is released
first, you can write ``PORT_ENABLE`` while the core is still in reset, and the
ports come up when the core reset ends.

Minimum lengths
---------------

The lengths count from the first edge of the domain's clock that samples the
low level, and both clocks must run.

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - Step
     - core_clk edge
     - cfg_clk edge
   * - synchronizer output asserted (one more if its first stage resolves late)
     - 2
     - 2
   * - regional gates open, unit reset registers set
     - 3
     -
   * - all flops in reset, outputs low
     - 4
     - 3
   * - worst case, with the late synchronizer
     - 5
     - 4

A core reset must reach all flops and leave ``ing_up`` low long enough for the
sender to drop its credits. A cfg reset must reach all flops, abandon any AXI
transfer under way, and be seen by the core's copy of ``PORT_ENABLE``. The
minimum lengths are set well above these steps:

* ``core_rst_n``: 16 core_clk cycles. ``ing_up`` is then low for at least 15
  cycles.
* ``cfg_rst_n``: 8 cfg_clk cycles, twice the four edges needed.

Release takes two edges through the synchronizer and one through the unit reset
registers. Raisin-VOQ Interface, section Resets, gives the first cycle in which
each port accepts a transfer.


Floorplan
=========

The core is sized from the first synthesis for a starting utilization of 63%,
with cells and macros counted over the core.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - macro ``fakeram_256x128``
     - 16.72 um x 84.0 um, pins on the west edge on M4, blockage on M1 to M4
   * - 16 macros
     - 16 x 16.72 x 84.0 = 22,472 um2
   * - standard cells, first estimate
     - about 15,000 um2
   * - area at 63%
     - (22,472 + 15,000) / 0.63 = 59,480 um2
   * - width
     - 20 (west strip) + 4 x (2 x 16.72 + 8) (column pairs) + 64 (east strip)
       = 249.8 um
   * - height
     - 84 (north row) + 72 (band) + 84 (south row) = 240 um
   * - core, as planned
     - 249.8 um x 240 um = 59,950 um2, 62.5% utilization, aspect 1.04

The built core, sized from the scan netlist, is 249.534 um x 240.840 um
(60,098 um2) at 62.7% utilization, with an east strip of 63.8 um and a band of
72.8 um. It sits 2.16 um inside a die of 253.854 um x 245.160 um (62,235 um2).

Macros
------

The macros form eight columns, one per ingress port, each with one macro flush
with the north edge (word bits 127 to 0) and one flush with the south edge
(bits 255 to 128). Columns are paired face to face around an 8 um channel that
holds both columns' pins, and the four pairs abut one another, ports 0 and 1
westmost. Each macro is turned so that its clock pin is next to the band.

.. list-table::
   :header-rows: 1
   :widths: 12 12 24 26 26

   * - Pair
     - Port
     - x of west side (um)
     - North macro
     - South macro
   * - 0
     - 0
     - 20.00
     - R180
     - MY
   * - 0
     - 1
     - 44.72
     - MX
     - R0
   * - 1
     - 2
     - 61.44
     - R180
     - MY
   * - 1
     - 3
     - 86.16
     - MX
     - R0
   * - 2
     - 4
     - 102.88
     - R180
     - MY
   * - 2
     - 5
     - 127.60
     - MX
     - R0
   * - 3
     - 6
     - 144.32
     - R180
     - MY
   * - 3
     - 7
     - 169.04
     - MX
     - R0

In core coordinates the north macros span y 156.84 um to 240.84 um and the
south macros y 0 to 84 um.
The macros end at x 185.76 um, and the east strip fills the 64 um to the east
edge.

Regions
-------

The west strip, 20 um wide, holds the ingress input registers. The east strip,
64 um wide, holds the egress queues, which the plan sized at depth 8 to about
7,400 um2, or 48% of it. The band between the macro rows, 72 um tall, holds
each ingress manager beside its column, the matcher at the center, the crossbar
with its output multiplexers at the east side, ``clock_root`` at the top center
below the clock pins, and ``reg_block`` at the bottom center below the matcher.
The 1,024 crossbar bits need 1,024 horizontal tracks across the band, which
offers 1,500 on M4 and 1,125 on M6.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 40 14 30

   * - Edge
     - Pins
     - Layers
     - Placement
   * - north
     - ``core_clk``, ``cfg_clk``, ``scan_clk``, ``core_rst_n``, ``cfg_rst_n``
     - M5
     - center, over the channel of pair 2 (x 119.6 um to 127.6 um)
   * - west
     - ingress, 8 x 137 = 1,096
     - M4
     - port 0 northmost
   * - east
     - egress, 8 x 134 = 1,072
     - M4
     - port 0 northmost
   * - south
     - AXI4-Lite (106) and test (34)
     - M5
     - near the center, below ``reg_block``

The eight ``ing_valid`` pins are grouped on the west edge level with the top of
the band, the point of the edge nearest the clock root, about 124 um away.
Signals may cross the macros on M5 to M7, because the macros block M1 to M4
only. Signals route on M1 to M7.


Clock tree
==========

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Item
     - Target
     - Plan
   * - trunk, root to each regional gate
     - at most 150 ps
     - about 100 ps
   * - regional gates against each other
     - within 20 ps
     - by the trunk's placement
   * - regional gate to mean leaf
     - at most 250 ps
     - 200 ps to 250 ps
   * - insertion delay, core_clk and cfg_clk
     - at most 380 ps
     - about 340 ps
   * - skew on each clock, crossing registers included
     - at most 60 ps
     - 40 ps

The trunk runs from the pins down the channel of pair 2 to the root and is
built by script from placed buffers: one strong buffer in the middle of the
gate cluster drives all 17 regional gates. The channel has no cell rows, so the
test multiplexers stay at the root, and the pin's 88 um wire to them is driven
by the parent. The test multiplexers, the trunk and every buffer of the tree
are SLVT cells, which took about 13% off the insertion delay at SS (run 015)
for a fraction of a percent of the cells. The regional gates are the SLVT ICG
of drive 5. Their enable setup at SS is about 6 ps shorter than the LVT cell's,
and the drive keeps the edge at the haul buffers of a gate with seven hauls
within the slew limit. Each gate's enable is driven by an SLVT OR gate.

Below each gate the tree is built by script in two levels, from the registers
up. The registers are cut into compact groups of at most 40, no wider than 40
um, by halving along the longer side, and each group gets a leaf buffer at its
center. The leaf buffers are grouped the same way, at most 12 to a group and no
wider than 60 um, under middle buffers. An ingress port's registers spread from
the west edge over its SRAM column to the crossbar, so its middle buffers form
several groups, at most 8 to a group and no wider than 100 um. Each group gets
a tap beside it and a haul on wide M5 to M7 wires from a buffer beside the
gate, with a repeater for each 120 um of a haul after the first, at equal
steps. The ungated core branch and cfg_clk get the same levels and hauls from
their own heads, because their registers spread over the die too. The clock
tree builder's own binary trees took four levels and 170 ps to 190 ps at SS
below an ingress tap (run 010), where the tap, middle and leaf buffers of the
two levels took about 105 ps in LVT (run 013).

Each SRAM is clocked through buffers of its own from the tap net of the
nearest middle buffer of its region. In revision 1 one buffer
(``clock_sram``) beside the clock pin clocks the macro at the time of the
middle buffers' outputs, one buffer ahead of the registers of its region. In
revision 2 that buffer sits beside the middle buffer, so that the tap net keeps
no long branch, and drives a second one beside the clock pin
(``clock_sram_delay``, ``BUFx8_ASAP7_75t_SL``). The second buffer adds about
24 ps at SS and 14 ps at FF and brings the macro clock pins inside the
registers' window, so the skew counted over every sink, SRAM clock pins
included, meets 60 ps (39.0 ps at SS, run 051). Revision 1's layout keeps the
single buffer, and its skew over every sink is 81.6 ps at SS. The macro's hold
time of 50 ps needs hold buffers on the data inputs at FF, 4,540 on 1,709
inputs in revision 2 against 1,200 on 752 in revision 1. Clocking the macro as
a register would need two or three on each input. Its 50 ps setup time leaves
room on the write paths, which start at registers beside the column, and the
read paths keep at least 190 ps at SS at 1.1 GHz.

Scan chains are reordered after the tree so that registers of one leaf buffer
follow each other, and so do leaf buffers of one middle buffer and middle
buffers of one tap. A shift path between two leaves sees the 5% derates on
both branches below their common point, so the fewer such links and the lower
their common point, the fewer hold buffers the shift mode needs.

The taps are balanced to one insertion delay with delay buffers at the tree
stage and again on the global routes. After detailed routing the ECO stage
balances the middle buffers on the extracted wires, which brings the skew
within its target, repairs the tree's edges and balances again for the
repair's delay (below), and then repairs hold, setup and slew. In revision 1 every
middle buffer is raised to the slowest one. In revision 2 they are raised to
the 90th percentile of their means, because a few slow middle buffers on long
hauls would otherwise delay every other one by up to 18 ps, which moves the
mean leaf arrival from which the port budgets count. Revision 2 also groups
middle buffers under a tap within 80 um instead of 100 um, since one middle
buffer 100 um from its tap read 61.5 ps at SS. Both changes came from
revision 2's first layouts (run 035).

The flit inputs keep their budget from the mean register arrival with a
minimum input delay of 0, so the input ports carry more hold buffers than any
other class (5,626 of 9,765 in release 1.1). The capture at a port register
takes its late clock arrival and the budget the reference register's early
one, and the timer gives an input delay no common-path credit, so the 5%
derates alone put about 20 ps between the two at FF. A port register's branch
also arrives about 12 ps after the mean at FF, because its long haul scales
less between corners than the delay buffers that balance the nearer branches
at SS. Port registers on leaf and middle buffers of their own, clocked 20 ps
ahead of the mean, cut the input-port buffers by a fifth but needed more on
the paths to the next registers and raised the insertion delay, and a balance
at FF cost 9 ps of setup at SS (run 020), so the tree keeps the plan above.

Hold repair in the ECO stage aims at 5 ps at every endpoint, which covers the
difference between the flow's extraction and sign-off's at most endpoints.
On the input pin paths sign-off read 1.7 ps less than the flow (run 018), so
hold repair keeps 3 ps more at the 1,072 flit input registers. It raises the
hold uncertainty on their clock pins from 10 ps to 13 ps while it repairs hold,
and sets it back before setup repair.

Every pin of the clock tree, from the clock pins through the test multiplexers,
the regional gates and the buffers to the register and SRAM clock pins, must
see an edge of at most 60 ps in both modes and at every corner. Sign-off holds
the register clock pins to 60 ps at the typical corner only. The tree is held
to the same figure at the slow corner, where its edges are slowest, so that it
meets the typical bar with room. On the layout of run 013 the register
clock pins read at most 50.5 ps at TT and 64.1 ps at SS in the flow, about 1.27
times as much, so a tree that meets 60 ps at SS reaches about 47 ps at TT.
Release 1.1's layout read 31.4 ps at TT in sign-off (run 021). The kit's
flops accept clock edges up to 320 ps, and at SS their clock-to-output delay
grows by only about 6 ps between 40 ps and 80 ps of clock slew, so the limit
comes from the sign-off bar and not from the cells. The constraints of both
modes set it with ``set_max_transition -clock_path``, and the project's clock
slew check (``make check-clock-slew``) reads it there and measures every pin of
the tree at SS, TT and FF, on the parasitics that the sign-off command's
extractor gives: the final DEF extracted in OpenROAD's extractor with the
platform's cut resistances (``scripts/extract_rcx.tcl``). That extractor keeps
each straight wire as one resistor, with the wire's capacitance, coupling
included, at its two ends, where the layout tool's own extraction splits a
wire into resistors of about 50 ohm. The far end of a long tree wire therefore
sees a slower edge on sign-off's parasitics: the end of a 116 um haul with one
BUFx16f read 63.3 ps at SS there and under 52 ps on the layout tool's
(run 045).

The ECO stage repairs the tree on the same parasitics once it has balanced
the middle buffers. It extracts the layout so, and gives each tree net with a
load above 52 ps at SS a ``BUFx16f_ASAP7_75t_SL`` halfway from its driver to
those loads, where their edge is at least 5 ps slower than the driver's, or the
next larger buffer where it is not. A regional gate's output, which has no
larger cell of its footprint, and the nets of the clock ports are left. It
repeats until no net is mended, at most three times. The aim is 8 ps under the
limit, since the hold and setup repairs after it route new wires beside the
tree, which raised one haul's far end by 4.3 ps or more in a trial (run 045).
Revision 1's layout gets 7 repeaters and revision 2's 8.

A repeater delays the registers behind it, on top of the balance, which had
already given most middle buffers a delay buffer: the latest register of the
middle buffers behind one rose by 10 ps to 27 ps at SS in the flow's timing
(run 051). The ECO stage therefore balances again once the edges are repaired:
it reads the latest register of every middle buffer before and after the
repair, and a middle buffer whose latest register the repair made later, and
that now arrives later than the tree's latest register before the repair less 2
ps, gives back as many of its delay buffers as the excess holds whole or part
buffer delays. The freed nets are routed again and the edges repaired once
more, at most twice. The 2 ps cover the hold and setup repairs that follow and
route new wires beside the tree. Revision 1 gives back 5 delay buffers, and its
latest register returns to its figure before the repair, so its skew over every
sink is the 81.6 ps at SS, 66.2 ps at TT and 57.2 ps at FF that it was without
the repair. Revision 2 gives back 5. Three middle buffers behind its repeaters
have no delay buffer in front of them and stay over the limit, the latest of
them 4.1 ps past the tree's latest register before the repair; its skew over
every sink is 39.0 ps at SS, 36.6 ps at TT and 36.4 ps at FF (run 051).

The tree should keep 5 ps below the limit at every corner, so that a later ECO
that reroutes a clock net around a new cell cannot break it. On the slowest tap
net of release 1.0 the routed edge rose 26 ps over the 95 um from the tap to
its farthest middle buffer, about 0.27 ps a micron, so 5 ps is what about
20 um of detour adds there. The slew check gives the pins above 55 ps beside
its verdict on the limit. Revision 1's final layout keeps the margin on every
tree net: its worst pins at SS are on the nets of the clock ports, 56.5 ps at
the core clock multiplexer and 57.6 ps at the scan clock's input buffer in
shift mode, and it reads 48.5 ps at TT and 48.0 ps at FF. Revision 2's and the
grade's do not keep it at SS: the gate of ingress port 2 drives nine hauls, and
its output and their inputs read 58.1 ps to 59.0 ps at SS (48.5 ps at TT and
47.7 ps at FF over the whole tree), with 11 pins above 55 ps (run 051). The
tree stage gives the trunk and the hauls a rule of twice the width and
spacing, but the router draws their wires at each layer's default width.

Power grid
==========

The grid uses the M1 and M2 cell rails, M5 and M6 straps across the whole core
(over the macros too, where M5 reaches their M4 supply pins), M7 straps that
join M6 to M8 (M6 and M8 both run horizontally, so they cannot meet without
them), and M8 and M9 straps that are the block's supply pins. Static IR drop is
at most 3% of each rail (21 mV at the nominal 0.7 V), with 4 mW for each SRAM
macro, about 5.7 mA each and 91 mA for the 16. The block is one level, so it
takes the whole 3%, from the M8 and M9 pins to each cell and macro. Figures
that rest on the macro's abstract model are estimates.


Cell mix
========

Synthesis maps to LVT cells, and timing repair may use SLVT cells for at most
32% of all cells. LVT is unrestricted.


Scan
====

After the floorplan all flops are swapped for ASAP7 scan flops (``SDFH``, which
have output QN only), and after global placement the flops are stitched by
location into 16 chains, ``scan_in[k]`` to ``scan_out[k]``, numbered from west
to east by where each chain starts. Fifteen chains hold the core_clk flops,
gated and ungated, and one holds the cfg_clk flops (chain 2 in the current
layout). Chains are balanced in length within each domain. No chain ends on a
synchronizer's first stage. The macros are not in the chains. In the RTL the
scan ports exist, ``scan_in`` is unread and ``scan_out`` is tied low.


Sizing
======

``OQ_DEPTH`` sets the size of the block. It is chosen after the first synthesis
to bring the placed cells nearest 85,000, within 2 to 9. Depth 2 takes about a
third off the cells but stalls the crossbar after two beats of an egress pause.
If depth 9 is still short, the planned size is corrected and nothing is padded.
One flat level fits the sign-off machine, which holds about 110,000 synthesized
cells in one level on ASAP7.

The first full synthesis, at the planned depth of 8, gave 121,191 cells and
32,306 registers, well above the plan. The ingress managers came out larger
than planned (about 2,400 registers each, for the beat pipeline, the read
buffer and the slot tables), and every register of a QN-only flop brings an
inverter. ``OQ_DEPTH`` is therefore 2, the size nearest the plan in the
accepted range, which gave 105,606 cells and 25,858 registers. The planned
size of 85,000 placed cells is not reached at any depth, and nothing is
removed from the function to reach it. The run records give the figures.

Revision 2 synthesizes to 108,512 cells with 27,098 registers, 2,906 cells
more than revision 1, mostly the read buffer's fifth entry (135 registers in
each ingress manager) and its wider multiplexers. At the same starting
utilization its outline is 63,438 um2 against revision 1's 62,235 um2, and
the layout has 138,356 cells after repair, 16,530 of them hold buffers
(run 051). The table below counts
revision 1.

Cells by unit
-------------

The table counts the registers and cells of each unit in the synthesized
netlist of the frozen RTL at ``OQ_DEPTH`` 2, which has the 105,606 cells that
runs 002 and 006 report (105,590 standard cells and the 16 macros). It was
generated by ``scripts/unit_sizes.py`` from that netlist, which the script
reads with the Liberty files of its cells (``--netlist`` and ``--liberty``).

Synthesis keeps the RTL name of every flop, macro and clock-root cell (for
example ``g_port[3].u_ingress.u_voq.head[5][2][0]``), and these are counted by
name. The parts of the ingress manager are told apart by the register names of
``ingress_manager``, ``ingress_voq`` and ``ingress_reader``:

* input registers: ``in_valid_q``, ``in_sof_q``, ``in_data_q``,
  ``in_egress_q`` and ``in_class_q``
* write pairing: ``frame_*``, ``transport_*``, ``even_data``, ``stage_*``,
  ``phase``, ``command_*``, ``write_slot``, ``write_words`` and ``complete``
* link tables and VOQs: every register of ``u_voq``
* read buffer: every register of ``u_reader`` except ``xi_*``
* crossbar input: ``u_reader.xi_*``
* slots and credits: ``free_map``, ``free_count``, ``outstanding``, ``up``,
  ``credit``, the counter event flops and ``rst_q``

Logic cells carry numbers only. Each is counted with the nearest named instance
that its output reaches, counting the cells between them, and the inverter on a
flop's QN output is counted with that flop. Where two parts are equally near
(325 cells), the part reached more often is taken, and then the one higher in
the table. One gate (``s_axi_bvalid``) reaches no named instance and is counted
with the nearest one that drives it. The tie cell and the 20 buffers that hold
``scan_out`` and the AXI4-Lite response codes low form their own row.

.. list-table::
   :header-rows: 1
   :widths: 30 46 12 12

   * - Unit or part
     - Serves
     - Registers
     - Cells
   * - ingress input registers (8 ports)
     - pins captured at the west edge
     - 1,080
     - 2,120
   * - ingress write pairing (8 ports)
     - framing, transport, beat pairing, macro command
     - 4,920
     - 15,023
   * - ingress link tables and VOQs (8 ports)
     - 24 lists, slot links, completion order
     - 7,136
     - 31,706
   * - ingress read buffer (8 ports)
     - read engine, pending flit, four-beat buffer
     - 4,816
     - 19,834
   * - ingress crossbar input (8 ports)
     - XI register handed to the crossbar
     - 1,088
     - 5,714
   * - ingress slots and credits (8 ports)
     - free slot list, credits, counter events, reset
     - 432
     - 3,201
   * - SRAM macros
     - 8 KB of flit slots per ingress port
     - 0
     - 16
   * - matcher
     - request-grant-accept, anti-starvation
     - 900
     - 4,818
   * - crossbar
     - 8x8 of 128 bits, output registers
     - 1,209
     - 7,431
   * - egress queue (8 ports)
     - queue, bypass, output register, pause
     - 3,256
     - 10,378
   * - register block
     - AXI4-Lite slave, enables, limits, counters
     - 945
     - 5,005
   * - clock root
     - clock muxes, 17 gates and their enables, resets
     - 76
     - 339
   * - constant outputs
     - scan_out and the AXI4-Lite responses, tied low
     - 0
     - 21
   * - total
     -
     - 25,858
     - 105,606

Each ingress manager comes to 2,434 registers and about 9,700 cells with its
two macros, so the eight of them hold 73% of the cells. The planned size is
therefore corrected to about 106,000 synthesized cells, the 16 macros among
them (105,606 at ``OQ_DEPTH`` 2). The flow swaps every register for a scan flop
and adds clock trees and buffers, and the final layout holds 128,050 cells (run
021).


Revision 2 layout
=================

Revision 2 is revision 1's RTL and bench with two patches, which make applies
in turn to a copy of the sources under ``build/rev2/src``.
``eco/revision2.patch`` clears a counter on a write and sets ``ID`` (Raisin-VOQ
Interface, section Revision 2). ``eco/port_repair.patch`` holds the read
buffer's fifth entry, the crossbar's parked connections and the matcher's live
egress rule of this specification, with the bench's tests of them. Revision 1's
``rtl/``, ``tb/`` and flow scripts stay as they are, and ``make`` rebuilds its
database.

Revision 2 is laid out from its own synthesis with revision 1's flow scripts
and settings in ``build/rev2``, with three settings of its own in
``flow/revision2.mk``: the second buffer on each SRAM clock, the middle
buffer balance to the 90th percentile and taps that group middle buffers
within 80 um (section Clock tree). Its targets are
revision 1's but the die area. The outline follows its larger synthesized
area at the same starting utilization of 63%, so it is larger than revision
1's, and its die goal is 63,700 um2 against revision 1's 62,500 um2.

Speed grade 1.2 GHz
===================

A faster grade of revision 2 runs core_clk at 1.2 GHz and cfg_clk at 600 MHz.
Its function and RTL are those of revision 2, so every cycle count of this
specification holds and each stage must fit the shorter period. The periods and
port budgets of both grades stand in one table, ``constraints/grades.toml``,
from which the functional constraints of each grade are generated. You change a
period or a budget there and nowhere else.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - Period
     - Frequency
     - Source and relation
   * - ``core_clk``
     - 0.833 ns
     - 1.2 GHz
     - chip PLL
   * - ``cfg_clk``
     - 1.666 ns
     - 600 MHz
     - same PLL, rising edges aligned with every second core_clk edge
   * - ``scan_clk``
     - 10 ns
     - 100 MHz
     - test controller, asynchronous to both, as in the 1.1 GHz part

Each port budget keeps the share of its period that it has in the 1.1 GHz
part, so the chip splits each path between the block and its neighbour as
before. A part that must also meet the 1.1 GHz part's absolute budgets of
410 ps and 730 ps at 1.2 GHz is not this grade.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 24 26

   * - Ports
     - Clock
     - Budget
     - Share of the period
     - 1.1 GHz part
   * - ``ing_*``, ``egr_*``
     - core_clk
     - 376 ps
     - 45.1% of 833 ps
     - 410 ps, 45.1% of 909 ps
   * - ``s_axi_*``
     - cfg_clk
     - 669 ps
     - 40.2% of 1,666 ps
     - 730 ps, 40.2% of 1,818 ps
   * - ``scan_in``, ``scan_out``, func
     - core_clk
     - 376 ps
     - the flit budget
     - 410 ps
   * - ``scan_in``, ``scan_out``, shift
     - scan_clk
     - 4 ns
     - 40% of 10 ns
     - 4 ns

Budgets
-------

Each budget below is the time left for the logic and wires of a path at SS as
the timer sees them, with their 5% late derate, so their nominal delay may be
about 5% less. As in section Gate enable budget, the budgets count from the
mean leaf clock, and a register clocked later than the mean loses the
difference. The cell figures come from the kit's Liberty views at SS (0.63 V,
100 C), read at a 40 ps data edge, a 60 ps clock edge (the clock-path slew
limit) and a 2.88 fF load. The clock figures are those of the clock report of
run 051 at SS, on the final tree of revision 2's layout, with the clock slew
repair and the balance after it, which the grade keeps. The trunk reaches the
regional gates at 89.5 ps to 90.4 ps, the mean leaf of each region follows its
gate by 220.5 ps to 240.0 ps, and the insertion delay is at most 340.1 ps on
core_clk and 336.1 ps on cfg_clk. The SRAM view is
characterized at the typical corner only, so the SRAM figures and the budgets
built on them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Term
     - Value
     - Source
   * - clock-to-output
     - 85 ps
     - ``SDFHx1_ASAP7_75t_L`` (LVT sequential library, SS), CLK to QN, 81 ps
       with the 5% derate. The SLVT cell ``SDFHx1_ASAP7_75t_SL`` takes 64 ps.
   * - register setup
     - 23 ps
     - ``SDFHx1_ASAP7_75t_L``, D to CLK, worst of rise and fall. The SLVT cell
       needs 19 ps.
   * - gate enable setup
     - 48 ps
     - ``ICGx5_ASAP7_75t_SL``, the SLVT gate of drive 5 that section Clock
       tree builds for every region, ENA at SS, 46.4 ps to 47.5 ps for data
       edges of 40 ps to 80 ps at the 60 ps clock edge. An LVT gate needs
       56 ps to 58 ps at that edge and would not fit the 52 ps of section
       Gate enable budget, which was read at a 40 ps clock edge.
   * - SRAM clock-to-output
     - 240 ps
     - ``fakeram_256x128``, clk to ``rd_out``, 218 ps at TT (0.7 V, 25 C),
       with the 10% late derate that the constraints give the macro
       (estimate)
   * - SRAM setup
     - 50 ps
     - the same view, on ``addr_in``, ``wd_in``, ``we_in`` and ``ce_in``. The
       derate applies to the macro's delays and not to this check.
   * - SRAM clock lead
     - -17 ps, 16 ps
     - each macro is clocked through two buffers from the tap net of a middle
       buffer of its region (section Clock tree). Against the mean leaf of
       that region the macros range from 16.8 ps behind it to 15.6 ps ahead of
       it. A read budget takes the latest macro clock and a write budget the
       earliest.
   * - gate lead
     - 241 ps
     - regional gate to mean leaf, at most 240.04 ps
   * - OCV in one region
     - 24 ps
     - 5% early and 5% late on the 241 ps below the regional gate
   * - OCV from the root
     - 34 ps
     - 5% early and 5% late on the 340 ps insertion delay. The clock paths of
       two regions part at the root, and the two trees of a crossing share no
       path in the block.
   * - spread between regions
     - 20 ps
     - the target between regional gates, which also covers the 19.1 ps
       between the earliest and the latest mean leaf of the regions (310.5 ps
       and 329.6 ps)
   * - OCV at a port
     - 17 ps
     - 5% of the 340 ps insertion delay of the port register
   * - OCV on the trunk
     - 5 ps
     - 5% of the 90.4 ps trunk

The grade moves every budget that depends on a period. They are listed
tightest first. The 1.1 GHz column applies the same terms to that part's
periods and port budgets, so its gate rows differ from the plan figures of
section Gate enable budget.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 54

   * - Path
     - Budget
     - 1.1 GHz
     - Derivation
   * - ``ing_valid`` pin to its regional gate
     - 133 ps
     - 175 ps
     - 833 - 376 (input delay) - 241 (gate lead) - 48 (gate enable setup) - 30
       (setup uncertainty) - 5 (OCV on the trunk)
   * - register to a flit output pin
     - 325 ps
     - 367 ps
     - 833 - 376 (output delay) - 30 - 85 (clock-to-output) - 17 (OCV at a
       port)
   * - flit input pin to its first register
     - 387 ps
     - 429 ps
     - 833 - 376 (input delay) - 30 - 23 (setup) - 17
   * - leaf flop to the regional gate of another region
     - 388 ps
     - 464 ps
     - 833 - 241 - 48 - 30 - 85 - 21 (OCV, 5% late on the 340 ps of the launch
       clock and 5% early on the trunk) - 20 (spread between regions)
   * - leaf flop to its own regional gate
     - 417 ps
     - 493 ps
     - 833 - 241 - 48 - 30 - 85 - 12 (OCV on the 241 ps below the gate)
   * - SRAM read to a register (estimate)
     - 499 ps
     - 575 ps
     - 833 - 30 - 240 (macro clock-to-output) - 23 - 24 (OCV in one region)
       - 17 (latest macro clock, behind the mean)
   * - register to an SRAM input (estimate)
     - 628 ps
     - 704 ps
     - 833 - 30 - 85 - 50 (macro setup) - 24 - 16 (largest clock lead)
   * - register to register between regions on core_clk
     - 641 ps
     - 717 ps
     - 833 - 30 - 85 - 23 - 34 (OCV from the root) - 20 (spread between
       regions)
   * - crossing between core_clk and cfg_clk
     - 661 ps
     - 737 ps
     - 833 - 30 - 85 - 23 - 34 (OCV from the root)
   * - register to register in one region on core_clk
     - 671 ps
     - 747 ps
     - 833 - 30 - 85 - 23 - 24
   * - register to an AXI4-Lite output pin
     - 865 ps
     - 956 ps
     - 1,666 - 669 (output delay) - 30 - 85 - 17
   * - AXI4-Lite input pin to its first register
     - 927 ps
     - 1,018 ps
     - 1,666 - 669 (input delay) - 30 - 23 - 17
   * - register to register on cfg_clk
     - 1,504 ps
     - 1,656 ps
     - 1,666 - 30 - 85 - 23 - 24

The ``ing_valid`` path stays the tightest in the block. It loses 42 ps, because
the input delay falls by 34 ps while the period falls by 76 ps. Its enable is
still one OR gate deep and its pins still sit at the point of the west edge
nearest the root, and the grade keeps the gates and the tree, so it can gain
only on the OR gate and its wires. The flit input budget also covers
``egr_pause``, which reaches the load enable of its egress output register
within the same 387 ps. The enables of the egress gates and of the matcher's
gate take pending connections and requests from other regions, so those terms
have the 388 ps of a gate in another region.

Every crossbar stage and every matcher iteration starts in an ingress region
and ends in the region of the matcher and crossbar, or the other way, so it
must fit the 641 ps of a stage between regions. The crossbar stage from the
input registers to the output registers includes the return of ``xi_taken``
to the load enable of the 128-bit input register of its ingress port, so it
crosses the band twice. The matcher runs one request-grant-accept iteration
per cycle, from the requests registered in the ingress managers through grant
and accept to the accept and connection registers, because the latency of
section Uncontended latency counts three iterations in three cycles.

core_clk and cfg_clk are edge-aligned, so a path from a core_clk register to a
cfg_clk register, or back, is timed over one core period, from one edge to the
next edge of the other clock. The register block's RX and TX counters take
their event pulses straight into their enables, and in revision 2 into the
value that a clear loads, so these paths have the 661 ps of a crossing. The
discard events are sampled into registers first. The 32-bit counter adds, the
sum over the eight ingress ports and the clear decode are cfg_clk paths with
1,504 ps.

Hold
----

Hold checks do not depend on the period, but threshold swaps and sizing
change hold as well as setup, because a faster cell launches earlier. Two
SLVT registers with no logic between them have up to about 7 ps less hold
slack at FF than two LVT registers. Hold is therefore timed again at FF and SS
after each repair step of the grade, and the grade's ECO swaps and sizes logic
cells only, never a register, clock gate or clock buffer. Two kinds of path
need hold delay at every corner:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Path
     - Hold need
     - How the layout meets it
   * - register to an SRAM input (estimate)
     - 50 ps macro hold on ``addr_in``, ``wd_in``, ``we_in`` and ``ce_in``,
       and 10 ps hold uncertainty
     - hold buffers ahead of the macro pins, 4,540 on 1,709 inputs, which
       leave at least 12.7 ps of hold slack at FF (run 051). The macro clocks range from 6.8 ps behind to
       14.9 ps ahead of the mean leaf of their region at FF (clock report of
       run 051).
   * - crossing between core_clk and cfg_clk
     - the capture register's hold time, 10 ps hold uncertainty and 21 ps of
       OCV at FF, 5% early and 5% late on the insertion delay of the two
       trees (208.1 ps and 213.1 ps mean at FF, clock report of run 051),
       which share no path in the block
     - hold buffers where the launch register's clock-to-output and the
       logic fall short. The launch registers stay LVT.

An LVT register at FF with a 40 ps clock edge and a light load gives 32 ps
of clock-to-output with the early derate. A register that drives a macro pin
directly is then about 35 ps short of the 60 ps of macro hold and uncertainty
at the latest macro clock and about 13 ps short at the earliest, and more if it
is clocked ahead of its region's mean, so every macro input needs hold delay.
Each hold buffer, a ``BUFx2_ASAP7_75t_L`` or ``BUFx4_ASAP7_75t_L``, takes about
30 ps to 45 ps at SS out of the 628 ps from a register to an SRAM input, and
the macro inputs keep at least 474 ps of setup slack at SS at 1.1 GHz
(run 051). A crossing pair of LVT registers with no logic between them is a few
picoseconds short at FF, so hold repair gives it the delay. An SLVT launch
register would widen the gap, and the grade's ECO keeps every register as it
is.

What the grade keeps
--------------------

The grade keeps every other target of the 1.1 GHz part:

* the clock tree targets of section Clock tree: trunk at most 150 ps, the
  regional gates within 20 ps, insertion delay at most 380 ps and skew at most
  60 ps on both clocks, and an edge of at most 60 ps at every clock-tree pin
  at every corner
* setup uncertainty of 30 ps, hold uncertainty of 10 ps and 5% OCV, with setup
  at SS and hold at SS and FF
* the outline, macro placement and pin edges of sections Floorplan, Macros
  and Pins, a die area of at most 63,700 um2, and signals on M1 to M7
* SLVT cells at most 32% of all cells, as in section Cell mix
* idle power at most 15% of full load, and static IR drop at most 3% of each
  rail with 4.4 mW for each SRAM macro (4 mW scaled with the clock), about
  6.3 mA each and 101 mA for the 16
* one flit every 16 cycles at each port each way, and at most 15 cycles from
  first beat in to first beat out
* scan shift at 100 MHz with its 4 ns budgets, and 400 ps from each reset pin
  to the first stage of its synchronizer

The closure of this grade aims at a hold margin of at least 5 ps at FF at
every endpoint, the margin that the ECO stage keeps (section Clock tree), and
at no more than 32% SLVT cells. The measured timing profile of revision 2's
layout at this grade and its closure are given in the run records.

Timing ECO
----------

The grade is made as a timing ECO of revision 2's routed layout and keeps its
clock tree. At the grade's constraints that layout fails only setup at SS on
core_clk, at 388 ends and by at most 34.9 ps. The swaps below leave 16 ends
short by at most 5.3 ps, which sizing clears (run 037). The ECO swaps the LVT
logic cells on each path that misses a 5 ps margin at SS for their SLVT twins,
which have the same footprint, pins and wires, and then repairs hold, slew and
load. It
moves, removes and rebuilds no cell, and it changes no register, clock gate,
macro, clock tree cell, port or pin. The grade's sign-off holds that by a
frozen table against revision 2's layout, with the logic kept but for sizes
and buffers, and by these goals:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Figure
     - Goal
     - Reason
   * - cells resized
     - 3,000
     - the swaps, sizing and repair change 1,226 cells in place (run 037),
       and the limit allows more than twice that
   * - cells added
     - 200
     - hold and slew repair of the changed paths only, a few cells for each
       of the 388 failing ends at most
   * - cells removed, moved
     - 0
     - the placement of revision 2 is kept
   * - nets rerouted
     - 1,000
     - the nets of the added and resized cells, and those that the router
       moves to make way for them


Verification
============

The testbench is self-checking and compares each egress flit with the reference
model. It is written from this specification and Raisin-VOQ Interface. Its
assertions check that each credit pulse, egress beat and counter event occurs
once per flit, that no port holds two pending connections, that the credits at each sender stay within the free slots and the limit, that no
beat appears while ``egr_up`` is low, and, in revision 2, that ``egr_valid`` is
low inside a flit only as the gap rule of Raisin-VOQ Interface, section Egress
ports, allows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it does
   * - test=workload
     - all ports at full rate with all classes, slot reuse, prints
       ``FIGURE cycles_per_flit`` and gives the full-load activity
   * - test=latency
     - one flit at a time through an idle block, each ingress to each egress,
       and lone flits after idle times of both parities, prints
       ``FIGURE latency_cycles``. A lone flit always meets the same write
       phase, because the phase stops while the region's gate is closed, so
       the figure covers that phase only
   * - test=idle
     - all ports up and no flits, gives the idle activity
   * - test=pause
     - long pauses under load, other ports checked at full rate, at the
       configured ``OQ_DEPTH``, with a slot refilled behind a paused egress,
       reads held for buffer room and senders stopping inside a word. In
       revision 2 also two flits for one egress 1 to 15 cycles apart, two and
       eight streams to one egress, pauses at each beat and releases in each
       cycle of a window, each leaving without a gap, and a sender that stops
       for 1 to 40 cycles after each beat, to an idle and to a shared egress
   * - test=ordering
     - mixed classes, more than 128 posted flits between completions on one
       pair, the pattern of finding DR3 (Raisin-VOQ Design Review) with its starved
       flit bounded, and a completion
       ahead of a posted backlog
   * - test=enables
     - each side disabled and enabled in each cycle of a flit and around a
       grant, enable with full slots, limit changes both ways, a busy egress
       disabled, the fair discard order and same-cycle discards from two
       ingress ports
   * - test=matcher
     - several idle ingress ports queued for one busy egress, pairs ending in
       step against a third port on every ingress and egress pair (the starved
       flit must leave between 1,024 and 1,300 cycles), finding R2-1 of
       Raisin-VOQ Design Review under contention and under a pause. In
       revision 2 also an ingress that streams to one egress while its flit for
       another waits behind a sender stopped for 5,000 cycles, the hold-out
       through short spells and through one-cycle pauses (findings P-1 and
       P-2), and the rate after every egress is released at once
   * - test=reset_core
     - core reset alone at its minimum length in mid-traffic, from a random
       start state and in each cycle of a counter event crossing to cfg_clk,
       then an access in the first cycle allowed
   * - test=reset_cfg
     - cfg reset alone at its minimum length in mid-traffic, from a random
       start state and in each cycle of a register write crossing to core_clk,
       then an AXI access in the first cycle allowed
   * - test=reset_both
     - both resets together at their minimum lengths, released in either order,
       from a random start state and in each cycle of a crossing
   * - test=axi
     - register map, byte strobes, limit writes out of range, read and write in
       one cycle, counter read as it increments. In revision 2 the counter
       clear sequence follows, which you can also run alone as
       test=counter_clear: each kind of counter cleared in every core cycle
       from 8 before to 8 after its events, eight discards for one egress
       together, reads at the clear edge and at each later cfg_clk edge of the
       window, clears with any data and strobes that leave the other counters
       alone, a clear during a core reset, the first write after a cfg reset
       around the release, flits closed in cycles -2 to 4 of a core reset,
       clears cut by a cfg reset in each cycle of the write, and TX flits and
       discard groups in each cycle around the end of a cfg reset
   * - test=pause_edge
     - pause in the cycle of a last beat with an empty queue, single-cycle
       pauses, a pause in each cycle of a flit. In revision 2 also a
       connection whose source stalls behind a pause on another egress, for
       pauses rising 3 to 14 cycles after the first beat out, alone and with
       a hold-out on that egress, and an egress released while the ingress
       connected to it is stopped after beat 7 to 14 of a flit for another
       egress, which must serve a third ingress at a flit every 16 cycles,
       and, for stops of 2 to 10 cycles, must first deliver the flit of the
       ingress connected to it before a flit sent after its release

In test=matcher, each flit must leave within 2,048 cycles of its first beat,
except flits held behind a paused egress.
A short four-state simulation checks that no control output is unknown after
reset.

For the idle-to-full-load power ratio, test=idle and test=workload run with
``+prime``, which first moves traffic that writes every register, and with
``+hold_read_data``, with which the macro model keeps its read data between
reads. Each window is measured from the first clock edge at which no register
is unknown, and the power check fails if a register is unknown inside it.

Formal models
-------------

The ordering and credit rules are model-checked in Murphi at two ingress and
two egress ports, before the ingress manager and matcher RTL. The models, what
they found and what they leave out are described in the document Protocol
models.