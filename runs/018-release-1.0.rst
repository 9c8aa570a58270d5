Release 1.0
===========

Release 1.0 is commit 8cbd721. It was built in a fresh clone of that commit,
with an empty build folder and an empty home folder, by two commands run one
after the other::

  make signoff THREADS=8 SIGNOFF_FLAGS=--release
  make views THREADS=8

``make signoff`` ran the flow from synthesis to the GDS, the routed timing and
rule check, the project's own checks and the whole sign-off under the release
bars, under which any open item fails. Both commands ended with exit 0. The
layout is the one that runs 015 and 016 describe: ``final.def`` is the same
file, byte for byte, as the one signed off in run 016.

============================== ============ ============== =======================
Step                           start (UTC)  wall time      largest process
============================== ============ ============== =======================
flow, synthesis to GDS         19:17:50     8 min 4 s
routed timing and rule check,  19:25:54     8 min 39 s
own checks
whole sign-off, 4 jobs         19:34:33     73 min 32 s
``make signoff`` in all                     90 min 29 s    15.8 GB resident
``make views``                 20:48:20     2 min 54 s     5.6 GB resident
============================== ============ ============== =======================

The memory figures are the largest resident size of any one process, as
``/usr/bin/time`` gives it. The machine's total use was not sampled
throughout; it read 15 GB in use twice during the sign-off.

Flow
----

The flow reached the GDS with no router rule violation. Its own timing of the
final layout (``build/flow/reports/eco_timing.rpt``)::

  scene       check  clock       wns (ps)
  func_slow   setup  cfg_clk        210.2
  func_slow   setup  core_clk        25.4
  func_fast   hold   cfg_clk         11.8
  func_fast   hold   core_clk         7.6
  shift_fast  hold   scan_clk         5.7

The final layout holds 127,957 cells with 19,342 um2 of cell area (69.6% of the
core with the macros, 69.8% with the tap cells too, which the mix check
counts). ``make report-hold`` on the release build counted 9,672 hold buffers,
as in run 015::

  class                 buffers endpoints   area um2
  SRAM inputs              1200       752       91.4
  between regions          1236       824      103.1
  input ports              5534      1166      460.7
  inside one region        1243      1086       96.0
  scan shift links          459       291       37.7
  total                    9672      4119      789.0

Own checks
----------

Every own check passed, with none listed in ``signoff/pending``::

  check-route: PASS
  Equivalence of the layout netlist with the RTL: 2 of 2 proofs passed
  check-scan: PASS, 16 chains, 25858 flops, shifted 1726 cycles (57 s)
  check-xprop: PASS, no control output unknown in 401 cycles after reset, 8 flits through (20 s)
  check-mix: PASS, SLVT 2.7% of cells, aspect 1.035, utilization 69.8% (6 s)
  check-clocks: PASS, 231 items at 3 corners
  check-clock-slew: 0 of 6 runs failed (worst 59.7 ps at SS, 55.5 ps at TT, 54.6 ps at FF)
  check-power: PASS, idle 2.408 mW is 2.28% of full load 105.491 mW, standard cells at TT,
    windows of 2199 cycles from 4876.0 ns and 1780 cycles from 4958.0 ns, limit 15% (356 s)

The power check is the first release of its windowed form. Both runs first
move traffic that writes every register (``+prime``), with the SRAM model
holding its read data. Every one of the 25,875 flops and clock gates was known
2,722 ns into each run, and no pin or net was unknown inside either window.
The ratio counts standard cells only, at TT, with the routed parasitics; the
16 macros (2.062 mW idle, 55.630 mW at full load in the same report) are left
out. Run 015 gave 2.29% with windows that still held unknown registers.

The clock report of this run is committed as ``runs/018-clock-report.txt``.
Its figures and its 231 items are those of run 016.

Sign-off
--------

The sign-off command ran with ``--release`` and passed::

  PASS  slack        36 of 36 items passed, 1195 s
          pass setup/func/SS : 0.032613 ns, egr_pause[1] to g_port[1].u_egress.entry_data[158]
          pass hold/func/FF : 0.005326 ns, ing_data[351] to g_port[2].u_ingress.in_data_q[95]
          pass hold/shift/FF : 0.004 ns, the same path
  PASS  electrical   13 of 13 items passed, 1189 s
  PASS  clocks       13 of 13 items passed, 3853 s
          pass port_skew/func/SS/core_clk : 0.021018 ns (at most 0.04545); 0 of 4418 port registers over
          pass slew/func/TT : 31.437 ps (at most 60); 0 of 25858 pins over
  PASS  ir           2 of 2 items passed (1.4844% on VDD, 1.466% on VSS, at most 3%)
  PASS  power        5 of 5 items passed (203.3 mW on test=workload at TT)
  PASS  drc          3 of 3 items passed, 4242 s (258 rules)
  PASS  lvs          7 of 7 items passed (0 of 131339 nets open)
  PASS  coverage     3 of 3 items passed (671 of 671 lines, 277 of 277 branches)
  PASS  mutants      2 of 2 items passed (28 of 30 caught, 2 proved equivalent;
                     19 of 20 control mutants caught, 1 proved equivalent)
  PASS  record       21 of 21 items passed
  SIGNOFF PASS raisin_voq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check held the run's figures to those of run 016 in
``runs/signoff.csv``, and all 21 lay within its bounds. The lock check had
nothing to compare in the fresh clone, because the locked limits' source
folder is not beside it. It was run alone on the main checkout at the same
commit's locked files (``signoff run --only lock``) and passed, 2 of 2 items.

Views
-----

``make views`` wrote and read back all 12 views (GDS, LEF, Liberty at SS, TT
and FF, the netlists with and without supplies, SPEF for each corner, and the
SDC of each mode). With the SPEF on the netlist, the timer gave a worst setup
of +25.40 ps at SS, +146.83 ps at TT and +200.19 ps at FF in functional mode,
and a worst hold of +26.96 ps, +17.16 ps and +7.59 ps. The Liberty models give
the core_clk tree as 176.6 ps to 252.2 ps at TT and 150.5 ps to 215.4 ps at FF
at the smallest input slew.

What stays open
---------------

The sign-off hold margin at FF is +4.0 ps in shift mode and +5.3 ps in
functional mode, on an input port path, below the 5 ps that the ECO stage aims
at. The input ports keep 5,534 of the hold buffers, because the branches that
are balanced at SS drift apart at FF under the derates (run 015). Every figure
that rests on the SRAM's typical-only timing view, and the power and IR-drop
figures that count each macro at 4 mW, are estimates.

The landing checks (``make ci``, run 019) then ran on a clean clone of commit
f624408, with an empty home folder and an empty build folder, in 3,518 s, all
nine steps passing. The windowed power check and its six bad cases now take
about 25 minutes of that. The clean build gave the same ``final.def`` as the
release run.
