Release 1.1
===========

Release 1.1 is commit e89f175. It keeps the RTL, the testbench, the locked
limits and the clock tree of release 1.0 (commit 8cbd721, run 018), and the
ECO stage now repairs hold with 3 ps more in hand at the 1,072 flit input
registers (run 020). It was built in a fresh clone of that commit, with an
empty build folder and an empty home folder, by two commands run one after the
other::

  make signoff THREADS=8 SIGNOFF_FLAGS=--release
  make views THREADS=8

Both ended with exit 0. A first attempt that also asked for ``--record``
stopped at once, because a release run compares its figures with the record
and does not write it.

============================== ============ ============== =======================
Step                           start (UTC)  wall time      largest process
============================== ============ ============== =======================
flow, synthesis to GDS         03:04:00     6 min 52 s
routed timing and rule check,  03:10:52     7 min 6 s
own checks
whole sign-off, 4 jobs         03:17:58     69 min 55 s
``make signoff`` in all                     83 min 53 s    16.2 GB resident
``make views``                 04:27:53     2 min 13 s     5.6 GB resident
============================== ============ ============== =======================

Flow
----

The flow reached the GDS with no router rule violation. The final layout
holds 128,050 cells with 19,350 um2 of cell area (69.6% of the core with the
macros). Its own timing (``build/flow/reports/eco_timing.rpt``)::

  scene       check  clock       wns (ps)
  func_slow   setup  cfg_clk        210.2
  func_slow   setup  core_clk        25.4
  func_fast   hold   cfg_clk         11.8
  func_fast   hold   core_clk         9.9
  shift_fast  hold   scan_clk         8.4

The same layout was built in the trial folder of run 020 (trial H) and on the
main checkout, to the byte.

Hold buffers
------------

``make report-hold`` on the final layouts of release 1.0 and release 1.1.
Every endpoint with a hold buffer binds at FF, none at SS, in both::

  class                 release 1.0            release 1.1
                        buffers  ends  um2     buffers  ends  um2
  SRAM inputs              1200   752   91.4      1200   752   91.4
  between regions          1236   824  103.1      1235   823  103.0
  input ports              5534  1166  460.7      5626  1175  468.5
  inside one region        1243  1086   96.0      1241  1084   95.9
  scan shift links          459   291   37.7       463   293   38.0
  total                    9672  4119  789.0      9765  4127  796.8
  hold buffer power     2.638 mW               2.647 mW   (SS, default activity)

The 3 ps port margin took 92 more buffers on input ports, 0.03 mW and 8 um2.
The input-port class is not cut; run 020 gives its cause and the trials.

Own checks
----------

Every own check passed, with none listed in ``signoff/pending``::

  check-route: PASS
  Equivalence of the layout netlist with the RTL: 2 of 2 proofs passed
  check-scan: PASS, 16 chains, 25858 flops, shifted 1726 cycles (41 s)
  check-xprop: PASS, no control output unknown in 401 cycles after reset, 8 flits through (18 s)
  check-mix: PASS, SLVT 2.7% of cells, aspect 1.035, utilization 69.8% (6 s)
  check-clocks: PASS, 231 items at 3 corners
  check-clock-slew: 0 of 6 runs failed (worst 59.7 ps at SS, 55.5 ps at TT, 54.6 ps at FF)
  check-power: PASS, idle 2.408 mW is 2.28% of full load 105.543 mW, standard cells at TT (321 s)

The clock report (``runs/021-clock-report.txt``) has the same figures as
release 1.0's at SS, TT and FF, since the tree is the same: insertion delay
334.4 ps and 335.0 ps at SS, skew 38.4 ps and 34.1 ps. The clock slew check
(``runs/021-clock-slew.txt``) gives, beside its verdict on the 60 ps limit,
the pins above the 55 ps target that the specification derives::

  corner mode    limit target  worst  over > target  verdict worst pin
  SS     func     60.0   55.0   59.7     0        2  PASS    clock_middle21941/A
  SS     shift    60.0   55.0   59.7     0        3  PASS    clock_middle21941/A
  TT     func     60.0   55.0   55.5     0        1  PASS    clock_middle21941/A
  TT     shift    60.0   55.0   55.5     0        1  PASS    clock_middle21941/A
  FF     func     60.0   55.0   54.6     0        0  PASS    clock_middle21941/A
  FF     shift    60.0   55.0   54.6     0        0  PASS    clock_middle21941/A

The tree keeps its 5 ps margin at FF only. The margin is not met at SS and TT.

Sign-off
--------

The sign-off command ran with ``--release`` and passed::

  PASS  slack        36 of 36 items passed, 1035 s
          setup/func/SS : 0.033429 ns, egr_pause[1] to g_port[1].u_egress.entry_data[158]
          hold/func/FF  : 0.007211 ns, ing_data[338] to g_port[2].u_ingress.in_data_q[82]
          hold/shift/FF : 0.006849 ns, the same path
          hold/func/TT  : 0.017075 ns, g_port[2].u_ingress.u_voq.taking to next_slot[27][3] (SI)
          hold/shift/SS : 0.023834 ns, ing_data[980] to g_port[7].u_ingress.in_data_q[84]
  PASS  electrical   13 of 13 items passed, 1032 s
  PASS  clocks       13 of 13 items passed, 3561 s
          port_skew/func/SS/core_clk : 0.021018 ns (at most 0.04545); 0 of 4418 port registers over
          slew/func/TT : 31.437 ps (at most 60); 0 of 25858 pins over
  PASS  ir           2 of 2 items passed (1.4844% on VDD, 1.466% on VSS, at most 3%)
  PASS  power        5 of 5 items passed (203.3 mW on test=workload at TT)
  PASS  drc          3 of 3 items passed, 4076 s (258 rules)
  PASS  lvs          7 of 7 items passed (0 of 131432 nets open)
  PASS  coverage     3 of 3 items passed (671 of 671 lines)
  PASS  mutants      2 of 2 items passed (29 of 30 caught, 3 proved equivalent;
                     19 of 20 control mutants caught, 1 proved equivalent)
  PASS  record       21 of 21 items passed
  SIGNOFF PASS raisin_voq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Against release 1.0, the hold margins at FF rose from +5.3 ps (func) and
+4.0 ps (shift) to +7.2 ps and +6.8 ps, and at TT from +15.2 ps to +17.1 ps.
Setup at SS rose from +32.6 ps to +33.4 ps, and the port skew, clock slew, IR
drop and power are unchanged within 0.1 of their last digit. One margin fell:
hold at SS, from +26.2 ps to +23.8 ps over both modes. The new worst is
``ing_data[980]`` to ``g_port[7].u_ingress.in_data_q[84]`` in shift mode,
which read +27.4 ps in release 1.0. That path is the same wire and cells in
both layouts and needs no hold buffer. Its budget counts from the register
that sits nearest the mean clock arrival at SS, and in release 1.1 that is
another register, 3.5 ps earlier. It binds at no corner.

The two mutants that survived are those that the README names: the inverted
upper-half write of the read buffer's entry 0, and ``start_accept`` held at 0.
The record check held the run's figures to those of ``runs/signoff.csv`` and
all lay within its bounds. A release run compares the record and cannot write
it, so ``runs/signoff.csv`` was renewed afterwards by a run of its own on the
main checkout's build of the same layout (``signoff run --only
slack,placement,power --record``, 20 min 31 s, all three passing). It wrote
the release run's figures: cell area 19,349.9 um2, setup +0.033429 ns, hold
+0.006849 ns and 203.31 mW. The wire length (1,428,380 um in the release run)
keeps release 1.0's 1,428,150 um, 0.02% less, because the routing check was
not run again. The lock check had nothing to compare in the
fresh clone, because the locked limits' source folder is not beside it. It
was run alone on the main checkout at the release commit's locked files
(``signoff run --only lock``) and passed.

Views
-----

``make views`` wrote and read back all 12 views. With the SPEF on the
netlist, the timer gave a worst setup of +25.40 ps at SS, +146.83 ps at TT and
+200.19 ps at FF in functional mode, and a worst hold of +26.96 ps, +17.16 ps
and +9.85 ps.

Landing checks
--------------

``make ci`` now starts each landing check as a make of its own in the
background, within the machine's threads (15 here), each after the stage that
it reads has passed, and logs each in ``build/ci``. The own checks and each of
their bad cases are separate steps, 35 in all, and the six bad cases of the
power check run one short window (``--short``, ``--only``), which the check
itself never takes and with which it cannot pass. A CI run on a clean clone
of commit e89f175 with an empty home folder (run 022) passed all 35 steps in
897 s, against 3,518 s for the nine steps one after the other in run 019. It
built the same ``final.def`` as the release run.

The times before are those of each step run alone on the release 1.0 build
folder, one after the other, with the flow's time from run 018. The times
after are those of run 022, in which the steps overlap::

  step                                  before (s)   after (s)
  flow: synthesis to placement                         51
  flow: tree and routing                               241
  flow: ECO stage                                      110
  flow in all                           484            402
  lock, design, bench, coverage, mutants 356           348
  early sign-off on the placement       297            295
  floorplan check and its cases         20             15
  routed timing and rule check          1              0
  own checks                            514
    power ratio                         375            358
    scan shift                          46             52
    equivalence                         19             24
    reset X-propagation                 16             23
    clock report                        about 20       17
    clock slew                          about 30       28
    cell mix                            4              6
  own bad cases                         1,423
    power (six)                         1,165          641 (85 to 192 each)
    the other cases                     about 260      0 to 57 each
  in all                                3,095          897 (15 threads at the peak)

The run is now bound by the flow (402 s) and the power check after it
(358 s). The largest process of any step was the
router's, at 6.4 GB, and no step after the ECO stage took more than 3.4 GB.
