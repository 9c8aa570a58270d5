=====================
Raisin-VOQ Interface
=====================

Raisin-VOQ takes 256-byte flits on eight ingress ports, each a 128-bit
valid/credit beat stream with a sideband that names the egress port and the
ordering class, and delivers them on eight egress ports that downstream can
pause. An AXI4-Lite port holds the enables, credit limits and counters. This
document gives what you see at these ports and registers, fully enough to
verify the block from. How the block does it is described in Raisin-VOQ
Specification.


Cycle convention
================

Edge t is the t-th rising edge of core_clk, and cycle t is the time between
edge t and edge t+1. A register loaded at edge t shows its new value in cycle
t. An input in cycle t is sampled at edge t+1. cfg_clk edges and cycles are
numbered in the same way. Each cfg_clk edge coincides with a core_clk edge. A
register write that takes effect at the cfg_clk edge that is core_clk edge E is
seen by the core from cycle E+1.

Every output is a function of registers only, so no output depends
combinationally on an input.


Ports
=====

Port arrays are packed, so ``ing_data[i]`` is bits 128i+127 to 128i of the
flattened vector.

.. list-table::
   :header-rows: 1
   :widths: 24 7 14 11 44

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.1 GHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - register clock, 550 MHz, rising edges aligned with every second core_clk
       edge
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``ing_valid``
     - in
     - [7:0]
     - core
     - a beat is on ``ing_data``
   * - ``ing_sof``
     - in
     - [7:0]
     - core
     - the beat is beat 0 of a flit
   * - ``ing_data``
     - in
     - [7:0][127:0]
     - core
     - beat data
   * - ``ing_egress``
     - in
     - [7:0][2:0]
     - core
     - egress port of the flit, read on beat 0
   * - ``ing_class``
     - in
     - [7:0][1:0]
     - core
     - class of the flit, read on beat 0: posted 0, non-posted 1, completion 2
   * - ``ing_credit``
     - out
     - [7:0]
     - core
     - one pulse returns one flit slot
   * - ``ing_up``
     - out
     - [7:0]
     - core
     - ingress port enabled and out of reset
   * - ``egr_valid``
     - out
     - [7:0]
     - core
     - a beat is delivered
   * - ``egr_sof``
     - out
     - [7:0]
     - core
     - the beat is beat 0 of a flit
   * - ``egr_data``
     - out
     - [7:0][127:0]
     - core
     - beat data
   * - ``egr_class``
     - out
     - [7:0][1:0]
     - core
     - class of the flit, on every beat
   * - ``egr_up``
     - out
     - [7:0]
     - core
     - egress port enabled and out of reset
   * - ``egr_pause``
     - in
     - [7:0]
     - core
     - downstream asks for no new beat
   * - ``s_axi_awaddr``, ``s_axi_awvalid``
     - in
     - 12, 1
     - cfg
     - write address
   * - ``s_axi_awready``
     - out
     - 1
     - cfg
     -
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``
     - in
     - 32, 4, 1
     - cfg
     - write data
   * - ``s_axi_wready``
     - out
     - 1
     - cfg
     -
   * - ``s_axi_bresp``, ``s_axi_bvalid``
     - out
     - 2, 1
     - cfg
     - write response, always OKAY
   * - ``s_axi_bready``
     - in
     - 1
     - cfg
     -
   * - ``s_axi_araddr``, ``s_axi_arvalid``
     - in
     - 12, 1
     - cfg
     - read address
   * - ``s_axi_arready``
     - out
     - 1
     - cfg
     -
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``
     - out
     - 32, 2, 1
     - cfg
     - read data, response always OKAY
   * - ``s_axi_rready``
     - in
     - 1
     - cfg
     -
   * - ``test_mode``
     - in
     - 1
     -
     - selects scan_clk for all flops
   * - ``scan_en``
     - in
     - 1
     -
     - shift enable, holds the clock gates open
   * - ``scan_in``
     - in
     - [15:0]
     - scan
     - chain inputs
   * - ``scan_out``
     - out
     - [15:0]
     - scan
     - chain outputs, low in the RTL


Ingress ports
=============

Beats and flits
---------------

A beat is transferred in each cycle in which ``ing_valid[i]`` is high. A flit
is 16 beats, and ``ing_valid`` may be low between beats of a flit. Beat 0 has
``ing_sof`` high and carries ``ing_egress`` (0 to 7) and ``ing_class``, which
are ignored on other beats.

Only the block's beat count decides the position in a flit. ``ing_sof`` is read
only when no flit is open. A flit is open from its beat 0 until its beat 15 has
been received.

Credits
-------

One pulse of ``ing_credit[i]``, high for one cycle, returns one flit slot.

* The block raises ``ing_credit[i]`` in cycle t+1 when ``ing_up[i]`` is high
  in both cycles t and t+1 and, in cycle t, the credits outstanding are below
  both ``CREDIT_LIMIT[i]`` as seen by the core and the number of free slots. It
  returns at most one credit per cycle, and none while ``ing_up`` is low.
* Credits outstanding in cycle t are the credits returned since ``ing_up``
  rose, up to cycle t, minus the flits whose beat 0 was on the pins from then
  up to cycle t-2, and not below 0. They are 0 while ``ing_up`` is low. In
  the number of free slots, a flit's slot counts as taken from the cycle in
  which its start is counted. With the limit binding, the credit that a flit
  start frees therefore comes three cycles after its beat 0.
* Port i has 32 slots. A slot is taken by a flit's beat 0 and freed after the
  flit's last word has been read from the SRAM, or when the flit is discarded.
* The sender starts with no credits each time ``ing_up`` rises. It may start a
  flit in cycle t only if it holds a credit and ``ing_up[i]`` was high in cycle
  t-1. Each flit uses one credit. The credits it holds are void when ``ing_up``
  is low.

With no flits held, credits are returned in consecutive cycles, starting in
the cycle after ``ing_up`` rises, until the outstanding count equals the limit.
The cycle in which a slot is freed is internal, so a testbench checks that the
outstanding credits stay within the free slots and the limit in force when each
credit was decided, and that held flits leave and credits come back.

ing_up
------

``ing_up[i]`` changes only at a flit boundary. At edge t+1 it takes the value
of ``PORT_ENABLE`` bit i as seen by the core in cycle t if, counting the beat
on the pins in cycle t, no flit is open. Otherwise it keeps its value. It is
low during a core reset and follows this rule from the end of it (section
Resets).

When the bit is cleared by a write that takes effect at edge E, ``ing_up``
therefore falls in the cycle after the beat 15 that closes the open flit, or in
cycle E+2 if no flit is open in cycle E+1. A sender that starts a flit in the
first cycle in which ``ing_up`` is low did so legally, and the flit is stored
whole. ``ing_up`` stays low until that flit ends, even if the bit is set again.
A disabled ingress port still delivers the flits that it holds.

Flits that start later while ``ing_up`` is low break the protocol. They are
stored and delivered if a slot is free. A flit that finds no free slot is
dropped whole and not counted. Only a core reset clears a flit whose sender
never finishes it. Until then ``ing_up`` cannot rise, and the egress that the
flit is cut through to waits for it.


Egress ports
============

Beats
-----

``egr_valid[j]`` high in cycle t delivers one beat in cycle t, and downstream
always takes it. ``egr_sof`` marks beat 0 and is low whenever ``egr_valid`` is
low. ``egr_class`` gives the flit's class on every beat of the flit, with a
flit that arrived with class 3 delivered as class 1. ``egr_data`` and
``egr_class`` have no defined value while ``egr_valid`` is low. Beats of one
flit are never interleaved with another flit on one egress port.

Once beat 0 of a flit has left, ``egr_valid`` is low between beats of the flit
only in the cycle after a cycle with ``egr_pause`` high, or while the next beat
is not yet due behind a slow sender. Beats 2k and 2k+1 are due 12 cycles after
beat 2k+1 was on the ingress pins. A flit whose sender sends without gaps
therefore leaves as 16 beats in 16 consecutive cycles when no pause stands.

Pause
-----

If ``egr_pause[j]`` is high in cycle t, ``egr_valid[j]`` is low in cycle t+1.
The beat shown in cycle t is delivered in any case. If ``egr_pause`` is low in
cycle u, a beat may be shown again in cycle u+1. The pin is read in each cycle,
between flits too, and is ignored during a core reset.

egr_up
------

``egr_up[j]`` rises at edge t+1 when ``PORT_ENABLE`` bit 8+j is set in cycle t
as seen by the core, and the core is out of reset. When the bit is cleared,
egress j takes part in no new match. Flits already granted to it (the running
one, one pending, and any that wait behind a pause on another egress or
behind a sender stopped inside a flit, a granted flit counting as started) are delivered in full, and its queue drains
after any pause. ``egr_up`` is low from cycle t+1,
where t is the first cycle in which the core sees the bit clear, no beat of a
flit granted to j remains to be delivered, and ``egr_valid[j]`` is low. It
therefore falls two cycles after the last beat at the earliest. No beat is
shown while ``egr_up`` is low. With no pause since the flits were granted and
senders that send without gaps,
``egr_up`` falls within 96 core cycles after the core sees the bit clear.

Discards
--------

Flits for a disabled egress j that have not been granted are discarded at the
head of their VOQ once fully received, their slots are freed, and they are
counted in ``DISCARD_COUNT[j]``. Each is discarded within 128 core cycles after
the later of its beat 15 on the ingress pins and the core seeing the bit clear.
A posted flit that is discarded counts as dequeued for the completion rule. The
flits held for j when it is disabled may each be delivered or discarded,
depending on grants you cannot see. Their sum in ``TX_COUNT[j]`` and
``DISCARD_COUNT[j]`` is exact.


Ordering and delivery
=====================

* Each stored flit leaves once on its egress port, with all 16 beats intact and
  in order, unless it is discarded because its egress was disabled.
* Flits of one ingress, egress and class leave in arrival order.
* A completion from ingress i to egress j leaves after every posted flit from i
  to j that arrived before it, where arrival is the cycle of beat 0. A posted
  flit that was discarded counts as having left.
* Order between ingress ports, and between classes other than by the completion
  rule, is free.


Registers
=========

The registers are 32 bits wide in a 4 KB map, addressed by ``awaddr[11:2]`` and
``araddr[11:2]``. Address bits 1 and 0 are ignored. All responses are OKAY.
Bits that the table does not name read 0.

.. list-table::
   :header-rows: 1
   :widths: 13 18 7 12 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - see text
     - constant, 0x52560001 in revision 1 and 0x52560002 in revision 2
   * - 0x004
     - ``PORT_ENABLE``
     - RW
     - 0
     - [7:0] ingress ports, [15:8] egress ports. Byte lane 0 is written when
       ``wstrb[0]`` is set, lane 1 when ``wstrb[1]`` is set.
   * - 0x008
     - ``PORT_STATUS``
     - RO
     - 0
     - [7:0] ``ing_up``, [15:8] ``egr_up``
   * - 0x010 + 4i
     - ``CREDIT_LIMIT[i]``
     - RW
     - 32
     - [5:0]. A write with ``wstrb[0]`` set and ``wdata[7:0]`` in 1 to 32 takes
       ``wdata[5:0]``. Any other write leaves it unchanged.
   * - 0x040 + 4i
     - ``RX_COUNT[i]``
     - RO, WC
     - 0
     - flits stored from ingress i, counted at beat 15. WC in revision 2.
   * - 0x060 + 4j
     - ``TX_COUNT[j]``
     - RO, WC
     - 0
     - flits sent on egress j, counted at beat 15 on the pins. WC in
       revision 2.
   * - 0x080 + 4j
     - ``DISCARD_COUNT[j]``
     - RO, WC
     - 0
     - flits for egress j discarded. WC in revision 2.
   * - other
     -
     - RO
     - 0
     - reads 0, writes are ignored

``PORT_STATUS`` returns ``ing_up`` and ``egr_up`` as they were in core cycle
E-3, where E is the core_clk edge that completes the AR handshake.

The counters are 32 bits and wrap. The event of ``RX_COUNT[i]`` is the cycle of
beat 15 on the ingress pins, and that of ``TX_COUNT[j]`` the cycle of beat 15
on the egress pins. A flit dropped for want of a slot is not counted. An event
is seen by any read whose AR handshake completes at least 8 core cycles after
it. A read closer to it returns the old or the new value, never a mix. Several
events for one counter in one cfg cycle are all counted.

Revision 2
----------

Revision 2 differs from revision 1 in two ways. ``ID`` reads 0x52560002, so
that software can tell the two apart, and a write to a counter clears it
(access WC, write to clear, in the table). In revision 1 the counters are
read-only like ``ID``, and a write to them is ignored. The count edges and read
timing given below hold in both revisions. They are stated here because the
clear needs them, and they make a read of ``RX_COUNT`` or ``TX_COUNT`` exact.

A write clears a counter when ``awaddr[11:2]`` selects ``RX_COUNT[i]``,
``TX_COUNT[j]`` or ``DISCARD_COUNT[j]``. ``wdata`` is ignored, and so is
``wstrb``: a write with no strobe set clears the counter too. The response is
OKAY, with the timing of any other write. Writes to ``ID``, ``PORT_STATUS`` and
unmapped offsets are still ignored, and a write clears only the one counter
that it addresses. A read never clears a counter.

The clear takes effect at the cfg_clk edge at which the write takes effect,
edge a+1 in section AXI4-Lite handshakes. In the rules below this clear edge
is core_clk edge C. Each counter event is added to its counter at one cfg_clk
edge, its count edge. After the clear the counter holds exactly the events
whose count edge is C or later, and the events counted at earlier edges are
removed. No event is lost or counted twice, and the counter counts on from
the clear and wraps from 0xFFFFFFFF to 0.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Counter
     - Count edge of an event in core cycle t
     - Outcome of a clear at core edge C
   * - ``RX_COUNT[i]``
     - the first cfg_clk edge at or after core edge t+3, where t is the cycle
       of beat 15 on the ingress pins
     - a flit whose beat 15 is in core cycle C-4 or later is counted after the
       clear. One in cycle C-5 or earlier is removed.
   * - ``TX_COUNT[j]``
     - the first cfg_clk edge at or after core edge t+1, where t is the cycle
       of beat 15 on the egress pins
     - a flit whose beat 15 is in core cycle C-2 or later is counted after the
       clear. One in cycle C-3 or earlier is removed.
   * - ``DISCARD_COUNT[j]``
     - the first cfg_clk edge at or after core edge d+4, where d is the core
       cycle in which the block discards the flit. That cycle is not seen at
       the pins.
     - each discard is either removed or counted after the clear. The
       discards for egress j that share a count edge, up to one from each
       ingress port, all fall on the same side of the clear.

A discard is a flit for a disabled egress that is removed from its VOQ, as
section Discards describes. Its count edge is at most 5 core cycles after the
discard, so at most 133 core cycles after the later of its beat 15 on the
ingress pins and the core seeing the egress bit clear. A flit dropped for want
of a slot, and a flit cleared by a core reset, are not discards, and no
counter counts them.

A read whose AR handshake completes at core edge E returns the counter as it
stood after cfg_clk edge E-2, the edge before its own. It returns the whole
counter of one cfg cycle, never a mix, and for ``RX_COUNT`` and ``TX_COUNT``
it holds exactly the events whose count edge is E-2 or earlier. The window of
8 core cycles in section Registers is an upper bound on this delay, and it
still applies to ``DISCARD_COUNT``.

* A read whose AR handshake completes at the clear edge returns the value
  before the clear. That value is exactly what the clear removes.
* A read whose AR handshake completes at any later edge returns the count
  after the clear and never the old value. It holds the events counted from
  edge C up to edge E-2. A read at core edge C+2, the next cfg_clk edge,
  returns the events counted at edge C alone, which is 0 when no event has
  that count edge.
* An event is no longer seen by a read once a clear has taken effect between
  its count edge and the read.

You can check a clear at the pins by this rule, which holds for every counter
and is the only one that a discard allows. The value returned by a read whose
AR handshake completes at the clear edge, plus the value of the counter once
every later event is seen, equals the number of events since the previous
clear or cfg reset of that counter, modulo 2^32, less the events that sections
Core reset and cfg reset allow to be lost. For ``RX_COUNT`` and ``TX_COUNT``
the table also fixes the side of the clear on which each flit falls. The
discards of one count edge are all removed or all kept. Eight flits for one
disabled egress whose beat 15 is in the same cycle are mostly discarded in one
cycle, but the cycle of each discard depends on the state of its VOQ, which
the pins do not show, so a testbench can expect all or none only of a group
whose discards it has seen counted together.

A counter may be cleared while the core is in reset, because the counters are
in the cfg_clk domain and a core reset keeps the registers. Counting edges from
edge 1 of the core reset as section Resets does, the last event that the core
makes has its count edge at core edge 6 or earlier. A clear at core edge 8 or
later therefore leaves the counter at 0 until the count edge of the first
event after the core reset ends. An earlier clear follows the table. Of the
events just before the core reset, an RX flit whose beat 15 is in core cycle 1
or 2 and a TX flit whose beat 15 is in core cycle 3 may be lost, and earlier
ones are counted. A discard that the block makes in core cycle 2 or later may
be lost.

A cfg reset sets every counter to 0, as in revision 1. After it, with cfg_clk
edges counted from edge 1 after cfg_rst_n rises, RX and TX events whose count
edge is cfg edge 3 or later are counted, and discards from cfg edge 4. Earlier
events are lost. The first handshake after the reset completes at cfg edge 4,
so the first clear takes effect at cfg edge 5 at the earliest. It removes the
events counted at edges 3 and 4 and keeps those counted at edge 5. A clear
whose B handshake has not completed by cfg edge 3 after cfg_rst_n falls gets
no response, and the counter is 0 from cfg cycle 3 whether or not the clear
took effect.

AXI4-Lite handshakes
--------------------

A handshake completes at cfg_clk edge n when valid and ready are both high in
cfg cycle n-1. One write and one read may be outstanding.

* ``awready`` is high while no write address is held and no write response is
  pending. ``wready`` is high while no write data is held and no write response
  is pending. Address and data may come in either order or together.
* Once both address and data are held, from edge a, the write takes effect at
  edge a+1 and ``bvalid`` is high from cycle a+1 until the B handshake.
  ``awready`` and ``wready`` are high again from the edge that completes the B
  handshake.
* ``arready`` is high while no read response is pending. ``rvalid`` is high
  from the edge that completes the AR handshake until the R handshake, and
  ``rdata`` holds the register's value in the cycle before that edge.
  ``arready`` is high again from the edge that completes the R handshake.
* A write that takes effect at the edge that completes an AR handshake is not
  seen by that read, which returns the value before the write.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Input
     - Minimum low time
     - Clears
   * - ``core_rst_n``
     - 16 core_clk cycles
     - all flits, queues and connections, ``ing_up``, ``egr_up``,
       ``ing_credit``, ``egr_valid``. Registers are kept.
   * - ``cfg_rst_n``
     - 8 cfg_clk cycles
     - all registers to their reset values, which disables all ports, and the
       AXI4-Lite port

Both clocks must run during a reset. Each reset input is asynchronous and is
sampled by a synchronizer, so in the rules below edge 1 is the first edge of
its domain's clock at least a setup time after the input changes. An input that
changes closer to an edge moves the rules by one edge.

Core reset
----------

* Assertion: beats from cycle 3 after core_rst_n falls are ignored, and
  ``ing_up``, ``egr_up``, ``ing_credit`` and ``egr_valid`` are low from cycle 4.
  All flits held are cleared, and a flit cut by the reset is not completed at
  either end.
* Release: beats on the pins up to cycle 2 after core_rst_n rises are ignored,
  and beats from cycle 3 on are received. ``ing_up`` and ``egr_up`` of the
  enabled ports are high from cycle 4, the first credit comes in cycle 5, and
  the first flit may start in cycle 6.
* Counter events in the two core cycles before the core flops are reset may be
  lost. The AXI4-Lite port keeps working, and ``PORT_STATUS`` reads 0 for the
  ports in reset.

cfg reset
---------

* Assertion: from cfg cycle 3 after cfg_rst_n falls the registers hold their
  reset values, and ``awready``, ``wready``, ``arready``, ``bvalid`` and
  ``rvalid`` are low. A handshake that completes before then may take effect.
  A transfer under way gets no response. The core sees all enable bits clear
  one core_clk edge later and takes the ports down by the disable rules.
* Release: the ready outputs are low until cfg cycle 3 after cfg_rst_n rises,
  so the first handshake completes at cfg edge 4.
* Counter events during the cfg reset are not counted, and events within two
  cfg cycles of either edge of the reset may or may not be.

Both resets may be asserted and released in any order. After both, all ports
stay down until ``PORT_ENABLE`` is written.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - two ingress ports request one egress in the same matcher iteration
     - the egress takes one by round robin, and the other tries again. Which
       flit leaves first is free.
   * - two egress ports grant one ingress in one iteration
     - the ingress accepts one by round robin
   * - heads of several classes for one egress at one ingress
     - a class is picked by round robin among the eligible heads. Order
       between the classes is free, apart from the completion rule.
   * - a completion with no earlier posted flit for its egress
     - eligible at once
   * - ``ing_sof`` high on beats 1 to 15
     - ignored
   * - a beat with ``ing_sof`` low while no flit is open
     - dropped
   * - ``ing_class`` of 3
     - stored and delivered as class 1
   * - a flit without a free slot
     - dropped whole, not counted, no credit effect
   * - a flit started while ``ing_up`` is low, after the first such cycle
     - stored if a slot is free, delivered and counted
   * - a beat 0 and a credit in the same cycle
     - both counted, the outstanding count is unchanged
   * - ``PORT_ENABLE`` ingress bit cleared in the cycle of a credit
     - a credit pulse that is already high stands. No credit is raised in the
       cycle in which ``ing_up`` falls or later.
   * - a limit change in the cycle of a credit
     - the credit decision uses the limit seen by the core in that cycle. A
       lower limit stops credits until the outstanding count is below it.
   * - an ingress bit cleared and set again before the open flit ends
     - ``ing_up`` does not fall
   * - a pause in the cycle of a beat
     - that beat is delivered, and none in the next cycle
   * - a pause in the cycle of the last beat with the queue empty
     - no effect on later flits once the pause ends
   * - a pause in the cycle of a grant
     - the grant stands, and the beats wait in the queue
   * - an egress bit cleared in the cycle of a grant
     - the granted flit is delivered, and ``egr_up`` falls after it
   * - an egress bit cleared while paused
     - ``egr_up`` stays high until the queue has drained after the pause
   * - an egress enabled again before its flits are discarded
     - the flits not yet discarded are delivered
   * - discards for one egress from several ingress ports in one cycle
     - each is counted
   * - AXI read and write of one register completing together
     - the read returns the value before the write
   * - a counter read as it increments
     - the old or the new value
   * - ``PORT_ENABLE`` written with partial strobes
     - only the lanes with strobes set change
   * - ``CREDIT_LIMIT`` write outside 1 to 32, or without ``wstrb[0]``
     - no change, response OKAY
   * - a write to a read-only or unmapped address
     - no change, response OKAY. In revision 2 a write to a counter clears it.
   * - revision 2: a counter cleared in the cfg cycle of one of its events
     - as section Revision 2. The event is counted after the clear if its
       count edge is the clear edge.
   * - revision 2: a read of a counter and its clear completing together
     - the read returns the value before the clear, which is the value
       removed
   * - revision 2: several discards for one egress with the clear edge as
       their count edge
     - all are counted after the clear
   * - an access in the first cycle after a core reset
     - as section Core reset, with no flit before the first credit
   * - an access in the first cycle after a cfg reset
     - the handshake completes at cfg edge 4
   * - a counter event in the cycles around the start of a reset
     - as sections Core reset and cfg reset, it may be lost
   * - a cfg reset in the cycle of a write
     - the register ends at its reset value
   * - a core reset in the cycle a write reaches the core
     - the register keeps the new value, and the core uses it when it leaves
       reset


Test ports
==========

In the func mode ``test_mode`` and ``scan_en`` are both 0. In the shift mode
both are 1, scan_clk clocks all flops, and the 16 chains shift from
``scan_in[k]`` to ``scan_out[k]``. No other combination is supported, and
``test_mode`` changes only while the clocks are stopped.


Throughput and latency
======================

Each port moves one beat per cycle each way, so a flit every 16 cycles as a
sustained rate. An uncontended flit takes at most 15 cycles from its first beat
in (``ing_valid`` with ``ing_sof``) to its first beat out (``egr_valid`` with
``egr_sof``), counted as the cycle out minus the cycle in. A flit is
uncontended when no earlier flit from its ingress is still to leave, its beats
0 and 1 come in consecutive cycles, and its egress is up, not paused and has no
other flit held for it or leaving. Traffic between other ports does not contend
with it.

The matcher needs time to reach the sustained rate after a change that lines
many ports up at once. When every egress is released in one cycle after a
pause of all of them, with every ingress backlogged, the worst port and
direction moves a flit every 16.6 to 19.4 cycles over the first 2,000 cycles
and at most every 20.4 cycles in any 2,000 cycles after that, while the
hold-outs, which all start counting at the release, take effect in turn. From
8,000 cycles after the release at the latest every port moves a flit every 16
cycles each way (run 039: test=matcher in seven seeds, and ingress i sending
flit k to egress (i + 3 + k) mod 8, at ``OQ_DEPTH`` 2 and 9).

The testbench prints two figures:

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Line
     - Run
     - Definition
   * - ``FIGURE cycles_per_flit X``
     - test=workload
     - 16 times the cycles of the measurement window over the beats moved in
       it, for the worst port and direction. Every ingress sends at full rate
       to a different egress, and the pairing changes every 4 flits. The
       window opens when all ports have moved 8 flits each way and closes when
       the first sender has sent its last flit. At most 16.0.
   * - ``FIGURE latency_cycles X``
     - test=latency
     - the largest first-beat latency seen. At most 15.

No other run prints either figure.
