Sign-off of revision 2 with the router's keep-out
=================================================

Revision 2, rebuilt with the ECO router's keep-out of the clock rule spacing
(run 028), was signed off whole on the main checkout at commit f893e10 with
``signoff run signoff/raisin_voq_rev2.toml -j 4 --record``. It gave SIGNOFF
PASS with 29 checks passed, in 73 minutes, with 19.2 GB at most, and renewed
revision 2's rows of ``runs/signoff.csv``::

  PASS  slack        36 of 36 items passed, 1480 s
  PASS  goals        7 of 7 items passed, 0 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS raisin_voq_rev2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Against release 1.2's sign-off of revision 2 (run 024)::

  figure                                  release 1.2     rebuilt
  setup at SS, worst                      +34.0 ps        +33.6 ps (egr_pause[1] into its egress queue)
  hold at FF, shift                       +6.8 ps         +5.6 ps (ing_data[338] to in_data_q[82])
  hold at FF, func                        +7.7 ps         +7.8 ps
  port skew at SS, core_clk               21.2 ps         21.1 ps
  static IR drop, VDD / VSS               1.48% / 1.47%   1.48% / 1.47%
  power, test=workload, TT                203.4 mW        203.4 mW
  cells added, removed, moved             3,519, 3,044, 0 3,520, 3,044, 0
  nets rerouted                           7,795           7,832

The worst hold path is the same input port path as in release 1.2, and the
1.2 GHz grade reads the same +5.6 ps on it (run 029), so that change came
with the rebuild of revision 2 and not from the grade's ECO. The input delay
of that path counts from the register nearest the mean clock arrival
(``g_port[7].u_ingress.u_voq.record[7][5]`` here, at 206.2 ps), which the
moved signal nets can shift by a picosecond through their coupling to the
clock wires. Release 1.2's report was not kept, so the two reference
registers were not compared. The figure stays above the 5 ps that the ECO
stage aims at. The release bars were not applied in this run.
