Sign-off of the grade with the balance after the clock slew repair
==================================================================

The 1.2 GHz grade's layout of run 051 (final DEF c08b44ae, a timing ECO of
revision 2's 8c65c920; commit 92859cc builds both) was signed off whole on the
main checkout with ``signoff run signoff/raisin_voq_1200.toml -j 6
--record``, alone on the machine. It ran 79 minutes (4,754 s) with 17.1 GB at
most and gave::

  PASS  frozen       7 of 7 items passed, 668 s
  PASS  electrical   13 of 13 items passed, 1392 s
  PASS  slack        36 of 36 items passed, 1403 s
  PASS  ir           2 of 2 items passed, 2277 s
  PASS  drc          3 of 3 items passed, 3988 s
  PASS  mutants      2 of 2 items passed, 4148 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS raisin_voq_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A first start stopped at once with every check in error, because
``build/g1200/design.json``, which ``make signoff`` writes, had not been made
in this build folder; ``make grade-design`` wrote it. The grade's rows of
``runs/signoff.csv`` come from this run.

=========================================== ================ =================
figure                                      run 049          this run
                                            (a79c8663)       (c08b44ae)
=========================================== ================ =================
setup at SS, worst                          +7.6 ps          +8.8 ps
hold at FF, shift / func                    +9.5 / +9.5 ps   +9.5 / +9.5 ps
hold at TT / SS                             +17.3 / +30.4 ps +17.3 / +30.4 ps
port skew at SS, core_clk                   22.1 ps          22.5 ps
static IR drop, VDD / VSS                   1.70 / 1.77%     1.70 / 1.77%
power, test=workload, TT                    230.2 mW         230.2 mW
frozen                                      7 of 7           7 of 7
cells added, removed, resized, moved        80, 0, 2,443, 0  71, 0, 2,451, 0
nets rerouted                               261              241
mutants caught, all / control               30 of 30,        30 of 30,
                                            18 of 20         18 of 20
die area (goal 63,700 um2)                  63,438 um2       63,438 um2
=========================================== ================ =================

The frozen table finds no change to ports, pins, pin order, outline,
placement, clock tree or logic against revision 2's layout. The electrical
check holds every pin to Liberty's 320 ps (worst 256 ps); the project's clock
slew check gives 59.0 ps at SS on this layout (run 051).
