Sign-off of the grade with the clock slew repair
================================================

The 1.2 GHz grade's layout of run 045 (final DEF a79c8663, a timing ECO of
revision 2's 79ee903d; commit 57b3a2a builds both) was signed off whole on
the main checkout with ``signoff run signoff/raisin_voq_1200.toml -j 6
--record``, alone on the machine. It ran 69 minutes (4,142 s) with 19.6 GB at
most and gave::

  PASS  frozen       7 of 7 items passed, 614 s
  PASS  electrical   13 of 13 items passed, 1302 s
  PASS  slack        36 of 36 items passed, 1314 s
  PASS  ir           2 of 2 items passed, 2655 s
  PASS  drc          3 of 3 items passed, 3543 s
  PASS  mutants      2 of 2 items passed, 3563 s
  PASS  clocks       13 of 13 items passed, 4119 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS raisin_voq_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A first start stopped at once with every check in error, because
``build/g1200/design.json``, which ``make signoff`` writes, had not been made
in this build folder; ``make build/g1200/design.json`` wrote it. The grade's
rows of ``runs/signoff.csv`` come from this run.

=========================================== ================ =================
figure                                      run 042          this run
                                            (layout of 040)  (layout of 045)
=========================================== ================ =================
setup at SS, worst                          +8.6 ps          +7.6 ps
hold at FF, shift / func                    +9.5 / +9.5 ps   +9.5 / +9.5 ps
hold at TT / SS                             +17.3 / +29.9 ps +17.3 / +30.4 ps
port skew at SS, core_clk                   19.7 ps          22.1 ps
static IR drop, VDD / VSS                   1.71 / 1.77%     1.70 / 1.77%
power, test=workload, TT                    230.1 mW         230.2 mW
frozen                                      7 of 7           7 of 7
cells added, removed, resized, moved        69, 0, 2,290, 0  80, 0, 2,443, 0
nets rerouted                               256              261
mutants caught, all / control               30 of 30,        30 of 30,
                                            17 of 20         18 of 20
line and branch coverage                    100%             100%
=========================================== ================ =================

The worst setup path runs from ``ing_valid[3]`` into the enable of its
regional gate, as in run 042; the port skew's limit is 41.7 ps at 1.2 GHz.
The frozen table finds no change to ports, pins, pin order, outline,
placement, clock tree or logic against revision 2's layout, whose clock slew
repeaters the grade keeps. As in runs 046 and 048, the electrical check holds
every pin to Liberty's 320 ps; the project's clock slew check gives 59.0 ps at
SS on this layout (run 045).
