Sign-off of revision 1 with the clock slew repair
=================================================

Revision 1's layout of run 045 (final DEF 04ef7543, commit 57b3a2a builds it)
was signed off whole on the main checkout with ``signoff run
signoff/raisin_voq.toml -j 4 --record``, partly beside the own checks, the
views and the CI rehearsal of run 047. It ran 73 minutes (4,385 s) with
15.6 GB at most and gave::

  PASS  electrical   13 of 13 items passed, 1300 s
  PASS  slack        36 of 36 items passed, 1310 s
  PASS  clocks       13 of 13 items passed, 3777 s
  PASS  drc          3 of 3 items passed, 4247 s
  PASS  mutants      2 of 2 items passed, 4369 s
  SIGNOFF PASS raisin_voq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Revision 1's rows of ``runs/signoff.csv`` come from this run.

=========================================== ================ =================
figure                                      release 1.3      this run
                                            (run 032)
=========================================== ================ =================
setup at SS, worst                          +33.4 ps         +31.9 ps
hold at FF, shift / func                    +6.8 / +7.2 ps   +6.1 / +6.8 ps
hold at TT / SS, worst of both modes        +17.1 / +23.8 ps +17.1 / +24.6 ps
port skew at SS, core_clk                   21.0 ps          27.8 ps
static IR drop, VDD / VSS                   1.48 / 1.47%     1.46 / 1.46%
power, test=workload, TT                    203.3 mW         203.4 mW
placed cells                                128,050          128,238
mutants caught, all / control               28 of 30,        28 of 30,
                                            19 of 20         19 of 20
line and branch coverage                    100%             100%
=========================================== ================ =================

The electrical check of this version of the sign-off command (1.6d) holds
every pin to Liberty's 320 ps: its slew items name the worst pin of the whole
design (``load_slew34886/Y``, 235.1 ps at SS) and no clock-path limit of the
constraints. The clock-path limit of 60 ps stands in the project's clock slew
check, on the sign-off extractor's parasitics (run 045): 56.5 ps at SS in
func mode and 57.6 ps in shift mode, both on nets of the clock ports, 51.5 ps
on the tree's own nets, 48.5 ps at TT and 48.0 ps at FF.

The port skew rose from 21.0 ps to 27.8 ps (limit 45.5 ps), at
``g_port[7].u_ingress.in_data_q[20]``, behind the repeater on the haul of
ing7a: the seven repeaters come after the middle buffers are balanced and
clock the registers behind them later.
