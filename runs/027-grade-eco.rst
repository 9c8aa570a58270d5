Timing ECO of the 1.2 GHz grade
===============================

The grade was closed by a timing ECO on revision 2's routed database, chosen
from the profile of run 026. ``make grade`` runs it in two stages with a
checkpoint after each: ``flow/grade_eco.tcl`` (swaps and repairs, then the
legalization of new and resized cells, ``eco.odb``) and
``flow/grade_finish.tcl`` (routing of the changed nets, fill, extraction and
reports, ``final.odb``). Registers, clock gates, macros and every cell and net
of the clock tree are held. No cell moves, goes or is rebuilt. All trials ran
on the main checkout with eight threads and the flow's extraction, and each
was judged at SS before routing.

Trials
------

Trials 1 to 8 started from revision 2's layout before the router's keep-out
of the clock rule spacing (commit 639b14a), whose logic cells are the same.

1. ``repair_timing -setup`` limited to threshold swaps, sizes and buffers,
   with placement held. It swapped 7 cells, and core_clk stayed at -50.6 ps.
   Revision 2's repair had marked every cell of revision 1 dont_touch, and
   the database keeps that mark, so most of the failing paths could not be
   touched. The ECO now clears the marks and holds the registers, clock gates,
   macros and clock tree again.
2. With the marks cleared, the repair's default steps changed 104 cells (76
   swaps, 24 smaller and 4 larger sizes) and reached -12.7 ps on core_clk and
   -11.6 ps on cfg_clk, with 341 ends short of the 5 ps margin.
3. A higher price for area (``-area_per_period 20``), only swaps, sizes and
   buffers, the stock sequence of steps, and the repair's final steps each
   gave the same result: 84 cells changed and -15.2 ps. The repair ends after
   its steps that change a few cells at a time, because on a routed layout
   with no cell moves it weighs each further step as gaining less than it
   costs.
4. The cause of every class is the threshold voltage of the logic cells on
   its paths (run 026), so the ECO swaps them itself. It collects the three
   worst paths of each end that misses the 5 ps margin at SS, swaps every LVT
   logic cell on them for its SLVT twin with ``replace_cell``, and times again,
   up to four rounds. Three rounds swapped 1,561, 91 and 13 cells and met the
   margin: +5.0 ps on core_clk and +39.8 ps on cfg_clk. The twins keep the
   footprint, pins and wires, so the swaps are made before the incremental
   routing starts and route nothing. The repair that follows had no setup
   end left, hold repair padded 8 narrow ends by resizing, and slew repair
   added one buffer.

Final run
---------

``make grade`` on revision 2 as it now builds (commit 639b14a)::

  swap rounds               1,524 + 91 + 13 = 1,628 cells to SLVT
  hold and slew repair      4 cells resized, 2 added (1 slew buffer)
  cells moved               0 (checked against revision 2's places)
  nets routed               44, no router violation, no antenna violation
  SLVT                      5,046 of 133,396 cells, 3.8% (check-mix: 3.9%)
  keep-out of rule spacing  148 shapes covered, no DRT-9801 warning

The flow's timing of the routed grade, with its own extraction::

  scene       check  clock      before ECO    after ECO
  func_slow   setup  core_clk      -50.6         +5.0
  func_slow   setup  cfg_clk      -100.8        +36.9
  func_slow   hold   core_clk      +25.9        +26.6
  func_fast   setup  core_clk     +158.0       +160.7
  func_fast   hold   core_clk       +9.9         +9.9
  func_fast   hold   cfg_clk       +12.8        +12.8
  shift_fast  hold   scan_clk       +9.5         +9.2

The classes of run 026 after the ECO, at SS (``make grade-profile
PROFILE_LAYOUT=build/g1200 PROFILE_DIR=build/g1200/profile_final``), worst
slack of each class within 100 ps::

  class                          failing before   after   worst before   after (ps)
  gate enables                              0       0          +0.5      +10.7
  cfg and crossings                        15       0        -100.8       +6.8
  port paths (egr_pause)                   52       0         -10.1      +10.4
  matcher                                  38       0         -15.2       +7.7
  crossbar                                  0       0         +47.8      +47.8
  ingress VOQ lists                       287       0         -50.6       +5.0
  ingress reader and free list              5       0         -24.4      +13.3

Hold at FF keeps at least 9.2 ps in the flow (shift mode), above the 5 ps
that the ECO stage aims at, since every swap lies on a path that misses setup
at SS and no register is swapped. TT and FF setup keep over 100 ps.

Not done
--------

No sizing of LVT cells beyond the swaps was needed, so none was tried. The
clock tree is revision 2's, so its slew keeps the figures of runs 020 and
023 (59.7 ps at SS), without the 5 ps design margin. The input-port hold
buffers of revision 1 stay, and the ``egr_pause`` paths still carry four of
them.
