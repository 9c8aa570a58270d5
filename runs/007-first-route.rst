First routed pass
=================

This run took the placement of run 006 through the clock tree, routing and
the GDS merge with the scripts of commit 96d9b4b, 8 threads. The clock
script builds the core_clk trunk from the pin through the clock multiplexer to
the 17 regional gates, drives them from one buffer in the middle of their
cluster, hauls each gated clock on wide wires to its registers, builds a tree
below each tap and balances the regions and cfg_clk to one insertion delay.
Routing used M1 to M7 and ended with no rule violation and no antenna
violation. Tree and routing took about 10 minutes.

The trunk meets its targets, but the regional trees are too slow. The gates
see the clock 116 ps after the pin, within 1.8 ps of each other, and the leaf
registers at 448 to 505 ps, so each region spends about 355 ps from its gate
to its leaves against the plan's 250 ps. Input budgets count from the mean leaf
arrival, so the ``ing_valid`` paths to the ingress gate enables, which the plan
leaves 162 ps, are where setup fails::

  Startpoint: ing_valid[7] (input port clocked by core_clk)
  Endpoint: u_clock_root.g_gate_ing[7].u_gate.u_icg
  func_slow   setup  core_clk       -26.4       -172.4        9

Hold repair runs at the tree stage, before the routed parasitics, and leaves
16 ends 9 ps short at the fast corner in both modes.

================================ =============== ===================
Figure                           target          run 007
================================ =============== ===================
trunk, pin to gates (SS)         at most 150 ps  115.6 to 117.4 ps
gates against each other         within 20 ps    1.8 ps
insertion delay core_clk (SS)    at most 380 ps  448.2 to 504.9 ps
insertion delay cfg_clk (SS)     at most 380 ps  450.1 to 466.1 ps
skew core_clk (SS)               at most 60 ps   56.7 ps
largest clock pin slew (SS)                      81.2 ps
setup WNS core_clk (SS)          0               -26.4 ps, 9 ends
setup WNS cfg_clk (SS)           0               +219.5 ps
hold WNS (FF, func and shift)    0               -9.0 ps, 16 ends
router rule violations           0               0
cells after routing                              137,589
utilization after routing                        70.7%
================================ =============== ===================

The figures are the flow's own reports (``route_timing.rpt``,
``route_clock.rpt``) with parasitics from the platform's extraction rules, not
a sign-off run. No whole sign-off run was made on this layout. The next work
is a shallower regional tree (fewer levels below each tap, larger leaf
clusters near the gates), hold repair on the routed parasitics as a scripted
ECO stage, and then the whole sign-off run.
