Sign-off of the grade on the layout of run 040
==============================================

The grade's timing ECO of run 040 (commit 0922fdc builds it) was signed off
whole on the main checkout with ``signoff run signoff/raisin_voq_1200.toml
-j 4 --record``, after revision 2's sign-off of run 041 and partly beside the
CI rehearsal of run 043. It ran 104 minutes with 20.0 GB at most and gave::

  PASS  slack        36 of 36 items passed
  PASS  frozen       7 of 7 items passed, 675 s
  PASS  mutants      2 of 2 items passed, 6227 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS raisin_voq_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The die goal of the grade's limits, 63,700 um2, passed at 63,438 um2. The
frozen table passed with no change to ports, pins, pin order, outline,
placement, clock tree or logic against revision 2's final layout. The run
renewed the grade's rows of ``runs/signoff.csv``.

=========================================== ================ =================
figure                                      run 037          this run
=========================================== ================ =================
setup at SS, worst                          +4.8 ps          +8.6 ps
hold at FF, shift / func                    +5.0 / +6.1 ps   +9.5 / +9.5 ps
hold at TT / SS                             +16.2 / +28.8 ps +17.3 / +29.9 ps
port skew at SS, core_clk                   17.6 ps          19.7 ps
static IR drop, VDD / VSS                   1.62 / 1.66%     1.71 / 1.77%
power, test=workload, TT                    228.5 mW         230.1 mW
cells added, removed, resized, moved        102, 0, 1,226, 0 69, 0, 2,290, 0
nets rerouted (goal at most 1,000)          295              256
placed cells                                135,194          138,211
mutants caught, all / control               30 of 30,        30 of 30,
                                            17 of 20         17 of 20
line and branch coverage                    100%             100%
=========================================== ================ =================

The worst setup path in sign-off is ``ing_valid[3]`` into its regional gate's
enable (+8.6 ps), the tightest budget of the grade (Raisin-VOQ Specification,
section Budgets). The flow's worst, +5.7 ps, is a path inside the block, which
sign-off reads 2.9 ps better or more. The same three control mutants as in
run 041 survive within the bars. The release bars were not applied.
