Release 1.3
===========

Release 1.3 is commit b6ac552. It holds three configurations: revision 1
(release 1.1's layout, byte for byte), revision 2 rebuilt with the ECO
router's keep-out of the clock rule spacing (run 028), which is the hand-off
at 1.1 GHz, and the 1.2 GHz grade of revision 2 (runs 026 and 027). It was
built in a fresh clone of that commit in ``/work/r13``, beside the locked
limits as the checkout is, with no build folder and an empty home folder, by
one command and then the views::

  make signoff THREADS=8 SIGNOFF_FLAGS=--release
  make views THREADS=8

``make signoff`` built the three layouts from synthesis to GDS, ran the routed
check and every own check of each, and then the three whole sign-offs one
after the other, each with ``--release`` and four jobs. All three gave SIGNOFF PASS under the release bars, the lock and the record
check included, and ``make signoff`` exited with status 0 after 4 h 41 min.
``make views`` then wrote and read back the 12 views of revision 2 in
``build/views`` and the 12 of the grade in ``build/views_1200``, and exited
with status 0.

============================== ============ ============== =======================
Step                           start (UTC)  wall time      largest process
============================== ============ ============== =======================
revision 1 flow, synthesis to  00:15:55     6 min 49 s
GDS
revision 2 ECO to GDS          00:22:44     2 min 53 s
grade's timing ECO to GDS      00:25:37     2 min 17 s
routed checks and own checks   00:27:55     27 min 15 s
of the three layouts
revision 1 sign-off            00:55:10     73 min 4 s
revision 2 sign-off            02:08:31     85 min 56 s
grade sign-off                 03:34:27     82 min 11 s
``make signoff`` in all                     4 h 41 min 3 s 16.3 GB resident
``make views``                 04:57:03     5 min 24 s     5.7 GB resident
============================== ============ ============== =======================

The start times are the dates of the files that each step wrote first, and
the largest process is the maximum resident size that ``/usr/bin/time``
reported for the whole command.

Layouts
-------

The clone's final DEF and GDS of all three layouts equal the main checkout's
byte for byte (SHA-256, first eight digits)::

  layout                  final.def   final.gds
  revision 1              a4a13fe1    1150d400
  revision 2              c34f7192    9a40eefe
  grade, 1.2 GHz          37a4f3c5    88b1b6f3

Revision 1's DEF is release 1.1's (run 021). Revision 2's is run 028's, and
the grade's is run 027's.

Own checks
----------

Every own check passed on the three layouts, none listed in
``signoff/pending``::

  check                revision 1                 revision 2                 grade
  check-route          PASS                       PASS                       PASS
  equivalence          PASS                       PASS                       PASS
  scan shift           16 chains, 25,858 flops,   the same                   the same
                       1,726 cycles
  four-state reset     no control output          the same                   the same
                       unknown, 401 cycles
  cell mix             SLVT 2.7%, util 69.8%      SLVT 2.7%, util 69.9%      SLVT 3.9%, util 69.9%
  clock report         231 items at 3 corners     231 items                  231 items
  clock slew           6 runs, none failed        6 runs                     6 runs
  power ratio, TT      2.28% (2.408 / 105.543 mW) 2.29% (2.423 / 105.581 mW) 2.28% (2.632 / 115.209 mW)
  counter proof                                   PASS
  floorplan                                                                  PASS

The power check ran its two runs one after the other in this commit and took
357, 367 and 421 s.

Sign-off
--------

Revision 1 (``signoff/raisin_voq.toml``), 73 minutes::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        36 of 36 items passed, 1143 s
          setup/func/SS : 0.033429 ns, egr_pause[1] to g_port[1].u_egress.entry_data[158]
          hold/shift/FF : 0.006849 ns, ing_data[338] to g_port[2].u_ingress.in_data_q[82]
  PASS  ir           2 of 2 items passed, 2677 s (VDD 1.4844%, VSS 1.466%)
  PASS  clocks       13 of 13 items passed, 3648 s (port skew 21.0 ps at SS)
  PASS  drc          3 of 3 items passed, 4219 s (258 rules)
  PASS  mutants      2 of 2 items passed, 4382 s (28 of 30 caught, 2 others proved
                     equivalent; 19 of 20 control mutants caught, 1 equivalent)
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS raisin_voq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Revision 2 (``signoff/raisin_voq_rev2.toml``), 86 minutes::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 613 s (ports, pins, pin order, outline,
                     placement and clock tree; 3,044 removed cells excepted)
  PASS  slack        36 of 36 items passed, 1304 s
          setup/func/SS : 0.03361 ns, egr_pause[1] to g_port[1].u_egress.entry_data[158]
          hold/shift/FF : 0.005629 ns, ing_data[338] to g_port[2].u_ingress.in_data_q[82]
  PASS  ir           2 of 2 items passed, 3650 s (VDD 1.4844%, VSS 1.466%)
  PASS  clocks       13 of 13 items passed, 4096 s (port skew 21.1 ps at SS)
  PASS  drc          3 of 3 items passed, 5049 s
  PASS  mutants      2 of 2 items passed, 5154 s (29 of 30 caught, 3 proved
                     equivalent; 19 of 20 control mutants caught, 1 equivalent)
  PASS  goals        7 of 7 items passed (cells added 3520, removed 3044,
                     moved 0, nets rerouted 7832)
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS raisin_voq_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The 1.2 GHz grade (``signoff/raisin_voq_1200.toml``), 82 minutes::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 581 s (ports, pins, pin order, outline,
                     placement, clock tree and logic against revision 2)
  PASS  slack        36 of 36 items passed, 1341 s
          setup/func/SS : 0.013688 ns, egr_pause[5] to g_port[5].u_egress.out_data[115]
          hold/shift/FF : 0.005629 ns, ing_data[338] to g_port[2].u_ingress.in_data_q[82]
  PASS  ir           2 of 2 items passed, 2522 s (VDD 1.6199%, VSS 1.5999%)
  PASS  clocks       13 of 13 items passed, 4167 s (port skew 21.1 ps at SS, limit 41.7 ps)
  PASS  drc          3 of 3 items passed, 4734 s
  PASS  mutants      2 of 2 items passed, 4906 s (29 of 30 caught, 3 proved
                     equivalent; 19 of 20 control mutants caught, 1 equivalent)
  PASS  goals        8 of 8 items passed (cells added 2, removed 0, resized 1632,
                     moved 0, nets rerouted 12)
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS raisin_voq_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

Views
-----

Each view of both layouts was read back (LEF, both netlists, GDS, both modes'
constraints, and Liberty and SPEF at SS, TT and FF). The timing models were
each written in a session with one corner loaded, and the flow's timing of the
routed layout in those sessions read::

  corner   revision 2, setup / hold     grade, setup / hold
  SS       +25.4 / +25.1 ps             +5.0 / +25.1 ps
  TT       +151.1 / +17.2 ps            +117.6 / +17.2 ps
  FF       +203.5 / +9.4 ps             +166.2 / +9.4 ps

Before and after
----------------

Sign-off figures of release 1.3 against release 1.2 (run 024) for revision 2,
and against the grade's record run on the main checkout (run 029), in ps
unless named::

  figure                              revision 2                  grade, 1.2 GHz
                                      release 1.2   release 1.3   run 029      release 1.3
  setup, func, SS                       +34.0         +33.6         +13.7        +13.7
  hold, shift, FF                        +6.8          +5.6          +5.6        +5.6
  hold, func, FF                         +7.7          +7.8          +7.8        +7.8
  hold, func and shift, TT              +17.1         +17.1         +17.1        +17.1
  hold, shift, SS                       +23.5         +24.3         +24.3        +24.3
  port skew, core_clk, SS                21.2          21.1          21.1        21.1
  register clock slew, TT                31.4          31.4          31.4        31.4
  IR drop, VDD / VSS (%)          1.48 / 1.47   1.48 / 1.47   1.62 / 1.60   1.62 / 1.60
  power, test=workload, TT (mW)         203.4         203.4         222.3        222.3
  cell area (um2)                      19,388        19,388        19,388        19,388
  wire length (um)                  1,442,030     1,442,026     1,442,030        1,442,026
  cells added / removed / moved   3,519/3,044/0 3,520/3,044/0       2/0/0        2/0/0
  cells resized                             0             0         1,632        1,632
  nets rerouted                         7,795         7,832            12        12
  mutants caught, all / control  29, 19 of 30, 20  the same    the same          the same

Revision 2's and the grade's release figures are those of their record runs
on the main checkout (runs 031 and 029) to the last digit, and each record
check passed, 21 of 21 figures within their bounds. The change from release 1.2 is the router's
keep-out (run 028): 37 more nets rerouted and one more cell, setup 0.4 ps
lower and hold at FF 1.2 ps lower, for the reason in the next section.
Revision 1's figures are release 1.1's (run 021) and release 1.2's to the
last digit, with the same 28 of 30 mutants caught as in run 024 (the reset of
``xi_class`` was not proved equivalent in either run).

Hold at FF in revision 2
------------------------

Revision 2's worst hold, at FF in shift mode, is +5.6 ps since its rebuild
with the router's keep-out (run 031), where release 1.1 and 1.2 read +6.8 ps
on the same path, ``ing_data[338]`` to ``g_port[2].u_ingress.in_data_q[82]``.
The path reports of this release's revision 1 sign-off and of run 031's
revision 2 sign-off show where the 1.2 ps went. The input delay counts from
the register nearest the mean clock arrival, and that register changed:
``g_port[4].u_egress.entry_data[67]`` at 207.4 ps in revision 1, and
``g_port[7].u_ingress.u_voq.record[7][5]`` at 206.2 ps in revision 2. The
data path (the input buffer and four hold buffers, 64.0 ps from the port) and
the capture clock (248.6 ps) are the same in both to 0.1 ps. The change is
therefore the choice of the reference register. The clock wires are the
same in both layouts, so the shift of the arrivals likely comes from the
coupling of the signal nets that the keep-out rerouted beside them; that part
was not isolated. Release 1.2's
path report was not kept, so its reference register is not known; its
figure, +6.79 ps, lies within 0.1 ps of revision 1's.

Not checked, or open
--------------------

- The clock slew design margin (5 ps below 60 ps) is not kept at SS and TT in
  any of the three layouts (59.7 and 55.5 ps in the own slew check), since
  revision 2 and the grade keep revision 1's tree and wires. Run 020 gives the
  causes and attempts.
- The input ports keep 5,626 of revision 1's 9,765 hold buffers, for the cause
  that run 020 gives.
- Hold at FF in revision 2 and the grade is +5.6 ps, above the 5 ps that the
  ECO stage aims at, for the reason above.
- The three mutants listed in the README survive, as in releases 1.1 and 1.2.
- This record does not time CI: run 030 is the last clean-clone CI run.
