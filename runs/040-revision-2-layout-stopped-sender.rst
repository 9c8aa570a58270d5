Revision 2 laid out again with the parking of a late source
============================================================

The crossbar's new parking rule (run 039) changed revision 2's RTL, so its
layout was made again from synthesis with ``make rev2 THREADS=8`` and the
grade's timing ECO with ``make grade THREADS=8``, at commit 0922fdc. No flow
script or setting changed. The layout took 8 min 26 s from synthesis to GDS,
and the grade's ECO about 4 minutes, each beside other work.

Synthesis gives 108,512 cells with 27,098 registers (32 more registers than
run 035, the wait counters, and 348 fewer cells) and 38,105 um2. At the
required starting utilization of 63% the core is 252.180 um by 243.000 um and
the die 256.500 um by 247.320 um, 63,438 um2, under the die goal of
63,700 um2.

================================== ================== ==================
figure                             run 035            run 040
================================== ================== ==================
die                                63,424 um2         63,438 um2
setup at SS, core_clk / cfg_clk    +41.1 / +255.1 ps  +11.5 / +170.1 ps
hold at FF, core_clk               +9.8 ps            +10.0 ps
cells after repair                 135,091            138,142
hold buffers                       12,963             16,319
  at the input ports               5,993              8,277
  on SRAM inputs                   3,714              4,538
skew over every sink, SS/TT/FF     41.1/33.7/32.1 ps  37.9/32.9/30.7 ps
core_clk mean leaf at SS           308.1 ps           318.9 ps
insertion, core_clk at SS          327.9 ps           339.0 ps
gate to mean leaf at SS            215.6 to 228.3 ps  220.5 to 240.0 ps
clock slew at SS / TT / FF         59.3/56.1/55.3 ps  59.7/54.3/53.6 ps
router rule violations             0                  0
================================== ================== ==================

The worst path runs from ``egr_pause[0]`` into the fill count of its egress
queue (flow report ``eco_setup.rpt``)::

  346.01  346.01   clock network delay (propagated)
  410.00  756.01 v input external delay
   22.30  779.60 v hold26774/Y (BUFx2_ASAP7_75t_L)
  ...
   31.07  895.50 v input3/Y (BUFx5_ASAP7_75t_L)
  ...
  298.97 1207.97   clock network delay (propagated)
   11.47   slack (MET)

The input delay counts from the reference register, whose late arrival is
346.0 ps, while the capturing register of egress region 0 is clocked 299.0 ps
early. Five hold buffers (107 ps) sit between the pin and its input buffer,
because the same spread, with the minimum input delay of 0, sets the hold
need of the port. The mean leaf is 10.8 ps later than in run 035 and the
input ports carry 2,284 more hold buffers. The layout meets every target with
less setup margin than run 035. The cause of the later mean leaf was not
isolated.

The grade's ECO swapped 2,145, 81, 42 and 9 cells to SLVT in four rounds
(worst setup -15.0, -10.5, -2.2 and +0.9 ps after each), and hold and slew
repair added cells, for 69 cells added, 2,290 changed in place, 0 moved and
164 nets routed. Flow timing: setup +5.7 ps at SS (+128.8 ps on cfg_clk), hold
+10.0 ps at FF.

Own checks, all PASS on both layouts (``make rev2-check-route
rev2-own-checks``, ``make grade-check-route grade-check-frozen
grade-own-checks``):

==================== ============================== ==============================
check                revision 2                     grade
==================== ============================== ==============================
route                0 violations, no failing end   the same
equivalence          2 of 2 proofs                  2 of 2 proofs
scan shift           16 chains, 27,098 flops        the same
four-state reset     no unknown control output      the same
cell mix             SLVT 2.4%, aspect 1.037        SLVT 4.1%
clock report         231 of 231 items               231 of 231 items
clock slew           0 of 6 runs failed             0 of 6 runs failed
idle power ratio     2.13% (2.41 / 113.3 mW)        2.13% (2.63 / 123.7 mW)
counter proof        pass                           pass
floorplan            (in sign-off)                  pass
frozen               (none)                         7 of 7
==================== ============================== ==============================

``make views THREADS=6`` wrote and read back the 12 views of revision 2 and
the 12 of the grade. The grade's LEF is revision 2's byte for byte, and its
timing models' clock tree paths differ from revision 2's by at most 0.7 ps.
The timer on the views gives setup +11.3 ps and hold +30.5 ps at SS and hold
+10.0 ps at FF for revision 2, and setup +5.7 ps at SS for the grade.
