Sign-off of the 1.2 GHz grade
=============================

The whole sign-off of ``signoff/raisin_voq_1200.toml`` ran on the main
checkout at commit fac8ba7, on the grade's layout of run 027 as ``make grade``
builds it, with ``signoff run signoff/raisin_voq_1200.toml -j 4 --record``.
It gave SIGNOFF PASS with 29 checks passed and wrote the grade's rows of
``runs/signoff.csv``. It took 69 minutes, and its largest process held
19.6 GB. The last lines of its log::

  PASS  frozen       7 of 7 items passed, 540 s
  PASS  slack        36 of 36 items passed, 1427 s
  PASS  ir           2 of 2 items passed, 1976 s
  PASS  clocks       13 of 13 items passed, 3657 s
  PASS  drc          3 of 3 items passed, 3969 s
  PASS  mutants      2 of 2 items passed, 4135 s
  PASS  goals        8 of 8 items passed, 0 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS raisin_voq_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lock check compared the grade's limits, revision 2's patch and the bench
with the locked copies and passed. The release bars (``--release``) were not
applied in this run.

Figures
-------

Against revision 2's sign-off at 1.1 GHz (run 024, on revision 2 before the
router's keep-out of run 028)::

  figure                                    revision 2, 909 ps     grade, 833 ps
  setup at SS, worst                        +34.0 ps               +13.7 ps (egr_pause[5] to out_data[115])
  setup at TT, worst                                               +110.4 ps (ing_valid[5] to its gate)
  hold at FF, shift                         +6.8 ps                +5.6 ps (ing_data[338] to in_data_q[82])
  hold at FF, func                          +7.7 ps                +7.8 ps
  hold at TT / SS                           +17.1 / +23.5 ps       +17.1 / +24.3 ps
  port skew at SS, core_clk (limit)         21.2 ps (45.5)         21.1 ps (41.7)
  register clock slew at TT                 31.4 ps                31.4 ps
  static IR drop, VDD / VSS                 1.48% / 1.47%          1.62% / 1.60%
  power, test=workload, TT                  203.4 mW               222.3 mW
  SRAM power in the limits                  4 mW each              4.4 mW each
  mutants caught                            29 of 30, 19 of 20     29 of 30, 19 of 20
  coverage, lines and branches              100%, 100%             100%, 100%
  cells added, removed, resized, moved      3,519, 3,044, 0, 0     2, 0, 1,632, 0 (against revision 2)
  nets rerouted                             7,795                  12

The worst setup path is the same class as the profile's port paths, now
8.7 ps better in the sign-off's timing than in the flow's (+5.0 ps). The worst
hold path is the input port path of revision 1 and 2, 1.2 ps below revision
2's figure in run 024, and above the 5 ps that the ECO stage aims at. The
power and IR drop rise with the clock and with the SRAMs' 4.4 mW, and rest on
the SRAM's typical-only view, so both are estimates.

Not run
-------

This run did not apply the release bars, and revision 1 and revision 2 were
not signed off with it. Release 1.3's one command, which signs off all three
configurations in one fresh clone, is not part of this record.
