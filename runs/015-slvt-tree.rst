Insertion delay met with an SLVT tree, and hold buffers halved
==============================================================

Run 013 passed sign-off but missed the clock report at SS: insertion delay up
to 416 ps against 380 ps and gate-to-leaf delay up to 304 ps against 250 ps.
It also carried 19,496 hold buffers, about 14% of the routed cells. This run
decomposed the final tree of run 013, counted its hold buffers by path class,
and rebuilt the tree stage in three steps from the placement of run 013, each
routed through the ECO stage at 8 threads in a folder of its own.

Cause
-----

The nominal arrivals of run 013 at SS, by part of the tree::

  core_clk pin to test multiplexer input   23 ps  (88 um of pin wire)
  AO22 test multiplexer                    38 ps
  trunk buffer to the regional gates       40 ps
  regional gate                            22 to 50 ps  (50 ps with seven hauls)
  haul, repeater and balance delays        100 to 170 ps
  tap, middle and leaf buffers             about 105 ps

Before balancing, the slowest taps were those that reached registers placed
in the die's corners: the link tables of ports 4, 6 and 7 (about 1,100
registers each, 198 um to 230 um from the gates) and the input registers of
the same ports at the west edge. They set the aim of the balance at about
381 ps (late, placement estimate), about 45 ps above most taps.

The hold buffers by class, from ``make report-hold`` on the final layout of
run 013 (every class binds at FF)::

  class                 buffers endpoints   area um2
  SRAM inputs              5283      1606      437.8
  between regions          2173      1265      177.3
  input ports              6337      1214      521.5
  inside one region        3427      1707      286.2
  output ports               20         1        1.5
  scan shift links         2256       953      187.8
  total                   19496      6746     1612.1
  hold buffer power 6.882 mW at the slow corner, default activity

An SRAM input path from a register of the same leaf needed about 25 ps more at
FF, because the macro asks for 50 ps of hold. An input port's registers are
timed against a reference register chosen near the mean arrival at every
corner, and at FF the branches balanced with BUFx4 delay cells at SS drift
apart; with the 5% derates that left up to 52 ps between the reference's
early arrival and a port register's late one. Shift links crossed from one
leaf to another wherever the location-stitched chain did.

Steps
-----

Step 1 made every cell of the tree SLVT (test multiplexers, trunk, hauls,
taps, middle, leaf and delay buffers), clocked each SRAM from the middle net
nearest it, and ordered each scan chain by tap, middle and leaf buffer. Step 2
gave the regional gates the drive-5 SLVT ICG in a repacked row, hauled the
ungated and cfg_clk trees from their heads as the regions are, and clocked
each SRAM from a buffer of its own on a tap net, because the middle nets with
SRAMs on them and the long cfg_clk and core tap nets broke the new 60 ps
clock-path slew limit. Step 3 lowered the tree sizing bar (placement
estimate) from 45 ps to 40 ps, because one tap net still read 60.4 ps at SS
after routing.

Figures from the flow's ECO stage, the project's clock report (nominal) and
the clock slew check, all at SS unless named:

=================================== ========== ========== ========== ==========
Figure                              run 013    step 1     step 2     step 3
=================================== ========== ========== ========== ==========
insertion delay, core_clk           416 ps     362 ps     332 ps     334 ps
insertion delay, cfg_clk            407 ps     374 ps     329 ps     335 ps
skew, core_clk with crossings       53.2 ps    51.6 ps    36.2 ps    38.4 ps
gate to mean leaf, worst gate       304 ps     268 ps     240 ps     239 ps
trunk                               101 ps     89 ps      87 ps      87 ps
worst clock-tree pin slew           249 ps     187 ps     60.4 ps    59.7 ps
setup WNS core_clk                  +3.3 ps    +7.2 ps    +8.1 ps    +25.4 ps
hold WNS at FF, both modes          +9.8 ps    +10.3 ps   +9.0 ps    +5.7 ps
``ing_valid`` to gate enable        +3.3 ps    not read   not read   +43.2 ps
hold buffers                        19,496     15,259     9,360      9,672
routed cells                        139,140    133,891    127,738    127,956
router rule violations              0          0          0          0
=================================== ========== ========== ========== ==========

Run 013's slew figure is the clock slew check run on that layout with the new
limit. Skew in steps 2 and 3 counts registers only: the SRAMs are clocked one
buffer ahead on purpose, at 250 ps to 292 ps in step 2. The enable window of
step 3 is the ECO stage's report of the ``ing_valid`` to ingress gate paths,
+43.2 ps (ing2) to +86.7 ps (ing1); the egress and mx gates have +107 ps or
more.

Step 3 goes forward. Its hold buffers by class::

  class                 buffers endpoints   area um2
  SRAM inputs              1200       752       91.4
  between regions          1236       824      103.1
  input ports              5534      1166      460.7
  inside one region        1243      1086       96.0
  scan shift links          459       291       37.7
  total                    9672      4119      789.0
  hold buffer power 2.638 mW at the slow corner, default activity

The input ports are now the largest class, and the cause (branches that
drift apart at FF under the derates) is not cut: it needs balance cells whose
delay scales with the corners like the hauls' wires, or shorter hauls to the
port registers. The ECO stage's hold margin of 5 ps leaves +5.7 ps at FF in
the flow's timing.

The compact regions that the cause above points to (the link tables held to
their SRAM column by a region) were not needed to meet the targets and were
not tried.

A CI run on a clean clone of commit c85f5ee (the flow of step 3) rebuilt the
layout of step 3 to the byte in 2,094 s, with every step passing; synthesis
and placement came out unchanged with the new constraints, and the own checks
gave a power ratio of 2.29% (2.386 mW idle, 103.992 mW at full load, TT).
A sign-off run of slack and electrical on that layout then failed one
electrical item::

  FAIL  electrical   12 of 13 items passed, 1233 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: ing_sof[6]
  PASS  slack        36 of 36 items passed, 1237 s

Setup repair had rebuilt the logic behind that port's input buffer. The ECO
stage now puts a buffer back on any data port whose net meets logic other
than a buffer or an inverter (commit 520ac63); on this layout that is the one
port, and the flow's timing figures are unchanged. Every own check passed on
that final layout.
