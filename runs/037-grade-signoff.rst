Sign-off of the grade on revision 2's mended layout
====================================================

After the mend of run 036, ``make`` rebuilt revision 2's ECO stage and the
grade's timing ECO at commit 5d17d12. Revision 2's final DEF changed only on
the ``test_mode`` net (sha256 5d9c5e85964c, the same in a trial folder), and
revision 1's final DEF rebuilt as a4a13fe1. The grade's ECO on the mended
layout swapped 1,205 cells in four rounds, left 16 ends short by at most
5.3 ps before sizing, and ended with 102 cells added, 1,226 changed in place,
none moved and 303 nets routed, with setup +4.8 ps at SS in the flow.

Revision 2's electrical check on the mended layout,
``signoff run signoff/raisin_voq_rev2.toml --only electrical``, passed::

  PASS  electrical   13 of 13 items passed, 1444 s
  SIGNOFF PARTIAL raisin_voq_rev2 (not signed off): 1 passed

Every own check passed again on both mended layouts: equivalence, scan shift,
four-state reset, clock report, clock slew, cell mix, and the grade's
floorplan check. ``make views`` wrote and read back the 12 views of each.

The grade was signed off whole with
``signoff run signoff/raisin_voq_1200.toml -j 4 --record``, alone but for the
electrical check above and the views:

  PASS  slack        36 of 36 items passed, 1431 s
  PASS  mutants      2 of 2 items passed, 5743 s
  OPEN  goals        7 of 8 items passed, 0 s
  SIGNOFF OPEN raisin_voq_1200 (not signed off): 28 passed; open: goals

It ran 96 minutes with 19.4 GB at most. The open goal is the die area
(63,424 um2 against the locked 62,500 um2), listed in ``tb/pending``. The
frozen table passed with no change to ports, pins, pin order, outline,
placement, clock tree or logic, and the other ECO goals held: 102 cells added,
0 removed, 1,226 resized, 0 moved and 295 nets rerouted. The run renewed the
grade's rows of ``runs/signoff.csv``.

=========================================== ================ =================
figure                                      release 1.3      this run
                                            (run 032)
=========================================== ================ =================
setup at SS, worst                          +13.7 ps         +4.8 ps
hold at FF, shift / func                    +5.6 / +7.8 ps   +5.0 / +6.1 ps
hold at TT / SS                             +17.1 / +24.3 ps +16.2 / +28.8 ps
port skew at SS                             21.1 ps          17.6 ps
static IR drop, VDD / VSS                   1.62 / 1.60%     1.62 / 1.66%
power, test=workload, TT                    222.3 mW         228.5 mW
mutants caught, all / control               29 of 30,        30 of 30, 17 of
                                            19 of 20         20
line and branch coverage                    100%             100%
=========================================== ================ =================

The setup margin at 1.2 GHz fell from +13.7 ps to +4.8 ps, on the paths that
the ECO's swaps left at the stage's 5 ps aim. The same three control mutants
as in run 036 survive within the bars.

Revision 2's whole sign-off was not run again on the mended layout, so its
last whole run is run 036, with the electrical check that this run passes.
