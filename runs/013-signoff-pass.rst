Sign-off pass of the final layout
=================================

The ECO stage of commit 476b4ad, which repairs slew with ``scan_en`` and
``test_mode`` free, rebuilt the final layout from the routed database of run
011 at 8 threads: 16 buffers in 15 nets more, setup and hold as in run 011
(flow WNS +3.3 ps at SS, +9.8 ps hold at FF), no router rule violation and no
slew or load violator in the final extraction. The own checks gave the same
figures as in run 011 (power ratio 2.00%, the clock report missing insertion
and gate-to-leaf delay at SS only).

The sign-off command then ran whole with ``--record`` in 79 minutes with 4
jobs, and every check passed::

  PASS  slack        36 of 36 items passed
          pass setup/func/SS : 0.005712 ns (at least 0), ing_valid[7] to u_clock_root.g_gate_ing[7].u_gate.u_icg/ENA
          pass hold/func/FF : 0.009602 ns (at least 0)
  PASS  electrical   13 of 13 items passed
          pass slew/func/SS : 0 pins over; worst load_slew18144/A 0.2944 ns (at most 0.32)
  PASS  clocks       13 of 13 items passed
          pass port_skew/func/SS/core_clk : 0.022454 ns (at most 0.04545); 0 of 4422 port registers over
          pass slew/func/TT : 50.46 ps (at most 60); 0 of 25858 pins over
  PASS  ir           2 of 2 items passed (1.333% on VDD, 1.262% on VSS, at most 3%)
  PASS  power        5 of 5 items passed (202.5 mW on test=workload at TT)
  PASS  drc          3 of 3 items passed (258 rules)
  PASS  lvs          7 of 7 items passed (0 shorts, 0 of 142522 nets open)
  SIGNOFF PASS raisin_voq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures that this run recorded. The one open
item is the project's own clock report, whose insertion-delay and
gate-to-leaf targets the sign-off command does not measure (``signoff/pending``).
