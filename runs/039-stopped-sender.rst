Parking behind a stopped sender, and the settling after a release
==================================================================

Revision 2's crossbar parked a connection before its beat 0 only when the
source's input register held a beat for another egress whose ``hold`` was
high. An egress connected to an ingress whose sender had stopped inside its
running flit for another egress took no beat until that sender went on: the
reader offers an ingress while up to 8 beats of its running flit are still to
load, the crossbar makes it current at once on an idle egress, and the input
register stays empty while the sender is stopped.

A new section at the end of test=pause_edge (in ``eco/port_repair.patch``)
gives that input. Egress Y is paused from before cycle 0; ingress C sends a
flit to Y (beats in cycles 0 to 15) and one to Z, whose sender stops after
beat S for 1,000 cycles, for S from 7 to 14; Y's pause falls in cycle 50, once
C has stopped and beat 0 has left on Z; D streams to Y from cycle 70; Y is
measured over cycles 170 to 869. Cycle 0 is the cycle of C's first beat on the
ingress pins. On the RTL of commit c365f30, in the Verilator build at
``OQ_DEPTH`` 2 and 9, Y moved 0 flits of D in every case and the run failed
with::

  stopped sender: egress Y short of a flit every 16 cycles for ingress D while ingress C,
  connected to Y, was stopped inside its flit for egress Z, for stops after beat 7 8 9 10 11 12 13 14

The crossbar now also parks a current source that has delivered no beat and
has shown no beat 0 for its egress in 16 cycles in which the egress was not
held (``wait_count``, ``START_WAIT``), whatever holds it back. The limit was
taken from the bench: with the parking's existing rule alone, a current
source that delivered beat 0 showed it at most 8 cycles after it became
current in every run at ``OQ_DEPTH`` 2 (a count of the waiting cycles in a
measurement copy of the crossbar, seed 1), and only the new section waited
longer (989 cycles). With the mend Y moves 43 of D's flits in the window for
every stop, at both depths, and every flit of C leaves once its sender goes
on. All twelve runs pass in the Verilator build at depths 2 and 9 and in the
four-state simulator at depth 2.

A second new section checks the other side of the rule: with the same input
but a stop of 2 to 10 cycles after beat 12, Y's pause falling in the first
cycle of the stop and D sending one flit to Y three cycles later, C is
connected first and shows beat 0 within 16 cycles, so its flit must leave on
Y before D's. It does, 16 to 26 cycles after the release, with D's 16 cycles
later, at both depths and in the four-state simulator. A copy of the
crossbar with ``|park_ready`` held at 1 in ``to_park``, the control mutant
that survived run 036 and the whole sign-offs of runs 041 and 042, parks every
waiting source at once and fails it::

  short stop: a flit that ingress D sent after egress Y's release left before the flit of
  ingress C, connected to Y first, whose sender was stopped for 2 4 6 8 10 cycles

A sweep of the same input over stops after beats 10 to 14, stops of 2 to 10
cycles, releases 2 cycles before to 2 cycles after the stop and D 2 to 5
cycles after the release kept C first in all 1,800 cases on the repaired RTL,
and the mutant put D first in 1,394. The mutant with ``cur_xi_valid``
inverted only delays the parking behind a held egress of an odd-numbered
ingress until the 16-cycle limit: in test=pause_edge the next source's first
flit then left 14 or 15 cycles after its first beat instead of 11 to 13, which
no check of the bench bounds, so it still survives.

With the short-stop test, after the whole sign-offs of runs 041 and 042, the
function checks of both configurations ran again on the unchanged RTL
(``make rev2-check-function`` and the same checks of the grade's
configuration, each with its own output folder): lock 3 of 3, design 14 of
14, bench 17 of 17, coverage 100% of lines and branches, and mutants 30 of 30
and 18 of 20 in control logic in each. The survivors are ``cur_xi_valid``
inverted and ``start_accept`` held at 0.

Held benches on the new RTL: revision 2's bench of commit c365f30 passes all
twelve runs. Release 1.3's revision 2 bench fails test=matcher as before, for
the reason already listed in ``tb/pending`` (``flit of ingress 1 for egress 1
left after 22 cycles, before its request had been refused for 1024``), and
passes the other eleven. No new row is needed.

Sign-off's function checks on the patched copy (``make rev2-check-function``,
beside the layout): lock 3 of 3, design 14 of 14, bench 17 of 17 and coverage
3 of 3 passed; the mutants are in the whole sign-off's record.

Settling after a release of every egress
----------------------------------------

Two inputs, each on the RTL of commit c365f30 and on the mended RTL, in the
Verilator build at ``OQ_DEPTH`` 2 and 9. The figure is the worst port and
direction, 16 times the window's cycles over the beats moved.

test=matcher, the section with every ingress backlogged for every egress,
seeds 1 to 7 (``+seed``), in 2,000-cycle windows from the release:

============================ ================ ================
cycles after the release     depth 2          depth 9
============================ ================ ================
0 to 1,999                   16.67 to 18.09   16.57 to 19.42
2,000 to 3,999               16.00 to 20.41   16.00 to 18.40
4,000 to 5,999               16.00 to 18.69   16.00
6,000 to 11,999              16.00            16.00
============================ ================ ================

Both RTLs gave the same figure in every seed and window. Release 1.3's
statement, 17.3 to 17.9 over the first 2,000 cycles and 16 from 4,000 cycles,
came from the four-state simulator's seeds and does not hold for these.

The traffic where the documents' figure failed: after the resets every port is
enabled, 40 cycles later every egress is paused, ingress i sends flit k to
egress (i + 3 + k) mod 8 for k = 0 to 819 with a random class, every sender
sends whenever it holds a credit, and 700 cycles later every pause falls in
one cycle. The bench variant that gives it is ``runs/039-settle-bench.patch``
(test=settle, applied after ``eco/port_repair.patch``; outside the bench's
twelve runs):

============================ ========= =========== ==========
cycles after the release     worst     ingress 0   egress 0
============================ ========= =========== ==========
0 to 1,999                   17.195    17.195      16.113
2,000 to 3,999               16.976    16.327      16.260
4,000 to 7,999               16.427    16.427      16.393
8,000 to 11,999              16.000    16.000      16.000
============================ ========= =========== ==========

Seeds 1 to 24 (``+seed`` and the simulator's seed) gave these same figures at
both depths and on both RTLs. The mend does not change the settling. The
Interface now gives the bound that holds in both inputs: every port moves a
flit every 16 cycles from 8,000 cycles after the release at the latest.
