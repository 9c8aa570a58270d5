Sign-off of revision 2 with the clock slew repair
=================================================

Revision 2's layout of run 045 (final DEF 79ee903d, commit 57b3a2a builds it)
was signed off whole on the main checkout with ``signoff run
signoff/raisin_voq_rev2.toml -j 4 --record``, partly beside the CI rehearsal
of run 047. It ran 94 minutes (5,647 s) with 12.8 GB at most and gave::

  PASS  electrical   13 of 13 items passed, 1635 s
  PASS  slack        36 of 36 items passed, 1645 s
  PASS  ir           2 of 2 items passed, 3009 s
  PASS  clocks       13 of 13 items passed, 5007 s
  PASS  drc          3 of 3 items passed, 5426 s
  PASS  mutants      2 of 2 items passed, 5622 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS raisin_voq_rev2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Revision 2's rows of ``runs/signoff.csv`` come from this run.

=========================================== ================ =================
figure                                      run 041          this run
                                            (layout of 040)  (layout of 045)
=========================================== ================ =================
setup at SS, worst                          +13.8 ps         +12.3 ps
hold at FF, shift / func                    +9.5 / +9.5 ps   +9.5 / +9.5 ps
hold at TT / SS                             +17.2 / +30.3 ps +17.2 / +30.3 ps
port skew at SS, core_clk                   19.7 ps          22.1 ps
worst slew, electrical                      256 ps           256 ps
static IR drop, VDD / VSS                   1.57 / 1.62%     1.56 / 1.62%
power, test=workload, TT                    210.5 mW         210.6 mW
die                                         63,438 um2       63,438 um2
placed cells                                138,142          138,286
mutants caught, all / control               30 of 30,        30 of 30,
                                            17 of 20         18 of 20
line and branch coverage                    100%             100%
=========================================== ================ =================

The worst setup path runs from ``egr_pause[1]`` into egress queue 1, and the
worst hold at FF is a scan shift link inside ingress 5
(``even_data[110]`` to ``even_data[72]``), in both modes. The port skew's
worst register is ``g_port[6].u_ingress.in_data_q[87]`` (limit 45.5 ps). The
bench now holds the short-stop test of run 039, which catches the mutant that
run 041 had let survive; ``start_accept`` held at 0 and ``cur_xi_valid``
inverted survive. As in run 046, the electrical check of this sign-off
command holds every pin to Liberty's 320 ps and judges no clock-path limit of
the constraints; the project's clock slew check gives 59.0 ps at SS on this
layout (run 045).
