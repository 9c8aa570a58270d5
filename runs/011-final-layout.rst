Final layout of this version
============================

The flow of commit a5293f9 ran from the placement of run 006 through the
clock tree, routing and the ECO stage at 8 threads, with the ECO's setup
repair aimed at a 5 ps margin. The variant that run 010 carried forward gave
the same tree and routes, and the ECO closed the last setup ends::

  scene       check  clock       wns (ps)     tns (ps)  failing
  func_slow   setup  cfg_clk        182.2          0.0        0
  func_slow   setup  core_clk         3.3          0.0        0
  func_slow   hold   core_clk        18.4          0.0        0
  func_fast   hold   cfg_clk         11.1          0.0        0
  func_fast   hold   core_clk         9.8          0.0        0
  shift_fast  hold   scan_clk         9.8          0.0        0
  Router rule check: 0 violations
  cells 139124, cell area 20194 um2, macros 22472 um2, core 60098 um2, utilization 71.0%

The ECO added 149 delay buffers in front of the middle buffers to balance
them to 425.9 ps (late, SS), then inserted 1,537 hold buffers and changed 456
more cells for setup. The project's own checks on this layout::

  check-route: PASS
  own check equiv_final: PASS
  check-scan: PASS, 16 chains, 25858 flops, shifted 1726 cycles (55 s)
  check-xprop: PASS, no control output unknown in 401 cycles after reset, 8 flits through (16 s)
  check-mix: PASS, SLVT 3.8% of cells, aspect 1.035, utilization 71.2% (4 s)
  check-clocks: FAIL, 38 of 231 items missed (gate-to-leaf 17, insertion 21)
  own check clock_report: OPEN, the miss is listed in signoff/pending
  check-power: PASS, idle 2.066 mW is 2.00% of full load 103.118 mW, standard cells at TT, limit 15% (85 s)

The clock report, in nominal arrivals on the routed parasitics::

  corner             trunk  spread    gate to leaf   core_clk min/mean/max   skew    cfg_clk min/mean/max   skew
  slow      100.9 to 101.8     0.9  281.3 to 303.8   363.3/ 388.7/ 416.4    53.2   365.2/ 381.9/ 406.8    44.6
  fast       57.8 to  58.7     0.9  172.3 to 185.6   215.0/ 233.8/ 253.8    38.8   232.9/ 247.2/ 254.8    30.0
  typical    73.4 to  74.3     0.9  211.7 to 228.8   269.0/ 290.0/ 312.4    43.4   284.4/ 296.8/ 309.0    30.9

Every clock target is met at the typical and fast corners. At SS the
largest insertion delay of every region and of both clocks misses (386 ps to
416 ps), and so does the gate-to-leaf delay of every gate (281 ps to 304 ps). The trunk, the spread of the gates and the skew meet
their targets at every corner.

The power check simulated the idle run and the sustained run on the final
netlist and took power from the activity of each window and the routed
parasitics at TT. Standard cells draw 2.07 mW idle (0.84 sequential, 0.19
combinational, 1.04 clock) and 103.1 mW at full load (43.4, 35.9 and 23.8).
The 16 macros, left out of the ratio, draw 2.1 mW and 55.8 mW.

The make rule of the GDS did not see this layout at first, because the final
DEF had a rule without a recipe and make kept its old time. Commit 3439dbf
fixed the rules, and the GDS was merged again from this layout.
