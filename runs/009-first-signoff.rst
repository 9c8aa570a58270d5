First whole sign-off run
========================

The sign-off command ran whole, in both modes at every corner, on the routed
layout of run 007 (the flow of commit 96d9b4b, rebuilt at 8 threads with the
same figures). It took 78 minutes with 4 jobs. 26 checks passed, among them
LVS, DRC, IR drop, power, gate-level simulation, equivalence, crossings,
clocks, electrical and the mutants. Three failed::

  FAIL  structure    4 of 6 items passed
          fail constant_output: 4 constant outputs not listed under [[allow]]
          fail unread_input: 22 unread inputs not listed under [[allow]]
  FAIL  slack        31 of 36 items passed
          fail setup/func/SS: -0.04311 ns (at least 0), ing_valid[7] to
               u_clock_root.g_gate_ing[7].u_gate.u_icg/ENA; 19 of 53941 endpoints miss
          fail hold/func/FF: -0.016185 ns (at least 0), u_clock_root.port_enable_core[13]$_DFF_P_/QN
               to g_port[5].u_egress.up$_DFFE_PP_/D; 37 of 53939 endpoints miss
  ERROR record       runs/signoff.csv has no row for raisin_voq

The structure items are true of the design. AXI4-Lite access is by whole
words and no register holds more than 16 bits, so the two low address bits,
the upper half of the write data and its strobes are unread, and every access
answers OKAY. They are now listed cases in the sign-off configuration, each
with its reason. The slack misses are those of run 007, about 3 ps worse than
the flow's own extraction gave (the flow read -40 ps in a session of its own
on the same layout). The hold misses at TT and FF are the ends that the flow
had no repair for after routing. The record row is written by the next whole
run with ``--record``.

=========================== ========================= ===================
Figure                      limit                     run 009
=========================== ========================= ===================
setup slack (func, SS)      0                         -43.1 ps, 19 ends
hold slack (func, FF)       0                         -16.2 ps, 37 ends
hold slack (func, TT)       0                         -5.5 ps, 4 ends
static IR drop              3%                        passed
DRC, LVS                    no error                  passed
clocks (slew, port skew)    as the kit sets           passed
total power (workload)                                199.6 mW
=========================== ========================= ===================

The run's reports were replaced by the next whole run, and only the summary
above was kept.
