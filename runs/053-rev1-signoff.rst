Sign-off of revision 1 with the balance after the clock slew repair
===================================================================

Revision 1's layout of run 051 (final DEF 2ac0cedd, commit 92859cc builds it)
was signed off whole on the main checkout with ``signoff run
signoff/raisin_voq.toml -j 4 --record``, beside the CI rehearsal of run 052,
the views and the own checks of run 051. It ran 78 minutes (4,656 s) with
16.1 GB at most and gave::

  PASS  electrical   13 of 13 items passed, 1188 s
  PASS  slack        36 of 36 items passed, 1196 s
  PASS  clocks       13 of 13 items passed, 4033 s
  PASS  drc          3 of 3 items passed, 4510 s
  PASS  mutants      2 of 2 items passed, 4641 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS raisin_voq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Revision 1's rows of ``runs/signoff.csv`` come from this run.

=========================================== ================ =================
figure                                      run 046          this run
                                            (04ef7543)       (2ac0cedd)
=========================================== ================ =================
setup at SS, worst                          +31.9 ps         +32.9 ps
hold at FF, shift / func                    +6.1 / +6.8 ps   +6.7 / +7.2 ps
hold at TT / SS, worst of both modes        +17.1 / +24.6 ps +17.1 / +23.2 ps
port skew at SS, core_clk                   27.8 ps          20.8 ps
static IR drop, VDD / VSS                   1.46 / 1.46%     1.46 / 1.46%
power, test=workload, TT                    203.4 mW         203.4 mW
worst slew on any pin (electrical), SS      235.1 ps         235.1 ps
die area (goal 62,500 um2)                  62,235 um2       62,235 um2
mutants caught, all / control               28 of 30,        28 of 30,
                                            19 of 20         19 of 20
line and branch coverage                    100%             100%
=========================================== ================ =================

The port skew is back under the 21.0 ps of release 1.3 (run 032): the
register behind the repeater on the ingress 7a haul, 27.8 ps from the mean
in run 046, lost the delay buffer in front of its middle buffer.

The electrical check of this version of the sign-off command (1.6d) holds
every pin to Liberty's 320 ps and names no clock-path limit of the
constraints. That limit, 60 ps, stands in the project's clock slew check on
the sign-off extractor's parasitics (run 051): 56.5 ps at SS in func mode and
57.6 ps in shift mode, both on nets of the clock ports, 51.5 ps on the tree's
own nets, 48.5 ps at TT and 48.0 ps at FF.
