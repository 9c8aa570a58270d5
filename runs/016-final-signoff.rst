Sign-off pass of the rebuilt clock tree
=======================================

The final layout of commit 520ac63 (run 015's tree with the port buffer
restored) was placed in the main build folder, its GDS merged, and the
project's own checks and the whole sign-off command run on it. The layout
comes from the placement of run 013, rebuilt from the tree stage on; it was
not rebuilt from a clean build folder by ``make signoff``.

Every own check passed (``make own-checks``, 2 threads)::

  Equivalence of the layout netlist with the RTL: 2 of 2 proofs passed
  check-scan: PASS, 16 chains, 25858 flops, shifted 1726 cycles (51 s)
  check-xprop: PASS, no control output unknown in 401 cycles after reset, 8 flits through (20 s)
  check-mix: PASS, SLVT 2.7% of cells, aspect 1.035, utilization 69.8% (6 s)
  check-clocks: PASS, 231 items at 3 corners
  check-clock-slew: 0 of 6 runs failed (worst 59.7 ps at SS)
  check-power: PASS, idle 2.386 mW is 2.29% of full load 103.992 mW, standard cells at TT, limit 15% (95 s)

The sign-off command ran whole with ``--record`` in 4,364 s (73 minutes) with
4 jobs, and every check passed::

  PASS  slack        36 of 36 items passed
          pass setup/func/SS : 0.032613 ns, egr_pause[1] to g_port[1].u_egress.entry_data[158]
          pass hold/func/FF : 0.005326 ns, ing_data[351] to g_port[2].u_ingress.in_data_q[95]
          pass hold/shift/FF : 0.004 ns, the same path
  PASS  electrical   13 of 13 items passed
          pass slew/func/SS : 0 pins over; worst load_slew34613/Y 0.2351 ns (at most 0.32)
  PASS  clocks       13 of 13 items passed
          pass port_skew/func/SS/core_clk : 0.021018 ns (at most 0.04545); 0 of 4418 port registers over
          pass slew/func/TT : 31.437 ps (at most 60); 0 of 25858 pins over
  PASS  ir           2 of 2 items passed (1.4844% on VDD, 1.466% on VSS, at most 3%)
  PASS  power        5 of 5 items passed (203.3 mW on test=workload at TT)
  PASS  drc          3 of 3 items passed (258 rules)
  PASS  lvs          7 of 7 items passed (0 of 131339 nets open)
  SIGNOFF PASS raisin_voq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures that this run recorded.

================================ ============== ==============
Figure                           run 013        run 016
================================ ============== ==============
sign-off setup WNS at SS         +5.7 ps        +32.6 ps
sign-off hold WNS at FF          +9.6 ps        +4.0 ps
register clock pin slew at TT    50.5 ps        31.4 ps
port register skew at SS         22.5 ps        21.0 ps
IR drop, VDD and VSS             1.33%, 1.26%   1.48%, 1.47%
power, test=workload at TT       202.5 mW       203.3 mW
cell area                        20,195 um2     19,342 um2
wire length                      1.472 m        1.428 m
================================ ============== ==============

The worst setup path is no longer a gate enable: the ``ing_valid`` paths gain
from the shorter gate-to-leaf delay, with +43.2 ps or more in the flow's
timing. The hold margin fell from +9.6 ps to +4.0 ps at FF, below the 5 ps
that the ECO stage aims at (the flow's own extraction reads +5.7 ps on the
same path). It is an input port path, the class of hold buffers whose cause
run 015 leaves open. The drop rose by about 0.15 points, and its worst point
is now at the clock buffers beside the root, which are SLVT. The release run
from a clean checkout, with ``make views`` in the same checkout, was not part
of this run (it is run 018). ``make views`` ran on this build folder in
2 min 41 s and read every view back.

The landing checks (``make ci``, run 017) then ran on a clean clone of commit
135f3ee, with an empty home folder and an empty build folder, in 1,782 s, all
nine steps passing. That clean build rebuilt the signed-off ``final.def`` to the
byte, and every own check and bad case passed on it again.
