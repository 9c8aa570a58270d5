Port rate and port isolation repairs in revision 2
===================================================

Release 1.3 missed the flit every 16 cycles at its ports in three ways, each
shown by a test that now stands in revision 2's bench (``eco/port_repair.patch``)
and was run in the bench's Verilator build on release 1.3's RTL and on the
repaired RTL. The same runs passed in the four-state simulator on the repaired
RTL.

A flit that waited at its crossbar input register, for another flit on its
egress or behind a pause, left with a one-cycle gap before beat 4 when the
next read fell in the other phase. The read engine stopped at the input
register and three or four beats, and a read needed at most three of its five
places committed. The read buffer now has a fifth entry and a read goes out
with at most four of six places committed. Before the repair, test=pause
failed with::

  shared egress: egress 5 moved a flit every 16.52 cycles behind two streams one cycle apart
  shared egress: egr_valid low inside a flit without a pause before it, 8 in flits 1 to 15 cycles
  apart, 40 in two streams, 48 in eight streams, 15 in pauses at each beat, 32 in releases of two
  flits, 26 in random pauses

A request for an egress whose connection waited on a slow sender went on
counting, and after 1,024 cycles the hold-out stopped the ingress's other
traffic. With ingress 1 stopped after beat 3 for 5,000 cycles, ingress 2 moved
53, 1, 1, 1 and 0 flits to its other egress in five windows of 1,000 cycles.
A connection made near the end of a flit whose source then stalled behind a
pause on another egress held its egress for the whole pause (for pauses rising
7 to 11 cycles after the first beat out at depth 2). The crossbar now parks
such a connection, and the matcher counts only while the egress is live. After
the repair the five windows held 62, 62, 62, 62 and 50 flits, the stalled
connection's egress delivered the next source's first flit 11 to 13 cycles
after it was sent, and the combined case (a hold-out on the stalled egress)
moved 62 flits in each window instead of 49 and then 1.

The first draft of the parking let ``egr_up`` fall with a parked flit still to
deliver, which test=reset_cfg caught (``egress 5: beat while egr_up is low``).
Parked flits now count as busy for ``egr_up``.

A review of the repaired text against the requirements (findings P-1 to P-12
of Raisin-VOQ Design Review) showed two serious faults in the matcher rule of
the first draft. Releasing the hold in every cycle in which the egress was not
live let an ingress take another flit in each short spell and starve (P-1),
and a pause still cleared the count, so a one-cycle pause every 1,000 cycles
kept a starving request from ever holding out (P-2, also in release 1.3). The
count now stops while the egress is not live or paused, and the hold is
released only after 63 cycles in a row without the egress being live. The new
tests of test=matcher fail on the first draft with::

  short spells: flit of ingress 0 for egress 4 still waiting after 1300 cycles while ingress 1 and 2
  idle 2 cycles after beat 5 of each flit for egress 4
  one-cycle pauses every 1000 cycles: flit of ingress 0 for egress 3 still waiting after 1300 cycles
  while ingress 1 streams to egress 3

and the second also on release 1.3. On the repaired RTL the starved flits
leave 1,056 to 1,060 cycles after their first beat.

A monitor in every run now holds the egress beats to the Interface's rule
(``egr_valid`` low inside a flit only after a pause or while the next beat is
not yet due, 12 cycles after the odd beat of its pair). Beats after a gap left
at most 11 cycles after the odd beat of their pair arrived, in every run of
both simulators. Release 1.3 fails it in test=matcher with ``egress 3:
egr_valid low in cycle 266 before beat 4 of flit 11 from ingress 1, 34 cycles
after beat 5 was on the ingress pins``.

Release 1.3's revision 2 bench, run unchanged on the repaired RTL, passes
every run but test=matcher, whose DR3 lanes section sees a flit leave 21 or 22
cycles after its first beat, before its request was refused for 1,024 cycles.
That section started each round while the last flit of the previous round was
still leaving, which moved X and Y out of step, and the fifth buffer entry
moved them further. The repaired bench waits until no flit is open on either
egress, and all 64 pairs starve and are served after 1,055 to 1,056 cycles.
The held bench's run is listed in ``tb/pending``.

Settling after every egress is released at once, with every ingress
backlogged for every egress (test=matcher, seeds 1 to 7 of the four-state
simulator, and the Verilator build):

=========================== ============== =================
cycles after the release    worst port     worst egress
=========================== ============== =================
0 to 1,999                  17.3 to 17.9   16.5 to 17.2
2,000 to 3,999              16.0 to 20.6   16.0 to 19.2
4,000 to 11,999             16.00          16.00
=========================== ============== =================

The slow windows come from the hold-outs, which all start counting at the
release. Release 1.3's RTL, in the Verilator build with the gap monitor off
since it fails it, gave 18.09 over the first 2,000 cycles and 16.00 from
2,000 cycles.

The repairs add 3,254 cells to the synthesis (108,860 with 27,066 registers,
against 105,606 and 25,858), mostly the fifth buffer entry. The whole bench
takes about 6 s in Verilator. Not covered: a cfg reset with a backlog that
outlasts the reset (finding P-6), and the case 2 rule and the parking at once
with a hold-out already in force (the combined test passes through the
parking alone).
