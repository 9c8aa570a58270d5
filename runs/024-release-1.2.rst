Release 1.2
===========

Release 1.2 is commit 2864a91, revision 2 of the block: revision 1's layout
(release 1.1, commit e89f175, run 021) with the functional ECO of run 023,
which clears a counter on a write and reads ``ID`` as 0x52560002. It was built
in a fresh clone of that commit in ``/work/r12``, beside the locked limits as
the checkout is, with an empty build folder and an empty home folder, by two
commands run one after the other::

  make signoff THREADS=8 SIGNOFF_FLAGS=--release
  make views THREADS=8

``make signoff`` built both layouts and ran every own check, and revision 1's
sign-off passed. It then ended with exit 2, because the kernel killed a 12 GB
process of revision 2's sign-off at 15:25:56, when the two sign-offs that ran
side by side had used up the machine's 47 GB (two layout sessions of 7 GB
each were running beside it). ``make views`` then passed. Revision 2's
sign-off was run again alone in the same clone, with the command that ``make
signoff`` gives it, and ``make signoff`` now runs the two one after the
other (commit 2ed8883).

============================== ============ ============== =======================
Step                           start (UTC)  wall time      largest process
============================== ============ ============== =======================
flow, synthesis to GDS         14:05:08     7 min 57 s
revision 2 ECO, synthesis to   14:13:05     3 min 37 s
GDS
routed checks and own checks   14:16:42     24 min 19 s
of both layouts
both sign-offs side by side,   14:41:01     89 min 43 s
4 jobs each
``make signoff`` in all                     125 min 36 s   16.2 GB resident
``make views``                 16:10:44     2 min 56 s     5.7 GB resident
revision 2's sign-off alone    16:17:59     101 min 4 s
============================== ============ ============== =======================

Flow and ECO
------------

Revision 1's flow built the same final layout as run 021: setup +25.4 ps at
SS and hold +9.9 ps (func) and +8.4 ps (shift) at FF in the flow's own timing,
128,050 cells. The ECO then gave the figures of run 023 to the cell: 770
changed registers, 3,492 copied cells, 3,044 swept gates, new cells
legalized 0.84 um from their start on average, 4,605 nets routed with the
1,481 clock nets held, then 22 hold buffers and 5 slew buffers and 60 nets
routed again, and no router rule violation. The flow reads setup +25.4 ps at
SS and hold +9.2 ps at FF on the ECO layout.

Own checks
----------

Every own check passed on both layouts, none listed in
``signoff/pending``::

  revision 1                                  revision 2 (ECO layout)
  check-route: PASS                           check-route: PASS
  equivalence: 2 of 2 proofs passed           2 of 2 proofs passed
  scan: 16 chains, 25858 flops, 1726 cycles   the same
  xprop: no control output unknown            the same
  mix: SLVT 2.7%, aspect 1.035, util 69.8%    SLVT 2.7%, aspect 1.035, util 69.9%
  clock report: 231 of 231 items pass         231 of 231 items pass
  clock slew: 0 of 6 runs failed, 59.7 ps     0 of 6 runs failed, 59.7 ps at SS
  power ratio: 2.28% (2.408 / 105.543 mW)     2.30% (2.424 / 105.584 mW)
  counter proof                               PASS, k-induction

Sign-off
--------

Both configurations ran side by side with ``--release``, four jobs each::

Revision 1 (``signoff/raisin_voq.toml``), side by side with revision 2::

  PASS  lock         3 of 3 items passed
  PASS  slack        36 of 36 items passed, 2015 s
          setup/func/SS : 0.033429 ns, egr_pause[1] to g_port[1].u_egress.entry_data[158]
          hold/shift/FF : 0.006849 ns, ing_data[338] to g_port[2].u_ingress.in_data_q[82]
  PASS  clocks       13 of 13 items passed, 4937 s (port skew 21.0 ps at SS)
  PASS  drc          3 of 3 items passed, 5144 s (258 rules)
  PASS  lvs          7 of 7 items passed (0 of 131432 nets open)
  PASS  mutants      2 of 2 items passed, 5360 s (28 of 30 caught, 2 others
                     proved equivalent; 19 of 20 control mutants caught, 1 equivalent)
  PASS  record       21 of 21 items passed
  SIGNOFF PASS raisin_voq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Revision 2 (``signoff/raisin_voq_rev2.toml``), side by side: bench, coverage,
frozen, equiv, lvs, macros, rtl, electrical, parasitics, slack, corners and
power had passed when the kernel killed its 12 GB process at 15:25:56 (out of
memory)::

  Out of memory: Killed process 3477 (python3) total-vm:16430872kB, anon-rss:12315444kB

Revision 2 alone, in the same clone, with ``--release``::

  PASS  lock         2 of 2 items passed
  PASS  frozen       7 of 7 items passed, 822 s (ports, pins, pin order, outline,
                     placement and clock tree; 3,044 removed cells excepted)
  PASS  slack        36 of 36 items passed, 2045 s
          setup/func/SS : 0.033985 ns, egr_pause[1] to g_port[1].u_egress.entry_data[158]
          hold/shift/FF : 0.006794 ns, ing_data[338] to g_port[2].u_ingress.in_data_q[82]
  PASS  clocks       13 of 13 items passed, 5182 s (port skew 21.2 ps at SS)
  PASS  drc          3 of 3 items passed, 5900 s
  PASS  mutants      2 of 2 items passed, 6034 s (29 of 30 caught, 3 proved
                     equivalent; 19 of 20 control mutants caught, 1 equivalent)
  PASS  goals        7 of 7 items passed (cells added 3519, removed 3044,
                     moved 0, nets rerouted 7795)
  PASS  record       21 of 21 items passed
  SIGNOFF PASS raisin_voq_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both configurations therefore passed the whole sign-off under the release
bars in one fresh clone, revision 2's in a second command after ``make
signoff`` had stopped on memory. Its figures are those of the record run on
the main checkout, to the last digit.

Before and after
----------------

Sign-off figures of revision 2 against run 021, in ps unless named::

  figure                               run 021    revision 2   change
  setup, func, SS                        +33.4        +34.0      +0.6
  hold, shift, FF                         +6.8         +6.8      -0.1
  hold, func, FF                          +7.2         +7.7      +0.4
  hold, func and shift, TT               +17.1        +17.1       0.0
  hold, shift, SS                        +23.8        +23.5      -0.3
  port skew, core_clk, SS                 21.0         21.2      +0.2
  clock slew, SS / TT / FF     59.7/55.5/54.6  59.7/55.5/54.6       0.0
  clock slew in sign-off, TT              31.4         31.4       0.0
  IR drop, VDD / VSS (%)           1.48 / 1.47  1.48 / 1.47       0.0
  power, test=workload, TT (mW)          203.3        203.4      +0.1
  cell area (um2)                       19,350       19,388       +38
  synthesized cells                    105,590      105,050      -540
  wire length (um)                   1,428,150    1,442,030   +13,880
  lines / branches covered           671 / 277    683 / 281
  mutants caught, all / control   29, 19 of 30, 20  29, 19 of 30, 20

The revision 2 figures are those of its release sign-off, the same as the
whole sign-off with ``--record`` on the main checkout (commit 41418d2 with the
same layout, SIGNOFF PASS). No margin fell by more than 2 ps: hold at SS fell by 0.3 ps
and at FF in shift mode by 0.06 ps, and the port skew rose by 0.2 ps, from
the coupling of new wires beside the held clock wires. Revision 1's figures
in this run are run 021's: its record check passed, 21 of 21 figures within
their bounds, with setup +33.4 ps and hold +6.8 ps again.

Not checked, or open
--------------------

- Revision 2's sign-off did not run to its end inside ``make signoff``, which
  ran both sign-offs side by side then. It was run again alone with the same
  command; ``make signoff`` in this release commit would run out of memory
  again, and the commit after it runs them one after the other.
- The clock slew design margin (5 ps below 60 ps) is not kept at SS and TT,
  in either revision (59.7 ps and 55.5 ps), and the input ports keep 5,626 of
  the hold buffers. Run 020 gives the causes and attempts.
- One wire of revision 2 lies inside the non-default spacing of a held clock
  net (run 023). This is not a design rule, and no check measures it.
- Revision 1's mutant check in this run caught 28 of 30 with 2 proved
  equivalent, where run 021 caught 29 of 30 with 3 proved equivalent. The
  reset of ``xi_class``, which run 021 proved equivalent, was not proved this
  time and counts as a survivor, as in runs before 018. The bar (85%) is met.
