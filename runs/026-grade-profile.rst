Profile of revision 2 at 1.2 GHz
================================

Revision 2's routed layout, as ``make eco`` builds it (with the ECO router's
keep-out of the clock rule spacing, commit 639b14a), was timed against the
1.2 GHz grade's constraints (``constraints/func_1200.sdc`` and
``constraints/shift.sdc``) with ``make grade-profile``. Each corner ran in a
layout session of its own, with the flow's extraction (``final.spef``), both
modes, 5% OCV and the grade's 30 ps setup and 10 ps hold uncertainty, and no
repair. The classes are those of ``scripts/grade_profile.py``, whose table is
``build/g1200/profile/classes.txt``.

Summary
-------

Only setup at SS fails. TT and FF meet setup by over 100 ps, and hold meets
everywhere, since hold does not depend on the period::

  corner  mode   check  clock      WNS (ps)   TNS (ps)  failing
  SS      func   setup  core_clk     -50.6    -4,276.8      382
  SS      func   setup  cfg_clk     -100.8      -544.8       15
  SS      shift  setup  scan_clk    +274.0         0.0        0
  TT      func   setup  core_clk    +104.2         0.0        0
  FF      func   setup  core_clk    +158.0         0.0        0
  SS      func   hold   core_clk     +25.9         0.0        0
  FF      func   hold   core_clk      +9.9         0.0        0
  FF      shift  hold   scan_clk      +9.5         0.0        0

The 397 failing ends at SS by class, with the worst slack of each class among
all ends within 100 ps::

  class                          failing   worst (ps)   total (ps)
  gate enables                         0        +0.5          0.0
  cfg and crossings                   15      -100.8       -544.7
  port paths (egr_pause)              52       -10.1       -169.4
  ingress SRAM                         0    over 100          0.0
  matcher                             38       -15.2       -227.9
  crossbar                             0       +47.8          0.0
  egress queues                        0    over 100          0.0
  ingress VOQ lists                  287       -50.6     -3,801.8
  ingress reader and free list         5       -24.4        -78.1
  scan                                 0    over 100          0.0

The ten worst paths, all at SS in functional mode::

  slack (ps)  start                                      end
    -100.8    u_reg_block.discard_port[4]                discard_count[159]
     -74.9    u_reg_block.discard_port[4]                discard_count[158]
     -55.8    u_reg_block.discard_port[4]                discard_count[95]
     -54.7    u_reg_block.discard_port[0]                discard_count[191]
     -50.6    g_port[0].u_ingress.u_voq.scan_egress[2]   u_voq.head_record[3][5]
     -47.2    u_reg_block.discard_port[4]                discard_count[222]
     -44.5    g_port[0].u_ingress.u_voq.scan_egress[2]   u_voq.head_record[2][5]
     -44.3    g_port[0].u_ingress.u_voq.scan_egress[2]   u_voq.head_record[5][5]
     -44.1    g_port[0].u_ingress.u_voq.scan_egress[2]   u_voq.head_record[7][5]
     -43.6    g_port[0].u_ingress.u_voq.scan_egress[2]   u_voq.head_record[0][5]

The worst of the other classes run from ``g_port[6].u_egress.hold`` to
``u_matcher.accept_last[32]`` (-15.2 ps), from ``egr_pause`` into an egress
queue's output register (-10.1 ps), and from
``g_port[3].u_ingress.u_voq.taking`` to ``free_count[4]`` (-24.4 ps).
``ing_valid[2]`` reaches its regional gate with +0.5 ps.

Causes
------

Every failing path is a register-to-register or port path of logic cells
sized for 909 ps, and most of its cells are LVT. The discard counters of the
register block are the logic that revision 2 copied in: a ripple of 48 LVT
logic cells (full adders and OR2 gates) from ``discard_port`` to
``discard_count``, 1,698 ps of data against 1,666 ps. The VOQ list path runs
through 21 logic cells from ``scan_egress`` to ``head_record``. Revision 1's
repair had made 13 of them SLVT, among them an AND2 with a fanout of 47, and
the other 8 are LVT, three of them AO and AND gates of about 60 ps each. The
matcher path has 22 LVT logic cells of 23 and the reader path 22 of 28. The
``egr_pause`` path has 11 cells from the pin to the register, 10 of them LVT
and 4 of them hold buffers, two at each end, and its buffer of fanout 21
gives a 102 ps edge. No path is held up by a wire, the clock tree or
an SRAM: the SRAM paths keep over 100 ps and the crossbar +47.8 ps.

Shortest period
---------------

``make grade-period PERIOD=N`` times the same layout at SS with the
constraints of core period N, whose cfg period is twice N and whose port
budgets keep the 1.1 GHz part's shares::

  period (ps)   core_clk WNS (ps)   cfg_clk WNS (ps)
      880             -3.6               -6.8
      885             +1.4               +3.2
      890             +6.4              +13.2

Revision 2's layout as it stands closes at 885 ps (1.13 GHz) in the flow's
timing, where the discard counters and the VOQ lists bind.

Method
------

The grade is closed by a timing ECO on revision 2's routed database, not by a
new implementation. Only 397 ends fail, all at SS, by at most 100.8 ps, and
the cause of each class is the threshold voltage of the logic cells on its
paths, not the placement, the wires or the clock tree. Swapping an LVT cell
for its SLVT twin keeps its footprint, its pins and every wire, so the swaps
need no routing, and revision 2's placement, clock tree, ports and pins can
be held under a ``[frozen]`` table. The design has 2.6% SLVT cells against a
limit of 32%. A new implementation would rebuild the clock tree with the 5 ps
slew margin that revision 1's tree lacks, but it would change every cell and
wire of the hand-off, and the profile gives no class that the ECO cannot
reach. The ECO is run 027.
