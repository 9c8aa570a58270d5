Clock tree balanced again after the clock slew repair
=====================================================

The ECO stage repaired the clock tree's edges (run 045) after it had balanced
the middle buffers, and each repeater delayed the registers behind it on top
of the balance. Revision 1's skew over every sink, listed as missed at
81.6 ps at SS and 66.2 ps at TT and met at FF (57.2 ps), rose to 89.4 ps,
72.3 ps and 63.4 ps, and revision 2's rose from 37.9 ps to 51.7 ps at SS.
This run mends the ECO stage (commit 92859cc), adds a check that holds
revision 1 to its listed figures (f3d1409), and lays the three
configurations out again with ``make`` at THREADS=8 on the main checkout.

Cause
-----

Revision 1's layout of d16c6d4 (final DEF 04ef7543) and of 52f5063
(a4a13fe1, the same routed database with the ECO stage of that commit) were
timed with the clock report at SS. The earliest sink, an SRAM clock pin of
ingress 0 at 253.4 ps, is the same in both. The latest registers of the
later layout sit under middle buffers that the balance had given one delay
buffer and that a repeater then delayed: ``clock_middle22927`` behind the
repeater on the ingress 7a haul (342.7 ps, 335.0 ps before), a far leaf of
``clock_middle22511`` behind the repeater on that middle buffer's net
(340.2 ps), and ``clock_middle22287`` behind the ingress 4a haul
(335.8 ps). Balancing again with delay buffers only cannot bring them back,
since the balance raises every middle buffer to the slowest one, and the
SRAM clock pins, which hang on the tap nets, do not move.

Two orders were tried on copies of the routed databases and stopped before
their hold repair: repairing the edges before the balance gave revision 1 13
repeaters, and the tap net of ingress 1a, which drives eight middle buffers
before the balance puts delay buffers in front of them, read 73.1 ps, then
69.6 ps and 69.9 ps after two more repeaters; taking every delay buffer of the
balance out after the repair and balancing again raised the slowest middle
buffer's mean from 343.9 ps to 354.0 ps (late arrival), since the repeaters'
delay on the tree without the balance's buffers set a new slowest one.

Change
------

After the repair the ECO stage reads the latest register of every middle
buffer (late arrival at SS) and compares it with the reading before the
repair. A middle buffer whose latest register the repair made later, and that
now passes the tree's latest register before the repair less 2 ps, gives back
the delay buffers in front of it, one for each whole or part 20 ps of the
excess. The freed nets are routed again and the edges repaired again, at most
two passes (``give_back_delays`` in ``flow/eco.tcl``, ``CLOCK_GIVE_MARGIN``
and ``CLOCK_GIVE_PASSES`` in ``flow/route.mk``).

The flow's log::

  revision 1
  Give back: latest register 360.9 ps before the clock slew repair, 370.8 ps after, limit 358.9 ps
  Give back: clock_middle22287 349.0 ps before, 363.2 ps after, 1 of 1 delay buffers removed
  Give back: clock_middle22297 340.0 ps before, 359.0 ps after, 1 of 1 delay buffers removed
  Give back: clock_middle22285 348.1 ps before, 362.3 ps after, 1 of 1 delay buffers removed
  Give back: clock_middle22511 351.7 ps before, 366.5 ps after, 1 of 1 delay buffers removed
  Give back: clock_middle22927 356.1 ps before, 370.8 ps after, 1 of 1 delay buffers removed
  Clock slew round 1: worst 51.5 ps at clock_sram23469/A on the sign-off parasitics, aim 52.0 ps, 0 repeaters, 0 upsized, 0 left
  Clock tree latest register 360.9 ps before the clock slew repair, 360.9 ps after it

  revision 2
  Give back: latest register 364.2 ps before the clock slew repair, 376.0 ps after, limit 362.2 ps
  5 delay buffers removed on clock_middle24988, 24947, 24945, 25095 and 25097
  clock_middle23652, 24508 and 24506 (363.7, 364.9 and 368.3 ps after): no delay buffer to give
  Clock tree latest register 364.2 ps before the clock slew repair, 368.3 ps after it

Check
-----

``make check-clocks-listed`` (own check ``clock_listed``, not listed in
``tb/pending``) holds core_clk's skew over every sink to 81.6 ps at SS and
66.2 ps at TT, read to 0.1 ps, and to the 60 ps target at FF. It judges the
skew of each clock, not of each region, which ``make check-clocks`` judges.
The figures are those of a4a13fe1, measured here with the clock report:

=========================== ============ ============ ============
core_clk skew, every sink   a4a13fe1     04ef7543     2ac0cedd
                            (52f5063)    (d16c6d4)    (this run)
=========================== ============ ============ ============
SS                          81.6 ps      89.4 ps      81.6 ps
TT                          66.2 ps      72.3 ps      66.2 ps
FF                          57.2 ps      63.4 ps      57.2 ps
latest sink at SS           335.0 ps     342.7 ps     335.0 ps
check-clocks-listed                      FAIL, 3      PASS, 174
                                         items        items
=========================== ============ ============ ============

Its bad case ``case-clocklisted_weak_leaf`` swaps the leaf buffer of an
ingress 7 flit input register for a BUFx2 and fails the check for the
expected reason (124.1 ps at SS on this run's layout, 146.3 ps on
04ef7543's). A listed figure that names no judged item fails the check.

Final layouts
-------------

=================================== ================= ================= =================
figure                              revision 1        revision 2        grade
=================================== ================= ================= =================
final DEF                           2ac0cedd          8c65c920          c08b44ae
delay buffers given back            5                 5                 (revision 2's)
skew over every sink, SS/TT/FF      81.6/66.2/57.2 ps 39.0/36.6/36.4 ps 39.0/36.6/36.4 ps
insertion, core_clk / cfg_clk, SS   334.5 / 335.0 ps  340.1 / 336.1 ps  340.1 / 336.1 ps
core_clk mean leaf at SS            316.2 ps          319.6 ps          319.6 ps
gate to mean leaf at SS             224.5 to 241.1 ps 220.5 to 240.0 ps 220.5 to 240.0 ps
clock slew at SS, func / shift      56.5 / 57.6 ps    59.0 / 59.0 ps    59.0 / 59.0 ps
clock slew at TT / FF               48.5 / 48.0 ps    48.5 / 47.7 ps    48.5 / 47.7 ps
pins over 55 ps at SS, func         1 (a port net)    11                11
setup at SS, core_clk (flow)        +25.4 ps          +10.5 ps          +5.8 ps
setup at SS, cfg_clk (flow)         +209.0 ps         +169.4 ps         +127.3 ps
hold at FF (flow)                   +8.3 ps           +10.0 ps          +10.0 ps
``ing_valid`` gate paths at SS      (not read)        +37.3 ps          +8.8 ps
placed cells (mix check)            128,215           138,356           138,427
SLVT share                          2.7%              2.4%              4.2%
hold buffers (report-hold)          9,928             16,530            16,598
=================================== ================= ================= =================

Revision 1's regions at SS read 64.7 ps to 78.4 ps (ingress 1 78.4 ps,
ingress 4 69.5 ps, ingress 7 66.3 ps, against 78.1 ps, 67.8 ps and 64.5 ps on
a4a13fe1), and ingress 0 and 1 at TT 60.5 ps and 62.3 ps (60.5 ps and
62.5 ps). The give-back holds the tree's latest register, not each region's:
the region figures that rose are under 335.0 ps at their latest register, and
in ingress 1 an SRAM clock pin came 0.3 ps earlier behind the repeater on its
tap net.

Revision 2's hold buffers: 4,540 on SRAM inputs, 1,271 between regions,
8,282 at the input ports, 1,927 inside one region and 510 on scan shift links
(``make report-hold HOLD_DIR=build/rev2``). The SRAM inputs keep at least
12.7 ps of hold slack at FF and 474 ps of setup slack at SS, each read in a
session of one corner's libraries with the func constraints and the layout
tool's parasitics. The clock report's SRAM clock lead against the mean leaf
of its region is 16.8 ps behind to 15.6 ps ahead at SS and 6.8 ps behind to
14.9 ps ahead at FF; the mean leaf of the regions spans 310.5 ps to
329.6 ps at SS. The grade's budgets in the specification were derived from
these figures; each term comes out as before (34 ps of OCV from the root and
17 ps at a port on 340 ps).

The grade's ECO on the new revision 2: 71 cells added, 2,451 changed in place,
0 moved and 170 nets routed, setup +5.8 ps at SS in the flow.

The routed rule check reports 0 violations and 0 antenna violations after each
ECO route.

``make views`` (THREADS=4, 313 s) wrote and read back all 12 views of
revision 2 and of the grade. The models' clock tree is 270.6 ps to 330.1 ps on
core_clk and 290.6 ps to 321.1 ps on cfg_clk at SS; the views' timing gives
+10.5 ps of setup and +30.5 ps of hold for revision 2 and +5.8 ps and
+30.6 ps for the grade at SS in func mode, and +10.0 ps of hold at FF for
both.
