Sign-off of revision 2 from the repaired RTL
============================================

Revision 2's layout of run 040 (commit 0922fdc builds it) was signed off
whole on the main checkout with ``signoff run signoff/raisin_voq_rev2.toml
-j 4 --record``, partly beside the views and the CI rehearsal of run 043. It
ran 97 minutes with 13.3 GB at most and gave::

  PASS  slack        36 of 36 items passed, 2231 s
  PASS  electrical   13 of 13 items passed, 2219 s
  PASS  mutants      2 of 2 items passed, 5826 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS raisin_voq_rev2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The configuration now includes its own limits, revision 1's with the die goal
of 63,700 um2, and the goal passed at 63,438 um2. Revision 2's rows of
``runs/signoff.csv`` come from this run.

=========================================== ================ =================
figure                                      run 036          this run
=========================================== ================ =================
setup at SS, worst                          +36.1 ps         +13.8 ps
hold at FF, shift / func                    +4.9 / +5.9 ps   +9.5 / +9.5 ps
hold at TT / SS                             +16.2 / +28.9 ps +17.2 / +30.3 ps
port skew at SS, core_clk                   17.6 ps          19.7 ps
worst slew, electrical                      398 ps (failed)  256 ps
static IR drop, VDD / VSS                   1.49 / 1.52%     1.57 / 1.62%
power, test=workload, TT                    209.1 mW         210.5 mW
die                                         63,424 um2       63,438 um2
synthesized cells (sign-off count)          108,844          108,496
mutants caught, all / control               30 of 30,        30 of 30,
                                            17 of 20         17 of 20
line and branch coverage                    100%             100%
=========================================== ================ =================

The worst setup path is the flow's, from ``egr_pause[0]`` into the fill count
of egress queue 0 (run 040). Hold at FF is now above the ECO stage's aim of
5 ps in both modes. The same three control mutants survive within the bars:
``start_accept`` held at 0 in the read engine and two in the crossbar's
parking (``cur_xi_valid`` inverted and ``|park_ready`` held at 1 in
``to_park``). The stopped-sender test of run 039 does not catch them. The
short-stop test, added after this run (run 039), catches the third. The
release bars were not applied.
