Sign-off of revision 2 with the balance after the clock slew repair
===================================================================

Revision 2's layout of run 051 (final DEF 8c65c920, commit 92859cc builds it)
was signed off whole on the main checkout with ``signoff run
signoff/raisin_voq_rev2.toml -j 4 --record``, alone but for the drawing of
the layout pictures. It ran 90 minutes (5,383 s) with 16.1 GB at most and
gave::

  SIGNOFF PASS raisin_voq_rev2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Revision 2's rows of ``runs/signoff.csv`` come from this run.

=========================================== ================ =================
figure                                      run 048          this run
                                            (79ee903d)       (8c65c920)
=========================================== ================ =================
setup at SS, worst                          +12.3 ps         +12.0 ps
hold at FF, shift / func                    +9.5 / +9.5 ps   +9.5 / +9.5 ps
hold at TT / SS, worst of both modes        +17.2 / +30.3 ps +17.2 / +30.3 ps
port skew at SS, core_clk                   22.1 ps          22.5 ps
static IR drop, VDD / VSS                   1.56 / 1.62%     1.56 / 1.62%
power, test=workload, TT                    210.6 mW         210.6 mW
worst slew on any pin (electrical), SS      256 ps           256 ps
die area (goal 63,700 um2)                  63,438 um2       63,438 um2
mutants caught, all / control               30 of 30,        30 of 30,
                                            18 of 20         18 of 20
line and branch coverage                    100%             100%
=========================================== ================ =================

The clock-path limit of the constraints stands in the project's clock slew
check (run 051): 59.0 ps at SS on the hauls of the ingress 2 gate, 48.5 ps at
TT and 47.7 ps at FF, since this version of the sign-off command (1.6d) holds
every pin to Liberty's 320 ps only.
